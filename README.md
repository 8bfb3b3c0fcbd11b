# Rainstorm-BSC

Rainstorm-BSC is a raw Bayer scaler for a surround-view camera SoC. It takes a 12-bit colour
mosaic at two pixels per cycle and returns a mosaic in the same colour order, scaled down by 1 to
1/4 on each axis. A 5x5 binomial filter gives a full-resolution luma, which polyphase filters
scale, and per-quad R, G and B ratios of pixel to luma are scaled by 2-tap filters and multiplied
back in at every output site. Six cameras share the block one frame at a time, each with its own
context selected by the tag on the frame's first beat. The block is one flat level on ASAP7 with
the stack cut to M1 to M7, clocked at 1.0 GHz, with nine 256x128 SRAMs.

![Floorplan of run 21's final layout](doc/routed.png)

The picture (`scripts/layout_picture.py`, which `make picture` runs on the final DEF) shows run
21's final layout of release 1.0 as a floorplan. The nine SRAMs stand in one row along the south edge in
data-flow order (raw 0 to 3, luma 0 to 2, ratio 0 and 1, west to east), with the standard cells in
the band above and in the channels between them. The M7 supply straps run north to south (VDD red,
VSS blue). The pixel input enters on the west side, the pixel output leaves on the east, and the
register port, clocks and resets sit on the north side, with the scan ports on the south. The
signal routing of M2 to M6 is left out.

## Status

Releases 1.0 and 1.1 are **signed off** on run 21's layout, which has full scan. Run 21 built
release 1.0 from an empty build folder with the mended scan rule, applied the release 1.1 ECO to
its final database, and ran both sign-off commands as release runs with the project's checks
beside them (runs, run 21). Both gave SIGNOFF PASS (rainstorm_bsc: 29 passed; rainstorm_bsc_eco1:
30 passed), and every project check passed on both databases. Synthesis and the floorplan
ran at 9465b9e (the mended scan rule), the rest of the layout and the views at 175f8cf (which adds
the shift models at TT and FF), and the sign-off commands and checks at a73016b (which adds the
scan flops check). It was not one `make signoff`, which empties the build folder first; its steps
were run by hand in its order. The
figures below are run 21's unless they name another run.

Every flop is on one of the eight chains (12,471 of 12,477) except the first stages of the two
register port synchronizers and the two stages of each reset synchronizer (the specification,
Scan). The layouts of runs 17 and 19 left the 39 copies of the register access into `clk_pix` off
the chains, because the scan rule took them for synchronizer first stages. `make signoff` at
803fe53 rebuilds those layouts (run 19's checksums), and the scan check now fails on them (runs,
run 21). Function and ports are unchanged, and so is the LEF.

Release 1.2, a leakage recovery by threshold-voltage swap on release 1.1's database, is **not
signed off**. Its trial, run 20, ran on run 19's release 1.1 database (Release 1.2, below). On
run 21's database its swap was killed for want of memory while the two sign-off commands ran
beside it, and it has not run again.

| target | specification | measured | source |
|---|---|---|---|
| bit-exact against the model | every output pixel | the bench's 16 items pass on RTL; all 24 gate-level runs pass on the final netlist | `signoff` bench and gatesim, run 21 |
| equivalence of the final netlist | every register | passed against the synthesized netlist and the RTL; no net with two drivers | `signoff` equiv, rtl and structure, run 21 |
| throughput | 2 input pixels per cycle on 2,048-pixel lines | 2.000 | bench run `workload`, run 21 |
| raw-to-ratio latency, worst pair | 18 cycles at most | 17 | `make check-latency`, run 21 |
| `clk_pix` setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | met, +11.6 ps after the ECO | `signoff` slack, run 21 |
| hold | slack >= 0 | met at every corner in both modes, +10.0 ps at FF, +12.6 at TT, +15.6 at SS | `signoff` slack, run 21 |
| `clk_cfg` 250 MHz, scan shift 100 MHz | slack >= 0 | met at every corner in both modes | `signoff` slack, run 21 |
| skew within `clk_pix`, SRAM clock pins included | 80 ps at most | 47.7 ps at SS, 39.2 at TT, 38.6 at FF on the final layout; 47.9 ps at SS on the repaired tree against its 60 ps budget | `make check-clock-skew` and `make check-clock-skew-tree`, run 21 |
| port registers near the mean clock arrival | sign-off's 50 ps window | met (37.5 ps) | `signoff` clocks, run 21 |
| clock-pin slew at TT | sign-off's 60 ps | met (53.1 ps at worst) | `signoff` clocks, run 21 |
| data slew | sign-off's 0.32 ns | met (0.314 ns at worst, at FF, on the set pin of the `clk_cfg` reset synchronizer's first stage) | `signoff` electrical, run 21 |
| SLVT cells | 25% at most | 12.0% of 75,343 cells | `make check-slvt-share` on the final netlist, run 21 |
| flops behind clock gates | 90% at least | 99.9% of 12,477 synthesized flops | `make check-gated-flops`, run 21 |
| idle power against full load | 15% at most | 12.1% (2.847 of 23.449 mW, typical corner) | `make check-idle-power`, run 21 |
| layers | M1 to M7 only, grid at most 30% of M7 tracks | stack and grid on M1 to M7; the grid takes 4.85% of M7 tracks; no shape above M7 in the GDS | `make check-grid-share` and the views' GDS layer check, run 21 |
| static IR drop, 3 mW per SRAM | 3% per rail | VDD 2.66%, VSS 1.96% (own check); sign-off's IR check passed | `make check-ir-table` and `signoff` ir, run 21 |
| outline | 1.6:1 at 48% starting utilization, fixed at RTL freeze | die 285.984 x 178.740 um (1.6000:1, 51,116.8 um2); the frozen netlist fills the core to 48.04%, the netlist after the window select change to 47.61% | `make check-utilization`, run 21 |
| standard cells, first estimate | about 50,000 | | the requirements (an estimate) |
| standard cells, plan corrected from run 1's per-unit counts at `H_TAPS` 3 | about 85,600 (specification, Planned size) | 71,842 synthesized, 75,343 placed in the final database | run 21 |
| routing and layout | no router violation, DRC and LVS clean | 0 router violations after the ECO; routing, DRC and LVS passed (markers of rules that stock blocks break too are not judged) | `signoff` routing, drc, lvs, run 21 |
| mutants | 85% of 30 and 70% of 20 | passed (93.3% and 100%), the same two survivors as before (specification, Verification) | `signoff` mutants, run 21 |
| coverage | 90% of lines and branches | passed (99.7% and 99.7%) | `signoff` coverage, run 21 |
| scan | eight chains, full scan | 8 chains, 12,471 of 12,477 flops (all but the six synchronizer stages), every pattern out after exactly its chain length | `make check-scan-shift`, run 21 |

