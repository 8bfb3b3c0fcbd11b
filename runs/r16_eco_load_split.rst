Run 16: slow data nets split by location in the ECO, and a third ECO round
==========================================================================

``make signoff THREADS=8`` from an empty build folder (``/var/cache`` behind the ``build`` link),
started at commit 2701223 on eight cores (``taskset -c 0-7``). Against run 15 it changes only the
ECO (``flow/eco.tcl``, ``ECO_ROUNDS``, ``ECO_SLEW_BUFFER``, ``ECO_SLEW_GROUP``). The RTL,
constraints, floorplan and every stage before the ECO are those of run 15.

While it ran, commit a69a801 dropped the data slew row from signoff/pending, since a trial of the
same ECO had closed it and sign-off fails a row under which nothing fails. Only the sign-off step
reads that file, and it ran after the change. No other file differs between the two commits, so
every file that the run read is that of a69a801.

The run was not alone on the machine. On the other seven cores an ECO trial ran beside its
stages from the start into the first minutes of its ECO (12:49 to 14:48 UTC), the trial's views
and sign-off ran beside its ECO (14:58 to 15:50), then CI (15:53 to 16:13), and the record run on
its database ran beside its own sign-off step. No process was stopped, and each ECO routing
peaked at about 13 GB in its log.

Cause and fix
-------------

Run 15 failed sign-off on data slew alone (0.421 ns against 0.32 on 163 pins). Every pin lay on
two nets behind one unnamed register, ``_127201_``, which drives 198 NAND2 and OA211 inputs near
the pixel output through two buffers from the placement's repair (``place3918`` with 114 loads
and ``place3925`` with 84, within 26 um). On the routed wires the loads read up to 302 ps behind
71 ps at the driver, with 12 fF of wire, so the wire made the slew. The ECO upsized both drivers
to BUFx24 without effect, and its second and last round then put one BUFx4 after each, which
drove all the loads on the old wire and was never judged on its own extracted wire.

The ECO now tells the two cases apart. A driver whose worst load reads more than twice its own
output slew has its loads split by location (halved along the longer side until each group has
at most ``ECO_SLEW_GROUP`` = 16 loads), each group behind its own BUFx4 at the group's centre.
Other drivers are upsized as before. A round that changes any cell is followed by another, up to
``ECO_ROUNDS`` = 3, so that new nets are judged on their own extracted wires. A round that
changes nothing ends the stage.

A dry run of the first round on run 15's routed database stopped on the change list, which named
the split as one cell (``eco: eco_slew_1 is not in the database``). Each new buffer is now listed.
A trial of the fixed ECO on run 15's routed database, with eight threads on the other seven
cores, then ran the three rounds in 119 minutes and gave the same lines as run 16's ECO below. Its
views and a full sign-off run on its database gave SIGNOFF PASS (29 passed) before run 16 reached
its own sign-off step.

ECO
---

.. code-block:: text

   eco_before_1: setup WNS 11.9 ps at SS; hold WNS -22.2 ps at FF, -39.0 ps at SS; 87 pins over their slew limit
   eco: slew round 1, 7 drivers over 288 ps
   eco: 318 cells changed or added, listed in eco_changes_1.txt
   eco: 600 nets to route again, 286 of them with wires removed
   eco_routed_1: setup WNS 11.9 ps at SS; hold WNS 7.6 ps at FF, 16.8 ps at SS; 0 pins over their slew limit
   eco: 12 cells changed or added, listed in eco_changes_2.txt
   eco_routed_2: setup WNS 11.9 ps at SS; hold WNS 9.6 ps at FF, 16.3 ps at SS; 0 pins over their slew limit
   eco: 5 cells changed or added, listed in eco_changes_3.txt
   eco_routed_3: setup WNS 11.9 ps at SS; hold WNS 10.0 ps at FF, 16.9 ps at SS; 0 pins over their slew limit

In the first round three drivers were found wire-bound and split (``place3918`` into 8 groups,
``place3925`` into 6 and ``place3928`` into 7), and four were upsized (``place3269``,
``_111026_``, ``_112111_``, ``_124903_``). The first round's routing ended with no pin over the
slew limit. The second and third rounds added 12 and 5 hold buffers, and the third round's
routing kept the planned hold margin of 10 ps at FF (run 15: 9.6 ps after its second and last
round). Every routing in the ECO ended with no router violation and no antenna violation.

Stages
------

The stages before the ECO wrote databases byte for byte equal to run 15's (synthesized netlist,
detailed placement, clock tree, global and detailed routes, compared by checksum), so their
figures are run 15's. The stage times differ from run 15's, since other work ran on the other
seven cores.

