#!/usr/bin/env python3
# Standard-cell leakage by flavour and class
#
# An OpenROAD session (leakage_classes.tcl) lists every placed cell of a database with its master
# and class: clock network, flop or other. Each cell's leakage is the mean of the state leakage
# values that the kit's Liberty gives for its master at a corner (the kit's cells give no single
# cell_leakage_power, only one value for each input state). The sum is given at SS, TT and FF by
# flavour and class; the SRAM macros and the physical-only cells (taps and fillers) are left out.
# With --reference, a second database is measured the same way, and the check holds the leakage
# at SS to at most --max-ratio of the reference's.

import argparse
import gzip
import os
import re
import subprocess
from collections import defaultdict
from pathlib import Path

from common import Check

NAME = "leakage"
CHECK = Check(NAME)
finish = CHECK.finish
progress = CHECK.progress
ROOT = Path(__file__).resolve().parents[2]
CORNERS = ("SS", "TT", "FF")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLASSES = ("clock", "flop", "other")
TIMEOUT_S = 600

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
LEAKAGE_GROUP = re.compile(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", re.S)
VALUE = re.compile(r"value\s*:\s*\"?([-+0-9.eE]+)\"?\s*;")
UNIT = re.compile(r"leakage_power_unit\s*:\s*\"?1([pnum]W)\"?\s*;")
UNIT_IN_UW = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3}
MASTER = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LINE = re.compile(r"^(\S+) (\S+) (clock|flop|other|macro|physical)$")


def read_liberty(path):
    """{cell: mean leakage in uW} of one Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = UNIT.search(text)
    if not unit:
        finish(False, f"{path.name} gives no leakage_power_unit")
    scale = UNIT_IN_UW[unit.group(1)]
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    cells = {}
    for index, (start, cell) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        values = []
        for group in LEAKAGE_GROUP.finditer(text, start, end):
            value = VALUE.search(group.group(1))
            if not value:
                finish(False, f"a leakage_power group of {cell} in {path.name} has no value")
            values.append(float(value.group(1)))
        if not values:
            finish(False, f"{cell} in {path.name} has no leakage_power group")
        cells[cell] = sum(values) / len(values) * scale
    return cells


def corner_tables(platform):
    """{corner: {cell: uW}} from the kit's libraries of each flavour, as the flow reads them."""
    tables = {}
    for corner in CORNERS:
        table = {}
        for flavour in FLAVOURS.values():
            files = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{flavour}_{corner}_nldm_2[12]*.lib*"))
            if not files:
                finish(False, f"no {flavour} library at the {corner} corner in {platform}")
            for path in files:
                table.update(read_liberty(path))
        tables[corner] = table
    return tables


