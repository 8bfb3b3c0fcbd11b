Run 17: the confirming run, alone on the machine, at the release commit's flow
==============================================================================

``make signoff THREADS=8`` from an empty build folder (``/var/cache`` behind the ``build`` link),
started at commit ebbcfab on eight cores (``taskset -c 0-7``) at 19:25 UTC. Against run 16 it
changes nothing in the flow, the RTL or the constraints: the commits between
2701223 and ebbcfab change only signoff/pending (the data slew row dropped, then its comments),
``runs/signoff.csv`` (renewed by run 16's record run), documents and records. The run was alone on
the machine, and its checkout did not change while it ran, so every file that it read is ebbcfab's.
It settles the two points that run 16 left open: run 16 started at 2701223 and its sign-off step
read a later commit's pending list, and other work ran on the other seven cores beside it.

The machine had been replaced since run 16, and run 16's build folder with it, so run 17's
databases could not be compared with run 16's by checksum. An earlier start of the same run, at
the same commit, was ended by a restart of the machine during its clock tree stage; up to the
detailed placement its databases were byte for byte equal to run 16's. Run 17 is compared with
run 16 on the stage logs and the figures below; the checksums of its own databases are listed at
the end, for the next run to compare against.

Stages
------

.. code-block:: text

   == synth took 221 s             == cts took 1095 s
   == floorplan took 6 s           == cts_repair took 404 s
   == scan_swap took 3 s           == global_route took 344 s
   == taps took 1 s                == detail_route took 2474 s
   == power_grid took 122 s        == extract_routed took 35 s
   == global_place took 669 s      == eco took 6847 s
   == scan_stitch took 17 s        == finish took 274 s
   == detail_place took 228 s      == gds, gds_layers, extract took 28, 13 and 59 s
                                   == views at SS, TT, FF and shift SS took 93, 104, 83 and 100 s

   global_route: setup WNS -10.8 ps, TNS -0.1 ns at SS
   global_route: hold WNS 10.0 ps, TNS 0.0 ns at FF, WNS 13.8 ps at SS
   finish: 75226 placed standard cells, 11354.6 um2

The run took 3 hours 40 minutes from the empty folder to the views (19:25 to 23:06 UTC), 114
minutes of it in the ECO's three rounds, against 3 hours 38 minutes for run 16 beside other work.

ECO
---

.. code-block:: text

   eco_clock_drivers: 0 of 13445 clock pins over 55 ps at TT, behind 0 drivers
   eco_before_1: setup WNS 11.9 ps, TNS 0.0 ns at SS
   eco_before_1: hold WNS -22.2 ps, TNS -0.2 ns at FF, WNS -39.0 ps at SS
   eco_before_1: 87 pins over their slew limit
   eco: 318 cells changed or added, listed in eco_changes_1.txt
   eco_routed_1: setup WNS 11.9 ps, TNS 0.0 ns at SS
   eco_routed_1: hold WNS 7.6 ps, TNS 0.0 ns at FF, WNS 16.8 ps at SS
   eco_routed_1: 0 pins over their slew limit
   eco: 12 cells changed or added, listed in eco_changes_2.txt
   eco_routed_2: setup WNS 11.9 ps, TNS 0.0 ns at SS
   eco_routed_2: hold WNS 9.6 ps, TNS 0.0 ns at FF, WNS 16.3 ps at SS
   eco_routed_2: 0 pins over their slew limit
   eco: 5 cells changed or added, listed in eco_changes_3.txt
   eco_routed_3: setup WNS 11.9 ps, TNS 0.0 ns at SS
   eco_routed_3: hold WNS 10.0 ps, TNS 0.0 ns at FF, WNS 16.9 ps at SS
   eco_routed_3: 0 pins over their slew limit

These are run 16's ECO lines, round for round. As in run 16, the first round split the loads of
``place3918``, ``place3925`` and ``place3928`` by location behind 21 new buffers (8, 6 and 7
groups) and upsized ``place3269``, ``_111026_``, ``_112111_`` and ``_124903_``
(``eco_changes_1.txt``).

Sign-off
--------

The views' read-back steps passed. The sign-off command and the project's checks then ran side by
side, and the run ended at 00:04 UTC, 4 hours 38 minutes after it started.

.. code-block:: text

   PASS  lock, design, bench, coverage, size, structure, crossings, equiv, placement, lvs, grid,
         gatesim, power, macros, rtl, electrical (13 of 13), parasitics, corners, slack (39 of
         39), mutants, constrained, exceptions, clocks (16 of 16), sdc, ir, drc, routing, goals,
         record (21 of 21)
   slack setup/func/SS 0.011888 ns; hold/func/FF 0.010028 ns, hold/func/TT 0.014819 ns,
         hold/func/SS 0.016851 ns
   electrical slew/func/SS: 0 pins over; worst place1484/A 0.2865 ns (at most 0.32)
   clocks port_skew/func/SS/clk_pix 0.036441 ns (at most 0.05); slew/func/TT 52.753 ps (at most 60)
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

The record check compared the run's figures with ``runs/signoff.csv`` as renewed from run 16's
database, and all 21 lay within its 2% (setup slack 0.011888 ns, hold slack 0.010028 ns, cell
area 11,355 um2 and wire length 431,550 um, each as in that file). The mean ``clk_pix`` arrival
at the 12,400 registers of the final layout, from ``make check-clock-skew``'s arrival lists, is
290.8 ps at SS, 215.1 at TT and 173.2 at FF, as in run 16. The pin centres of the final DEF are
run 16's (integration notes, Outline and pins). ``make check-ir-table`` wrote the power hand-off
table with run 16's figures; only the run named in its header changed.

Release run
-----------

The release run on run 17's database followed at ebbcfab in run 17's checkout, alone on the
machine, with ``-j 14`` and its own ``--out``, from 00:04 to 00:39 UTC on 28 December.

.. code-block:: text

   --release: SIGNOFF PASS rainstorm_bsc: 29 passed; not applicable: frozen, antenna, rebuilt,
              levels, faults

Its figures line equals the make signoff run's. While it ran, the checkout's
``doc/power_handoff.rst`` held the table that run 17's ``make check-ir-table`` had written, which
differs from the committed file only in the run named in its header; sign-off does not read it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - commit, pending list read by sign-off
     - 2701223, a69a801's
     - ebbcfab, ebbcfab's
   * - other work on the machine
     - ECO trial, CI and record run on the other seven cores
     - none
   * - setup at SS, hold at FF, TT and SS
     - +11.9, +10.0, +14.8 and +16.9 ps
     - +11.9, +10.0, +14.8 and +16.9 ps
   * - data slew, port window, clock-pin slew at TT
     - 0.2865 ns, 36.4 ps, 52.8 ps
     - 0.2865 ns, 36.4 ps, 52.8 ps
   * - clock skew, repaired tree and final layout, at SS
     - 49.8 and 62.2 ps
     - 49.8 and 62.2 ps
   * - placed standard cells, area
     - 75,226, 11,354.6 um2
     - 75,226, 11,354.6 um2
   * - time to the views, to the last check
     - 3 h 38 min, 4 h 23 min
     - 3 h 40 min, 4 h 38 min
   * - sign-off verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (29 passed)

Checksums
---------

MD5 of run 17's databases, for comparing the next run at these flow inputs and eight threads.

.. code-block:: text

   84ae86710f17fa8c8ebf6e2252d5e98b  synth/rainstorm_bsc.v
   3dd499bb35ef0beaf46874871a7e6829  floorplan/floorplan.odb
   98c23bcf5e0fae360a9e32a247dbdac2  floorplan/power_grid.odb
   a14cb8760440c347617de989f90ea976  floorplan/scan_swap.odb
   d8d530af6a62c12e547745860011fdc9  floorplan/taps.odb
   6555a4f3d260a36968ae0303690e3310  place/detail_place.odb
   5e0b566426c1c70bbe08d17c322a8411  place/global_place.odb
   c8eaf7248a6f1dde11c532c81d7f81f6  place/scan_stitch.odb
   f41aa6c91a62f5889b9d201ddf30cc4b  cts/cts.odb
   ea4f0ccd80cd1ca6e1fe124bbe2cde6e  cts/tree.odb
   87454b333651c70e44bd9223042afdc8  route/detail_route.odb
   cff3b1dff73f7980c6601860fbae7448  route/detail_route_unfilled.odb
   b36ae1d3313021c7aac53bdb89d1b3d4  route/global_route.odb
   5a709613e021c8694ba5582016a8c028  eco/eco.odb
   5a709613e021c8694ba5582016a8c028  final/rainstorm_bsc.odb
   436577f3c6f8367735c3b41fb521403a  final/rainstorm_bsc.def
   8773323d56cd1c0dfea8a2b93329b332  final/rainstorm_bsc.gds
