# Rainstorm-BSC

Rainstorm-BSC is a raw Bayer scaler for a surround-view camera SoC. It takes a 12-bit colour
mosaic at two pixels per cycle and returns a mosaic in the same colour order, scaled down by 1 to
1/4 on each axis. A 5x5 binomial filter gives a full-resolution luma, which polyphase filters
scale, and per-quad R, G and B ratios of pixel to luma are scaled by 2-tap filters and multiplied
back in at every output site. Six cameras share the block one frame at a time, each with its own
context selected by the tag on the frame's first beat. The block is one flat level on ASAP7 with
the stack cut to M1 to M7, clocked at 1.0 GHz, with nine 256x128 SRAMs.

![Floorplan of run 17's final layout](doc/routed.png)

The picture (`scripts/layout_picture.py`, which `make picture` runs on the final DEF) shows run
17's final layout as a floorplan (drawn from run 17's DEF, it is byte for byte run 16's picture). The nine SRAMs stand in one row along the south edge in
data-flow order (raw 0 to 3, luma 0 to 2, ratio 0 and 1, west to east), with the standard cells in
the band above and in the channels between them. The M7 supply straps run north to south (VDD red,
VSS blue). The pixel input enters on the west side, the pixel output leaves on the east, and the
register port, clocks and resets sit on the north side, with the scan ports on the south. The
signal routing of M2 to M6 is left out.

## Status

Release 1.0 is **signed off** by run 17: `make signoff` from an empty build folder, started at
commit ebbcfab on eight cores, alone on the machine, gave SIGNOFF PASS (29 checks passed; frozen,
antenna, rebuilt, levels and faults not applicable), and every project check passed. The checkout
of the run did not change while it ran, so every file that it read is ebbcfab's. It took
3 hours 40 minutes to the views (19:25 to 23:06 UTC) and 4 hours 38 minutes to its last check. The
table below gives release 1.0's figures, from run 17; run 19 gave every one of them again.
Release 1.0 figures hold at 8 threads, the Makefile's default (`THREADS`), since synthesis is
stamped with the thread count.

Release 1.1 is **signed off** by run 19 at commit 5d30d1f: `make signoff SIGNOFF_ARGS=--release`
from an empty build folder, alone on the machine (08:02 to 11:34 UTC on 28 December, 3 hours 31
minutes), built release 1.0 again, applied the release 1.1 ECO to its final database, and gave
SIGNOFF PASS for both configurations as release runs (rainstorm_bsc: 29 passed; rainstorm_bsc_eco1:
30 passed), with every project check passing on both databases and exit status 0. Its release
1.0 databases, up to the final DEF, have run 17's checksums, and its GDS is run 17's without time
stamps (runs, run 19). Release 1.1 changes one thing at the ports: `cfg_rdata` is 0 in every
`clk_cfg` cycle in which `cfg_ack` is low (Release 1.1, below).

Release 1.2, a leakage recovery by threshold-voltage swap on release 1.1's database, is **not yet
signed off**. Its trial, run 20, on run 19's release 1.1 database gave SIGNOFF PASS for its own
configuration (29 passed, written with `--record`) and every project check passed, with the
standard cells' leakage at 44.6% of release 1.1's at the typical corner by sign-off's power figure
and 50.9% at SS by the project's check (Release 1.2, below). The `make signoff` from an empty
build folder that signs it off has not run.

Run 17 repeats run 16 (runs, run 17). Run 16 gave the same verdict and the same figures, but it
started at 2701223, its sign-off step read a later commit's pending list, and it shared the
machine. Run 17 gave every figure of the table below as run 16 did, and its ECO printed the same
lines in each of its three rounds.

Run 16 had closed the last miss of run 15, the data slew (0.421 ns on 163 pins in run 15, 0.287
ns at worst in runs 16 and 17 against 0.32). The ECO splits a routed net whose wire makes the
slew into groups of at most 16 loads by location, each behind its own buffer, and a third ECO
round judges the new wires. The same third round brought the hold margin at FF back to the
planned 10 ps (9.6 in run 15).

| target | specification | measured | source |
|---|---|---|---|
| bit-exact against the model | every output pixel | the bench's 16 items pass on RTL; all 24 gate-level runs pass on the final netlist | `signoff` bench and gatesim, run 17 |
| equivalence of the final netlist | every register | passed against the synthesized netlist and the RTL; no net with two drivers | `signoff` equiv, rtl and structure, run 17 |
| throughput | 2 input pixels per cycle on 2,048-pixel lines | 2.000 | bench run `workload`, run 17 |
| raw-to-ratio latency, worst pair | 18 cycles at most | 17 | `make check-latency`, run 17 |
| `clk_pix` setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | met, +11.9 ps after the ECO | `signoff` slack, run 17 |
| hold | slack >= 0 | met at every corner, +10.0 ps at FF after the ECO | `signoff` slack, run 17 |
| `clk_cfg` 250 MHz, scan shift 100 MHz | slack >= 0 | met at every corner in both modes | `signoff` slack, run 17 |
| skew within `clk_pix`, SRAM clock pins included | 80 ps at most | 62.2 ps at SS, 55.6 at TT, 51.6 at FF on the final layout; 49.8 ps at SS on the repaired tree against its 60 ps budget | `make check-clock-skew` and `make check-clock-skew-tree`, run 17 |
| port registers near the mean clock arrival | sign-off's 50 ps window | met (36.4 ps) | `signoff` clocks, run 17 |
| clock-pin slew at TT | sign-off's 60 ps | met (52.8 ps at worst) | `signoff` clocks, run 17 |
| data slew | sign-off's 0.32 ns | met (0.287 ns at worst, SS) | `signoff` electrical, run 17 |
| SLVT cells | 25% at most | 12.0% of 75,226 cells | `make check-slvt-share` on the final netlist, run 17 |
| flops behind clock gates | 90% at least | 99.9% of 12,477 synthesized flops | `make check-gated-flops`, run 17 |
| idle power against full load | 15% at most | 12.0% (2.785 of 23.195 mW, typical corner) | `make check-idle-power`, run 17 |
| layers | M1 to M7 only, grid at most 30% of M7 tracks | stack and grid on M1 to M7; the grid takes 4.85% of M7 tracks; no shape above M7 in the GDS | `make check-grid-share` and the views' GDS layer check, run 17 |
| static IR drop, 3 mW per SRAM | 3% per rail | VDD 2.66%, VSS 2.04% (own check); sign-off's IR check passed | `make check-ir-table` and `signoff` ir, run 17 |
| outline | 1.6:1 at 48% starting utilization, fixed at RTL freeze | die 285.984 x 178.740 um (1.6000:1, 51,116.8 um2); the frozen netlist fills the core to 48.04%, the netlist after the window select change to 47.61% | `make check-utilization`, run 17 |
| standard cells, first estimate | about 50,000 | | the requirements (an estimate) |
| standard cells, plan corrected from run 1's per-unit counts at `H_TAPS` 3 | about 85,600 (specification, Planned size) | 71,842 synthesized, 75,226 placed in the final database | run 17 |
| routing and layout | no router violation, DRC and LVS clean | 0 router violations after the ECO; routing, DRC and LVS passed (markers of rules that stock blocks break too are not judged) | `signoff` routing, drc, lvs, run 17 |
| mutants | 85% of 30 and 70% of 20 | passed (93.3% and 100%), the same two survivors as before (specification, Verification) | `signoff` mutants, run 17 |
| coverage | 90% of lines and branches | passed (99.7% and 99.7%) | `signoff` coverage, run 17 |
| scan | eight chains, full scan | 8 chains, 12,432 flops, every pattern out after exactly its chain length | `make check-scan-shift`, run 17 |

## Release 1.0

Release 1.0 is the commit that carries this README, with the figures of run 17. It is tagged
nowhere. Its flow inputs are those of ebbcfab, where run 17 started: the commits after ebbcfab
change only this README, the run records in `runs/` and the documents in `doc/`, none of which
the flow or sign-off reads. `runs/signoff.csv` and signoff/pending are ebbcfab's.

| run | commit | verdict |
|---|---|---|
| `make signoff` (run 17), alone on the machine | ebbcfab | SIGNOFF PASS: 29 passed |
| `signoff run signoff/rainstorm_bsc.toml --release` on run 17's database, alone on the machine | ebbcfab | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |

The release run ran from 00:04 to 00:39 UTC on 28 December, in run 17's checkout, with an empty
pending list and `runs/signoff.csv` as ebbcfab holds it. While it ran, the checkout's
doc/power_handoff.rst held the table that run 17's `make check-ir-table` had just written, which
differs from the committed one only in the run named in its header; sign-off does not read it. Release 1.0 was first named on
run 14 and then on run 15, whose release runs failed on clock-pin slew and on data slew (runs,
run 14 and run 15), and then on run 16, which passed but was not alone on the machine and read a
later commit's pending list (runs, run 16).

## Release 1.1

From release 1.1, `cfg_rdata` is 0 in every `clk_cfg` cycle in which `cfg_ack` is low, during
and right after either reset, and in the `cfg_ack` cycle it carries what release 1.0 carries (the
read data, or 0 after a write). The SoC can then OR the read data of all its register targets. No
other port changes, and the abstract (LEF) equals release 1.0's. In scan shift the read data
follows the shifted acknowledge bit (the interface, Read data outside the acknowledge cycle, and
the integration notes, Changes in release 1.1).

The change is an ECO on release 1.0's final database, so `rtl/`, `tb/` and the flow still build
release 1.0. The RTL and bench changes are patches (`eco/cfg_rdata_rtl.patch`,
`eco/cfg_rdata_bench.patch`) that make applies to copies under `build/eco1/src`, and the patched
RTL is synthesized once with release 1.0's settings as the equivalence reference.
`eco/cfg_rdata.tcl` traces each `cfg_rdata` port back to the true-polarity net between the bit's
inverter and its port buffer, puts an `AND2x2` there with the true-polarity acknowledge net as its
second input, legalises only the new gates, and routes only the touched nets with release 1.0's
ECO routing session and an empty rip-up list. Release 1.0's finish and view rules then write the
ECO's database, GDS, LEF, netlists, SPEF, Liberty per mode and corner and SDC into `build/eco1/`.
`signoff/rainstorm_bsc_eco1.toml` includes the same locked limits, freezes ports, pins, pin order,
outline, placement and clock tree against release 1.0's final database, and sets the ECO's goals.

| figure | goal | run 19 (release 1.1, 5d30d1f) |
|---|---|---|
| cells added | 40 at most (32 AND2, 8 buffers) | 32, no buffer |
| cells removed, resized, moved | 0 | 0, 0, 0 |
| nets rerouted | 70 at most, set from run 18's trial | 68 (65 touched nets and 3 clock nets, runs, run 18) |
| `cfg_rdata` setup, output budget 1.8 ns of 4 ns | >= 0 | +1830.2 ps func SS, +1945.9 TT, +2009.6 FF; +6630.2 SS, +6745.9 TT, +6809.6 FF in shift |
| `cfg_rdata` hold, 0 ns minimum output delay | >= 0 | +135.4 ps SS, +89.5 TT, +63.3 FF in both modes |
| `cfg_ack` setup and hold | >= 0 | setup +1844.0, +1957.1, +2019.7 ps (func SS, TT, FF); hold +200.9, +135.9, +96.8 ps |
| whole block setup and hold | >= 0 | +11.9 ps setup at SS; hold +9.4 ps at FF (10.0 in release 1.0) |
| abstract (LEF) | equal to release 1.0's | equal (`make eco1-lef`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 passed |

The release runs of both configurations are the two sign-off runs inside run 19's `make
signoff` (`SIGNOFF_ARGS=--release`), each with its own output folder under `build/signoff`; no
separate release run was made after it. Run 18 had tried the ECO on run 17's database and gave
the same figures and checksums (runs, run 18 and run 19). To rebuild release 1.0 alone, run `make views`, and release 1.1 on it, `make
eco1-views`; `make signoff` rebuilds and signs off all three releases.

The router reworked the wires of three clock nets near the first tree buffers, about 85 um from
the change, although they were not on its rip-up list. Their cells, places and sinks are
unchanged and the frozen check passes, but the root net's load rose by 0.87 fF, which moves the
worst hold at FF from 10.0 to 9.4 ps and the final skew at SS from 62.2 to 61.1 ps (runs, run 18).

## Release 1.2

Release 1.2 lowers the standard cells' leakage, for the idle heat of the hot case, by swapping
cells of release 1.1's final database to a higher threshold-voltage flavour wherever timing keeps
its guard band (the specification, Leakage recovery in release 1.2). The flavours of a cell share
footprint, pins and metal, so only the implant masks and the timing views change: no cell is
added, removed or moved, no wire changes, the clock network keeps its cells, and the LEF equals
release 1.1's. Function and ports are release 1.1's (the integration notes, Changes in release
1.2).

`eco/vt_swap.tcl` times func at SS and FF with the project's corner library reader and release
1.1's extracted wires, ranks the candidates by leakage saved per picosecond lost, swaps them in
rounds bounded by each path's room, and swaps back the cells behind any endpoint that falls below
the lower of its release 1.1 slack and +10 ps (setup at SS, hold at FF and SS). A second session
applies the result in shift and a third in func again, and the third places the fillers again and
writes the database. Release 1.0's finish and view rules then write release 1.2's views into
`build/eco2/`. `signoff/rainstorm_bsc_eco2.toml` takes release 1.1's patched RTL and bench and its
resynthesized netlist, freezes ports, pins, pin order, outline, placement, clock tree, logic and
the layers M1 to M7 and V0 to V6 against release 1.1's final database, and sets the goals.

| figure | goal | release 1.1 (run 19) | run 20 (release 1.2 trial) |
|---|---|---|---|
| swaps (cells resized) | recorded | | 18,699: flops 10,553 LVT to RVT; other cells 2,987 LVT to RVT, 3,074 SLVT to LVT, 2,085 SLVT to RVT |
| cells added, removed, moved; nets rerouted | 0 | | 0, 0, 0; 0 |
| standard-cell leakage at TT, sign-off's power check less the SRAMs' 1.1601 mW | 65% of release 1.1's at most | 0.155477 mW | 0.069401 mW, 44.6% |
| standard-cell leakage at SS, TT, FF (`make check-leakage`) | 65% of release 1.1's at SS at most | 708.81, 98.28, 62.16 uW | 360.70, 46.89, 30.65 uW (50.9%, 47.7%, 49.3%) |
| setup, worst at SS (func), at FF; shift at SS | >= 0, guard +10 ps | +11.9 ps | +10.1, +292.4 ps; +729.3 ps |
| hold, worst at FF in func and shift, at SS | >= 0, guard +10 ps or release 1.1's slack | +9.4, +16.9 ps | +9.9, +24.0 ps |
| SRAM paths, setup at SS to and from the macros; hold at FF | same guard, typical-only macro view | +341.9, +292.5; +15.8, +134.0 ps | +227.4, +258.9; +23.4, +133.7 ps |
| clock skew on the final layout, SS | 80 ps at most | 61.1 ps | 61.2 ps |
| SLVT cells | 25% at most | 12.0% | 5.1% |
| idle against full load (typical corner) | 15% at most | 12.0% | 11.8% (2.678 of 22.731 mW) |
| total power on the workload | | 77.03 mW | 76.35 mW |
| abstract (LEF) | equal to release 1.1's | | equal (`make eco2-lef`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed (`--record`, not a release run) |

The figures of run 20 are from the swap's own sessions where they name SRAM paths, and from
sign-off and the project's checks otherwise (runs, run 20). Run 20 is a trial on run 19's build
folder: the search session ran at 450d528 and the shift and final sessions at 6055d71, whose only
change is how the swap list is read. The swap took 34 minutes on 8 threads. Run through make at
1380d3b, alone on the machine, the whole stage gave the same swaps line for line in 29 minutes.

`make eco2-signoff` reruns release 1.2 from an existing release 1.1 database, and `make signoff`
builds and signs off all three releases from an empty build folder. Release 1.2 is not signed off
yet: no `make signoff` from an empty build folder has built it (What is open).

## RTL freeze

RTL freeze was declared at commit d03114f. Three later changes (d6bc857, bdd7663 and cb0f52f)
retime the luma estimator's sums, the horizontal tap sum and the ratio lane's seed table; their
reason is the setup misses of run 10's sign-off report, and the bench, coverage, mutants, model
tests and latency check passed on them. The RTL is frozen again at cb0f52f. Later RTL changes need
a reason from a report, a review or a failing test. The frozen netlist measured:

| figure | value |
|---|---|
| standard-cell area after the scan swap | 10,961.1 um2 (10,055.5 um2 synthesized and 905.6 um2 from 12,422 scan swaps) |
| macro area | 12,640.3 um2 (nine 16.72 x 84.00 um SRAMs) |
| core area at 48% | 49,170 um2 |

Up to run 12 the floorplan derived the outline from each netlist, which gave a die of 284.472 x
179.820 um (1.582:1, 51,153.8 um2 in run 11). The outline is now fixed as a 1.6:1 die of the same
area (below).

One change has followed the freeze, in the raw store's window selects (commit 410be26). Its reason
is the setup reports of runs 11 and 12. After run 12's routing, every endpoint worse than -10 ps
was a window register (`u_luma_est.win_rows`, loaded by the raw store) behind one of a few shared
select registers (`_132241_` to `_132249_`), and run 11's worst path before its ECO was of the
same kind. Synthesis had built these selects itself. It read the row sources as a memory read
port and made them the port's address flops, and it merged equal flops, so one flop for each beat
column bit served the window, the luma estimator and the luma store. Each window row now has its
own source register, each raw word has its own one-hot beat register, and a keep attribute stops
synthesis from merging them. The bench, coverage, mutants, model tests, latency check and reset
check passed on it. Fanout is counted in the synthesized netlist, as the cells that each select
drives through its buffers.

| select | before | after |
|---|---|---|
| row source, macro bits | 9 flops made by synthesis, one of them for two rows, 192 to 576 loads through 21 to 64 buffers | 10 kept flops (`s1_src`), one row each, 48 or 96 loads through 5 or 11 buffers |
| row source, live bit | 3 flops, one of them for rows 1 to 3 (144 loads) | 5 kept flops, 48 loads each |
| beat column | 2 flops shared with two other units, 246 and 486 loads through 27 and 54 buffers | 16 kept one-hot flops (`s1_word_beat`), 24 loads each through 2 buffers |
| cells after synthesis | 74,354 (22,439.0 um2 with the macros) | 71,842 (22,224.9 um2) |

The beat is now picked once for each word instead of once for each row, which removes 214 um2 of
cells. No placement or routing had run on this change when it landed.

The outline is fixed at the figures below, which the floorplan takes as settings
(`CORE_WIDTH`, `CORE_HEIGHT`, `CORE_MARGIN`) and no longer derives from the netlist. The frozen
netlist of cb0f52f fills the core to 48.04%; the netlist after the window select change fills it
to 47.61% on the scan-swapped floorplan (`make check-utilization`, trial floorplan of the change),
and the utilization check's tolerance is half a point for that reason.

| figure | value |
|---|---|
| die | 285.984 x 178.740 um, 1.6000:1, 51,116.8 um2 |
| core, with a 2.16 um margin | 281.664 x 174.420 um (49,127.8 um2), whole sites and row pairs |
| locked die_area_um2 band | 50,900 to 51,160 um2 |

## What is open

No sign-off item and no check of the project is open for release 1.0 or release 1.1 on run 19.
Release 1.2 passed its trial (run 20) but is not signed off until one `make signoff` from an empty
build folder at one commit builds all three releases and passes. The points below are weaknesses
of the design or of its checks that no limit judges.

- Release 1.2's swap judges its guard band in its own sessions, whose worst hold at FF (+10.1 ps)
  is 0.2 ps above sign-off's on the same database (+9.87 ps, release 1.1: +9.4). Its worst scan
  input hold in shift is +10.3 ps; sign-off's worst shift hold, +9.87 ps, is not at a scan input.
- The swap's loss estimate is the cell's delay times a fixed slowdown (18% or 25%), and its
  rounds 3 and 4 swapped back 76% and 93% of what they tried, so a finer estimate could save
  more. The goal is met with room (44.6% against 65%).
- The leakage check's failing demonstrations (`make checks-layout-fails`) ran once on release
  1.1's database (runs, run 20); `make signoff` does not run them.

- The ECO's routing reworks the wires of three clock nets (`clknet_0_clk_pix`,
  `clknet_1_0_0_clk_pix`, `clknet_1_1_0_clk_pix`) at the pins of the first tree buffers, far from
  the change and with an empty rip-up list. The clock tree's cells and sinks are unchanged, but
  hold at FF moves from 10.0 to 9.4 ps. Why the router reworks them is not known.
- The new bench check was seen to fail on release 1.0's RTL in a copy outside the project (runs,
  run 18); no make target repeats that demonstration.

- The SRAM clock lead is aimed against the mean and the latest register, not against each
  macro's own channel registers, and it is set at SS only.
- The SRAM clock wire allowance (0.39 ps a um) is fitted on run 14 alone. In runs 15 and 16
  (one tree) the SRAM clock pins stayed inside the registers' spread on the final layout.
- Nine clock gates whose registers' centre has no free row near it stand 2 to 17.90 um from
  that centre, on the nearest free site (before the tree is timed).
- One unnamed register, `_127201_`, drives 198 NAND2 and OA211 inputs near the pixel output. The
  ECO splits those nets by location once they are routed (runs, run 16); the fanout itself is
  left in the RTL, since no limit is broken.
- The utilization check's tolerance is half a point, because the window select change after
  freeze took the frozen outline from 48.04% to 47.61%.
- Two mutants of the current draw survive the bench; they and one of an earlier draw are argued
  equivalent in the specification, Verification.
- The constraints set no clock-path slew limit, so the clock-slew check of the specification is
  not written; sign-off's own clock-pin slew limit applies.
- The SRAM has only a typical timing and power view, so every figure that rests on it (paths to
  and from the macros, power and IR drop) is an estimate.

## Build and test

You need the installed tools of this machine: OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, KLayout,
and the sign-off command `signoff`, which judges every build and is the project's sign-off.
`.ci/run` installs the rest.

| command | what it does |
|---|---|
| `make test` | the test command: model tests, `signoff --only lock,design,bench,coverage,mutants`, `signoff --only lock,design,bench` for the release 1.1 ECO's patched copy, `signoff validate` and `signoff --only lock` for release 1.2's configuration, the flow through global placement (without timing-driven reweighting, see the Makefile) with the floorplan and scan check, `signoff --early` on the placed database, and the project's own checks with their failing demonstrations |
| `make place` | synthesis, floorplan, scan swap, taps, power grid, placement and scan stitching |
| `make global-route`, `make route` | the clock tree with its balancing, timing repair, and global or detailed routing |
| `make views` | ECO, finish, GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | rebuilds everything from an empty build folder, then runs `signoff` in full and the project's checks on release 1.0, and applies, signs off and checks the release 1.1 ECO and then release 1.2's swap alongside |
| `make eco1-views` | the release 1.1 ECO on the final database, with its own final database and views under `build/eco1/` |
| `make eco2-signoff` | release 1.2 from an existing release 1.1 database: the swap, its database and views under `build/eco2/`, `signoff` and the project's checks |
| `make checks` | the project's own checks that run in CI: reset run, latency, gated flops, SLVT share, grid share, utilization |
| `make checks-layout` | the checks on the layout: scan shift, idle power, clock skew on the repaired tree and on the final layout, IR drop with the hand-off table, and standard-cell leakage by flavour and class (about 40 minutes) |
| `python3 model/make_cases.py` | rewrites the bench cases in `tests/cases` from the reference model |

`build/` holds every result and can be deleted at any time; each stage reruns only when the content
of its inputs changes. Every stage runs at 8 threads unless `THREADS` is given; release 1.0's and
release 1.1's figures hold at that count. `.ci/run`, which runs `make test`, passed from an empty
build folder with an empty HOME in 21 minutes at commit 17d27be (release 1.0), alone on the
machine after run 17, against the 20-minute aim: every target of `make test` ran to its end and
make reported no error (the command that started it kept its output but not its exit status). At
3b09097, which holds the ECO and runs at 8 threads, `.ci/run` passed with exit status 0 in 15
minutes 16 seconds from an empty build folder with an empty HOME (06:02 to 06:17 UTC); for its
first 10 minutes it shared the machine with run 18's layout checks. At 911114b, which adds
release 1.2's configuration check, `.ci/run` passed with exit status 0 in 11 minutes 50 seconds
(16:46 to 16:58 UTC on 28 December) from an empty build folder with an empty HOME, while run 20's
swap shared the machine. The later commits change only the swap script, release 1.2's make
rules, whose targets `make test` does not run, and documents. Run 19 took 3 hours 31 minutes on 8 threads, alone on
the machine, for both releases with their sign-off and checks; 22 minutes of it were release
1.0's detailed routing and 74 its ECO's three rounds.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rainstorm_bsc` |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/` | the self-checking bench, the macro model, the generated cases, the model tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/`, `Makefile` | synthesis script, OpenROAD stages, stack reduction, own checks |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1 and 1.2, the specification's locked limits, the generated feed points and the open items |
| `eco/` | the release 1.1 ECO (RTL and bench patches, the ECO script, its make rules and design file, the register port path report) and release 1.2's swap script and make rules |
| `doc/` | specification, interface, integration notes, design review, power hand-off table, layout pictures |
| `runs/` | the run table and the record of each run that decided something |
