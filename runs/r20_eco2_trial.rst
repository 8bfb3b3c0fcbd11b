Run 20: release 1.2 swap tried on release 1.1's database
=========================================================

Run 20 applied the release 1.2 threshold-voltage swap to run 19's final database of release 1.1,
the released database, and signed the result off with ``signoff/rainstorm_bsc_eco2.toml``. The
build folder was run 19's, so every release 1.0 and 1.1 result in it is run 19's. It decided the
swap's rules and wrote release 1.2's rows in ``runs/signoff.csv``. It is a trial, not a build from
an empty folder.

Leakage before any swap
-----------------------

The project's leakage check (``make check-leakage``) on release 1.1's final database, in uW, with
the cell count in parentheses. The SRAMs, taps and fillers are left out.

::

      corner flavour            clock             flop            other   total uW
      SS     LVT         31.07 ( 1897)    157.71 (12455)     31.24 ( 3921)     220.02
      SS     RVT          0.00 (    0)      0.02 (    8)     49.11 (47959)      49.13
      SS     SLVT         0.00 (    0)      1.16 (   14)    438.50 ( 9004)     439.66
      SS     all         31.07           158.89           518.85            708.81
      TT     all          3.15            16.41            78.72             98.28
      FF     all          1.69             8.92            51.54             62.16

The 9,018 SLVT cells, 12% of the cells, leak 62% of the total at SS, and the LVT flops another
22%. Most data cells are RVT already. The clock network (1,897 cells, 4.4%) is not a candidate.

Sign-off's power run of release 1.1 (run 19) lists the nine SRAMs at 128.9 uW each, 1.1601 mW of
its 1.315577 mW of leakage, so its standard cells leak 0.155477 mW at TT with the workload's state
probabilities. The configuration's goal takes the SRAMs out on that basis (L1).

Slack of the candidates
-----------------------

Before the swap the block met setup at SS by 11.9 ps and hold by 9.4 ps at FF and 16.9 ps at SS;
three endpoints stood under the 10 ps guard, and they keep their own slack as their guard. In the
first round 12,339 of the 73,354 candidates had room under the rule that gives each cell a share
of its path's room in proportion to its delay, and most SLVT cells had none, since the setup
repair had put them on the critical paths.

Trials of the stage
-------------------

Four starts decided the stage's rules.

1. A session that swapped and went on timing read -894 ps of setup where the wires read again gave
   -31.5 ps: the timer drops the parasitics of a swapped cell's nets. The stage now reads the SPEF
   again after every set of swaps. Reading it once for both corners gave hold 6.6 ps at FF instead
   of sign-off's 9.4, so each corner reads its own (about 40 s a time).
2. The second round stopped on a scan input 0.2 ps under its guard with no swapped cell on its
   path. A swapped load changes its pin capacitance and so its driver's delay, so side loads of the
   path's nets are now swapped back too.
3. The third round stopped on a setup miss of 0.6 ps with neither a swapped cell on the path nor on
   its nets, and three endpoints of round 2 took six rounds of swap-backs, each finding a new worst
   path. An endpoint that breaks three times or has no explanation now gets every swapped cell of
   its fan-in cone back, and a round that still cannot be mended is undone whole.
4. Rounds 3 and 4 saved 2.9% and 0.9% of the leakage and swapped back most of what they tried, at
   about five minutes a round, so the search stops once a round saves less than 1%.

A fifth start stopped in the shift session on the escaped name ``beat_col[0]$_DFF_P_``, which a
Tcl list read had unescaped. After that fix (6055d71) the shift and final sessions were run on
the search session's list of 450d528 with the same rules (the fix touches only the list reading),
and the views were made from that database with ``make -o build/eco2/swap/eco2.odb eco2-views``.

The swap
--------

::

    round 1: 89 swapped back, 12250 stand, leakage 526.57 uW at SS (table): setup 10.9 ps at SS, hold 10.1 ps at FF, 16.2 ps at SS
    round 2: 988 swapped back, 6739 stand, leakage 387.66 uW at SS (table): setup 10.4 ps at SS, hold 10.1 ps at FF, 23.2 ps at SS
    round 3: 4328 swapped back, 1331 stand, leakage 366.88 uW at SS (table): setup 10.2 ps at SS, hold 10.0 ps at FF, 23.2 ps at SS
    round 4: 6397 swapped back, 464 stand, leakage 360.70 uW at SS (table): setup 10.1 ps at SS, hold 10.1 ps at FF, 24.0 ps at SS
    round 4: saved less than 1.0% of the leakage before any swap, so the search stops
    after: SRAM paths setup SS to 227.4, setup SS from 258.9, hold FF to 23.4, hold FF from 133.7, hold SS to 103.8, hold SS from 107.0
    after: 12432 scan inputs, each with a hold slack, the worst 10.3 ps            (shift session)
    fillers whose flavour differs from both neighbours before filling again: 1745
    fillers whose flavour differs from both neighbours after filling again: 0

The shift session applied all 18,699 swaps and swapped none back; the final func session applied
them again and swapped none back either, so the two lists are equal. The three sessions took
1,439, 274 and 344 s, 34 minutes in all on 8 threads, against the 45-minute budget (R1).

