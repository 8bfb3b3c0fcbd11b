Run 19: release 1.1, make signoff from an empty build folder
=============================================================

Run 19 is the confirming run of release 1.1. It ran ``make signoff SIGNOFF_ARGS=--release`` from
an empty build folder in a clean checkout of 5d30d1f, on eight threads a stage, alone on the
machine, from 08:02:21 to 11:33:52 UTC on 28 December (3 hours 31 minutes). The flow inputs of
5d30d1f are those of 3b09097; the commits between them change only the README, the run records
and ``doc/``. The checkout did not change while the run went on, apart from
``doc/power_handoff.rst``, which ``make check-ir-table`` rewrites with the same figures and a
header without a run name; sign-off does not read it.

``SIGNOFF_ARGS=--release`` makes both sign-off runs of the target (release 1.0's into
``build/signoff/rainstorm_bsc``, the ECO's into ``build/signoff/rainstorm_bsc_eco1``, each its own
output folder) release runs on this run's databases. So the release runs of both configurations
are the sign-off runs of this ``make signoff``; no separate release run was made after it. An
earlier start of the same run, at 3b09097, was ended by a shutdown of the machine while it was in
the ECO of release 1.0, and left no result.

Verdicts
--------

::

    SIGNOFF PASS rainstorm_bsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rainstorm_bsc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` exited with status 0. Release 1.0's sign-off ended at 10:56, the ECO's at 11:28.
The ECO's configuration counts 30 passes against run 18's 29, since its ``record`` group now
compares its figures with the rows that run 18 wrote in ``runs/signoff.csv`` (21 of 21 equal);
``frozen`` passed 6 of 6 items and ``goals`` 8 of 8, the bound on rerouted nets included. The
mutants of both copies left the same two survivors as before (``u_hscale.main_left_edge`` and
``u_sequencer.raw_row[3]``).

Release 1.0 against run 17
--------------------------

Every database of release 1.0 up to the final DEF has run 17's checksum (runs, run 17, list at
its end): the synthesized netlist, the four floorplan databases, the three placement databases,
the two tree databases, the three routing databases, the ECO's database, the final database
(5a709613...) and the final DEF (436577f3...). Stage by stage the logs give run 17's figures::

    global_route: setup WNS -10.8 ps, TNS -0.1 ns at SS
    eco_routed_3: setup WNS 11.9 ps, TNS 0.0 ns at SS
    eco_routed_3: hold WNS 10.0 ps, TNS 0.0 ns at FF, WNS 16.9 ps at SS

The GDS is now written without time stamps, so its checksum differs from run 17's recorded one
(8773323d...), whose file carried the time of writing. Run 17's GDS, rewritten without time stamps
by ``scripts/untimed_gds.py`` in run 18's session, had the checksum
8e4ba7976cd5ae30b6013a8992f85f31, and this run's GDS has the same one.

Stages took less time than in run 17 on this machine: synthesis 143 s, global placement 565,
tree 680, tree repair 220, global route 251, detailed route 1344, ECO 4456 (three rounds), finish
298, and 3 hours 31 minutes in all, both releases and their checks included, against run 17's 4 hours
38 minutes for release 1.0 alone.

The ECO
-------

The ECO of release 1.1 ran on this run's final database and printed run 18's lines::

    eco1: cfg_ack from cfg_ack$_DFF_P_ through net eco_port_1_driver (3 pins)
    eco1: 32 AND gates of AND2x2_ASAP7_75t_R added
    eco1: farthest gate 3.13 um from its port buffer
    eco1: 65 nets to route again, 33 of them with wires removed
    eco_route: 0 nets of pins without access cleared
    eco_route: 65 nets to route, 76237 nets keep their wires
    eco_route: 0 violations after routing
    eco_route: 65 nets routed, and the router reworked 1 nets that kept their wires
    eco_routed_1: setup WNS 11.9 ps, TNS 0.0 ns at SS
    eco_routed_1: hold WNS 9.4 ps, TNS 0.0 ns at FF, WNS 16.9 ps at SS
    eco_routed_1: 0 pins over their slew limit

The ECO step took 146 s and its routing 1053 s. The ECO's synthesized copy (50ad46b0...), final
database (67050d65...), DEF (500d1bfb...) and GDS (12ed1725...) have the checksums that run 18
gave, and its LEF equals release 1.0's (dfffc4f6... both).

Frozen figures, from the sign-off command's ``frozen`` and ``goals`` groups:

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - goal
   * - cells added
     - 32
     - 40 at most
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 68
     - 70 at most

Ports, pins, pin order, outline, placement and clock tree: 0 changes each. The 68 nets are run
18's: the 65 touched nets and the three clock nets that the router reworks (runs, run 18).

New paths
---------

``eco/report_paths.tcl`` on the ECO's database, one session for each mode and corner
(``build/eco1/paths``). The ``cfg_rdata`` setup path starts at the acknowledge register and goes
through a new gate's second input; the hold path starts at bit 15's read data register.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``cfg_rdata`` setup (ps)
     - ``cfg_rdata`` hold (ps)
     - ``cfg_ack`` setup (ps)
     - ``cfg_ack`` hold (ps)
     - whole block setup, hold (ps)
   * - func, SS
     - 1830.2
     - 135.4
     - 1844.0
     - 200.9
     - 11.9, 16.9
   * - func, TT
     - 1945.9
     - 89.5
     - 1957.1
     - 135.9
     - 220.5, 14.8
   * - func, FF
     - 2009.6
     - 63.3
     - 2019.7
     - 96.8
     - 307.0, 9.4
   * - shift, SS
     - 6630.2
     - 135.4
     - 6644.0
     - 200.9
     - 788.7, 16.9
   * - shift, TT
     - 6745.9
     - 89.5
     - 6757.1
     - 135.9
     - 857.6, 14.8
   * - shift, FF
     - 6809.6
     - 63.3
     - 6819.7
     - 96.8
     - 895.8, 9.4

Project checks
--------------

Release 1.0 (``build/logs/checks.log``, ``checks_layout.log``)::

    CHECK reset_x PASS 0 of 400 cycles with an unknown output      (RTL and netlist)
    CHECK latency PASS 17 cycles for the worst pair (limit 18)
    CHECK gated_flops PASS 99.9% of 12477 flops behind a clock gate
    CHECK slvt_share PASS 12.0% SLVT of 75226 cells
    CHECK grid_share PASS grid takes 4.85% of M7 tracks
    CHECK utilization PASS utilization 47.61% of the core in cells, taps and macros (48 +- 0.5), die 1.6000:1
    CHECK scan_shift PASS 8 chains, 12432 flops, every pattern out after exactly its chain length
    CHECK idle_power PASS idle 2.785 mW is 12.0% of full load 23.195 mW
    CHECK clock_skew PASS worst skew 49.8 ps at SS (SS 49.8, TT 43.0, FF 39.8 ps)
    CHECK clock_skew PASS worst skew 62.2 ps at SS (SS 62.2, TT 55.6, FF 51.6 ps)
    CHECK ir_table PASS VDD 2.66% (18.6 mV), VSS 2.04% (14.3 mV), M7 share 4.85%

Release 1.1 (``build/logs/eco1_checks.log``, ``eco1_checks_layout.log``, ``eco1_checks_views.log``)::

    CHECK reset_x PASS 0 of 400 cycles with an unknown output      (patched RTL and netlist)
    CHECK latency PASS 17 cycles for the worst pair (limit 18)
    CHECK gated_flops PASS 99.9% of 12477 flops behind a clock gate
    CHECK slvt_share PASS 12.0% SLVT of 75258 cells
    CHECK grid_share PASS grid takes 4.85% of M7 tracks
    CHECK utilization PASS utilization 47.61% of the core in cells, taps and macros (48 +- 0.5), die 1.6000:1
    CHECK scan_shift PASS 8 chains, 12432 flops, every pattern out after exactly its chain length
    CHECK idle_power PASS idle 2.785 mW is 12.0% of full load 23.195 mW
    CHECK clock_skew PASS worst skew 49.8 ps at SS (SS 49.8, TT 43.0, FF 39.8 ps)
    CHECK clock_skew PASS worst skew 61.1 ps at SS (SS 61.1, TT 54.6, FF 50.5 ps)
    CHECK ir_table PASS VDD 2.66% (18.6 mV), VSS 2.04% (14.3 mV), M7 share 4.85%
    CHECK eco1_lef PASS the ECO's abstract equals release 1.0's
    eco1-lef-fails: the comparison caught the moved pin as expected

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (release 1.0)
     - run 19, release 1.0
     - run 19, release 1.1
   * - setup slack at SS
     - 11.9 ps
     - 11.9 ps
     - 11.9 ps
   * - hold slack at FF
     - 10.0 ps
     - 10.0 ps
     - 9.4 ps
   * - standard cells, final
     - 75,226
     - 75,226
     - 75,258
   * - cell area
     - 11,354.6 um2
     - 11,355 um2 (sign-off)
     - 11,357 um2 (sign-off)
   * - wire length
     - 431,549 um
     - 431,550 um (sign-off)
     - 431,610 um (sign-off)
   * - synthesized cells
     - 71,842
     - 71,842
     - 71,813 (patched copy)
   * - power, sign-off
     - 77.028 mW
     - 77.028 mW
     - 77.029 mW
   * - skew on the final layout, SS, TT, FF
     - 62.2, 55.6, 51.6 ps
     - 62.2, 55.6, 51.6 ps
     - 61.1, 54.6, 50.5 ps
   * - SLVT share
     - 12.0%
     - 12.0%
     - 12.0%
   * - idle power against full load
     - 12.0%
     - 12.0%
     - 12.0%
   * - IR drop VDD, VSS
     - 2.66%, 2.04%
     - 2.66%, 2.04%
     - 2.66%, 2.04%

Not run: CI at 5d30d1f (it last ran at 3b09097, whose flow inputs are the same).
