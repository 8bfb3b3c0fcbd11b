Run 12: scan chains by clock leaf, setup repair on the global routes, an unbroken make signoff
==============================================================================================

``make signoff THREADS=8`` from an empty build folder (``/var/cache`` behind the ``build`` link)
at commit d512f37, with no change of the checkout. It stopped in the ECO stage: 21 minutes into
the ECO's detailed routing, the kernel's out-of-memory killer ended the ECO's OpenROAD process
(21.4 GB resident), while run 11's sign-off command and checks were running beside it on the same
47 GB. The ECO then ran again from the same build folder with ``make views THREADS=8`` (the
stamps left every earlier stage in place), and its decisions before routing repeated those of the
stopped attempt line for line.
Against run 11 it adds the scan chains ordered leaf by leaf on the clock tree before the tree's
timing repair (``flow/scan_order.tcl``), a setup repair on the global routes with the changed
cells placed and their nets routed again incrementally, and stamps that hash the checkout's files
by their path inside it. Run 11 ran beside it for most of the time, so the stage times below are
longer than on an idle machine; from the middle of detailed routing on, this run's processes had
a lower priority than run 11's.

Stages to detailed routing
--------------------------

.. code-block:: text

   == synth took 293 s             == cts took 829 s
   == floorplan took 8 s           == cts_repair took 384 s
   == power_grid took 155 s        == global_route took 533 s
   == global_place took 125 s      == detail_route took 6105 s
   == scan_stitch took 20 s        == extract_routed took 76 s
   == detail_place took 313 s

   scan_order:    neighbours on different clock leaves 8,682 before and 1,949 after
   cts_repair:    setup WNS -45.7 ps at SS; hold WNS +4.3 ps at FF, +11.0 ps at SS; 4,629 hold buffers
   global_route:  setup WNS -81.3 ps before the repair, -37.5 ps (TNS -1.1 ns) after it; no overflow
   detail_route:  23,387  3,585  2,397  61  10  10  0 violations

The tree and its repair are run 11's (the same netlist, placement and tree), and with the chains
ordered by leaf the repair placed 4,629 hold buffers instead of 10,838 and met hold at both
corners on placement estimates. On the global routes, hold at SS read -63.0 ps on the raw
store's word registers, which take the SRAMs' read data: the macro's clock-to-output is the
same 196 ps at every corner, and the registers' clock reaches them through a clock gate and
four padding buffers about 280 ps after the macro's clock at SS. The ECO buffers those inputs.

ECO
---

.. code-block:: text

   eco_before: setup WNS -34.0 ps, TNS -0.1 ns at SS
   eco_before: hold WNS -19.0 ps, TNS -0.0 ns at FF, WNS -47.0 ps at SS
   eco_before: 172 pins over their slew limit
   eco: 5 tie cells added beside macros
   eco: 72 port buffers, 9 repeaters on outputs
   eco: swap round 1, 15 endpoints miss setup, 80 cells to SLVT
   eco_after_swap: setup WNS -1.5 ps, TNS -0.0 ns at SS
   eco: 917 endpoints within 10 ps of missing hold
   eco: 1849 hold buffers inserted, 1 endpoints left
   eco_after_hold: hold WNS 9.5 ps at FF, WNS 10.1 ps at SS
   eco: 4 clock drivers slow at TT, 4 split with 8 copies
   eco: 2013 cells changed or added
   eco: 87824 nets to route again

The second attempt's routing went 23,740, 3,769, 2,365, 91, 4, 3, 3 and 0 violations, and the stage
took 6,101 s:

.. code-block:: text

   eco: 0 violations after routing
   eco: 0 antenna violations
   eco_after: setup WNS -54.8 ps, TNS -0.4 ns at SS
   eco_after: hold WNS -4.8 ps, TNS -0.0 ns at FF, WNS 4.3 ps at SS
   eco_after: 0 pins over their slew limit

