Run 21: full scan, releases 1.0 and 1.1 laid out again
========================================================

Cause
-----

Synthesis gives 12,477 flops, and the chains of runs 17 and 19 held 12,432. Six flops are meant
to stay off: the first stages of the two register port synchronizers and the two stages of each
reset synchronizer. The other 39 were the copies of the register access into ``clk_pix``
(``reg_write``, ``reg_addr[7:0]`` and the 30 used bits of ``reg_wdata``). Synthesis folds their
load enable (``pix_start``) into a clock gate, so each D pin is wired straight to the Q of a
``clk_cfg`` capture register. ``scan_candidates`` took every flop whose D pin traces through
buffers and inverters to a flop of the other clock for a synchronizer first stage, so these 39
kept their plain flops. The scan shift check shifted only the chains of the chain list and passed.

Fix
---

- ``flow/scan_rules.tcl`` (9465b9e): a first stage must also sit on an ungated clock. The copies
  load through a clock gate that opens only while their source holds, so they are scan
  candidates. The scan swap and the floorplan's sizing both call the rule.
- The scan check (a73016b) compares the chain list with the synthesized flops and fails on any
  flop off the chains that is not one of the six listed stages, and on a chained flop that
  synthesis lacks. ``make check-scan-flops`` runs the comparison alone, in CI, and
  ``check-scan-flops-fails`` shows it failing on a chain list with one flop dropped.
- The view rules (175f8cf) write the ``shift`` model at TT and FF as well as SS, and the shift
  read-back reads all three.

The change moves cells and chain nets, so release 1.0 was laid out again from an empty build
folder rather than changed by ECO on release 1.1's database. The rule is part of the flow that
builds release 1.0, and an ECO would have left the flow's result and the delivered database apart.
Release 1.1's ECO (``eco/cfg_rdata.tcl``) then ran on the new database unchanged.

The run
-------

A clean checkout, on eight threads a stage, from an empty build folder. Synthesis and the
floorplan ran at 9465b9e (21:38 to 21:44 UTC on 29 December), the rest of release 1.0 and release
1.1's ECO and views at 175f8cf, whose flow inputs are 9465b9e's plus the view rules. Release 1.0's
views were done at 00:19 and release 1.1's at 00:53. The sign-off commands and the project's
checks ran at a73016b, which adds the scan flops check and changes documents only. For its first
three hours the run shared the machine with a rebuild of the old flow (below), niced. No
``make signoff`` ran, because that target empties the build folder first. Its steps ran by hand
in its order: ``make views``, ``make eco1-views``, then the sign-off commands and
``signoff-checks`` and ``eco1-signoff-checks`` side by side.

Stage times: synthesis 4 min, global placement 618 s, tree 905, tree repair 285, global route 298,
detailed route 1977, ECO 4112 (rounds 1 and 2 routed, round 3 found nothing to change), finish
247, six Liberty models 70 to 86 s each; release 1.1's ECO 132 s and its routing 1132 s.

::

    scan_swap: 12471 flops swapped to SDFH
    scan_swap: kept u_cfg_cdc.answer_sync.stage1_q$_DFF_P_ plain as the first stage of a crossing
    scan_swap: kept u_cfg_cdc.request_sync.stage1_q$_DFF_P_ plain as the first stage of a crossing
    floorplan: 9841.5 um2 of cells, 12640.3 um2 of macros, 909.1 um2 from 12471 scan swaps
    global_route: setup WNS -18.3 ps, TNS -0.1 ns at SS
    detail_route: 0 violations after routing
    eco_routed_2: setup WNS 11.6 ps, TNS 0.0 ns at SS
    eco_routed_2: hold WNS 10.0 ps, TNS 0.0 ns at FF, WNS 15.6 ps at SS
    eco1: 32 AND gates of AND2x2_ASAP7_75t_R added
    eco_route: 65 nets routed, and the router reworked 2 nets that kept their wires
    eco_routed_1: setup WNS 11.6 ps, TNS 0.0 ns at SS
    eco_routed_1: hold WNS 10.0 ps, TNS 0.0 ns at FF, WNS 15.6 ps at SS

The chains are 1,771 flops each for chains 0 to 6 on ``clk_pix`` and 74 for chain 7 on
``clk_cfg``, 12,471 in all.

The old flow, and the checks failing on it
------------------------------------------

The build folders of runs 17 to 20 were gone with the machine, so 803fe53 (before the mend) was
built again in a checkout of its own, on eight threads, niced, up to release 1.1's final database.
Its release 1.0 database (5a709613...) and release 1.1 database (67050d65...) have the checksums
of runs 17 and 19. The run was then stopped, before release 1.1's views.

