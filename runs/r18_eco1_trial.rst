Run 18: release 1.1 ECO tried on release 1.0's database
=========================================================

Run 18 applied the release 1.1 ECO (``cfg_rdata`` 0 outside ``cfg_ack``) to run 17's final
database, the released database of release 1.0, at commit 41479f2. The build folder was a copy of
run 17's, so every release 1.0 result in it is run 17's. The ECO ran on seven cores while the
synthesis of the patched copy ran on the other eight, and its sign-off and project checks then
shared the machine with each other. Run 18 decided the bound on rerouted nets and wrote the ECO's
rows in ``runs/signoff.csv``.

Bench check on release 1.0
--------------------------

The patched bench checks in every ``clk_cfg`` cycle, from the first edge that sees ``rst_cfg_n``
low, that ``cfg_rdata`` is 0 while ``cfg_ack`` is 0. It was run first on copies of the RTL with the
bench patch alone, that is on release 1.0's register port, through ``signoff run --only
lock,design,bench`` on a copy outside the project. All twelve bench runs failed on the new check
after the first register read, with the same first line::

    ERROR 96.300 ns: cfg_rdata is 00000060 while cfg_ack is low

On the patched RTL all twelve runs pass (bench, 16 of 16 items). A copy that shows the read data
only during the cfg reset failed in ``cfg_reset``, and one that shows it only during the pixel
reset failed in ``pix_reset`` and ``xfer_reset``.

The ECO
-------

``eco/cfg_rdata.tcl`` traced every ``cfg_rdata`` port back through its port buffer and inverter
to the register's QN. Bit 31 has a hold buffer between QN and the inverter, because that register
ends scan chain 7, so the trace steps over buffers. The first trial stopped there, before any
change, since the trace then accepted only an inverter on a QN.

::

    eco1: cfg_ack from cfg_ack$_DFF_P_ through net eco_port_1_driver (3 pins)
    eco1: 32 AND gates of AND2x2_ASAP7_75t_R added
    eco1: farthest gate 3.13 um from its port buffer
    eco1: 65 nets to route again, 33 of them with wires removed
    eco_route: 65 nets to route, 76237 nets keep their wires
    eco_route: 0 violations after routing
    eco_route: 65 nets routed, and the router reworked 1 nets that kept their wires
    eco_routed_1: setup WNS 11.9 ps, TNS 0.0 ns at SS
    eco_routed_1: hold WNS 9.4 ps, TNS 0.0 ns at FF, WNS 16.9 ps at SS
    eco_routed_1: 0 pins over their slew limit

The acknowledge net now has 34 loads on its ``INVx1`` driver and no pin over its slew limit, so
no buffer was added. The routing session took 27 minutes on eight threads, with 23 violations
after the router's first pass and none at its end.

The sign-off command's frozen check compared the ECO's database with run 17's:

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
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
     - 70 at most (set from this run)

Ports, pins, pin order, outline, placement and the clock tree's cells, places and sinks passed.
The 93 fillers that gave way to the gates are not start cells for the check.

Rerouted nets and the clock root
--------------------------------

The 68 rerouted nets are the 65 touched nets and three clock nets, ``clknet_0_clk_pix``,
``clknet_1_0_0_clk_pix`` and ``clknet_1_1_0_clk_pix``, whose wires the router changed at the pins of
the first tree buffers, near y = 90 um and about 85 um from the nearest new gate. Their cells and
sinks are unchanged, but ``clknet_0_clk_pix`` now climbs to M6 for 35 um and its load rose from
10.59 to 11.46 fF. That shifts the two halves of the tree by under 1 ps, which moves the worst hold
path at FF (``u_luma_est.e1_info[24]`` to ``u_luma_est.held_info[24]``) from 10.45 to 9.43 ps and
the skew on the final layout from 62.2 to 61.1 ps at SS. The router was given an empty rip-up list,
so these nets were not listed for it. Why it reworks them is not known. The bound on rerouted
nets is the 65 touched nets, the 3 seen here and 2 more.

Register port paths
-------------------

