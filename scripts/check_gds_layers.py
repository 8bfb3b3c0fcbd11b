# GDS layers of the reduced stack

import argparse
import re
import sys

import klayout.db as db

ROUTING = ["m1", "m2", "m3", "m4", "m5", "m6", "m7"]
ABOVE_M7 = ["v7", "m8", "v8", "m9", "v9", "pad"]

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck, which names each GDS layer")
parser.add_argument("--top", default="rainstorm_bsc")
args = parser.parse_args()

# Read the layer numbers from the deck
numbers = {}
with open(args.deck) as deck:
    for line in deck:
        found = re.match(r"^\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", line)
        if found:
            numbers[found[1]] = int(found[2])
missing = [name for name in ROUTING + ABOVE_M7 if name not in numbers]
if missing:
    sys.exit(f"check_gds_layers: FAIL the deck names no layer {', '.join(missing)}")
forbidden = {numbers[name]: name.capitalize() if name == "pad" else name.upper() for name in ABOVE_M7}

# Read the layout
print(f"check_gds_layers: reading {args.gds}", flush=True)
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"check_gds_layers: FAIL top cells {tops}, expected only {args.top}")
top = layout.cell(args.top)
cells = [top] + [layout.cell(index) for index in top.called_cells()]
print(f"check_gds_layers: {len(cells)} cells under {args.top}, {layout.layers()} layers")

# Count shapes per layer in every cell under the top
# Shapes are counted where they are drawn, once per cell, since flattening the instances would take
# minutes and change no verdict.
failures = 0
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    holders = [cell for cell in cells if not cell.shapes(index).is_empty()]
    shapes = sum(cell.shapes(index).size() for cell in holders)
    counts[info.layer] = counts.get(info.layer, 0) + shapes
    if info.layer in forbidden and holders:
        first = next(iter(holders[0].shapes(index).each()))
        print(f"check_gds_layers: FAIL {shapes} shapes on {forbidden[info.layer]} ({info.layer}/{info.datatype}) "
              f"in {len(holders)} cells, first in {holders[0].name} at {first.dbbox()} um")
        failures += 1

for name in ROUTING:
    shapes = counts.get(numbers[name], 0)
    print(f"check_gds_layers: {name.upper()} ({numbers[name]}) {shapes} shapes")
    if not shapes:
        print(f"check_gds_layers: FAIL no shape on {name.upper()}, so the layout was not read as expected")
        failures += 1

if failures:
    print(f"CHECK gds_layers FAIL on {failures} layers")
    sys.exit(1)
print(f"CHECK gds_layers PASS no shape above M7 (layers {', '.join(str(number) for number in sorted(forbidden))})")
