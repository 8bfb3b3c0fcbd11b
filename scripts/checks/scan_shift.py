#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from gate_level import MACRO_MODEL, ROOT, GateLevelError, netlist_masters, run, verilate, write_cell_models, write_netlist

from common import Check

NAME = "scan_shift"
CHECK = Check(NAME)
finish = CHECK.finish
progress = CHECK.progress
HARNESS = ROOT / "scripts/checks/scan_shift_tb.sv"
CHAIN_HEADER = re.compile(r"^chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
FLOP_CELL = re.compile(r"^\s*((?:DFF|SDF|ASYNC)\w*_ASAP7_75t_(?:SL|L|R))\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
# The flops that stay off the chains: the first stages of the two register port synchronizers and
# both stages of the two reset synchronizers (specification, Scan). Synthesis names the second
# stage of a reset synchronizer after the reset that it drives.
OFF_CHAIN_STAGES = (
    r"u_cfg_cdc\.request_sync\.stage1_q",
    r"u_cfg_cdc\.answer_sync\.stage1_q",
    r"u_pix_reset\.stage1_q",
    r"pix_rst_n",
    r"u_cfg_reset\.stage1_q",
    r"cfg_rst_n",
)
MARGIN_CYCLES = 100
CHAINS = 8
# The build took 402 s in run 10 (4 threads); in run 11, beside another run's detailed routing
# and the sign-off command, it had not ended after 480 s. A build that does not end in time fails.
BUILD_TIMEOUT_S = 1200
RUN_TIMEOUT_S = 120


def read_chains(path):
    lines = path.read_text().splitlines()
    inverting = any(line.startswith("#") and "every flop inverts" in line for line in lines)
    if not inverting:
        finish(False, f"{path} does not state whether its stages invert")

    chains = []
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        header = CHAIN_HEADER.match(line)
        if header:
            index, clock, length, port_in, port_out = header.groups()
            if not index == port_in == port_out:
                finish(False, f"chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
        elif chains:
            chains[-1]["flops"].append(line.strip())
        else:
            finish(False, f"{path} lists a flop before any chain header")

    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            finish(False, f"chain {chain['index']} states {chain['length']} flops and lists {len(chain['flops'])}")
    if sorted(chain["index"] for chain in chains) != list(range(CHAINS)):
        finish(False, f"{path} lists chains {[chain['index'] for chain in chains]}, expected 0 to {CHAINS - 1}")
    return chains


def plain_name(name):
    return name.replace("\\", "")


def synthesized_flops(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    return {plain_name(name): cell for cell, name in FLOP_CELL.findall(text)}


def compare_flops(chains, synthesized):
    """Flops off the chains other than the listed stages, and chain entries that synthesis lacks."""
    on_chains = [plain_name(flop) for chain in chains for flop in chain["flops"]]
    unknown = sorted(set(on_chains) - set(synthesized))
    repeated = sorted(name for name, count in Counter(on_chains).items() if count > 1)
    off_chains = sorted(set(synthesized) - set(on_chains))
    stages = {}
    for pattern in OFF_CHAIN_STAGES:
        matches = [name for name in off_chains if re.match(pattern + r"\b", name)]
        stages[pattern] = matches
    listed = {name for matches in stages.values() for name in matches}
    unlisted = [name for name in off_chains if name not in listed]
    return unknown, repeated, off_chains, stages, unlisted


def delay_matches(inputs, outputs, delay, inverted):
    return all(outputs[cycle] == inputs[cycle - delay + 1] ^ inverted
               for cycle in range(delay - 1, len(outputs)))


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--db", default=str(ROOT / "build/place/scan_stitch.odb"),
                        help="stitched database, written out as a netlist")
    source.add_argument("--netlist", help="stitched gate-level netlist in place of a database")
    parser.add_argument("--chains", default=str(ROOT / "build/cts/chains.txt"))
    parser.add_argument("--synth-netlist", default=str(ROOT / "build/synth/rainstorm_bsc.v"),
                        help="synthesized netlist, whose flops must all be on the chains but the listed stages")
    parser.add_argument("--out", default=str(ROOT / "build/checks/scan_shift"))
    parser.add_argument("--flops-only", action="store_true",
                        help="compare the chains with the synthesized flops and shift nothing")
    args = parser.parse_args()
    if args.flops_only:
        global finish, progress
        flops_check = Check("scan_flops")
        finish, progress = flops_check.finish, flops_check.progress

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    chain_list = Path(args.chains)
    if not chain_list.is_file():
        finish(False, f"chain list {chain_list} not found")
    if not MACRO_MODEL.is_file():
        finish(False, f"macro model {MACRO_MODEL} not found")

    # Read the chain list
    chains = read_chains(chain_list)
    longest = max(chain["length"] for chain in chains)
    for chain in chains:
        progress(f"chain {chain['index']} on {chain['clock']}, {chain['length']} flops")

    # Compare the chains with the synthesized flops
    synth_netlist = Path(args.synth_netlist)
    if not synth_netlist.is_file():
        finish(False, f"synthesized netlist {synth_netlist} not found")
    synthesized = synthesized_flops(synth_netlist)
    if not synthesized:
        finish(False, f"{synth_netlist} holds no flop")
    unknown, repeated, off_chains, stages, unlisted = compare_flops(chains, synthesized)
    progress(f"{len(synthesized)} synthesized flops, {len(synthesized) - len(off_chains)} on the chains, "
             f"{len(off_chains)} off them")
    coverage_failures = []
    for name in unknown[:10]:
        progress(f"chained flop {name} is not in the synthesized netlist")
    if unknown:
        coverage_failures.append(f"{len(unknown)} chained flops not synthesized")
    for name in repeated[:10]:
        progress(f"flop {name} is on the chains more than once")
    if repeated:
        coverage_failures.append(f"{len(repeated)} flops chained twice")
    for pattern, matches in stages.items():
        if len(matches) != 1:
            progress(f"listed stage {pattern} matches {len(matches)} flops off the chains, expected 1")
            coverage_failures.append(f"stage {pattern} matched {len(matches)} times")
        else:
            progress(f"off the chains as listed: {matches[0]} ({synthesized[matches[0]]})")
    for name in unlisted:
        progress(f"off the chains and not a listed stage: {name} ({synthesized[name]})")
    if unlisted:
        coverage_failures.append(f"{len(unlisted)} flops off the chains that are not listed stages")

    if args.flops_only:
        if coverage_failures:
            finish(False, f"{', '.join(coverage_failures)}, {len(synthesized) - len(off_chains)} flops on the chains")
        finish(True, f"{len(synthesized) - len(off_chains)} of {len(synthesized)} synthesized flops on the chains, "
                     f"the {len(OFF_CHAIN_STAGES)} listed stages off them")

    # Get the netlist
    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            finish(False, f"netlist {netlist} not found")
    else:
        database = Path(args.db)
        if not database.is_file():
            finish(False, f"database {database} not found")
        netlist = out_dir / "stitched.v"
        progress(f"writing the netlist of {database}")
        write_netlist(database, netlist, out_dir)
    top, masters = netlist_masters(netlist)
    if top != "rainstorm_bsc":
        finish(False, f"{netlist} holds module {top}, not rainstorm_bsc")

    # Build the cell models
    models = out_dir / "cells.sv"
    logic_cells, physical_cells = write_cell_models(masters, models)
    progress(f"{logic_cells} cell models from the TT Liberty, {physical_cells} physical-only cells")

    # Compile
    progress("compiling with verilator")
    binary = verilate("scan_shift_tb", [HARNESS, models, MACRO_MODEL, netlist], out_dir, BUILD_TIMEOUT_S)

    # Shift
    cycles = longest + MARGIN_CYCLES
    progress(f"shifting {cycles} cycles at 10 ns with scan_en high")
    result = run([str(binary), f"+cycles={cycles}"], out_dir / "sim.log", RUN_TIMEOUT_S)
    samples = re.findall(r"^SHIFT (\d+) ([0-9a-fA-F]+) ([0-9a-fA-F]+)$", result.stdout, re.M)
    if result.returncode != 0 or f"SHIFT DONE {cycles}" not in result.stdout or len(samples) != cycles:
        finish(False, f"the shift run ended after {len(samples)} of {cycles} cycles (see sim.log)")
    applied = [int(sample[1], 16) for sample in samples]
    observed = [int(sample[2], 16) for sample in samples]

    # Compare each chain
    failures = []
    for chain in chains:
        index, length = chain["index"], chain["length"]
        inputs = [(value >> index) & 1 for value in applied]
        outputs = [(value >> index) & 1 for value in observed]
        inverted = length & 1
        polarity = "inverted" if inverted else "true"
        if delay_matches(inputs, outputs, length, inverted):
            progress(f"chain {index}: the pattern leaves scan_out[{index}] after {length} cycles, {polarity}")
            continue
        found = [f"{delay} cycles {'inverted' if flip else 'true'}"
                 for delay in range(1, cycles - MARGIN_CYCLES // 2)
                 for flip in (0, 1) if delay_matches(inputs, outputs, delay, flip)]
        seen = f"it leaves after {found[0]}" if found else "no delay of the pattern matches"
        progress(f"chain {index}: expected {length} cycles {polarity}, {seen}")
        failures.append(index)

    # Judge
    flops = sum(chain["length"] for chain in chains)
    if failures:
        listed = " ".join(map(str, failures))
        coverage_failures.insert(0, f"{len(failures)} of {len(chains)} chains broken (chain {listed})")
    if coverage_failures:
        finish(False, f"{', '.join(coverage_failures)}, {flops} flops listed")
    finish(True, f"{len(chains)} chains, {flops} flops, every pattern out after exactly its chain length, "
                 f"every synthesized flop on a chain but the {len(OFF_CHAIN_STAGES)} listed stages")


if __name__ == "__main__":
    try:
        main()
    except GateLevelError as error:
        finish(False, str(error))
    except Exception as error:
        finish(False, f"the check could not run ({type(error).__name__}: {error})")
