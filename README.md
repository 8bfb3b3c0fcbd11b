# Rainstorm-BSC

Rainstorm-BSC is a raw Bayer scaler for a surround-view camera SoC. It takes a 12-bit colour
mosaic at two pixels per cycle and returns a mosaic in the same colour order, scaled down by 1 to
1/4 on each axis. A 5x5 binomial filter gives a full-resolution luma, which polyphase filters
scale, and per-quad R, G and B ratios of pixel to luma are scaled by 2-tap filters and multiplied
back in at every output site. Six cameras share the block one frame at a time, each with its own
context selected by the tag on the frame's first beat. The block is one flat level on ASAP7 with
the stack cut to M1 to M7, clocked at 1.0 GHz, with nine 256x128 SRAMs.

![Routed layout, run 7](doc/routed.png)

The picture (`scripts/layout_picture.py`, which `make picture` runs on the final DEF) shows run 7
after detailed routing, before the ECO: the nine macros in one row along the south edge in
data-flow order (raw 0 to 3, luma 0 to 2, ratio 0 and 1, west to east), the logic band above
them, and the M7 supply straps over everything.

## Status

The design is **not signed off**. RTL freeze is declared (below). Run 7 took the full-size design
from the clock tree through detailed routing with no router violation to a GDS, and one whole
`signoff run` judged that routed database: every check ran, and the verdict was SIGNOFF FAIL.
The design misses setup and hold by 59 and 11 ps, slew on 51 nets and 43 clock pins, and input
buffers on six ports. Unread inputs, shift-mode recovery and the shift-mode exceptions were
faults of the configuration and the constraints, and are fixed (the timing, exception, SDC and
structure checks were run again on the same database after the fix). Each miss is listed under
What is open and in `signoff/pending` with its figure and cause.

Run 8 rebuilt the design from an empty build folder with `make signoff` and reproduced run 7
exactly up to detailed routing. Its ECO stage, rewritten to make every change in the database
on extracted wires (slew repair, port buffers, SLVT swaps, hold buffers, split clock nets), made
its changes, but its routing did not converge: the router stops once on a pin without an access
point (DRT-1231), and its second pass in the same session began from a worse state and rose to
17,540 violations. So there is still no database after the ECO, and no sign-off run or hand-off
views come from one. The stage now restarts from the beginning after such a stop instead; a
trial of that path passed the stop, but was not run to the end. Figures of run 8 come from
commits b66b45e (to detailed routing) and e9496d6 (the ECO).

Figures below come from run 7 (the flow of commit 39e4335, and the sign-off run started from
commit 3193aea), which run 8 reproduced up to detailed routing, unless a row names another
source. Each run is recorded in the run table (runs,
Runs).

| target | specification | measured | source |
|---|---|---|---|
| bit-exact against the model | every output pixel | 12 of 12 bench runs pass on RTL, and on the final netlist from random and all-ones starts | `signoff` bench and gatesim, run 7 |
| throughput | 2 input pixels per cycle on 2,048-pixel lines | 2.000 | bench run `workload` |
| raw-to-ratio latency, worst pair | 18 cycles at most | 17 | `make check-latency` |
| `clk_pix` setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | -59.3 ps on 31 of 26,481 endpoints, routed, before the ECO (missed) | `signoff` slack, run 7 |
| hold at FF | slack >= 0 | -10.8 ps on 12 endpoints, routed, before the ECO (missed) | `signoff` slack, run 7 |
| `clk_cfg` 250 MHz, scan shift 100 MHz | slack >= 0 | setup met at every corner; shift-mode recovery on the reset ports failed by 2.48 ns, a constraint fault, and passes since the fix (`--only slack,exceptions,constrained,sdc`) | `signoff` slack, run 7 |
| skew within `clk_pix`, SRAM clock pins included | 80 ps at most | 67.3 ps at SS, 48.7 at TT, 39.8 at FF | `make check-clock-skew`, run 7 routed |
| port registers near the mean clock arrival | sign-off's window | met | `signoff` clocks, run 7 |
| clock-pin slew at TT | sign-off's 60 ps | 75.4 ps on 43 of 12,557 clock pins (missed) | `signoff` clocks, run 7 |
| SLVT cells | 25% at most | 13.8% of 91,777 routed cells | `make check-slvt-share` on the final netlist, run 7 |
| flops behind clock gates | 90% at least | 98.9% of 12,557 synthesized flops | `make check-gated-flops` |
| idle power against full load | 15% at most | 13.0% (3.916 of 30.136 mW standard-cell power, typical corner, routed netlist and extracted wires) | `make check-idle-power`, run 7 |
| layers | M1 to M7 only, grid at most 30% of M7 tracks | stack and grid on M1 to M7; the grid takes 4.87% of M7 tracks | `make check-ir-table`, run 7 |
| static IR drop, 3 mW per SRAM | 3% per rail | VDD 2.70%, VSS 2.16% (own check); 2.71% and 2.17% in sign-off | `make check-ir-table` and `signoff` ir, run 7 |
| outline | 1.6:1 at 48% starting utilization | core 281.016 x 176.040 um (1.596:1), 48.00% at floorplan with 912 um2 of scan swap counted | floorplan, run 4 |
| standard cells | about 50,000 | 75,413 synthesized, 91,777 routed at `H_TAPS` 3 (missed) | run 7 |
| routing and layout | no router violation, DRC and LVS clean | 0 router violations in 112 minutes; LVS traced clean; DRC passes with 0 violations in 111 of the die's 551 windows (35,778 markers of 15 rules that stock blocks break too are not judged) | `signoff` routing, lvs, drc, run 7 |
| mutants | 85% of 30 and 70% of 20 | 28 of 30 (93.3%) and 20 of 20 | `signoff` mutants, run 7 |
| coverage | 90% of lines and branches | 99.71% of lines and 99.72% of branches | `signoff` coverage, run 7 |
| scan | eight chains, full scan | 8 chains of 12,512 flops shift their pattern in exactly their length on the routed netlist | `make check-scan-shift`, run 7 |

