Run 15: tree cells on free sites, timing-driven placement, SRAM clock wire allowance
===================================================================================

``make signoff THREADS=8`` from an empty build folder (``/var/cache`` behind the ``build`` link) at
commit 2f094ad, with no change of the checkout, alone on the machine on eight cores
(``taskset -c 0-7``) until its last check, the project's IR table, beside which the record and
release runs on its database started on the other cores. Against run 14 it carries the changes below; the RTL, constraints and
floorplan are those of run 14.

Causes and fixes
----------------

Run 14 failed sign-off on the clock-pin slew at TT alone (72.056 ps against 60 on 53 pins). The
pins lay behind four drivers of 24 registers each that stood at one end of their registers:
three padding chain drivers, placed at their gate, and one gate that was not split and so kept
the placer's location beside its enable logic, 25 um from its registers. Every gate, split or
whole, now stands at the centre of its registers, and a chain that follows a gate is placed at
the centre of the registers that its last buffer drives.

A first trial of that placement on run 14's placed database put each chain buffer at the
centre and left it to the detailed placer, which moved 2,388 tree cells after they had been
timed, one of them 18.41 um. Every tree cell now goes to the nearest free site of a row when it
is made (``flow/tree_place.tcl``): no tap, macro or earlier tree cell may stand there, the cell
is marked FIRM, and the detailed placer moves logic cells around it. A second trial on the same
database moved no tree cell in either legalisation, with a tree skew of 54.1 ps at SS on
placement estimates.

Run 14's tree skew (60.1 ps against its 60 ps budget) came from two SRAM clock pads counted at
18 ps each and never timed, which left ``u_raw_sram3`` 11 ps early. The pads now go in one at a
time, each timed, until the pin is within 8 ps of its target.

Run 14's final skew (81.1 ps against 80) came from the SRAM clock pins, which came 40 to 79 ps
earlier from the tree stage to the final layout while the registers came 44.8 ps earlier on
average. The difference grew by 0.39 ps for each um of the SRAM clock buffer's output wire (8 to
93 um, a least-squares line within 8 ps of all nine pins), so each pin's target is now later by
that much for each um (``MACRO_CLOCK_WIRE_ALLOWANCE``).

Timing-driven global placement, tried beside run 14, is on, with reweighting at the overflow
points 49% and 29%.

Stages
------

.. code-block:: text

   == synth took 254 s             == cts took 1322 s
   == floorplan took 8 s           == cts_repair took 468 s
   == power_grid took 148 s        == global_route took 396 s
   == global_place took 763 s      == detail_route took 2671 s
   == scan_stitch took 21 s        == extract_routed took 39 s
   == detail_place took 276 s      == eco took 5266 s
                                   == finish took 277 s

   synth: 71842 cells, SLVT share 13.6%
   detail_place: 70738 placed standard cells, 10828.3 um2; setup WNS -2.79 ps at SS
   cts_repair: setup WNS -22.3 ps, TNS -0.1 ns at SS; hold WNS 9.9 ps at FF; 2,045 hold buffers
   global_route_before_repair: setup WNS -52.0 ps, TNS -1.2 ns at SS; hold WNS 3.2 ps at FF
   global_route: setup WNS -10.8 ps, TNS -0.1 ns at SS; hold WNS 10.0 ps at FF; 0 congested gcells
   detail_route: 0 violations, 0 antenna violations
   eco_before_1: setup WNS 11.9 ps at SS; hold WNS -22.2 ps at FF, -39.0 ps at SS; 87 pins over their slew limit
   eco_clock_drivers: 0 of 13445 clock pins over 55 ps at TT, behind 0 drivers
   eco_planned_1: setup WNS 11.9 ps at SS; hold WNS 6.2 ps at FF, 16.8 ps at SS
   eco_routed_1: setup WNS 11.9 ps at SS; hold WNS 7.6 ps at FF, 16.7 ps at SS; 14 pins over their slew limit
   eco_planned_2: setup WNS 11.9 ps at SS; hold WNS 10.0 ps at FF, 16.7 ps at SS
   eco_routed_2: setup WNS 11.9 ps at SS; hold WNS 9.6 ps at FF, 16.3 ps at SS; 163 pins over their slew limit
   finish: 75202 placed standard cells, 11352.9 um2