## Release 1.0

Release 1.0 is the block as `rtl/`, `tb/` and the flow build it, with run 21's layout.

| run | commit | verdict |
|---|---|---|
| run 21, release run on its release 1.0 database | a73016b (flow inputs of 9465b9e and 175f8cf, above) | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |

`make views` rebuilds it. Its first layout, run 17's (commit cfd63bc, flow inputs of ebbcfab),
left 39 flops off the chains; `make views` at 803fe53 rebuilds that layout with run 17's
checksums, as run 21's rebuild of the old flow showed for the final database (runs, run 21).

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

| figure | goal | run 21 (release 1.1, full scan) |
|---|---|---|
| cells added | 40 at most (32 AND2, 8 buffers) | 32, no buffer |
| cells removed, resized, moved | 0 | 0, 0, 0 |
| nets rerouted | 70 at most, set from run 18's trial | 69: the 65 touched nets and 4 that kept their wires (the router's log names 2 reworked nets; the other 2 were not traced) |
| `cfg_rdata` setup, output budget 1.8 ns of 4 ns | >= 0 | +1835.8 ps func SS, +1950.9 TT, +2014.1 FF; +6635.8 SS, +6750.9 TT, +6814.1 FF in shift |
| `cfg_rdata` hold, 0 ns minimum output delay | >= 0 | +134.4 ps SS, +89.0 TT, +62.8 FF in both modes |
| `cfg_ack` setup and hold | >= 0 | setup +1849.6, +1961.8, +2023.9 ps (func SS, TT, FF); hold +199.5, +134.5, +95.1 ps |
| whole block setup and hold | >= 0 | +11.6 ps setup at SS; hold +10.0 ps at FF, as in release 1.0 |
| abstract (LEF) | equal to release 1.0's | equal (`make eco1-lef`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 passed |

Release 1.1's release run is run 21's, on that run's release 1.1 database, in its own output
folder (`build/signoff/rainstorm_bsc_eco1`). To rebuild release 1.0 alone, run `make views`, and
release 1.1 on it, `make eco1-views`; `make signoff` rebuilds and signs off all three
configurations. Release 1.1's first layout, run 19's at 5d30d1f, left the same 39 flops off the
chains; `make eco1-views` at 803fe53 rebuilds it with run 19's checksums (runs, run 21). In run
19 the router also reworked three clock nets near the first tree buffers and moved the worst
hold at FF from 10.0 to 9.4 ps; in run 21 the worst hold at FF stayed at 10.0 ps.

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

The table's release 1.1 column and run 20 rest on run 19's layout, which left 39 flops off the
chains. `make eco2-signoff` reruns release 1.2 from an existing release 1.1 database, and `make
signoff` builds and signs off all three configurations from an empty build folder. Release 1.2 is
not signed off: its swap on run 21's release 1.1 database was killed for want of memory, and no
`make signoff` from an empty build folder has built it (What is open).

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

