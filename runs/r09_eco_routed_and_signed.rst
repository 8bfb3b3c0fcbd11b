Run 9: the ECO routed, and the first sign-off run after it
========================================================

The ECO stage on run 8's routed database (identical to run 7's), ``make eco THREADS=8`` at commit
89eca53 and then 15dbf9e, in run 8's build folder. ``make views`` and a whole ``signoff run ... -j 7
--record`` followed from a checkout of 15dbf9e. The ECO's routing converged, and sign-off found
three faults of the ECO itself, which run 10 repairs.

Routing around the kept wires
-----------------------------

With the pin that stopped run 8 listed from the start (``flow/eco_known_pins.txt``), the ECO
removed the wires of 7,721 nets, and detailed routing went past the point of run 8's stop:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9340.
   [INFO DRT-0199]   Number of violations = 3060.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_ctrl.vcoef_by_phase\[245\]$_DFF_P_/SI does not have access point

The router raises DRT-1231 when none of a pin's access points lies inside the window that it is
working on. Both stops of this stage came on flops that the ECO did not touch, on nets that kept
their old wires, and run 7's probe with no change at all stopped the same way. In the route
stage, which starts with no wires, the stop never came. Listing each new pin would cost the
stage about an hour a pin, so the run was stopped.

Routing every net again
-----------------------

With ``ECO_ROUTE_ALL = 1`` (commit 15dbf9e) the stage removes the wires of every signal net
(93,124) and keeps the guides, so detailed routing starts as it does in the route stage. It
converged with no stop, faster than the route stage:

.. list-table::
   :header-rows: 1

   * - pass
     - route stage (run 8)
     - ECO, every net (run 9)
   * - 0
     - 22,836
     - 23,147
   * - 1
     - 3,648
     - 3,572
   * - 2
     - 2,586
     - 2,525
   * - 3
     - 54
     - 83
   * - 4 to 7
     - 9, 8, 8, 0
     - 9, 6, 6, 0
   * - time on 8 threads
     - 97 min
     - 66 min (peak 21.6 GB)

The whole stage took 5,292 s, with no antenna violation. Its own report on the new wires:

.. code-block:: text

   eco_after: setup WNS -297.2 ps, TNS -2.6 ns at SS
   eco_after: hold WNS -3.6 ps, TNS -0.0 ns at FF, WNS 4.7 ps at SS
   eco_after: 3 pins over their slew limit

The views took 12 minutes (finish 252 s, GDS 34 s, extraction 66 s, four timing views of 76 to 92 s).

Sign-off on the database after the ECO
--------------------------------------

The whole run took 2,111 s at ``-j 7`` and ended ``SIGNOFF FAIL``. DRC, routing, LVS, IR drop
(2.71% on VDD, 2.17% on VSS), gate-level simulation, placement, power, crossings, mutants, coverage,
corners, parasitics, SDC, constraints and exceptions passed. What failed:

.. code-block:: text

   FAIL  structure  63 combinational loops; 63 nets with drivers that can fight: cfg_ack, cfg_rdata[0], ...
   FAIL  equiv      63 of 64 outputs differ from the synthesised netlist
   OPEN  slack      setup/func/SS: -0.29717 ns, u_ctrl.x_part_q[61]$_DFF_P_/QN to u_ctrl.x_span_r[26]; 26 endpoints
                    hold/func/FF: -0.003559 ns, quad_pix[36] to u_ratio.g_lane[3].u_lane.pix_1[0]; 3 endpoints
   OPEN  electrical slew/func/SS: 3 pins over; worst eco_slew_14/Y 2.423 ns, eco_port_70/A 0.599 ns
   OPEN  clocks     slew/func/TT: 77.449 ps, _134274_/CLK; 5 of 12557 pins over

All three faults of the first block are the ECO's:

- The netlist names a port's net after the port. The port-buffer step moved each output to a
  new net and left the port's name on the register's side, so the written netlist drove each of
  63 outputs twice and looped through its buffer. The rtl check's 241 differing registers and the
  scan-shift check's Verilator error (circular logic) came with these loops, and run 10, without
  them, passes both. Fixed in 6e2dac6.
- The same step moved every load of an output's net behind the port buffer. ``scan_out[2]`` is
  driven by ``u_ctrl.x_part_q[61]``, which also feeds logic, so that logic went behind a BUFx4 at
  the die's edge (slew 0.57 ns at its input, -297 ps). The timer before routing missed it, because
  the moved loads kept their old parasitics. Fixed in 46617e0: an output's buffer drives the port
  alone.
- One TIELOx1 held the unused write data of six SRAMs (192 pins across the die). The slew step
  buffered its net, and the buffer's output reached 2.4 ns. Fixed in 606854c: each further macro
  gets its own copy of the tie cell beside its pins, and the slew step leaves tie cells alone.

The five slow clock pins sit behind two of the seven leaf buffers that the ECO split
(``clkbuf_4_13__f_clk_pix_regs`` at 77.4 ps, ``clkbuf_4_3_0__071408_`` at 70.5 ps, read by
``flow/eco_clock_drivers.tcl`` on the final database at TT). The other five split nets are now
under 55 ps, so one split was not enough for these two.

The project's checks ran as far as the scan shift (``make checks checks-layout``): reset,
latency, gated flops, SLVT share, grid share and utilization passed, and the scan shift failed on
the loops, which stopped the target before idle power, clock skew and the IR table.

Not done in this run: any figure from a database without these faults, which is run 10.
