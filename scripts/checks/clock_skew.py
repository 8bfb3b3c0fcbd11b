#!/usr/bin/env python3
# Clock skew within clk_pix

import argparse
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import Check
from gate_level import PLATFORM_DIR, ROOT, GateLevelError, run

NAME = "clock_skew"
CHECK = Check(NAME)
finish = CHECK.finish
progress = CHECK.progress
CLOCK = "clk_pix"
CORNERS = ("SS", "TT", "FF")
MAX_SKEW_PS = 80.0
CLOCK_LAYER = "M5"
TIMEOUT_S = 600
ARRIVALS_TCL = ROOT / "scripts/checks/clock_arrivals.tcl"


def spef_of(pattern, corner):
    return Path(pattern.replace("{corner}", corner)) if pattern else None


def arrivals_at(corner, database, sdc, spef, rc, estimate, out_dir):
    # Hand the settings to the arrival script
    arrivals = out_dir / f"arrivals_{corner}.txt"
    arrivals.unlink(missing_ok=True)
    settings = {"PLATFORM_DIR": PLATFORM_DIR, "CORNER": corner, "CLOCK": CLOCK, "INPUT_DB": database.resolve(),
                "SDC": sdc.resolve(), "SPEF": spef.resolve() if spef else "", "RC": rc.resolve(), "ARRIVALS": arrivals.resolve(),
                "ESTIMATE": estimate, "CLOCK_LAYER": CLOCK_LAYER}
    script = out_dir / f"arrivals_{corner}.tcl"
    script.write_text("".join(f"set ::env({key}) {{{value}}}\n" for key, value in settings.items()) + f"source {{{ARRIVALS_TCL}}}\n")

    # Time the corner
    # Each corner runs on one thread, so the three sessions together stay within four threads.
    log = out_dir / f"arrivals_{corner}.log"
    try:
        result = run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], log, TIMEOUT_S, cwd=ROOT)
    except GateLevelError as error:
        return corner, None, str(error)
    if result.returncode != 0 or "clock_arrivals: wrote" not in result.stdout:
        return corner, None, f"openroad stopped at {corner} (see {log.name})"

    # Collect the macros and the sinks
    macros = [line.split(maxsplit=1)[1] for line in result.stdout.splitlines() if line.startswith("MACRO ")]
    unannotated = [line.split(maxsplit=1)[1] for line in result.stdout.splitlines() if line.startswith("UNANNOTATED ")]
    sinks = []
    for line in arrivals.read_text().splitlines():
        time, pin = line.split(maxsplit=1)
        sinks.append((float(time), pin))
    return corner, {"sinks": sinks, "macros": macros, "unannotated": unannotated}, None


def judge_corner(corner, found):
    if found["unannotated"]:
        finish(False, f"{len(found['unannotated'])} clock nets have no parasitics at {corner}, "
                      f"first {found['unannotated'][0]} (the SPEF does not fit the database)")
    sinks = sorted(found["sinks"])
    if not sinks:
        finish(False, f"no sink of {CLOCK} has an arrival at {corner}")
    if not found["macros"]:
        finish(False, "the database holds no SRAM macro")

    # Require every SRAM clock pin among the sinks
    macro_sinks = [(time, pin) for time, pin in sinks if pin.rsplit("/", 1)[0] in found["macros"]]
    missing = sorted(set(found["macros"]) - {pin.rsplit("/", 1)[0] for _, pin in macro_sinks})
    if missing:
        finish(False, f"{CLOCK} reaches no clock pin of {', '.join(missing)} at {corner}")

    # Measure the spread
    (earliest, early_pin), (latest, late_pin) = sinks[0], sinks[-1]
    skew = latest - earliest
    progress(f"{corner}: {len(sinks)} sinks, earliest {earliest:.1f} ps at {early_pin}, "
             f"latest {latest:.1f} ps at {late_pin}, skew {skew:.1f} ps")
    progress(f"{corner}: {len(macro_sinks)} SRAM clock pins from {macro_sinks[0][0]:.1f} to {macro_sinks[-1][0]:.1f} ps")
    return skew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=str(ROOT / "build/final/rainstorm_bsc.odb"))
    parasitics = parser.add_mutually_exclusive_group()
    parasitics.add_argument("--spef", default=str(ROOT / "build/views/rainstorm_bsc_{corner}.spef"),
                            help="SPEF of each corner, {corner} standing for SS, TT or FF")
    parasitics.add_argument("--estimate", action="store_true",
                            help="estimate parasitics from the database's global routes instead of reading a SPEF")
    parasitics.add_argument("--placement", action="store_true",
                            help="estimate parasitics from placement, clock wires on the tree's layer, instead of reading a SPEF")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/func.sdc"))
    parser.add_argument("--rc", default=str(ROOT / "build/platform/setRC.tcl"))
    parser.add_argument("--out", default=str(ROOT / "build/checks/clock_skew"))
    parser.add_argument("--limit", type=float, default=MAX_SKEW_PS, help="largest skew that passes, in ps")
    args = parser.parse_args()

    # Check the inputs
    database, sdc, rc = Path(args.db), Path(args.sdc), Path(args.rc)
    pattern = None if args.estimate or args.placement else args.spef
    estimate = "placement" if args.placement else "routes" if args.estimate else ""
    inputs = [database, sdc, rc] + [spef_of(pattern, corner) for corner in CORNERS if pattern]
    for path in inputs:
        if not path.is_file():
            finish(False, f"{path} not found")
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    if pattern:
        files = dict.fromkeys(str(spef_of(pattern, corner)) for corner in CORNERS)
        progress(f"parasitics: SPEF {', '.join(files)}")
    elif args.placement:
        progress(f"parasitics: estimated from the placement of {database}, clock wires on {CLOCK_LAYER}, no SPEF")
    else:
        progress(f"parasitics: estimated from the global routes of {database}, no SPEF")

    # Time each corner
    progress(f"timing {database} at {', '.join(CORNERS)}, one session each")
    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        results = list(pool.map(lambda corner: arrivals_at(corner, database, sdc, spef_of(pattern, corner), rc, estimate, out_dir),
                                CORNERS))
    for corner, _, error in results:
        if error:
            finish(False, error)

    # Judge
    skews = {corner: judge_corner(corner, found) for corner, found, _ in results}
    worst = max(skews, key=skews.get)
    figure = f"worst skew {skews[worst]:.1f} ps at {worst} " \
             f"({', '.join(f'{corner} {skew:.1f}' for corner, skew in skews.items())} ps)"
    if skews[worst] > args.limit:
        finish(False, f"{figure}, over {args.limit:.0f} ps")
    finish(True, figure)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        finish(False, f"the check could not run ({type(error).__name__}: {error})")