.. list-table:: Swaps by flavour and class
   :header-rows: 1

   * - class
     - LVT to RVT
     - SLVT to LVT
     - SLVT to RVT
   * - flops
     - 10,553
     - 0
     - 0
   * - other cells
     - 2,987
     - 3,074
     - 2,085

.. list-table:: Before and after, project leakage check and the swap's sessions
   :header-rows: 1

   * - figure
     - release 1.1 (run 19)
     - release 1.2 (run 20)
   * - standard-cell leakage at SS
     - 708.81 uW
     - 360.70 uW (50.9%)
   * - at TT
     - 98.28 uW
     - 46.89 uW (47.7%)
   * - at FF
     - 62.16 uW
     - 30.65 uW (49.3%)
   * - SLVT cells
     - 9,018
     - 3,859
   * - setup at SS (func)
     - +11.9 ps
     - +10.1 ps
   * - hold at FF, SS (func)
     - +9.4 ps, +16.9 ps
     - +10.1 ps, +24.0 ps
   * - worst SRAM path, setup at SS to and from the macros
     - +341.9 ps, +292.5 ps
     - +227.4 ps, +258.9 ps
   * - worst SRAM path, hold at FF to and from the macros
     - +15.8 ps, +134.0 ps
     - +23.4 ps, +133.7 ps

Sign-off and project checks
---------------------------

The views were written from the swapped database in 12 minutes (finish 248 s, extraction 39 s,
four Liberty sessions of 63 to 72 s), and every view read back without a warning. The abstract
equals release 1.1's byte for byte, and the comparison caught a pin moved by 1 nm in a copy.
``make eco2-signoff-command eco2-signoff-checks SIGNOFF_ARGS=--record`` then ran sign-off and the
project's checks side by side (19:22 to 19:54 UTC), with exit status 0::

    PASS  frozen       21 of 21 items passed, 340 s
    PASS  slack        39 of 39 items passed, 753 s
    PASS  power        4 of 4 items passed, 1143 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rainstorm_bsc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    CHECK slvt_share PASS 5.1% SLVT of 75258 cells
    CHECK idle_power PASS idle 2.678 mW is 11.8% of full load 22.731 mW
    CHECK clock_skew PASS worst skew 61.2 ps at SS (SS 61.2, TT 54.6, FF 50.6 ps)
    CHECK leakage PASS SS 360.70 uW, TT 46.89 uW, FF 30.65 uW; 50.9% of the reference at SS (within 65%)
    CHECK ir_table PASS VDD 2.66% (18.6 mV), VSS 2.03% (14.2 mV), M7 share 4.85%
    CHECK eco2_lef PASS release 1.2's abstract equals release 1.1's

Every other project check passed as on release 1.1 (reset runs, latency 17, gated flops 99.9%,
grid 4.85%, utilization 47.61%, scan shift through 8 chains of 12,432 flops, tree skew 49.8 ps).
Sign-off's power run gave 1.229501 mW of leakage, of which the SRAMs are 1.1601 mW, so the
standard cells leak 0.069401 mW, 44.6% of release 1.1's 0.155477 mW. The frozen figures are 0
cells added, removed and moved, 0 nets rerouted and 18,699 cells resized, one for each swap.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.1 (run 19)
     - release 1.2 (run 20)
   * - setup, func at SS, TT, FF
     - +11.9 ps at SS
     - +10.1, +215.9, +292.4 ps
   * - setup, shift at SS
     - 
     - +729.3 ps
   * - hold, func and shift at FF, TT, SS
     - +9.4 ps at FF
     - +9.9, +17.9, +24.0 ps
   * - leakage_power_mw
     - 1.315577
     - 1.229501
   * - power_mw on the workload
     - 77.03
     - 76.35

Sign-off's worst hold at FF (+9.87 ps) is 0.2 ps under the swap's own figure on the same database
(+10.1 ps), and it is not at a scan input: the swap's shift session put the worst scan input at
+10.3 ps. It stays above release 1.1's +9.4 ps, which was the guard of that endpoint.

Repeat through make
-------------------

After the records, ``make eco2-swap`` ran the whole stage once more at 1380d3b (the same stage as
6055d71), in the same build folder and alone on the machine, from 19:55 to 20:24 UTC. It wrote
the same three swap lists line for line, with the same round figures, filler counts and
guard-band results, in 1,755 s (search 1,258 s, shift 217 s, final 280 s). The views and
sign-off were not run again on that database.

What was not run
----------------

- No ``make signoff`` from an empty build folder has built release 1.2. The trial reused run 19's
  build folder, and its signed-off database came from a search session at 450d528, before the fix
  of the list reading; the repeat through make at 1380d3b gave the same swaps.
- The leakage check's failing demonstrations (``make checks-layout-fails`` runs them) ran once,
  on release 1.1's database: against itself it failed at 100.0% of the reference, and without the
  kit's FF libraries it failed with "no LVT library at the FF corner". ``make signoff`` does not
  run them.
- No release run (``--release``) of the new configuration was made.
