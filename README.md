# Rainstorm-BSC

Rainstorm-BSC is a raw Bayer scaler for a surround-view camera SoC. It takes a 12-bit colour
mosaic at two pixels per cycle and returns a mosaic in the same colour order, scaled down by 1 to
1/4 on each axis. A 5x5 binomial filter gives a full-resolution luma, which polyphase filters
scale, and per-quad R, G and B ratios of pixel to luma are scaled by 2-tap filters and multiplied
back in at every output site. Six cameras share the block one frame at a time, each with its own
context selected by the tag on the frame's first beat. The block is one flat level on ASAP7 with
the stack cut to M1 to M7, clocked at 1.0 GHz, with nine 256x128 SRAMs.

![Routed layout, run 11](doc/routed.png)

The picture (`scripts/layout_picture.py`, which `make picture` runs on the final DEF) shows run 11
after the ECO with the routing layers only: M2 blue, M3 green, M4 orange, M5 purple, M6 brown and
M7 red, where the vertical red lines are the M7 supply straps. The nine SRAMs stand in one row
along the south edge in data-flow order (raw 0 to 3, luma 0 to 2, ratio 0 and 1, west to east),
under the logic band; their own obstructions are outlined in grey. Earlier pictures drew every
layer, so the implant layers and the cells' outlines covered the wires.

## Status

The design is **not signed off**. Run 11 built the full-size design with `make signoff` from an
empty build folder, with no stop, through the ECO, GDS, the hand-off views, a whole `signoff run`
and the project's checks. Its checkout moved before the ECO stage began: the stages up to detailed
routing ran from commit aa48057 and the ECO and everything after it from commit b2963ab, whose
changes touch only the ECO script. Sign-off ended OPEN: every check ran, and slack, electrical
and clocks are open on the items that `signoff/pending` lists with their figures and causes.
Equivalence with the synthesized netlist and with the RTL, LVS, DRC, routing, IR drop, gate-level
simulation, mutants and coverage are judged in the same run (see the table and run 11's record for
each one's result).

Run 11 carries the RTL retiming of the luma estimator, the horizontal tap sum and the ratio lane's
seed table (commits d6bc857, bdd7663 and cb0f52f; reason: the setup misses of run 10's sign-off
report), and an ECO that puts repeaters on outputs far from their register, buffers every endpoint
within the hold margin, and cuts slow clock nets into groups with the driver moved to its own.
A dry run of the ECO before this run found that its SLVT swap step had read each path from the
endpoint back to the clock port and swapped the launching clock tree's buffers instead of data
cells; that, not the clock splits, took run 10's clock skew from 67.3 to 94.8 ps. The step now
swaps data cells only.

What run 11 closed against run 10: the slew at an output's port buffer (repeaters on outputs far
from their register), the clock-pin slew at TT, and the SLVT swaps on the clock tree. What it did not: setup at SS is
-41.4 ps on 96 endpoints after the ECO (the flow repaired setup only on placement estimates, and
the global routes read -79.7 ps), hold misses by 10.6 ps at FF after the ECO's full reroute, two
pins read 0.327 ns of slew against 0.32, and the clock tree is spread by two chains of padding
buffers that legalisation scattered (port-register skew 70.1 ps against 50, and the project's
skew check 141.2 ps against 80).

Run 12 (commit d512f37) adds the scan chains ordered leaf by leaf on the clock tree, which cut the
tree's hold buffers from 10,838 to 4,629, and a setup repair on the global routes (-81.3 to
-37.5 ps); its ECO planned -1.5 ps of setup before routing. Its `make signoff` from an empty
folder at one commit stopped in the ECO stage, when the out-of-memory killer ended the ECO beside
run 11's sign-off run. Run again in the same folder, the ECO routed clean but read -54.8 ps of
setup and -4.8 ps of hold at FF after its full reroute, with no pin over its slew limit. The endpoints that its reroute
moved are the luma estimator's window registers behind their shared select registers (the same
kind of path as run 11's worst before its ECO). Its final netlist holds 86,588 cells (5,122
fewer than run 11's, 14.7% SLVT), and its clock skew reads 195.0 ps at SS, again from the raw
store's word registers behind the scattered padding chains. A sign-off run of it with `--only slack,clocks,electrical` found every slew item passed (data
slew closed), setup -54.8 ps on 33 endpoints and hold -4.8 ps at FF on 8; no whole sign-off run
has judged it.