The new scan check on release 1.1's final database and its chain list fails::

    scan_shift: 12477 synthesized flops, 12432 on the chains, 45 off them
    scan_shift: off the chains and not a listed stage: reg_addr[0]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)
    ...
    scan_shift: off the chains and not a listed stage: reg_write$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)
    CHECK scan_shift FAIL 39 flops off the chains that are not listed stages, 12432 flops listed

Its eight chains still shift (every pattern leaves after exactly its chain length). The shift
read-back at SS, TT and FF on that build's release 1.0 views fails, since no TT or FF shift model
is written there::

    Error: read_timing_views.tcl, 22 cannot read file .../views/rainstorm_bsc_shift_TT.lib.

On run 21's views it passes, for release 1.0 and for release 1.1::

    CHECK read_timing_views PASS shift models at SS, TT, FF

Sign-off
--------

Both sign-off commands ran as release runs (``--release``) on this run's databases, side by side
with the project's checks, 01:17 to 01:56 UTC on 30 December, at a73016b::

    SIGNOFF PASS rainstorm_bsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rainstorm_bsc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 21 of 21 on both, so every main figure lies within 2% of the rows that runs 17
and 18 wrote in ``runs/signoff.csv``, which stay. A first start with ``--release --record``
stopped at once on ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``. Release 1.1's ``frozen`` passed 6 of 6 and ``goals`` 8 of 8: cells added 32,
removed, resized and moved 0, nets rerouted 69 against 70 at most.

Sign-off's slacks (ps), worst over the block:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.0 setup, hold
     - release 1.1 setup, hold
   * - func, SS
     - 11.6, 15.6
     - 11.6, 15.6
   * - func, TT
     - 200.8, 12.6
     - 201.4, 12.6
   * - func, FF
     - 281.0, 10.0
     - 282.1, 10.0
   * - shift, SS
     - 787.0, 15.6
     - 787.0, 15.6
   * - shift, TT
     - 851.5, 12.6
     - 851.4, 12.6
   * - shift, FF
     - 888.6, 10.0
     - 888.6, 10.0

Release 1.1's new paths (``build/eco1/paths``): ``cfg_rdata`` setup +1835.8 ps at SS, +1950.9 at
TT, +2014.1 at FF in func (+6635.8, +6750.9, +6814.1 in shift), hold +134.4, +89.0, +62.8 ps in
both modes; ``cfg_ack`` setup +1849.6, +1961.8, +2023.9 ps and hold +199.5, +134.5, +95.1 ps.

Project checks
--------------

Release 1.0 (``build/logs/checks.log``, ``checks_layout.log``)::

    CHECK reset_x PASS 0 of 400 cycles with an unknown output      (RTL and netlist)
    CHECK latency PASS 17 cycles for the worst pair (limit 18)
    CHECK gated_flops PASS 99.9% of 12477 flops behind a clock gate
    CHECK slvt_share PASS 12.0% SLVT of 75343 cells
    CHECK grid_share PASS grid takes 4.85% of M7 tracks
    CHECK utilization PASS utilization 47.61% of the core in cells, taps and macros (48 +- 0.5), die 1.6000:1
    CHECK scan_flops PASS 12471 of 12477 synthesized flops on the chains, the 6 listed stages off them
    CHECK scan_shift PASS 8 chains, 12471 flops, every pattern out after exactly its chain length, every synthesized flop on a chain but the 6 listed stages
    CHECK idle_power PASS idle 2.847 mW is 12.1% of full load 23.449 mW
    CHECK clock_skew PASS worst skew 47.9 ps at SS (SS 47.9, TT 43.5, FF 40.6 ps)      (repaired tree)
    CHECK clock_skew PASS worst skew 47.7 ps at SS (SS 47.7, TT 39.2, FF 38.6 ps)      (final layout)
    CHECK leakage PASS SS 711.86 uW, TT 98.69 uW, FF 62.41 uW
    CHECK ir_table PASS VDD 2.66% (18.6 mV), VSS 1.96% (13.7 mV), M7 share 4.85%

