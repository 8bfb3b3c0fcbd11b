Run 13: clock gates split into local groups, incremental ECO, fixed 1.6:1 outline
==================================================================================

``make signoff THREADS=8`` from an empty build folder (``/var/cache`` behind the ``build`` link) at
commit 2f915fb, alone on the machine from detailed routing on, with no change of the checkout.
Against run 12 it carries the window select change after RTL freeze (commit 410be26), the outline
fixed at 285.984 x 178.740 um, the clock tree of equal gated depth (specification, Clock gating),
``repair_design`` after the scan chains are ordered on the tree, a 30 ps setup margin after the
tree, hold repair on the global routes, and an ECO that routes only the nets that it changed. A
first start at commit 6cce0e8 was stopped at the power grid stage, when the pilot below found the
missing slew repair.

Trials before the run
---------------------

The clock structure was tried on run 12's placed database (``build/place/detail_place.odb`` of
run 12, commit d512f37) in sessions of the tree stage alone, four threads each, with the tree's
register arrivals read at SS on placement estimates. Each line is one trial's report.

.. code-block:: text

   run 12 as built:       balance: before: 363 groups, 12390 registers, 405.0 to 529.8 ps at SS
                          balance: 1368 buffers in all; 504.9 to 536.6 ps after the balancing
   gates split (24), builder's own insertion delays:
                          gates' clock pins 284.6 to 459.5 ps
   gates split, tree to the gates only (-clk_nets, -no_insertion_delay), clusters of 10 in 40 um:
                          gates' clock pins 296.2 to 334.9 ps
   the same, clusters of 16 in 60 um:
                          gates' clock pins 279.2 to 328.3 ps
   a port buffer ahead of the tree root:
                          gates' clock pins 139.0 to 452.9 ps (the root net was not taken as a clock root)
   sized gates, padding 40 ps short of the latest register:
                          balance: 140 buffers in all; registers 323.6 to 378.8 ps, mean 344.5 ps
                          clock_skew: SRAM clock pins 297.0 to 376.8 ps; skew 81.5 ps at SS
   padding 30 ps short, SRAM pins aimed by their timed delay within 50 ps of the latest register:
                          balance: 569 buffers in all; registers 327.2 to 378.8 ps, mean 346.1 ps
                          cts: farthest tree cell move 1.64 um
                          CHECK clock_skew PASS worst skew 53.0 ps at SS (SS 53.0, TT 46.5, FF 50.6 ps)

A pilot run to the global routes on the changed RTL and the fixed outline (commit c9e1c4e's flow,
before the last two changes) then found two faults. The tree builder had put one leaf buffer over
the SRAM row, and the tree's single legalisation moved it 18.28 um after the balancing had timed
it, so its ten gates arrived late (the latest registers at 392.6 to 395.6 ps). The tree is now
legalised once right after it is built and again at the end, and both moves are reported. The
scan chains, ordered again on the 982 new gate groups, left some scan outputs on long wires, and
no step repaired their slew after that:

.. code-block:: text

   u_ctrl.x_part_q[36]$_DFF_P_/QN    fanout 6, 51.2 fF, slew 663.2 ps, 289.3 ps
   global_route: setup WNS -153.0 ps, TNS -2.6 ns at SS

``repair_design`` now runs after the chains are ordered. On the pilot's tree it found 37 slew
violations and took setup from -219.3 to -86.6 ps before the setup repair, and to -34.7 ps after it
(-115.4 ps without it).

Stages
------

.. code-block:: text

   == synth took 261 s             == cts took 1158 s
   == floorplan took 6 s           == cts_repair took 383 s
   == power_grid took 142 s        == global_route took 418 s
   == global_place took 97 s       == detail_route took 2846 s
   == scan_stitch took 24 s        == extract_routed took 57 s
   == detail_place took 265 s      == eco took 3661 s
                                   == finish took 261 s

   synth: 71842 cells, SLVT share 13.6%
   floorplan: core 281.664 x 174.420 um at 47.61%
   split_gates: 160 gates cut into groups of at most 24 registers, 619 copies added
   cts: first legalisation: 1104 tree cells, 121 moved, farthest 18.28 um (clkbuf_leaf_103_clk_pix)
   balance: before: 982 groups, 12400 registers, 277.4 to 396.0 ps at SS, spread 118.6 ps
   balance: 1673 buffers in all
   cts: 12400 registers on clk_pix, arrival 344.7 to 396.0 ps, mean 363.5 ps at SS
   cts: final legalisation: 2789 tree cells, 1719 moved, farthest 1.20 um (clkpad_2321756)
   scan_order: neighbours on different leaves 7692 before and 1228 after
   cts_after_design_repair: setup WNS -102.0 ps (37 slew violations, 86 buffers)
   cts_repair: setup WNS -29.8 ps, TNS -0.3 ns at SS; hold WNS 10.0 ps at FF; 2,769 hold buffers
   global_route_before_repair: setup WNS -69.4 ps, TNS -2.0 ns at SS; hold WNS 0.6 ps at FF
   global_route: setup WNS -25.8 ps, TNS -0.3 ns at SS; hold WNS 10.0 ps at FF (105 hold buffers); 0 overflow
   detail_route: 0 violations
   eco_before_1: setup WNS 8.1 ps at SS; hold WNS -3.0 ps at FF; 220 pins over their slew limit
   eco_planned_1: setup WNS 8.1 ps at SS; hold WNS 10.0 ps at FF, 17.1 ps at SS
   eco_placed_1: setup WNS -3.4 ps at SS; hold WNS 2.1 ps at FF, 13.5 ps at SS
   eco_routed_1: setup WNS 8.1 ps at SS; hold WNS 2.1 ps at FF, 13.4 ps at SS; 330 pins over their slew limit
   finish: 79365 placed standard cells, 11654.3 um2

