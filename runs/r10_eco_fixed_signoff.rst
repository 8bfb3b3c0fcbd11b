Run 10: the repaired ECO, the views and a recorded sign-off run
==============================================================

The ECO stage of commit 606854c on run 8's routed database, in a second build folder that run 8
had filled from an empty start (the same netlist, routing and SPEF as run 7). ``make eco`` and
``make views`` at ``THREADS=8`` ran from a checkout of that commit, then ``signoff run
signoff/rainstorm_bsc.toml -j 10 --record`` and ``make -k checks checks-layout`` side by side.
The ECO carries run 9's three repairs: output buffers that drive the port alone, the port's net
name kept on the port's side, and a tie cell copied beside each macro that it held.

ECO
---

.. code-block:: text

   eco_before: setup WNS -59.3 ps, TNS -0.4 ns at SS
   eco_before: hold WNS -10.9 ps, TNS -0.0 ns at FF, WNS -2.3 ps at SS
   eco_before: 51 pins over their slew limit
   eco: 5 tie cells added beside macros
   eco: 70 port buffers
   eco: 78 cells swapped to SLVT
   eco: 46 hold buffers inserted, 0 endpoints left
   eco: 7 clock drivers slow at TT, 7 split
   eco: 171 cells changed or added, listed in eco_changes.txt
   eco: 93160 nets to route again, with 1 pins without access from earlier runs
   eco: 0 violations after routing
   eco: 0 antenna violations
   eco_after: setup WNS -51.2 ps, TNS -0.2 ns at SS
   eco_after: hold WNS -3.4 ps, TNS -0.0 ns at FF, WNS 5.2 ps at SS
   eco_after: 1 pins over their slew limit

Detailed routing went 23,322, 3,462, 2,394, 84, 3, 1, 1 and 0 violations in 63 minutes (peak
21.6 GB), and the stage took 5,099 s. The views took 11 minutes.

Sign-off
--------

The whole run took 2,279 s at ``-j 10``:

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.051201 ns, u_luma_est.outer_left_even[2]$_DFF_P_/QN to luma_live[14]$_DFF_P_/D; 14 of 26481 endpoints miss, by 0.1955 ns in all
                     hold/func/FF: -0.003417 ns, u_ratio.g_lane[2].u_lane.seed_3[9]$_DFF_P_/QN to u_ratio.g_lane[2].u_lane.seed_3[14]$_DFF_P_/SI; 3 of 26440 endpoints miss
                     hold/shift/FF: the same
   OPEN  electrical  slew/func/SS: 1 pins over; worst eco_port_70/A 0.5452 ns (at most 0.32), and at TT and FF in both modes
   OPEN  clocks      slew/func/TT: 79.373 ps (at most 60), _134274_/CLK; 9 of 12557 pins over
   FAIL  record      nothing fails under the pending row rainstorm_bsc:record: remove the row
   SIGNOFF FAIL rainstorm_bsc (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

Structure, equivalence with the synthesized netlist and with the RTL, LVS, DRC, routing, IR drop,
gate-level simulation, crossings, placement, macros, grid, power, corners, parasitics, SDC,
constraints, exceptions, mutants, coverage and the bench passed. So run 9's loops, two-driver
nets and 241 differing registers against the RTL all came from the ECO's port faults, and the tie
net's slew is gone. The record check failed only on its stale pending row, since this run wrote
``runs/signoff.csv``. With the row removed, a second whole run on the same database (from commit
41a4f3b, 1,953 s at ``-j 14``) ended ``SIGNOFF OPEN rainstorm_bsc (not signed off): 25 passed;
open: slack, clocks, electrical``, with the same failing items and a ``runs/signoff.csv``
identical to the first.

The setup misses are the luma estimator's two ``luma_live`` bits (-51.2 and -45.8 ps) and the
ratio lanes' correction stage (-20.5 ps and less). The hold misses are three scan and data pins
of the ratio lanes and the horizontal scaler, by 3.4 ps at most. The one slow pin is the input of
``scan_out[2]``'s port buffer, which stands at the port while its register sits across the die.
Behind the slow clock pins are ``clkbuf_4_13__f_clk_pix_regs`` (79.4 ps),
``clkbuf_4_3_0__071408_`` (70.6 ps) and ``clkbuf_4_7__f__071422_`` (61.7 ps), read at TT by
``flow/eco_clock_drivers.tcl`` on the final database.

Project checks
--------------

``make -k checks checks-layout`` on the same database, and the SLVT share on the final netlist:

.. code-block:: text

   CHECK reset_x PASS 0 of 400 cycles with an unknown output            (RTL and synthesized netlist)
   CHECK latency PASS 17 cycles for the worst pair (limit 18)
   CHECK gated_flops PASS 98.9% of 12557 flops behind a clock gate
   CHECK grid_share PASS grid takes 4.87% of M7 tracks
   CHECK utilization PASS utilization 48.00% of the core in cells, taps and macros (48 +- 0.25)
   CHECK scan_shift PASS 8 chains, 12512 flops, every pattern out after exactly its chain length
   CHECK idle_power PASS idle 4.040 mW is 13.3% of full load 30.309 mW
   CHECK clock_skew FAIL worst skew 94.8 ps at SS (SS 94.8, TT 61.8, FF 47.1 ps), over 80 ps
   CHECK ir_table PASS VDD 2.70% (18.9 mV), VSS 2.16% (15.1 mV), M7 share 4.87%
   CHECK slvt_share PASS 13.8% SLVT of 91924 cells

The clock skew was 67.3 ps at SS on run 7's routed database. The earliest sink is now
``u_ratio_store.u_ratio_sram1.u_macro/clk`` at 382.3 ps and the latest ``u_ctrl.ctx_width[15]`` at
477.2 ps. The ECO split seven clock nets and routed every clock net again; which of the two moved
the arrivals was not measured in this run.

The final database holds 91,924 standard cells (12,838 um2), 147 more than before the ECO. The
doc's power hand-off table is regenerated from this run.

Not done in this run: an unbroken ``make signoff`` from an empty build folder, and any repair of
the misses above.
