Run 8: the flow from an empty build folder, and the ECO stage
============================================================

``make signoff THREADS=8`` from an empty build folder (``/var/cache`` behind the ``build`` link) at
commit b66b45e, then the ECO stage at commit e9496d6 with ``make views THREADS=8`` in the same
folder. The ECO's routing did not converge, so no later stage ran.

Reproduction of run 7
---------------------

Every stage up to detailed routing ran from the checkout. The synthesized netlist is identical
to the one of run 7 (``cmp``), detailed routing went through the same violation counts (22,836,
3,648, 2,586, 54, 9, 8, 8, 0), and the extracted SPEF of the routed block matches run 7's line
for line below its date. So the flow repeats exactly at 8 threads, and run 7's figures for the
routed database before the ECO stand for this run too.

.. code-block:: text

   == synth took 299 s             == detail_place took 302 s
   == floorplan took 6 s           == cts took 660 s
   == scan_swap took 3 s           == cts_repair took 453 s
   == taps took 1 s                == global_route took 98 s
   == power_grid took 122 s        == detail_route took 5560 s
   == global_place took 97 s       == extract_routed took 56 s
   == scan_stitch took 24 s

The ECO stage of this ``make signoff`` began with the previous ECO script: the checkout was
moved to the new script three minutes after the stage had started. That stage was stopped, and
the ECO ran again with ``make views`` from the same build folder. A ``make signoff`` that runs
without a break from an empty folder to the verdict is therefore still to be shown.

ECO
---

The stage (``flow/eco.sh``, ``flow/eco.tcl``, ``flow/eco_clock_drivers.tcl``) was rewritten. Run 7's
script used the resizer. With the extracted wires read, every resizer command stopped with
EST-0104 (inconsistent parasitics state), and with placement estimates instead the resizer saw
-16.6 ps where the routed block had -59.3 ps. Every change is now made in the database itself
(``swapMaster``, new instances and nets), which the timer follows, so each decision is taken on
the extracted wires of the unchanged nets.

Clock-pin slew at TT. Run 7's pending row named clock gates as the cause; a session with TT alone
found seven ``BUFx12`` leaf buffers instead, each driving six to eight registers spread over up
to 135 um (51 of 12,921 clock pins over 55 ps). A first draft upsized them up to ``BUFx24``,
which moved the slowest SS slew from 77 to 74 ps: the slew comes from the wire. Each such net is
now split at the median along its longer side, and the far half gets a copy of the buffer at its
centre, fed from the buffer's own input net.

DRT-1231. The routing of run 7's ECO stopped on ``u_ctrl.vcoef_by_phase[20]$_DFF_P_/SE`` even
with no change made. The stage now unroutes that pin's net and its neighbours' nets when the
router stops so, and runs the router again in the same session (the database holds nothing of
a stopped run).

.. code-block:: text

   eco_before: setup WNS -59.3 ps, TNS -0.4 ns at SS
   eco_before: hold WNS -10.9 ps, TNS -0.0 ns at FF, WNS -2.3 ps at SS
   eco_before: 51 pins over their slew limit
   eco: slew round 1, 31 drivers over 288 ps            (INVx1, AND3x1, SDFHx1, one TIELO)
   eco: slew round 2, 9 drivers over 288 ps
   eco: slew round 3, 9 drivers over 288 ps
   eco: 70 port buffers                                  (BUFx4, inputs and outputs)
   eco_after_sizes: 5 pins over their slew limit
   eco: swap round 1, 29 endpoints miss setup, 67 cells to SLVT
   eco: swap round 2, 16 endpoints miss setup, 7 cells to SLVT
   eco: swap round 3, 16 endpoints miss setup, 4 cells to SLVT
   eco_after_swap: setup WNS -52.5 ps, TNS -0.2 ns at SS
   eco: 23 endpoints miss hold
   eco: 46 hold buffers inserted, 0 endpoints left
   eco: 7 clock drivers slow at TT, 7 split

The SLVT swaps ran out of cells: the 16 endpoints left are on paths whose data cells are all
SLVT already. A sizing step (each cell of a failing path one size up, kept when the total
negative slack fell) stopped the timer with an assertion (signal 6) within minutes in this run's
first ECO attempt, and was taken out; the remaining setup miss needs the placement stages again.

The slew rounds upsized 17 drivers and put a ``BUFx4`` after 20 others (scan flops, which have no
larger size that the flow may use, a tie cell, and cells at their largest size). The first ECO
attempt of this run at commit 83a0710 had the sizing step; it stopped in the timer with signal 6
after the SLVT swaps, which is why the stage ran a third time at e9496d6.

Routing of the ECO
------------------

167 cells were changed or added and 7,440 nets lost their wires (the changed cells' nets and
those of every cell within 2 um). Every pass of the router covers the whole die:

.. code-block:: text

   first pass:   Completing 30% with 2971 violations ... 60% with 4984 violations
                 [ERROR DRT-1231] Pin u_ctrl.vcoef_by_phase\[20\]$_DFF_P_/SE does not have access point
   eco: routing attempt 1 stopped on u_ctrl.vcoef_by_phase\[20\]$_DFF_P_/SE;
        286 nets lose their wires and routing runs again
   second pass:  Completing 60% with 10404 violations
                 Number of violations = 14324.   (iteration 0)
                 Number of violations = 8044.    (iteration 1)
                 Number of violations = 17540.   (iteration 2)

The same figures came from a development run on 4 threads. The second pass, in the same session,
began from twice the violations of the stopped pass at the same point and did not converge, so
the stage now ends on such a stop and ``flow/eco.sh`` starts it again with the pin listed, which
unroutes its net and its neighbours' nets from the start (commit 7a65d47). The release build's
ECO was stopped in its fourth iteration. A development run of the new path on the same routed
database, on 6 threads with the pin listed from the start (7,721 nets unrouted), passed the point
of the stop without DRT-1231:

.. code-block:: text

   Completing 60% with 5420 violations.
   Completing 80% with 7233 violations.
   Number of violations = 9340.     (iteration 0; 14,324 in the same-session pass)

It was stopped there at the session's end, so whether it converges is not shown, and there is no
database after the ECO.

What this run decided
---------------------

- The flow repeats exactly from an empty build folder at 8 threads.
- The ECO's edits work on extracted wires when made in the database; the resizer does not
  (EST-0104), and a size swap in the database during timing trials can stop the timer.
- The clock-pin slew at TT comes from the wires of seven leaf nets, not from clock gates.
- The ECO's routing must not be rerun in the session that it stopped in.