The ECO's first round changed 300 cells (208 hold buffers, 79 port buffers and one repeater,
five tie cells, and the drivers of slow data nets upsized) and routed 582 nets again, 289 of
them with their wires removed; its routing stopped once on a pin without an access point and ran
clean with that net cleared. It ended on its plan for setup (+11.9 ps) and 1.4 ps above its plan
for hold at FF (+7.6 against +6.2), with 14 pins still over the slew limit. Those 14 lie on two
nets behind one unnamed register, ``_127201_``: 84 and 114 inputs of NAND2 and OA211 gates
within 26 um near the pixel output, each net behind its own buffer from the placement's repair.
A session on the first round's routed and extracted database read 71 ps at the driver
``place3925`` (BUFx12f) and up to 302 ps at its loads, with 12 fF of wire: the wire, not the
driver, makes the slew. The second round upsized both drivers to BUFx24, found them still over,
and put one BUFx4 after each, which then drove all the loads on the old wire. The new nets had no
extracted wire, so the round's plan read 0 pins over, and the routed result read 163 (0.421 ns at
worst against 0.32). No round followed, since the stage runs two.

The run took 3 hours 27 minutes from the empty folder to the views (06:44 to 10:11 UTC) and 4 hours
13 minutes to its last check (10:58). Timing-driven placement took 763 s against run 14's 78 s,
and the placed netlist was 3.6% smaller (70,738 cells against 73,358).

Clock tree
----------

.. code-block:: text

   tree_place: clock gates: 968 tree cells put on free sites, farthest 17.90 um from the point asked (_126932__split_15), 9 farther than 2.0 um
   tree_place: tree buffers: 119 tree cells put on free sites, farthest 1.47 um from the point asked (clkbuf_leaf_81_clk_pix), 0 farther than 2.0 um
   cts: first legalisation: 1087 tree cells, 0 moved, farthest 0.00 um ()
   balance: before: 966 groups, 12400 registers, 271.6 to 373.5 ps at SS, spread 102.0 ps
   balance: round 1: 263 groups padded with 323 buffers (260 groups after their gates), 13.2 ps a buffer
   balance: round 4: 966 groups, 12400 registers, 325.9 to 373.5 ps at SS, spread 47.7 ps
   balance: 790 buffers in all
   cts: SRAM clock target 323.5 ps at SS
   tree_place: SRAM clock buffers: 56 tree cells put on free sites, farthest 0.83 um from the point asked (u_raw_store_u_raw_sram3_clock_buffer), 0 farther than 2.0 um
   cts: final legalisation: 1897 tree cells, 0 moved, farthest 0.00 um ()
   cts_repair: SS registers 325.9 to 375.6 ps, mean 343.9 ps, SRAM clocks 332.6 to 354.8 ps

No tree cell moved in either legalisation (run 14: 121 in the first, up to 18.28 um). Nine clock
gates stand more than 2 um from their registers' centre, up to 17.90 um, where no free row lies
nearer; that distance is taken before the tree is timed. On the timing-driven placement the
balancing needed 790 padding buffers (run 14: 2,232), and the mean register arrival on the
repaired tree fell from 370.5 to 343.9 ps at SS.

Each SRAM pin's target is the common target plus 0.39 ps for each um of its buffer's wire, 327.3
to 351.8 ps for a common 323.5 ps. The SRAM clock pins then lay inside the registers' spread on
the repaired tree and on the final layout. From the tree to the final layout they came 52.4 to
75.2 ps earlier and the registers 52.5 ps on average:

.. code-block:: text

   pin               tree (ps)   final (ps)   shift (ps)
   u_luma_sram0      333.4       271.3        -62.1
   u_luma_sram1      341.5       275.6        -65.9
   u_luma_sram2      351.9       286.1        -65.8
   u_ratio_sram0     347.8       272.6        -75.2
   u_ratio_sram1     351.2       286.1        -65.1
   u_raw_sram0       354.8       283.3        -71.5
   u_raw_sram1       344.1       279.0        -65.1
   u_raw_sram2       338.7       282.1        -56.7
   u_raw_sram3       332.6       280.2        -52.4
   registers, mean   343.9       291.4        -52.5

The final skew (62.9 ps at SS) now lies between registers alone: ``u_hscale.g_mac[0].product_2``
at 266.4 ps and ``u_raw_store.word_held[0][81]`` at 329.3 ps. Routing widened the registers'
spread from 49.7 to 62.9 ps.

The ECO's clock-driver session read no clock pin over 55 ps at TT on the routed block (run 14:
62 pins behind five drivers), so the ECO changed no clock driver.

Sign-off
--------

The views' read-back steps passed. The sign-off command and the project's checks then ran side by
side.