The tree's first legalisation moved one leaf buffer 18.28 um. The tree builder had placed it on
the raw store's SRAM row, and the legaliser put it at the foot of the 12 um channel between
``u_raw_sram0`` and ``u_raw_sram1`` (x 29.0 um, y 2.2 um), while it drives gates in that channel
and in the channel between ``u_raw_sram2`` and ``u_raw_sram3``, up to 48 um away. Those gates are
the tree's latest (396 ps at SS), and every group more than 30 ps ahead of them was padded, so the
run took 1,673 padding buffers against 569 in the trial on run 12's placement. A trial of the tree
stage with the builder's ``-obstruction_aware`` on run 13's placement gave the same move. A leaf of
its own for each channel is the next change there.

The ECO changed 259 cells: 72 port buffers, 9 repeaters on outputs, 85 hold buffers and 64
upsized clock drivers whose slew at TT was over 55 ps (61 of them gates with up to 24 registers on
their output; the farthest moved 1.94 um when legalised). No cell was swapped to SLVT, since setup
was met. It routed 593 nets again and kept the wires of 79,816. The first routing attempt stopped
after 22 minutes on a pin without an access point (``u_ctrl.ctx_ystep[61]/SI``, a net that the ECO
had not touched); with that net cleared too, the second attempt routed clean. Setup came out at
the planned +8.1 ps. Hold at FF fell from the planned +10.0 ps to +2.1 ps already before routing,
when the changed cells were legalised with the upsized clock drivers (``eco_placed_1``), and the
routing left it there.

Sign-off
--------

The views' read-back steps passed, and the models' worst slacks read as below. The sign-off
command and the project's checks then ran side by side.