The ECO now keeps the wires of every net that it does not change. Each round locks the unchanged
cells around legalisation, clears the wires of the nets whose pins changed or moved, and routes
those alone; a second round repairs slew, setup and hold on the first round's routed and
extracted result, so the stage ends on the figures of its last routing. Tried on run 12's routed
database, the first round routed 3,277 nets (run 12's ECO routed 87,824) with 0 violations and
read -59.5 ps of setup at SS and -9.8 ps of hold at FF after that routing, against -1.5 and
+9.5 ps planned (runs, Run 12, Incremental ECO trial). Its repair round has not yet been measured.

Figures below come from run 11, unless a row names another source. Each run is recorded in the run
table (runs, Runs).

| target | specification | measured | source |
|---|---|---|---|
| bit-exact against the model | every output pixel | the bench's 16 items pass on RTL, and gate-level simulation's 24 on the final netlist | `signoff` bench and gatesim, run 11 |
| throughput | 2 input pixels per cycle on 2,048-pixel lines | 2.000 | bench run `workload` |
| raw-to-ratio latency, worst pair | 18 cycles at most | 17 | `make check-latency`, run 11 |
| `clk_pix` setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | -41.4 ps on 96 of 26,297 endpoints, TNS -1.447 ns (missed) | `signoff` slack, run 11 |
| hold | slack >= 0 | -10.6 ps at FF on 17 endpoints, -5.5 ps at TT on 3, -0.04 ps at SS on 1 (missed) | `signoff` slack, run 11 |
| `clk_cfg` 250 MHz, scan shift 100 MHz | slack >= 0 | setup met at every corner; shift-mode hold misses on the same endpoints as above | `signoff` slack, run 11 |
| skew within `clk_pix`, SRAM clock pins included | 80 ps at most | 141.2 ps at SS, 96.8 at TT, 72.5 at FF (missed) | `make check-clock-skew`, run 11 |
| port registers near the mean clock arrival | sign-off's 50 ps window | 70.1 ps at SS on 8 of 117 port registers (missed) | `signoff` clocks, run 11 |
| clock-pin slew at TT | sign-off's 60 ps | met | `signoff` clocks, run 11 |
| data slew | sign-off's 0.32 ns | 0.327 ns at SS on 2 pins (missed) | `signoff` electrical, run 11 |
| SLVT cells | 25% at most | 12.9% of 91,710 cells | `scripts/checks/slvt_share.py` on the final netlist, run 11 |
| flops behind clock gates | 90% at least | 99.8% of 12,467 synthesized flops | `make check-gated-flops`, run 11 |
| idle power against full load | 15% at most | 12.4% (3.712 of 29.814 mW standard-cell power, typical corner, final netlist with wires estimated from placement) | `make check-idle-power`, run 11 |
| layers | M1 to M7 only, grid at most 30% of M7 tracks | stack and grid on M1 to M7; the grid takes 4.88% of M7 tracks | `make check-grid-share`, run 11 |
| static IR drop, 3 mW per SRAM | 3% per rail | VDD 2.71%, VSS 2.41% (own check); 2.72% in sign-off | `make check-ir-table` and `signoff` ir, run 11 |
| outline | 1.6:1 at 48% starting utilization, fixed at RTL freeze | die 285.984 x 178.740 um (1.6000:1, 51,116.8 um2); the frozen netlist fills the core to 48.04%, the netlist after the window select change to 47.61% | `make check-utilization` on a trial floorplan of commit 410be26 |
| standard cells, first estimate | about 50,000 | | the requirements (an estimate) |
| standard cells, plan corrected from run 1's per-unit counts at `H_TAPS` 3 | about 85,600 (specification, Planned size) | 74,354 synthesized and 91,710 in the final database (run 11); 71,842 synthesized after the window select change | run 11; `make synth` at commit 410be26 |
| routing and layout | no router violation, DRC and LVS clean | 0 router violations after the ECO; LVS clean; DRC passes with 0 violations (35,951 markers of rules that stock blocks break too are not judged) | `signoff` routing, lvs, drc, run 11 |
| mutants | 85% of 30 and 70% of 20 | 28 of 30 (93.3%) and 20 of 20 | `signoff` mutants, run 11 |
| coverage | 90% of lines and branches | 99.71% of lines and 99.72% of branches | `signoff` coverage, run 11 |
| scan | eight chains, full scan | 8 chains of 12,422 flops shift their pattern in exactly their length on the final netlist, in a run of the check by hand after `make signoff`'s own run of it stopped at its 480 s build limit (missed there) | `make check-scan-shift`, run 11 |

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

- Setup: -41.4 ps at SS on 96 endpoints after run 11's ECO (the horizontal scaler's accumulator,
  the luma estimator's window behind its shift select, the ratio lanes). The flow repaired setup
  only on placement estimates; run 12 repairs it on the global routes as well and came to -1.5 ps
  before its ECO's routing, but -54.8 ps after it, all on the window registers behind their
  shared select registers. Commit 410be26 gives those selects their own registers (RTL freeze).
- Hold: -10.6 ps at FF on 17 endpoints, mostly scan inputs, after the ECO's full reroute, which
  moved endpoints by up to 16 ps. The ECO now routes only the nets that it changes; no full build
  has run it yet.
- Data slew: 0.327 ns on two pins against 0.32, left within the ECO's 10% margin before its
  reroute.
- The clock tree's spread: after the balancing (504.9 to 536.6 ps at SS), legalisation scattered
  two chains of padding buffers over 32 to 37 um, and their registers arrive up to about 80 ps
  late. That fails the port-register skew window (70.1 ps against 50) and the project's skew check
  (141.2 ps against 80). The padding must be placed where legalisation leaves it in place, and the
  spread checked after legalisation. The padding nets were also routed as signal nets (a name
  pattern that matched none of them, repaired in commit 421d587, not yet run).
- Scan shift through the chains: `make signoff`'s own run of the scan shift check stopped at its 480 s build limit in run 11, beside another run; run by hand on the same database afterwards, it passed. The limit is now 1,200 s (commit 89c710e).
- An unbroken `make signoff` at one commit from an empty folder to the verdict: run 11 ran
  without a stop, but its checkout moved before its ECO stage; run 12, at one commit, was stopped
  in its ECO by the out-of-memory killer while another run shared the machine. The ECO's full
  reroute held about 21 GB, and its incremental routing held 14.5 GB in the trial on run 12's
  database.
- The clock tree is deep (about 500 ps mean arrival at SS), so 5% derating costs about 40 ps of
  hold on paths whose clocks part near the root. A shallower tree, with the tree builder's own
  delay buffers removed, is the next change there.
- Standard cells: 91,710 in the final database against about 50,000 with `H_TAPS` at its
  smallest allowed value (missed; the cause is recorded in run 1). Run 12's scan order removes
  about 6,000 hold buffers.
- Two mutants of the current draw survive the bench; they and one of an earlier draw are argued
  equivalent in the specification, Verification.
- The constraints set no clock-path slew limit, so the clock-slew check of the specification is
  not written; sign-off's own clock-pin slew limit applies.

## Build and test

You need the installed tools of this machine: OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, KLayout,
and the sign-off command `signoff`, which judges every build and is the project's sign-off.
`.ci/run` installs the rest.

| command | what it does |
|---|---|
| `make test` | the test command: model tests, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan check, `signoff --early` on the placed database, and the project's own checks with their failing demonstrations |
| `make place` | synthesis, floorplan, scan swap, taps, power grid, placement and scan stitching |
| `make global-route`, `make route` | the clock tree with its balancing, timing repair, and global or detailed routing |
| `make views` | ECO, finish, GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | rebuilds everything from an empty build folder, then runs `signoff` in full and the project's checks |
| `make checks` | the project's own checks that run in CI: reset run, latency, gated flops, SLVT share, grid share, utilization |
| `make checks-layout` | the checks on the final layout: scan shift, idle power, clock skew, and IR drop with the hand-off table (about 40 minutes) |
| `python3 model/make_cases.py` | rewrites the bench cases in `tests/cases` from the reference model |

`build/` holds every result and can be deleted at any time; each stage reruns only when the
content of its inputs changes. `.ci/run`, which runs `make test`, passed from an empty clone with an empty
HOME in 1,304 s (22 minutes, commit c54872e, with an ECO trial running beside it), against the
20-minute aim, mostly the mutants, synthesis and the power grid. Run 7's routing stages took about 3.5 hours on 8 threads,
112 minutes of it in detailed routing, and run 10's ECO stage 85 minutes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rainstorm_bsc` |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/` | the self-checking bench, the macro model, the generated cases, the model tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/`, `Makefile` | synthesis script, OpenROAD stages, stack reduction, own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits, the generated feed points and the open items |
| `doc/` | specification, interface, integration notes, design review, power hand-off table, layout pictures |
| `runs/` | the run table and the record of each run that decided something |