.. code-block:: text

   write_views: func SS worst setup slack 11.9 ps, worst hold slack 16.3 ps
   write_views: func FF worst setup slack 311.4 ps, worst hold slack 8.0 ps
   PASS  lock, design, bench, coverage, size, structure, crossings, equiv, placement, lvs, grid,
         parasitics, slack, corners, gatesim (24 of 24), macros, rtl, power, exceptions,
         constrained, clocks (16 of 16), sdc, mutants, ir, routing, drc, goals
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 163 pins over; worst _105792_/A 0.421 ns (at most 0.32), _105894_/A1 0.421 ns (at most 0.32)
           fail slew/shift/SS: 163 pins over; the same pins
   FAIL  record       18 of 21 items passed
           fail cell_area_um2: 11353, recorded as 11729 (within 235)
           fail power_mw: 77.026, recorded as 78.93 (within 1.58)
           fail wire_length_um: 4.3144e+05, recorded as 4.7096e+05 (within 9.42e+03)
   SIGNOFF FAIL rainstorm_bsc (not signed off): 27 passed; failed: electrical, record; not
     applicable: frozen, antenna, rebuilt, levels, faults
   CHECK reset_x PASS 0 of 400 cycles with an unknown output
   CHECK latency PASS 17 cycles for the worst pair (limit 18)
   CHECK gated_flops PASS 99.9% of 12477 flops behind a clock gate
   CHECK slvt_share PASS 12.0% SLVT of 75202 cells
   CHECK grid_share PASS grid takes 4.85% of M7 tracks
   CHECK utilization PASS utilization 47.61% of the core in cells, taps and macros (48 +- 0.5), die 1.6000:1
   CHECK scan_shift PASS 8 chains, 12432 flops, every pattern out after exactly its chain length
   CHECK idle_power PASS idle 2.785 mW is 12.0% of full load 23.190 mW
   CHECK clock_skew PASS worst skew 49.8 ps at SS (SS 49.8, TT 43.0, FF 39.8 ps)    (repaired tree)
   CHECK clock_skew PASS worst skew 62.9 ps at SS (SS 62.9, TT 56.3, FF 52.3 ps)    (final layout)
   CHECK ir_table PASS VDD 2.66% (18.6 mV), VSS 2.04% (14.3 mV), M7 share 4.85%

Sign-off's worst slacks: setup +11.9 ps at SS, hold +9.6 ps at FF, +14.2 ps at TT and +16.3 ps at
SS; the port registers stand within 36.8 ps of the mean clock arrival (50 allowed).

Against run 14, clocks now pass (clock-pin slew at TT and the port window), and so do both skew
checks. Two checks fail. Electrical fails on the data slew of two nets that the ECO's last round
buffered on their old wires (see the ECO above). Record fails because ``runs/signoff.csv`` held
run 14's figures: run 15's cell area, power and wire length moved by 3.2%, 2.4% and 8.4% with the
timing-driven placement and the smaller tree, beyond the record's tolerance; a record run on run
15's database renews the file.

Record and release runs
-----------------------

With the data slew row in signoff/pending (commit 9fdda42), two sign-off runs on run 15's
database ran side by side on four cores each from 10:57 to about 12:12 UTC.

.. code-block:: text

   --record:  SIGNOFF OPEN rainstorm_bsc (not signed off): 27 passed; open: electrical; not
              applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF FAIL rainstorm_bsc (not signed off): 27 passed; failed: electrical, record;
              not applicable: frozen, antenna, rebuilt, levels, faults

The record run wrote ``runs/signoff.csv`` with run 15's figures at its end; the release run had
read the earlier file, so its record check failed on the same three figures as run 15's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - clock-pin slew at TT (sign-off, at most 60 ps)
     - 72.06 ps on 53 pins
     - met
   * - tree cells moved by a legalisation after placing
     - 121 in the first (up to 18.28 um), 2,314 in the final (up to 1.44 um)
     - none
   * - skew on the repaired tree at SS (60 ps budget)
     - 60.1 ps
     - 49.8 ps
   * - skew on the final layout at SS (80 ps)
     - 81.1 ps
     - 62.9 ps
   * - padding buffers
     - 2,232
     - 790
   * - mean register arrival at SS, repaired tree and final
     - 370.5 and 325.8 ps
     - 343.9 and 291.4 ps
   * - setup at SS after the tree's repair, on the global routes, routed before the ECO
     - -28.7, -24.0, +7.2 ps
     - -22.3, -10.8, +11.9 ps
   * - setup at SS and hold at FF after the ECO
     - +7.2 and +10.0 ps
     - +11.9 and +9.6 ps
   * - data slew after the ECO (sign-off, at most 0.32 ns)
     - met
     - 0.421 ns on 163 pins
   * - idle power against full load (at most 15%)
     - 10.6%
     - 12.0%
   * - placed standard cells in the final database, area
     - 79,511, 11,729.0 um2
     - 75,202, 11,352.9 um2
   * - SLVT share
     - 15.9%
     - 12.0%
   * - ECO
     - 67 minutes, two rounds
     - 88 minutes, two rounds

Next
----

The data slew miss has its fix written on the ECO (split a wire-bound net's loads into groups
of 16 behind their own buffers, and a third round to judge the new wires), not yet built. The
register behind it, ``_127201_``, drives 198 gate inputs; its fanout is a cause to take at the
RTL, as the window select was. The record run renews ``runs/signoff.csv``.
