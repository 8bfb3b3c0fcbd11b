# Rainstorm-BSC

Rainstorm-BSC is a raw Bayer scaler for a surround-view camera SoC. It takes a 12-bit colour
mosaic at two pixels per cycle and returns a mosaic in the same colour order, scaled down by 1 to
1/4 on each axis. A 5x5 binomial filter gives a full-resolution luma, which polyphase filters
scale, and per-quad R, G and B ratios of pixel to luma are scaled by 2-tap filters and multiplied
back in at every output site. Six cameras share the block one frame at a time, each with its own
context selected by the tag on the frame's first beat. The block is one flat level on ASAP7 with
the stack cut to M1 to M7, clocked at 1.0 GHz, with nine 256x128 SRAMs.

![Routed layout, run 10](doc/routed.png)

The picture (`scripts/layout_picture.py`, which `make picture` runs on the final DEF) shows run 10
after the ECO: the nine macros in one row along the south edge in data-flow order (raw 0 to 3,
luma 0 to 2, ratio 0 and 1, west to east), the logic band above them, and the M7 supply straps
over everything.

## Status

The design is **not signed off**. RTL freeze is declared (below). Run 10 took the full-size
design through the ECO stage on the routed database, to the final database, GDS and hand-off
views, and one whole `signoff run --record` judged it: every check ran, and the verdict was
SIGNOFF FAIL with 25 checks passed, slack, clocks and electrical open (each failing item on the
pending list), and record failed only because its pending row was stale once that run had
written `runs/signoff.csv`. With the row removed, a second whole run on the same database from
commit 41a4f3b ended SIGNOFF OPEN: 25 passed, and slack, clocks and electrical open on listed
items, with the same figures and the same recorded row. The design misses setup by 51.2 ps on 14 endpoints and hold by 3.4 ps
on 3, slew on one port buffer's input, clock-pin slew at TT on 9 pins, and the project's clock-skew
limit (94.8 ps at SS against 80). Each miss is listed under What is open and in `signoff/pending`
with its figure and cause. Equivalence with the RTL, LVS, DRC, routing, IR drop and gate-level
simulation pass on the final database.