.. code-block:: text

   == synth took 236 s             == cts took 966 s
   == floorplan took 5 s           == cts_repair took 371 s
   == power_grid took 159 s        == global_route took 360 s
   == global_place took 771 s      == detail_route took 2487 s
   == scan_stitch took 18 s        == extract_routed took 36 s
   == detail_place took 233 s      == eco took 6572 s
                                   == finish took 276 s

   finish: 75226 placed standard cells, 11354.6 um2

The run took 3 hours 38 minutes from the empty folder to the views (12:49 to 16:27 UTC), 110
minutes of it in the ECO's three rounds.

Sign-off
--------

The views' read-back steps passed. The sign-off command and the project's checks then ran side by
side.

.. code-block:: text

   PASS  lock, design, bench, coverage, size, structure, crossings, equiv, placement, lvs, grid,
         gatesim (24 of 24), power, macros, rtl, electrical (13 of 13), parasitics, corners,
         slack, mutants, constrained, exceptions, clocks (16 of 16), sdc, ir, drc, routing,
         goals, record (21 of 21)
   electrical slew/func/SS: 0 pins over; worst place1484/A 0.2865 ns (at most 0.32)
   SIGNOFF PASS rainstorm_bsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK reset_x PASS 0 of 400 cycles with an unknown output
   CHECK latency PASS 17 cycles for the worst pair (limit 18)
   CHECK gated_flops PASS 99.9% of 12477 flops behind a clock gate
   CHECK slvt_share PASS 12.0% SLVT of 75226 cells
   CHECK grid_share PASS grid takes 4.85% of M7 tracks
   CHECK utilization PASS utilization 47.61% of the core in cells, taps and macros (48 +- 0.5), die 1.6000:1
   CHECK scan_shift PASS 8 chains, 12432 flops, every pattern out after exactly its chain length
   CHECK idle_power PASS idle 2.785 mW is 12.0% of full load 23.195 mW
   CHECK clock_skew PASS worst skew 49.8 ps at SS (SS 49.8, TT 43.0, FF 39.8 ps)    (repaired tree)
   CHECK clock_skew PASS worst skew 62.2 ps at SS (SS 62.2, TT 55.6, FF 51.6 ps)    (final layout)
   CHECK ir_table PASS VDD 2.66% (18.6 mV), VSS 2.04% (14.3 mV), M7 share 4.85%

Sign-off's worst slacks: setup +11.9 ps at SS, hold +10.0 ps at FF, +14.8 ps at TT and +16.9 ps
at SS. The port registers stand within 36.4 ps of the mean clock arrival (50 allowed), and the
worst clock pin reads 52.8 ps of slew at TT (60 allowed). The record check passed against run
15's ``runs/signoff.csv`` (cell area 11,355 against 11,353 um2, wire length 431,550 against
431,437 um), and the record run on run 16's database then renewed the file.

After the run, ``make picture`` at the default thread count found the synthesis stamp changed
(the stamp holds the thread count) and started synthesis again in run 16's build folder. It was
stopped within a minute, before it wrote a netlist, and the synthesis folder was restored from
run 15's, whose netlist is byte for byte the same. The picture was then drawn by calling
``scripts/layout_picture.py`` directly, and it equals run 15's, since the picture shows the
macros, straps and pins, which the ECO does not change.

Record and release runs
-----------------------

Two sign-off runs on run 16's database followed. The record run (commit a69a801) ran beside run
16's own sign-off step on the other seven cores, from 16:28 to 17:14 UTC, and renewed
``runs/signoff.csv``. The release run (commit 4c904f9, with that file and an empty pending list)
then ran alone on the machine from 17:17 to 17:55.

.. code-block:: text

   --record:  SIGNOFF PASS rainstorm_bsc: 28 passed; not applicable: frozen, antenna, rebuilt,
              levels, faults, record
   --release: SIGNOFF PASS rainstorm_bsc: 29 passed; not applicable: frozen, antenna, rebuilt,
              levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - data slew at SS (sign-off, at most 0.32 ns)
     - 0.421 ns on 163 pins
     - met, 0.2865 ns at worst
   * - setup at SS and hold at FF after the ECO
     - +11.9 and +9.6 ps
     - +11.9 and +10.0 ps
   * - ECO
     - 88 minutes, two rounds
     - 110 minutes, three rounds
   * - placed standard cells in the final database, area
     - 75,202, 11,352.9 um2
     - 75,226, 11,354.6 um2
   * - sign-off verdict
     - SIGNOFF FAIL (electrical, record)
     - SIGNOFF PASS (29 passed)