Setup came out 53 ps worse than the ECO planned before its routing (-1.5 ps), where run 11's came
out 0.9 ps worse. A timing session on the ECO's database with its extracted wires (both corners
from ``eco_after.spef``) reads the same -54.8 ps, and all 13 endpoints under -10 ps are the luma
estimator's window registers (``u_luma_est.win_rows[22]`` at -54.8 ps, ``win_rows[113]`` to
``[119]`` at -14.8 to -34.3 ps, ``win_rows[1]``, ``[2]``, ``[6]``, ``[19]``, ``[21]``, ``[30]``),
each from one of the unnamed registers ``_132241_`` to ``_132249_``, which drive the window's
select across many registers. Run 11's worst endpoint before its ECO was the same kind of path
(``win_rows[43]``, -64.7 ps). Why the reroute lengthened these nets was not read. Hold
came out 14 ps worse at FF than planned (+9.5 to -4.8 ps), as in run 11, and no pin is over its
slew limit. The views then took about 14 minutes. On the final database, ``make check-clock-skew`` reads
195.0 ps at SS (137.3 at TT, 105.1 at FF), from ``u_raw_store.u_raw_sram0.u_macro/clk`` at
427.5 ps to ``u_raw_store.word_held[1][69]`` at 622.6 ps, the raw store's word registers behind
the scattered padding chains, and the final netlist holds 86,588 cells, 14.7% of them SLVT
(``scripts/checks/slvt_share.py``), 5,122 fewer than run 11's. A sign-off run of this database with
``--only slack,clocks,electrical`` (its own ``--out``) gave, before its clocks check had ended:

.. code-block:: text

   FAIL  electrical  13 of 14 items passed: every slew item passed; the one failure is that nothing
                     fails under the pending row rainstorm_bsc:electrical, which run 10 wrote
   OPEN  slack       setup/func/SS: -0.054791 ns, _132242_/QN to u_luma_est.win_rows[22]$_DFF_P_/D;
                     33 of 26297 endpoints miss, by 0.3907 ns in all
                     hold/func/FF: -0.004792 ns, u_pix_out.read_ptr[3]$_DFF_P_/QN to _132238_/D; 8 endpoints
                     hold/func/TT: -0.000978 ns, u_cfg_cdc.answer_q$_DFF_P_/QN to u_cfg_cdc.request_seen$_DFF_P_/SI; 1 endpoint
                     the same in shift mode

So the data slew is closed on this database, and setup and hold are open. No whole sign-off run
judged it; its clocks check was still running when this record was written.

Padding chains
--------------

The tree is run 11's, with the same spread after legalisation (482.7 to 615.6 ps at SS against
504.9 to 536.6 ps after the balancing). In ``build/cts/tree.odb`` one chain of four padding buffers
in front of the clock gate ``_132090_`` (at x 28.7 um, y 43.7 um) has three buffers within 1 um of
the gate and the third, ``clkpad_6432190``, at x 66.0 um in the same row; a second chain has one
buffer 16 um right of and 16 um below the other three. Every other padding net spans under 5 um.
The balancing inserts all buffers of a chain at one point, the first load pin, and the tree's
final legalisation moved these two far from it.

What this run decided
---------------------

- Ordering the chains by clock leaf is a large gain: 6,209 fewer hold buffers, and hold met on
  placement estimates after the tree's repair.
- The setup repair on the global routes takes 44 ps at SS (-81.3 to -37.5 ps) for 211 buffers
  and 1,153 swaps, and with the ECO's swaps setup came to -1.5 ps before the ECO's routing.
- The ECO's full reroute decides the result: it took setup from -1.5 to -54.8 ps here, all on the
  luma estimator's window select, and hold from +9.5 to -4.8 ps at FF. The window select's fanout
  is the next RTL reason (runs 11 and 12), and the ECO should keep the routed wires of the nets
  that it does not change.

Incremental ECO trial
---------------------

The ECO stage was then changed to keep the wires of every net that it does not touch, and tried
on this run's routed database and SPEF with 8 threads, outside ``make``. Its first round made
the changes of the ECO above (2,013 cells changed or added, 80 SLVT swaps) with the same plan,
locked every other cell around legalisation, cleared the wires of the changed cells' nets, and
routed those nets alone:

.. code-block:: text

   eco_planned_1: setup WNS -1.5 ps, TNS -0.0 ns at SS
   eco_planned_1: hold WNS 9.5 ps, TNS 0.0 ns at FF, WNS 10.1 ps at SS
   eco: 3088 nets to route again, 1111 of them with wires removed
   eco_route: 3277 nets to route, 84355 nets keep their wires
   eco_route: 0 violations after routing
   eco_route: 3277 nets routed, and the router reworked 1207 nets that kept their wires
   eco_route: 0 antenna violations
   eco_routed_1: setup WNS -59.5 ps, TNS -0.3 ns at SS
   eco_routed_1: hold WNS -9.8 ps, TNS -0.1 ns at FF, WNS 0.7 ps at SS
   eco_routed_1: 7 pins over their slew limit

The router's iterations went 6,650, 2,738, 2,678, 29, 6, 6 and 0 violations. The first attempt
stopped 46 minutes in, in the third iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pix_out.entry\[26\]\[5\]$_DFF_P_/SI does not have access point

That flop, every cell within 3 um of it and the three pins of its scan-in net
(``entry[26][2]/QN``, ``_108952_/B``) stand where they stood in the routed input. The nearest
cell that the ECO placed, the hold buffer ``eco_hold_483``, lies 2.6 um along the same row beyond
an unchanged OA211x2. No new cell, fill, tap or padding leaves this pin without access, so the
stop comes from the router's repair of a kept net next to a violation. The second attempt cleared
that net's wires and routed clean.

.. list-table::
   :header-rows: 1

   * - figure
     - full reroute (the ECO above)
     - incremental, first round
   * - setup WNS at SS after routing
     - -54.8 ps
     - -59.5 ps
   * - setup TNS at SS
     - -0.4 ns
     - -0.3 ns
   * - hold WNS at FF, at SS
     - -4.8 ps, +4.3 ps
     - -9.8 ps, +0.7 ps
   * - pins over their slew limit
     - 0
     - 7
   * - nets routed
     - 87,824
     - 3,277, and 1,207 kept nets reworked by the router
   * - router violations after routing
     - 0
     - 0
   * - detailed routing
     - about 90 minutes
     - 47 minutes (a stopped attempt of 46 minutes before it)
   * - peak memory
     - 21.1 GB
     - 14.5 GB in the router

Keeping the wires did not keep the plan: setup came out 58 ps worse than planned, as with the full
reroute, and hold 19 ps worse at FF. So the loss comes from the nets that the ECO changes, not
from the nets that it routes again for nothing. The worst path is the full reroute's:

.. code-block:: text

   _132242_/CLK            559.9 ps  launch clock at SS
   _115135_/Y (INVx1)      131.3 ps slew, fanout 6
   _115136_/Y (BUFx2)      205.6 ps slew, fanout 10
   _115137_/Y (BUFx2)      212.1 ps slew, fanout 10
   u_luma_est.win_rows[22]/CLK  439.6 ps  capture clock, slack -59.5 ps

Its capture clock arrives 120 ps before its launch clock. The plan is read before the ECO splits
four slow clock nets (two of them ``clkbuf_1_0_0_clk_pix_regs`` and ``clkbuf_1_1_0_clk_pix_regs``,
next to the root of the register tree) and moves their drivers, so the plan cannot see what those
splits do to the arrivals. That they cause the loss is likely but was not measured. The first round's session took 8 minutes. The repair round was stopped before its routing, to
keep the machine's memory for the next full run. On the routed wires it had cleared the 7 slew
pins and swapped 118 cells to SLVT:

.. code-block:: text

   eco_before_2: setup WNS -59.5 ps, TNS -0.3 ns at SS
   eco_after_sizes_2: 0 pins over their slew limit
   eco: swap round 1, 30 endpoints miss setup, 118 cells to SLVT
   eco_after_swap_2: setup WNS -1.7 ps, TNS -0.0 ns at SS

Its hold repair and routing, the stage's whole wall time and its final figures were not measured.
