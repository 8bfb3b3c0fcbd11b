#!/usr/bin/env python3
# Core utilization at floorplan

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from common import Check

NAME = "utilization"
CHECK = Check(NAME)
finish = CHECK.finish
progress = CHECK.progress
ROOT = Path(__file__).resolve().parents[2]
TARGET = 48.0
DIE_RATIO = 1.6
ROW_PAIR_UM = 0.54
TIMEOUT_S = 120

# Print the core and the area of every instance by master type
ODB_LISTING = """
read_db {db}
set block [ord::get_db_block]
set core [$block getCoreArea]
puts "CORE [$block getDbUnitsPerMicron] [$core dx] [$core dy]"
set die [$block getDieArea]
puts "DIE [$die dx] [$die dy]"
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  puts "INST [$master getType] [$master getWidth] [$master getHeight]"
}}
"""

# Master types counted, and how the report names them
PARTS = {
    "CORE": "standard cells",
    "CORE_TIEHIGH": "standard cells",
    "CORE_TIELOW": "standard cells",
    "CORE_WELLTAP": "taps",
    "BLOCK": "macros",
}
LEFT_OUT = {"CORE_SPACER"}


def tolerance(settings):
    text = settings.read_text()
    match = re.search(r"^export\s+CORE_UTILIZATION_TOLERANCE\s*:=\s*([\d.]+)\s*$", text, re.M)
    if not match:
        finish(False, f"{settings} sets no CORE_UTILIZATION_TOLERANCE")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(ROOT / "build/floorplan/taps.odb"),
                        help="scan-swapped floorplan, with or without taps")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.mk"))
    parser.add_argument("--out", default=str(ROOT / "build/checks/utilization"))
    args = parser.parse_args()

    database = Path(args.database)
    settings = Path(args.settings)
    if not database.is_file():
        finish(False, f"database {database} not found")
    if not settings.is_file():
        finish(False, f"settings {settings} not found")
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    allowed = tolerance(settings)

    # Read the instances
    progress(f"reading {database}")
    script = out_dir / "list_areas.tcl"
    script.write_text(ODB_LISTING.format(db=database.resolve()))
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", str(script)],
                                capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        finish(False, f"openroad did not run ({error})")
    (out_dir / "openroad.log").write_text(result.stdout + result.stderr)
    core = re.search(r"^CORE (\d+) (\d+) (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not core:
        finish(False, f"openroad could not read {database} (see openroad.log)")
    dbu, core_width, core_height = map(int, core.groups())
    die = re.search(r"^DIE (\d+) (\d+)$", result.stdout, re.M)
    if not die:
        finish(False, f"openroad printed no die for {database} (see openroad.log)")
    die_width, die_height = (int(size) / dbu for size in die.groups())

    # Sum the areas
    areas = Counter()
    counts = Counter()
    unknown = Counter()
    for kind, width, height in re.findall(r"^INST (\S+) (\d+) (\d+)$", result.stdout, re.M):
        if kind in LEFT_OUT:
            continue
        if kind not in PARTS:
            unknown[kind] += 1
            continue
        areas[PARTS[kind]] += int(width) * int(height) / dbu ** 2
        counts[PARTS[kind]] += 1
    if unknown:
        finish(False, f"instances of unexpected types {dict(unknown)}")
    if not counts["standard cells"] or not counts["macros"]:
        finish(False, f"{database} lacks standard cells or macros")
    if not counts["taps"]:
        progress("no taps in this database")

    core_area = core_width * core_height / dbu ** 2
    progress(f"core {core_width / dbu:.3f} x {core_height / dbu:.3f} um, {core_area:.1f} um2")
    for part in ("standard cells", "taps", "macros"):
        progress(f"{part:<15} {counts[part]:>7} {areas[part]:>10.1f} um2 {100 * areas[part] / core_area:>7.3f}%")

    # Judge the outline
    # The die must be 1.6:1 to within one row pair of height.
    progress(f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2, "
             f"ratio {die_width / die_height:.4f}:1")
    if abs(die_width / DIE_RATIO - die_height) > ROW_PAIR_UM:
        finish(False, f"die {die_width:.3f} x {die_height:.3f} um is {die_width / die_height:.4f}:1, "
                      f"not {DIE_RATIO}:1 within one row pair")

    # Judge the utilization
    utilization = 100 * sum(areas.values()) / core_area
    without_taps = 100 * (areas["standard cells"] + areas["macros"]) / core_area
    progress(f"without taps {without_taps:.3f}%")
    figure = f"utilization {utilization:.2f}% of the core in cells, taps and macros ({TARGET:.0f} +- {allowed}), " \
             f"die {die_width / die_height:.4f}:1"
    if abs(utilization - TARGET) > allowed:
        finish(False, f"{figure}, outside the tolerance")
    finish(True, figure)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        finish(False, f"the check could not run ({type(error).__name__}: {error})")