.. code-block:: text

   write_views: func SS worst setup slack 8.1 ps, worst hold slack 13.4 ps
   write_views: func FF worst setup slack 269.0 ps, worst hold slack 2.1 ps
   PASS  lock, design, bench, coverage, size, placement, mutants, lvs, grid, parasitics,
         corners, macros, constrained, exceptions, sdc, drc, routing, goals
   ERROR power, ir    the workload test=workload fails on the final netlist
   FAIL  rtl          22 of 12595 registers' next states differ from the RTL
   FAIL  record       figures of runs/signoff.csv from run 10 (cell area, setup, synthesized cells, wire length)
   SIGNOFF FAIL rainstorm_bsc (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
     crossings, power, ir, slack, record; open: clocks, electrical
   FAIL  structure    fail drivers: 5 nets with drivers that can fight not listed under [[allow]]
                      what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[5]
   FAIL  crossings    1 crossings with no [[crossing]] entry: u_ctrl.x_part_q[36] (clk_pix) to cfg_rdata[6] (clk_cfg)
   FAIL  equiv        22 of 12477 registers' next states differ from the synthesised netlist
   FAIL  gatesim      12 of 24 items passed
   OPEN  electrical   slew/func/SS: 330 pins over; worst _127154__split_14/SE 1.072 ns (at most 0.32)
   FAIL  slack        39 of 40 items passed
                      fail pending/*: nothing fails under the pending row rainstorm_bsc:slack: remove the row
   OPEN  clocks       slew/func/TT: 76.62 ps (at most 60), u_ctrl.ctx_height[24]$_DFF_P_/CLK; 58 of 12477 pins over
   CHECK reset_x PASS 0 of 400 cycles with an unknown output
   CHECK latency PASS 17 cycles for the worst pair (limit 18)
   CHECK gated_flops PASS 99.9% of 12477 flops behind a clock gate
   CHECK slvt_share PASS 15.7% SLVT of 79365 cells
   CHECK grid_share PASS grid takes 4.85% of M7 tracks
   CHECK utilization PASS utilization 47.61% of the core in cells, taps and macros (48 +- 0.5), die 1.6000:1
   CHECK clock_skew PASS worst skew 55.0 ps at SS (SS 55.0, TT 50.8, FF 51.6 ps)    (repaired tree, placement estimates)
   CHECK clock_skew PASS worst skew 65.7 ps at SS (SS 65.7, TT 53.9, FF 53.2 ps)    (final layout, extracted)
   CHECK scan_shift FAIL 3 of 8 chains broken (chain 0 3 5), 12432 flops listed
   CHECK idle_power FAIL idle 4.676 mW is 18.8% of full load 24.886 mW, over 15%

Every timing item passed: setup and hold in both modes at every corner, and the port-register
window, so the run's only slack failure is the pending row that no longer has a miss under it.
The clock tree met the skew limit on the final layout for the first time (65.7 ps against 80; run
11 read 141.2 ps and run 12 195.0 ps), and the skew budget of 60 ps on the repaired tree.

The netlist itself is broken, though. Five scan outputs have nets with two drivers, 22 registers
differ from the synthesized netlist, a clk_pix register reaches ``cfg_rdata[6]``, three scan chains
are short, and half of the gate-level bench runs fail. The bench passes on RTL and the RTL change
passed the bench, coverage and mutants, so the fault lies between synthesis and the final
netlist. The scan chains' last stages are rewired when the chains are ordered on the tree
(``flow/scan_order.tcl``, first used in run 12, whose netlist no whole sign-off run judged), and
the ECO puts port buffers on outputs, which renames a port's net; which of the two leaves a second
driver on a scan output was not traced in this session.

The slew misses are new with the split gates. Every copy of a gate shares its test enable net, so
the SE nets grew by 619 loads, and no repair step buffered them (330 pins at SS, 1.072 ns at
worst). The gates drive up to 24 registers with no buffer, and 58 clock pins read over 60 ps at
TT even after the ECO upsized 64 of the gates. Idle power rose to 18.8% of full load, since the
ungated part of the tree now holds 982 gates and 1,673 padding buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
     - run 13
   * - setup WNS at SS after the ECO
     - -41.4 ps
     - -54.8 ps
     - +8.1 ps
   * - hold WNS at FF after the ECO
     - -10.6 ps
     - -4.8 ps
     - +2.1 ps
   * - ECO: planned against routed setup
     - not logged
     - -1.5 against -54.8 ps
     - +8.1 against +8.1 ps
   * - ECO: nets routed again
     - every signal net
     - every signal net (87,824)
     - 593 (79,816 kept)
   * - clock skew, final layout, SS
     - 141.2 ps
     - 195.0 ps
     - 65.7 ps
   * - mean register arrival at SS after the tree
     - 525.6 ps (run 12's tree)
     - 525.6 ps
     - 363.5 ps
   * - hold buffers after the tree
     - 10,838
     - 4,629
     - 2,769
   * - placed standard cells
     - 91,710
     - 86,588
     - 79,365
   * - data slew pins over 0.32 ns at SS
     - 2
     - 0
     - 330
   * - equivalence, structure, gate-level bench
     - passed
     - not judged
     - failed
After the run
-------------

The five scan outputs with two drivers were traced to the chain order on the tree. In run 13's
tree database, ``scan_out[0]`` was driven by a buffer (``wire972``) from the old last flop of chain
0, on a net named ``scan_out[0]`` that also fed a load buffer (``load_slew971``) to functional logic.
The chain order connected the port to the new last flop's net and left the old net, with its
name and its other loads, in place. The written netlist then declares no wire of that name and
merges it into the port:

.. code-block:: text

   BUFx24_ASAP7_75t_R wire972 (.A(_004995_),
    .Y(scan_out[0]));
   HB1xp67_ASAP7_75t_L load_slew971 (.A(scan_out[0]),
   assign scan_out[0] = \scan_out[0]3274 ;

A session that ordered the chains on run 13's tree database found five such names with the
old order (``scan_out[0]`` to ``[3]`` and ``[5]``, the five that sign-off named) and none with the
new one, which renames the old net (commit e6a9eec). The finish stage now fails on any net that
carries a port's name apart from the port; on run 13's ECO database it stops with the same five.

Only those five nets were then renamed in a copy of run 13's final database, with no other change
to the layout, and the checks that the merged nets had failed were run on it:

.. code-block:: text

   signoff run ... -D final=<copy> --only structure,equiv,crossings,gatesim
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   CHECK scan_shift PASS 8 chains, 12432 flops, every pattern out after exactly its chain length

A whole sign-off run on the same copy (``signoff run ... -D final=<copy> --record``, 8 threads,
50 minutes) then judged every check:

.. code-block:: text

   SIGNOFF FAIL rainstorm_bsc (not signed off): 22 passed; failed: gatesim, equiv, structure,
     crossings; open: clocks, electrical
   FAIL  structure    fail pending/*: nothing fails under the pending row rainstorm_bsc:structure: remove the row
   PASS  power, ir, rtl, slack, drc, routing, lvs, goals, and the rest
   figures: cell_area_um2=11654 wire_length_um=4.7281e+05 power_mw=78.793 setup_slack_ns=0.00815
            hold_slack_ns=0.002063 die_area_um2=51117

Gate-level simulation, equivalence, structure and crossings fail there only on their pending rows,
under which nothing fails any more; clocks and electrical stay open on the clock-pin slew and the
test enable slew. Its figures were recorded in ``runs/signoff.csv``. This is a trial on run 13's
database, not a sign-off of the block: no ``make signoff`` has built with the fix yet. The data slew on the test enables, the clock-pin slew at TT and idle power stay
open, and the power and IR checks, which need the workload to pass on the final netlist, were not
judged in run 13.