Release 1.1 (``build/logs/eco1_checks.log``, ``eco1_checks_layout.log``, ``eco1_checks_views.log``)::

    CHECK reset_x PASS 0 of 400 cycles with an unknown output      (patched RTL and netlist)
    CHECK latency PASS 17 cycles for the worst pair (limit 18)
    CHECK gated_flops PASS 99.9% of 12477 flops behind a clock gate
    CHECK slvt_share PASS 12.0% SLVT of 75375 cells
    CHECK grid_share PASS grid takes 4.85% of M7 tracks
    CHECK utilization PASS utilization 47.61% of the core in cells, taps and macros (48 +- 0.5), die 1.6000:1
    CHECK scan_flops PASS 12471 of 12477 synthesized flops on the chains, the 6 listed stages off them
    CHECK scan_shift PASS 8 chains, 12471 flops, every pattern out after exactly its chain length, every synthesized flop on a chain but the 6 listed stages
    CHECK clock_skew PASS worst skew 47.9 ps at SS (SS 47.9, TT 43.5, FF 40.6 ps)      (repaired tree)
    CHECK clock_skew PASS worst skew 47.7 ps at SS (SS 47.7, TT 39.2, FF 38.6 ps)      (final layout)
    CHECK leakage PASS SS 711.90 uW, TT 98.69 uW, FF 62.41 uW
    CHECK idle_power PASS idle 2.847 mW is 12.1% of full load 23.449 mW
    CHECK ir_table PASS VDD 2.66% (18.6 mV), VSS 1.96% (13.7 mV), M7 share 4.85%
    CHECK eco1_lef PASS the ECO's abstract equals release 1.0's

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19, release 1.0
     - run 21, release 1.0
     - run 19, release 1.1
     - run 21, release 1.1
   * - flops on the chains, of 12,477
     - 12,432
     - 12,471
     - 12,432
     - 12,471
   * - setup slack at SS (ps)
     - +11.9
     - +11.6
     - +11.9
     - +11.6
   * - hold slack at FF, SS (ps)
     - +10.0, +16.9
     - +10.0, +15.6
     - +9.4, +16.9
     - +10.0, +15.6
   * - clock skew, repaired tree and final layout, SS (ps)
     - 49.8, 62.2
     - 47.9, 47.7
     - 49.8, 61.1
     - 47.9, 47.7
   * - placed cells, area (um2)
     - 75,226, 11,354.6
     - 75,343, 11,376.8
     - 75,258, 11,357.4
     - 75,375, 11,379.6
   * - wire length (um)
     - 431,549
     - 433,423
     - 431,612
     - 433,492
   * - power on the workload (mW)
     - 77.03
     - 77.33
     - 77.03
     - 77.33
   * - idle against full load (mW)
     - 2.785 / 23.195, 12.0%
     - 2.847 / 23.449, 12.1%
     - 2.785 / 23.195, 12.0%
     - 2.847 / 23.449, 12.1%
   * - standard-cell leakage SS, TT, FF (uW)
     - not measured
     - 711.86, 98.69, 62.41
     - 708.81, 98.28, 62.16
     - 711.90, 98.69, 62.41
   * - IR drop VDD, VSS
     - 2.66%, 2.04%
     - 2.66%, 1.96%
     - 2.66%, 2.04%
     - 2.66%, 1.96%
   * - nets rerouted by release 1.1's ECO
     -
     -
     - 68
     - 69
   * - shift Liberty models
     - SS
     - SS, TT, FF
     - SS
     - SS, TT, FF

Databases: synthesized netlist 84ae8671... (synthesis is unchanged, and the old flow's rebuild
gave the same file), release 1.0 final database 8bf6dccb..., DEF 69ca028a..., GDS 5275eb88...;
release 1.1 final database 5b0c0d96..., GDS 7e054023...; both LEFs dfffc4f6..., equal to those of
runs 17 and 19.

The final skew fell from 62.2 to 47.7 ps. The tree and the ECO rounds differ from run 17's
throughout, so no single cause is claimed. Release 1.1's ECO left the worst hold at FF at 10.0 ps
this time, and its router reworked 2 nets that kept their wires (run 19: 1, and three clock nets).

Not run or not checked
----------------------

- No ``make signoff`` from an empty build folder at one commit: the stages ran at three commits
  whose flow inputs differ only as above, and the sign-off commands were started by hand.
- Release 1.2's swap ran on this run's release 1.1 database beside the two sign-off commands and
  was killed by the kernel for want of memory (``Out of memory: Killed process ...
  (openroad.bin)``, 10.2 GB resident, make error 137) in its third round, after 1001 s. Release
  1.2's configuration has therefore not been signed off on this layout, and its sign-off and
  checks failed for a missing database. It was not started again, for lack of time.
- The 2 nets beyond the router's own count of release 1.1's rerouted nets (69 against 65 touched
  and 2 reworked) were not traced.
- CI (``.ci/run``) passed at 16c41ce with exit status 0 in 938 s, after the sign-off commands.
  It runs ``check-scan-flops`` on the placed chain list, not the gate-level shift.