``eco/report_paths.tcl`` timed the ECO's database in each mode at each corner, one session each,
with the parasitics extracted from it. The worst ``cfg_rdata`` setup path starts at the
acknowledge register and runs through a new gate's second input.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``cfg_rdata`` setup (ps)
     - ``cfg_rdata`` hold (ps)
     - ``cfg_ack`` setup (ps)
     - ``cfg_ack`` hold (ps)
   * - func, SS
     - 1830.2
     - 135.4
     - 1844.0
     - 200.9
   * - func, TT
     - 1945.9
     - 89.5
     - 1957.1
     - 135.9
   * - func, FF
     - 2009.6
     - 63.3
     - 2019.7
     - 96.8
   * - shift, SS
     - 6630.2
     - 135.4
     - 6644.0
     - 200.9
   * - shift, TT
     - 6745.9
     - 89.5
     - 6757.1
     - 135.9
   * - shift, FF
     - 6809.6
     - 63.3
     - 6819.7
     - 96.8

The worst ``cfg_rdata`` hold path starts at the read data register of bit 15. The output budget is
1.8 ns of the 4 ns ``clk_cfg`` period and the minimum output delay is 0 ns in functional mode.

Sign-off and checks
-------------------

``signoff run signoff/rainstorm_bsc_eco1.toml --record`` on the ECO's database, 05:23 to 05:58
UTC on ten jobs::

    PASS  frozen       6 of 6 items passed, 592 s
    PASS  gatesim      24 of 24 items passed, 735 s
    PASS  equiv        6 of 6 items passed, 861 s
    PASS  slack        39 of 39 items passed, 957 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rainstorm_bsc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals then held no bound on rerouted nets. The mutants of the copy left the same two survivors
as release 1.0's (``u_hscale.main_left_edge`` and ``u_sequencer.raw_row[3]``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (release 1.0)
     - run 18 (ECO)
   * - setup slack at SS
     - 11.9 ps
     - 11.9 ps
   * - hold slack at FF
     - 10.0 ps
     - 9.4 ps
   * - standard cells, final
     - 75,226
     - 75,258
   * - cell area
     - 11,354.6 um2
     - 11,357.4 um2
   * - wire length
     - 431,549 um
     - 431,612 um
   * - synthesized cells
     - 71,842
     - 71,813 (patched copy)
   * - skew on the final layout, SS, TT, FF
     - 62.2, 55.6, 51.6 ps
     - 61.1, 54.6, 50.5 ps
   * - SLVT share
     - 12.0%
     - 12.0%
   * - abstract (LEF)
     - 
     - equal to release 1.0's

The project checks ran on the ECO's database, its netlists and the patched RTL (``make
eco1-signoff-checks``; the layout checks were then run again side by side with ``make -j 5``,
because the first, serial attempt was stopped to save time). Utilization is judged at floorplan
and the tree skew on the repaired tree, both of which the ECO shares with release 1.0.

::

    CHECK reset_x PASS 0 of 400 cycles with an unknown output
    CHECK latency PASS 17 cycles for the worst pair (limit 18)
    CHECK gated_flops PASS 99.9% of 12477 flops behind a clock gate
    CHECK slvt_share PASS 12.0% SLVT of 75258 cells
    CHECK grid_share PASS grid takes 4.85% of M7 tracks
    CHECK utilization PASS utilization 47.61% of the core in cells, taps and macros (48 +- 0.5), die 1.6000:1
    CHECK clock_skew PASS worst skew 49.8 ps at SS (SS 49.8, TT 43.0, FF 39.8 ps)
    CHECK clock_skew PASS worst skew 61.1 ps at SS (SS 61.1, TT 54.6, FF 50.5 ps)
    CHECK scan_shift PASS 8 chains, 12432 flops, every pattern out after exactly its chain length
    CHECK idle_power PASS idle 2.785 mW is 12.0% of full load 23.195 mW
    CHECK ir_table PASS VDD 2.66% (18.6 mV), VSS 2.04% (14.3 mV), M7 share 4.85%
    CHECK eco1_lef PASS the ECO's abstract equals release 1.0's
    eco1-lef-fails: the comparison caught the moved pin as expected

Both reset runs passed (RTL with the patched register port, and the resynthesized netlist). The
first register port path reports gave their slacks scaled by 1e12, because the script took the
slack property for seconds. The script was fixed and the reports were run again, and the table
above comes from the second reports.

Not run in this trial: a build of release 1.0 from an empty folder, CI at a commit that holds the
ECO, and the release run of the ECO's configuration.