The ECO's routing now converges: it removes the wires of every signal net and routes them again
from their guides (63 minutes on 8 threads), because routing around the kept wires stopped on
pins of untouched flops (DRT-1231) in run 9. Run 9's sign-off run found three faults of the ECO
itself (output port buffers that took their register's other loads, the port's net name left on
the register's side, and one tie cell for six SRAMs), which run 10 repairs.

Figures below come from run 10 (the ECO, the views and the sign-off run from commit 606854c, on
run 8's routed database, which reproduced run 7 up to detailed routing), unless a row names
another source. Each run is recorded in the run table (runs, Runs).

| target | specification | measured | source |
|---|---|---|---|
| bit-exact against the model | every output pixel | the bench's 16 items pass on RTL, and gate-level simulation's 24 on the final netlist | `signoff` bench and gatesim, run 10 |
| throughput | 2 input pixels per cycle on 2,048-pixel lines | 2.000 | bench run `workload` |
| raw-to-ratio latency, worst pair | 18 cycles at most | 17 | `make check-latency`, run 10 |
| `clk_pix` setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | -51.2 ps on 14 of 26,481 endpoints (missed) | `signoff` slack, run 10 |
| hold at FF | slack >= 0 | -3.4 ps on 3 endpoints (missed) | `signoff` slack, run 10 |
| `clk_cfg` 250 MHz, scan shift 100 MHz | slack >= 0 | setup met at every corner; shift-mode hold misses on the same 3 endpoints | `signoff` slack, run 10 |
| skew within `clk_pix`, SRAM clock pins included | 80 ps at most | 94.8 ps at SS, 61.8 at TT, 47.1 at FF (missed; 67.3 at SS before the ECO, run 7) | `make check-clock-skew`, run 10 |
| port registers near the mean clock arrival | sign-off's window | met | `signoff` clocks, run 10 |
| clock-pin slew at TT | sign-off's 60 ps | 79.4 ps on 9 of 12,557 clock pins (missed) | `signoff` clocks, run 10 |
| data slew | sign-off's 0.32 ns | 0.545 ns at SS on one pin, the input of `scan_out[2]`'s port buffer (missed) | `signoff` electrical, run 10 |
| SLVT cells | 25% at most | 13.8% of 91,924 cells | `make check-slvt-share` on the final netlist, run 10 |
| flops behind clock gates | 90% at least | 98.9% of 12,557 synthesized flops | `make check-gated-flops` |
| idle power against full load | 15% at most | 13.3% (4.040 of 30.309 mW standard-cell power, typical corner, final netlist with wires estimated from placement) | `make check-idle-power`, run 10 |
| layers | M1 to M7 only, grid at most 30% of M7 tracks | stack and grid on M1 to M7; the grid takes 4.87% of M7 tracks | `make check-grid-share`, run 10 |
| static IR drop, 3 mW per SRAM | 3% per rail | VDD 2.70%, VSS 2.16% (own check); 2.71% and 2.17% in sign-off | `make check-ir-table` and `signoff` ir, run 10 |
| outline | 1.6:1 at 48% starting utilization | core 281.016 x 176.040 um (1.596:1), 48.00% at floorplan with 912 um2 of scan swap counted | `make check-utilization`, run 10 |
| standard cells | about 50,000 | 75,413 synthesized, 91,924 in the final database at `H_TAPS` 3 (missed) | run 10 |
| routing and layout | no router violation, DRC and LVS clean | 0 router violations after the ECO; LVS clean; DRC passes with 0 violations in 111 of the die's 551 windows (35,759 markers of 16 rules that stock blocks break too are not judged) | `signoff` routing, lvs, drc, run 10 |
| mutants | 85% of 30 and 70% of 20 | 28 of 30 (93.3%) and 20 of 20 | `signoff` mutants, run 10 |
| coverage | 90% of lines and branches | 99.71% of lines and 99.72% of branches | `signoff` coverage, run 10 |
| scan | eight chains, full scan | 8 chains of 12,512 flops shift their pattern in exactly their length on the final netlist | `make check-scan-shift`, run 10 |

## RTL freeze

The RTL is frozen at commit d03114f, the last change of `rtl/`, which run 7 implements. Later RTL
changes need a reason from a report, a review or a failing test. The outline that the floorplan derives from the frozen netlist is:

| figure | value |
|---|---|
| standard-cell area after the scan swap | 11,105.6 um2 (10,193.5 um2 synthesized and 912.1 um2 from 12,512 scan swaps) |
| macro area | 12,640.3 um2 (nine 16.72 x 84.00 um SRAMs) |
| core at 48% utilization and 1.6:1 | 281.016 x 176.040 um (49,470.1 um2, 1.596:1, 48.00%) |
| die, with a 2.16 um margin | 285.336 x 180.360 um |
| die_area_um2 as signoff reports it | 51,463.2 um2 (runs 7 and 10) |

## What is open

- Setup: -51.2 ps at SS on 14 endpoints after the ECO (the luma estimator's seven-operand sums
  into `luma_live`, and the ratio lanes' correction stage from `error_3`). Their data cells are
  all SLVT after the ECO's 78 swaps, so the logic depth must come down. The branch `retime` holds
  RTL changes for these stages (the luma estimator's center terms summed one stage earlier, the
  horizontal scaler's tap sum reordered, the ratio lanes' seed table decoded as logic), which took
  the worst slack after detailed placement from -35.3 to -3.7 ps on 4 threads with the bench,
  coverage, mutants, model tests and latency check passing. They have not been taken through the
  clock tree, routing or sign-off, so they are not merged.
- Hold: -3.4 ps at FF on 3 endpoints after the ECO. The ECO places its hold buffers on the wires
  before it routes every net again, and the new wires move endpoints by a few ps.
- Data slew: the input of `scan_out[2]`'s port buffer reads 0.545 ns at SS. The buffer stands at
  the port, and its register `u_ctrl.x_part_q[61]` is across the die.
- Clock-pin slew at TT: 9 pins over 60 ps (worst 79.4 ps) behind three leaf buffers, two of them
  among the seven whose nets the ECO split once.
- Clock skew: 94.8 ps at SS against 80 after the ECO (67.3 before it, run 7). The ECO split seven
  clock nets and routed every clock net again; which of the two moved the arrivals has not been
  measured.
- An unbroken `make signoff` from an empty build folder to the verdict is still to be shown. Run 8
  ran it through detailed routing and reproduced run 7 exactly, and run 10 ran the ECO, the views,
  the sign-off command and the project's checks from the same kind of folder, in separate steps.
- The clock tree is deep (about 500 ps mean arrival at SS), so 5% derating costs about 40 ps of
  hold on paths whose clocks part near the root; hold repair placed 10,798 buffers. A shallower
  tree, with the tree builder's own delay buffers removed, is the next change there.
- Idle power is 13.3% of full load, near the 15% limit.
- Standard cells: 91,924 in the final database against about 50,000 with `H_TAPS` at its
  smallest allowed value (missed; the cause is recorded in run 1).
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