No sign-off item and no check of the project is open for release 1.0 or release 1.1 on run 21.
The points below are open work or weaknesses of the design or of its checks that no limit judges.

- Release 1.2's configuration has not been signed off on run 21's full-scan layout. Its swap ran
  beside the two sign-off commands, was killed by the kernel for want of memory in its third
  round (10.2 GB resident), and was not started again. Its goal formula takes release 1.1's
  leakage from run 19's sign-off (1.315577 mW in all); run 21's release 1.1 gives 1.316084 mW,
  and the project's leakage check 711.90 against 708.81 uW at SS.
- Run 21 was not one `make signoff` from an empty build folder at one commit. Its stages ran at
  three commits whose flow inputs differ only as the Status says, and its sign-off steps were
  started by hand.
- The scan check names the six flops that stay off the chains by their synthesized names, the
  second stage of each reset synchronizer under the name of the reset it drives. If synthesis
  names them differently, the check fails and the list must be set again.
- The worst data slew, 0.314 ns at FF against 0.32, is on the set pin of the `clk_cfg` reset
  synchronizer's first stage.
- Release 1.1's ECO reroutes 69 nets against its bound of 70: the 65 touched nets and 4 that kept
  their wires. The router's log names 2 of them; the other 2 were not traced.
- Release 1.2's swap judges its guard band in its own sessions, whose worst hold at FF (+10.1 ps)
  is 0.2 ps above sign-off's on the same database (+9.87 ps, release 1.1: +9.4). Its worst scan
  input hold in shift is +10.3 ps; sign-off's worst shift hold, +9.87 ps, is not at a scan input.
- The swap's loss estimate is the cell's delay times a fixed slowdown (18% or 25%), and its
  rounds 3 and 4 swapped back 76% and 93% of what they tried, so a finer estimate could save
  more. The goal is met with room (44.6% against 65%).
- The leakage check's failing demonstrations (`make checks-layout-fails`) ran once on release
  1.1's database (runs, run 20); `make signoff` does not run them.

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
| `make test` | the test command: model tests, `signoff --only lock,design,bench,coverage,mutants`, `signoff --only lock,design,bench` for the release 1.1 ECO's patched copy, `signoff validate` and `signoff --only lock,design` for release 1.2's configuration, the flow through global placement (without timing-driven reweighting, see the Makefile) with the floorplan and scan check, `signoff --early` on the placed database, and the project's own checks with their failing demonstrations |
| `make place` | synthesis, floorplan, scan swap, taps, power grid, placement and scan stitching |
| `make global-route`, `make route` | the clock tree with its balancing, timing repair, and global or detailed routing |
| `make views` | ECO, finish, GDS and the hand-off views (LEF, Liberty per mode at SS, TT and FF, netlist, SPEF, SDC) and their read-back |
| `make signoff` | rebuilds everything from an empty build folder, then runs `signoff` in full and the project's checks on release 1.0, and applies, signs off and checks the release 1.1 ECO and then release 1.2's swap alongside |
| `make eco1-views` | the release 1.1 ECO on the final database, with its own final database and views under `build/eco1/` |
| `make eco2-signoff` | release 1.2 from an existing release 1.1 database: the swap, its database and views under `build/eco2/`, `signoff` and the project's checks |
| `make checks` | the project's own checks that run in CI: reset run, latency, gated flops, SLVT share, grid share, utilization, and the chain list against the synthesized flops |
| `make checks-layout` | the checks on the layout: scan shift with the chain list against the synthesized flops, idle power, clock skew on the repaired tree and on the final layout, IR drop with the hand-off table, and standard-cell leakage by flavour and class (about 40 minutes) |
| `python3 model/make_cases.py` | rewrites the bench cases in `tests/cases` from the reference model |

`build/` holds every result and can be deleted at any time; each stage reruns only when the content
of its inputs changes. Every stage runs at 8 threads unless `THREADS` is given; the releases'
figures hold at that count. `.ci/run`, which runs `make test`, passed with exit status 0 in 13 minutes 19 seconds at b990a3e
(03:19 to 03:33 UTC on 30 December), from a fresh clone with an empty build folder, an empty HOME
and no lock beside the checkout (so each sign-off run reports its lock check not applicable), alone
on the machine; the later commits change only documents. Run 21 took 2 hours 41 minutes on 8 threads from synthesis
to release 1.0's views and 34 minutes more to release 1.1's, sharing the machine with the rebuild
of the old flow; 33 minutes of it were release 1.0's detailed routing and 69 its ECO. Its two
sign-off commands and the project's checks took 39 minutes side by side.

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
