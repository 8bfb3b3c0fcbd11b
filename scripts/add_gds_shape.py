# Copy of a GDS with one added shape

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--layer", type=int, required=True)
parser.add_argument("--datatype", type=int, default=0)
parser.add_argument("--box", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
layer = layout.layer(args.layer, args.datatype)
top.shapes(layer).insert(db.DBox(*args.box))
layout.write(args.output)
print(f"add_gds_shape: wrote {args.output} with a box on {args.layer}/{args.datatype} in {top.name} at {args.box}")
