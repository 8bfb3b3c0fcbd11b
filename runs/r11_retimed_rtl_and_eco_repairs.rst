Run 11: the retimed RTL and the repaired ECO, from an empty build folder
=======================================================================

``make signoff THREADS=8`` from an empty build folder (``/var/cache`` behind the ``build`` link),
started at commit aa48057: the RTL retiming of the luma estimator, the horizontal tap sum and the
ratio lane's seed table (commits d6bc857, bdd7663, cb0f52f), and an ECO with repeaters on outputs
far from their register, hold buffers for endpoints within the margin, and slow clock nets cut
into groups of bounded span. The make ran without a stop. Its checkout was moved three times before
the ECO stage began, last to commit b2963ab, and the commits in between changed ``flow/eco.tcl``
alone, which no earlier stage reads: the swap step's path order (c3e0a51, below), a message
(7781a5d), the split clock driver's move (7e9247f) and ten swap rounds (b2963ab). So the stages up
to detailed routing ran from aa48057's files and the ECO and everything after it from b2963ab's.

A dry run of the ECO before routing
-----------------------------------

Before the run reached its ECO, the ECO's new steps ran up to its placement, without routing, on
run 8's routed database at 4 threads. It showed a fault of the swap step that runs 8 to 10 had:
the timer lists a path from its endpoint back to the clock port, and read in that order the step
took the launching clock tree for the data part. Run 10's ECO had swapped 78 clock buffers to SLVT
(the root's ten delay buffers among them) and no data cell. Every clock arrival moved, by 0 to
62 ps (median 29 ps), which is why run 10's clock skew read 94.8 ps at SS against 67.3 ps before
its ECO (``make check-clock-skew`` on both databases), and why its setup had improved at all. The
same dry run with the step repaired swapped 100 data cells and took setup from -59.3 to -32.1 ps
before routing; 724 endpoints lay within the 10 ps hold margin, and five of the seven slow clock
nets held their sinks within 4 to 13 um, so their slew at TT came from the wire between the
driver and its sinks.

Stages to detailed routing
--------------------------

.. code-block:: text

   == synth took 306 s             == cts took 707 s
   == floorplan took 7 s           == cts_repair took 536 s
   == power_grid took 160 s        == global_route took 170 s
   == global_place took 125 s      == detail_route took 5635 s
   == scan_stitch took 25 s        == extract_routed took 67 s
   == detail_place took 334 s

   detail_place:  worst slack max -3.68 ps (placement estimates)
   cts_repair:    setup WNS -43.8 ps at SS, hold WNS -22.5 ps at FF, 10,838 hold buffers
   global_route:  setup WNS -79.7 ps, TNS -4.3 ns at SS; hold WNS -20.9 ps at FF; no overflow
   detail_route:  22,848  3,407  2,249  88  9  4  4  0 violations

The retiming held at detailed placement (-3.7 ps, as on the branch at 4 threads), but the tree's
repair left -43.8 ps, and the global routes read -79.7 ps on paths of the horizontal scaler's
accumulator, the ratio lanes and the controller. A setup repair on those routes, tried on this
run's global-route database at 4 threads, took them to -23.9 ps (TNS -0.4 ns) in 246 s with hold
unchanged; run 12 has it in the flow.

Of the 10,838 hold buffers of the tree's repair, 5,964 end on scan inputs. The chains run in the
placed order, whose neighbours hang on different clock leaves 8,682 times. Ordered leaf by leaf
on the same tree (8,682 to 1,949 such neighbours), the repair at 4 threads placed 4,629 hold
buffers and met hold at both corners; run 12 has that too.

ECO
---

.. code-block:: text

   eco_before: setup WNS -64.7 ps, TNS -0.9 ns at SS
   eco_before: hold WNS -11.4 ps, TNS -0.1 ns at FF, WNS 0.6 ps at SS
   eco_before: 155 pins over their slew limit
   eco: 5 tie cells added beside macros
   eco: 69 port buffers, 4 repeaters on outputs
   eco: swap round 1, 36 endpoints miss setup, 129 cells to SLVT
   ...
   eco: swap round 10, 12 endpoints miss setup, 4 cells to SLVT
   eco_after_swap: setup WNS -40.5 ps, TNS -0.2 ns at SS
   eco: 202 cells swapped to SLVT
   eco: 1018 endpoints within 10 ps of missing hold
   eco: 1030 hold buffers inserted, 1 endpoints left
   eco_after_hold: hold WNS 5.7 ps at FF, WNS 10.1 ps at SS
   eco: 4 clock drivers slow at TT, 4 split with 8 copies
   eco: 1175 cells changed or added

.. code-block:: text

   eco: 92914 nets to route again, with 1 pins without access from earlier runs
   eco: 0 violations after routing
   eco: 0 antenna violations
   eco_after: setup WNS -41.4 ps, TNS -1.4 ns at SS
   eco_after: hold WNS -10.6 ps, TNS -0.1 ns at FF, WNS -0.0 ps at SS
   eco_after: 2 pins over their slew limit

The stage took 7,106 s, longer than run 10's 5,099 s, since run 12's detailed routing ran beside
it on the same 15 cores. Setup came out 0.9 ps worse than planned and hold 16.3 ps worse at FF:
the hold buffers were planned with estimated wires for their new nets, and every net was then
routed again. The views took about 13 minutes (finish 303 s, GDS 31 s, extraction 72 s, four
timing views 398 s). The ECO put repeaters on two outputs: three on ``scan_out[0]``, whose
register stands 319 um away, and one on ``pix_out_valid`` (122 um).

Sign-off and project checks
---------------------------

``make signoff`` then ran the sign-off command and the project's checks side by side:

.. code-block:: text

   OPEN  electrical  slew/func/SS: 2 pins over; worst _115030_/B 0.327 ns, _113021_/A 0.327 ns (at most 0.32); the same in shift
   OPEN  slack       setup/func/SS: -0.041383 ns, u_hscale.g_mac[0].product_high[0][0]$_DFF_P_/QN to
                     u_hscale.g_mac[0].total[29]$_DFF_P_/D; 96 of 26297 endpoints miss, by 1.447 ns in all
                     hold/func/FF: -0.010555 ns, luma_live[5]$_DFF_P_/QN to u_vscale.tap[1][4]$_DFF_P_/SI; 17 of 26256 endpoints miss
                     hold/func/TT: -0.005468 ns on 3 endpoints; hold/func/SS: -0.000044 ns on 1; the same in shift
   OPEN  clocks      port_skew/func/SS/clk_pix: 0.070051 ns (at most 0.05), u_raw_store.word_held[3][23]$_DFF_P_/CLK at 0.5531,
                     mean 0.4831; 8 of 117 port registers over
   SIGNOFF OPEN rainstorm_bsc (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

   CHECK reset_x PASS 0 of 400 cycles with an unknown output        (RTL and synthesized netlist)
   CHECK latency PASS 17 cycles for the worst pair (limit 18)
   CHECK gated_flops PASS 99.8% of 12467 flops behind a clock gate
   CHECK slvt_share PASS 13.3% SLVT of 74354 cells                  (the synthesized netlist)
   CHECK grid_share PASS grid takes 4.88% of M7 tracks
   CHECK utilization PASS utilization 48.00% of the core in cells, taps and macros (48 +- 0.25)
   CHECK scan_shift FAIL verilator did not finish within 480 s
   CHECK idle_power PASS idle 3.712 mW is 12.4% of full load 29.814 mW
   CHECK clock_skew FAIL worst skew 141.2 ps at SS (SS 141.2, TT 96.8, FF 72.5 ps), over 80 ps
   CHECK ir_table PASS VDD 2.71% (18.9 mV), VSS 2.41% (16.9 mV), M7 share 4.88%

The sign-off run took 2,668 s. Structure, crossings, equivalence with the synthesized netlist and
the RTL, gate-level simulation (24 items), mutants (28 of 30 and 20 of 20), coverage (99.71% of
lines, 99.72% of branches), LVS, DRC (0 violations; 35,951 markers of rules that stock blocks
break too are not judged), routing (0 router violations), IR drop (2.72%), power and the rest
passed. Sign-off reports 91,710 placed cells (12,750 um2), a die of 284.472 x 179.820 um
(51,153.8 um2) and a core of 280.152 x 175.500 um. The clock-pin slew at TT, open since run 7,
passed. Run 10's slow pin at ``scan_out[2]``'s port buffer has no counterpart: in this run's
chains the longest output wire was ``scan_out[0]``'s, which took three repeaters.

Two checks of ``make signoff`` ran short of what they should judge. The SLVT share read the
synthesized netlist; run by hand on the final netlist it gives 12.9% of 91,710 cells (11,804
SLVT), and ``make signoff`` now reads the final netlist (commit 89c710e). The scan shift check's
Verilator build had not ended after its 480 s limit; run by hand on the same database afterwards,
it passed with 8 chains of 12,422 flops, and its limit is now 1,200 s (run 10's build took 402 s).

The clock tree's spread comes from the tree stage itself: its balancing ended at 504.9 to
536.6 ps at SS, and the repair stage's first report, after the tree was legalised, read 482.7 to
615.6 ps. Of the 1,368 padding buffers, the nets of four (``clkpad_512``, ``clkpad_513``,
``clkpad_642``, ``clkpad_643``, in two chains on the raw store's gated branches) span 32 to 37 um
on run 12's identical tree; every other padding net spans under 5 um. The padding buffers are
inserted at the first load pin, all of one chain at one point, and legalisation moved these far
from it. The padding nets were also never marked as clock nets: ``insert_buffer`` numbers the net
names, and the pattern that marks them matched none (repaired in commit 421d587, not yet run).

What this run decided
---------------------

- The retimed RTL places within 4 ps of the period, but the flow loses it after the tree: the
  repair on placement estimates cannot see what the global routes show (-43.8 against -79.7 ps).
  A repair on the global routes is needed (in run 12).
- The ECO's swap step now works on data cells, and ten rounds gained 24 ps (-64.7 to -40.5 ps);
  the endpoints left have no cell to swap.
- The ECO's hold plan does not survive its own full reroute (planned +5.7 ps, routed -10.6 ps).
- Repeaters and the clock-net split with the driver moved closed the port slew and the clock-pin
  slew at TT.
- The clock tree must be legalised without scattering its padding chains, and its spread checked
  after legalisation.

Layout picture: ``scripts/layout_picture.py`` drew every layer of the DEF, and on run 11's the
implant layers and the cells' outlines covered the whole core. It now shows the routing layers and
the SRAMs' obstructions only, and ``doc/routed.png`` is run 11's final DEF drawn so.