## RTL freeze

The RTL is frozen at commit d03114f, the last change of `rtl/`, which run 7 implements. Later RTL
changes need a reason from a report, a review or a failing test. The outline that the floorplan derives from the frozen netlist is:

| figure | value |
|---|---|
| standard-cell area after the scan swap | 11,105.6 um2 (10,193.5 um2 synthesized and 912.1 um2 from 12,512 scan swaps) |
| macro area | 12,640.3 um2 (nine 16.72 x 84.00 um SRAMs) |
| core at 48% utilization and 1.6:1 | 281.016 x 176.040 um (49,470.1 um2, 1.596:1, 48.00%) |
| die, with a 2.16 um margin | 285.336 x 180.360 um |
| die_area_um2 as signoff reports it | 51,463.2 um2 (run 7) |

## What is open

- Setup after routing. Before the ECO, setup misses by 59.3 ps at SS on 31 endpoints (the luma
  estimator's window and the ratio lanes' product and correction stages). The ECO's SLVT swaps
  took it to -52.5 ps before its routing, on 16 endpoints whose data cells are all SLVT already;
  the ECO's routing did not finish, so no routed figure exists after it. A sizing step in the ECO stopped the timer (signal 6) and
  was taken out. The remaining miss needs the placement stages again (the logic depth of those
  stages, or repair with more margin before routing).
- Hold after routing: 12 endpoints missed by up to 10.8 ps at FF before the ECO; the ECO put 46
  RVT buffers ahead of the 23 data pins that missed hold after its other changes; not yet routed.
- Slew: 51 pins over the limit at SS before the ECO; the ECO upsized 17 drivers and put a
  buffer after 20 others (flops, which have no larger scan twin that the flow may use, a tie
  cell, and cells at their largest size), leaving 5 pins over the limit on its pre-routing
  measure; not yet routed.
- Port buffers: the ECO put a `BUFx4` at 70 ports (every input that met logic and every output
  driven by other than a buffer), against sign-off's six ports without a buffer in run 7; not yet
  judged by sign-off on the ECO database.
- Clock-pin slew at TT: the cause in run 7 was seven `BUFx12` leaf buffers whose six to eight
  registers lie up to 135 um apart (not the clock gates, as first written). The ECO splits each
  such net and feeds the far half from a copy of the buffer; not yet routed.
- The ECO's routing: every pass covers the whole die (about 20 minutes for the first iteration on
  8 threads), stops once with DRT-1231 on `u_ctrl.vcoef_by_phase[20]$_DFF_P_/SE` even with no
  change made, and routing again in the same session did not converge (14,324, then 8,044, then
  17,540 violations). The stage now ends on such a stop and `flow/eco.sh` starts it again with the
  pin's net and its neighbours' nets unrouted from the start. A development run of that path on
  6 threads (7,721 nets unrouted) passed the point of the stop and ended its first iteration at
  9,340 violations, against 14,324 in the same session; it was stopped there at the session's end,
  so convergence is not shown.
- No whole `signoff run` on an ECO database, with `--record`, has run, so runs/signoff.csv has no
  row yet and the record check stays open.
- `make signoff` ran from an empty build folder through detailed routing (run 8), and reproduced
  run 7 exactly; its ECO stage began with the previous ECO script and was stopped, and the ECO and
  the later stages ran again with `make views` from the same folder. An unbroken `make signoff`
  from an empty folder to the verdict is still to be shown.
- The clock tree is deep (514 ps mean arrival at SS after the padding), so 5% derating costs about
  40 ps of hold on paths whose clocks part near the root; hold repair placed 10,798 buffers. A
  shallower tree, with the tree builder's own delay buffers removed, is the next change there.
- Idle power was 13.0% of full load in run 7 (2.7% on run 4's placed netlist), near the 15% limit.
- Standard cells: 91,777 routed against about 50,000 with `H_TAPS` at its smallest allowed value
  (missed; the cause is recorded in run 1).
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
112 minutes of it in detailed routing.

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