def classes(db, sdc, out_dir, tag):
    """[(instance, master, class)] of a database, from an OpenROAD session."""
    out_dir.mkdir(parents=True, exist_ok=True)
    listing = out_dir / f"{tag}_classes.txt"
    if listing.exists():
        listing.unlink()
    env = dict(os.environ, INPUT_DB=str(Path(db).resolve()), SDC=str(Path(sdc).resolve()),
               CLASS_LIST=str(listing.resolve()), LIBERTY_DIR=str((out_dir / f"{tag}_liberty").resolve()))
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4",
                                 str(ROOT / "scripts" / "checks" / "leakage_classes.tcl")],
                                cwd=ROOT, env=env, capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        finish(False, f"openroad did not run on {db} ({error})")
    (out_dir / f"{tag}_openroad.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not listing.exists():
        finish(False, f"openroad could not list the cells of {db} (see {tag}_openroad.log)")
    rows = []
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            finish(False, f"line {number} of {listing.name} cannot be read: {line!r}")
        rows.append(match.groups())
    return rows


def measure(rows, tables, label):
    """{corner: {(flavour, class): uW}} and the cell counts, failing on what cannot be matched."""
    sums = {corner: defaultdict(float) for corner in CORNERS}
    counts = defaultdict(int)
    for instance, master, kind in rows:
        if kind == "macro":
            continue
        if kind == "physical":
            if not PHYSICAL_ONLY.match(master):
                finish(False, f"{label}: {instance} ({master}) has no timing model and is not a tap or filler")
            continue
        flavour = MASTER.match(master)
        if not flavour:
            finish(False, f"{label}: {instance} has the master {master}, which is not a cell of the kit")
        flavour = FLAVOURS[flavour.group(1)]
        for corner in CORNERS:
            if master not in tables[corner]:
                finish(False, f"{label}: {master} of {instance} has no leakage at the {corner} corner")
            sums[corner][(flavour, kind)] += tables[corner][master]
        counts[(flavour, kind)] += 1
    for kind in CLASSES:
        if not any(counts[(flavour, kind)] for flavour in FLAVOURS.values()):
            finish(False, f"{label}: the class '{kind}' has no cell")
    return sums, counts


def report(sums, counts, label, lines):
    lines.append(f"{label}")
    lines.append(f"  {'corner':6} {'flavour':7} " + " ".join(f"{kind:>16}" for kind in CLASSES) + f" {'total uW':>10}")
    for corner in CORNERS:
        for flavour in FLAVOURS.values():
            cells = [f"{sums[corner][(flavour, kind)]:9.2f} ({counts[(flavour, kind)]:5d})" for kind in CLASSES]
            total = sum(sums[corner][(flavour, kind)] for kind in CLASSES)
            lines.append(f"  {corner:6} {flavour:7} " + " ".join(cells) + f" {total:10.2f}")
        per_class = [f"{sum(sums[corner][(flavour, kind)] for flavour in FLAVOURS.values()):9.2f}{'':7}" for kind in CLASSES]
        lines.append(f"  {corner:6} {'all':7} " + " ".join(per_class) + f" {total_at(sums, corner):10.2f}")


def total_at(sums, corner):
    return sum(sums[corner].values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", help="final database")
    parser.add_argument("--table", help="write each cell's leakage at every corner to this file, and stop")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"))
    parser.add_argument("--reference", help="database whose leakage at SS is the reference")
    parser.add_argument("--max-ratio", type=float, default=0.65, help="largest share of the reference at SS")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    tables = corner_tables(Path(args.platform))
    progress(f"read the leakage of {len(tables['SS'])} cells at each of {', '.join(CORNERS)}")
    if args.table:
        cells = sorted(set.intersection(*(set(tables[corner]) for corner in CORNERS)))
        with open(args.table, "w") as handle:
            handle.write(f"# cell, leakage in uW at {' '.join(CORNERS)}: the mean of its state values (scripts/checks/leakage.py)\n")
            for cell in cells:
                handle.write(cell + "".join(f" {tables[corner][cell]:.6g}" for corner in CORNERS) + "\n")
        progress(f"wrote {len(cells)} cells to {args.table}")
        return
    if not args.db:
        parser.error("--db is needed")
    lines = []
    sums, counts = measure(classes(args.db, args.sdc, out_dir, "design"), tables, args.db)
    report(sums, counts, f"standard-cell leakage of {args.db} in uW (cells), SRAMs and taps and fillers left out", lines)
    figure = ", ".join(f"{corner} {total_at(sums, corner):.2f} uW" for corner in CORNERS)
    passed = True
    if args.reference:
        reference, reference_counts = measure(classes(args.reference, args.sdc, out_dir, "reference"), tables,
                                              args.reference)
        report(reference, reference_counts, f"reference {args.reference}", lines)
        ratios = {corner: total_at(sums, corner) / total_at(reference, corner) for corner in CORNERS}
        lines.append("ratio to the reference: " + ", ".join(f"{corner} {100 * ratios[corner]:.1f}%" for corner in CORNERS))
        passed = ratios["SS"] <= args.max_ratio
        figure += (f"; {100 * ratios['SS']:.1f}% of the reference at SS "
                   f"({'within' if passed else 'over'} {100 * args.max_ratio:.0f}%)")
    (out_dir / "leakage.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    finish(passed, figure)


if __name__ == "__main__":
    main()
