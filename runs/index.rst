Runs
====

Each row is one run of the flow from a clean build folder at the commit named. Slack is setup at
the slow corner with the functional constraints (placement parasitics before routing). Area is
standard cells without fill, taps and decap.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 1
     - ed2c8d4
     - synthesis (H_TAPS 4)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 88,848
     - 11,100
     - Run 1: trial synthesis at four horizontal taps
   * - 2
     - 014614f
     - detailed placement
     - -450
     - -51.0
     - not run
     - not run
     - not run
     - 88,878
     - 11,802
     - Run 2: first placement of the whole block
   * - 3
     - a548525
     - detailed placement
     - -129
     - -8.3
     - not run
     - not run
     - not run
     - 92,735
     - 12,643
     - Run 3: placement after the first pipelining
   * - 4
     - d03114f
     - detailed placement and setup repair
     - -35
     - -0.14
     - not run
     - not run
     - not run
     - 76,447
     - 11,232
     - Run 4: one-hot coefficient pick and setup repair
   * - 5
     - 48887f0 (run 2 placement)
     - global route; detailed route stopped
     - -193
     - -33.4
     - -2.0 ps at FF
     - 0
     - about 17,000 (unfinished)
     - 99,286
     - 12,865
     - Run 5: clock tree and global route trial
   * - 6
     - 2852335
     - global route
     - -51
     - -3.0
     - -10.5 ps at FF
     - 0
     - not run
     - 88,704
     - not measured
     - Run 6: clock tree and global route on the current RTL
   * - 7
     - 39e4335 (run 4 synthesis and placement)
     - detailed route; whole sign-off before the ECO
     - -59
     - -0.4
     - -10.8 ps at FF
     - 0
     - 0 router violations; DRC passes
     - 91,777
     - 12,822
     - Run 7: balanced clock tree, routing and the first whole sign-off run
   * - 8
     - b66b45e (empty build folder); ECO at e9496d6
     - detailed route (as run 7); ECO routing not converged
     - -59 (-52.5 in the ECO before its routing)
     - -0.4
     - -10.8 ps at FF
     - 0
     - 0 router violations before the ECO
     - 91,777
     - 12,822
     - Run 8: the flow from an empty build folder, and the ECO stage
   * - 9
     - 15dbf9e (ECO on run 8's routed database)
     - ECO routed, views, whole sign-off
     - -297 (ECO fault; -51 once repaired in run 10)
     - -2.6
     - -3.6 ps at FF
     - 0
     - DRC passed; structure and equivalence failed on 63 outputs
     - 91,920
     - 12,838
     - Run 9: the ECO routed, and the first sign-off run after it
   * - 10
     - 606854c (ECO on run 8's routed database)
     - ECO routed, views, whole sign-off with record
     - -51.2
     - -0.2
     - -3.4 ps at FF
     - 0
     - 0 router violations; DRC and LVS passed
     - 91,924
     - 12,838
     - Run 10: the repaired ECO, the views and a recorded sign-off run
   * - 11
     - aa48057 to detailed routing, b2963ab from the ECO on
     - make signoff from an empty folder, to the verdict
     - -41.4
     - -1.4
     - -10.6 ps at FF
     - 0
     - 0 router violations; DRC and LVS passed
     - 91,710
     - 12,750
     - Run 11: the retimed RTL and the repaired ECO, from an empty build folder
   * - 12
     - d512f37
     - make signoff from an empty folder; stopped in the ECO by the out-of-memory killer; ECO run again
     - -54.8 after the ECO (-37.5 at global route, -1.5 planned in the ECO before its routing)
     - -0.4
     - -4.8 ps at FF after the ECO
     - 0
     - 0 router violations after the ECO
     - 86,588
     - not counted
     - Run 12: scan chains by clock leaf, setup repair on the global routes, an unbroken make signoff
   * - 13
     - 2f915fb
     - make signoff from an empty folder at one commit, alone on the machine from detailed routing on
     - +8.1 after the ECO (-25.8 at global route, +8.1 planned in the ECO)
     - 0.0
     - +2.1 ps at FF after the ECO
     - 0
     - 0 router violations after the ECO; DRC and LVS passed
     - 79,365
     - 11,654
     - Run 13: clock gates split into local groups, incremental ECO, fixed 1.6:1 outline
   * - 14
     - 3e8c627
     - make signoff from an empty folder at one commit, on eight cores of its own, a trial beside it on the other seven
     - +7.2 after the ECO (-24.0 at global route, +7.2 planned and routed in the ECO's second round)
     - 0.0
     - +10.0 ps at FF after the ECO
     - 0
     - 0 router violations after the ECO; DRC and LVS passed
     - 79,511
     - 11,729
     - Run 14: padding behind the clock gates, gates sized by slew, test enables buffered
   * - 15
     - 2f094ad
     - make signoff from an empty folder at one commit, alone on the machine on eight cores
     - +11.9 after the ECO (-10.8 at global route, +11.9 planned and routed in both ECO rounds)
     - 0.0
     - +9.6 ps at FF after the ECO
     - 0
     - 0 router violations after the ECO; DRC and LVS passed
     - 75,202
     - 11,353
     - Run 15: tree cells on free sites, timing-driven placement, SRAM clock wire allowance
   * - 16
     - 2701223 (signoff/pending of a69a801)
     - make signoff from an empty folder, on eight cores, with an ECO trial, CI and the record run on the other seven
     - +11.9 after the ECO (-10.8 at global route, +11.9 planned and routed in all three ECO rounds)
     - 0.0
     - +10.0 ps at FF after the ECO
     - 0
     - 0 router violations after the ECO; DRC and LVS passed; SIGNOFF PASS
     - 75,226
     - 11,355
     - Run 16: slow data nets split by location in the ECO, and a third ECO round
   * - 17
     - ebbcfab
     - make signoff from an empty folder, on eight cores, alone on the machine
     - +11.9 after the ECO (-10.8 at global route, +11.9 planned and routed in all three ECO rounds)
     - 0.0
     - +10.0 ps at FF after the ECO
     - 0
     - 0 router violations after the ECO; DRC and LVS passed; SIGNOFF PASS
     - 75,226
     - 11,355
     - Run 17: the confirming run, alone on the machine, at the release commit's flow
   * - 18
     - 41479f2 (build folder a copy of run 17's)
     - release 1.1 ECO on run 17's final database, routed, signed off; not a build from an empty folder
     - +11.9 after the ECO
     - 0.0
     - +9.4 ps at FF after the ECO
     - 0
     - 0 router violations; DRC and LVS passed; SIGNOFF PASS for the ECO's configuration
     - 75,258
     - 11,357
     - Run 18: release 1.1 ECO tried on release 1.0's database
   * - 19
     - 5d30d1f
     - make signoff from an empty folder with ``--release``, alone on the machine: release 1.0 and its release 1.1 ECO
     - +11.9 after the ECO; +11.9 after the release 1.1 ECO
     - 0.0
     - +10.0 ps at FF (release 1.0), +9.4 ps (release 1.1)
     - 0
     - 0 router violations; DRC and LVS passed; SIGNOFF PASS for both configurations
     - 75,226 and 75,258
     - 11,355 and 11,357
     - Run 19: release 1.1, make signoff from an empty build folder
   * - 20
     - 450d528 and 6055d71 (build folder run 19's)
     - release 1.2 swap on run 19's release 1.1 database, views, signed off; not a build from an empty folder
     - +10.1 after the swap
     - 0.0
     - +10.1 ps at FF after the swap
     - 0
     - 0 router violations (no routing); DRC and LVS passed; SIGNOFF PASS for the release 1.2 configuration
     - 75,258
     - 11,357
     - Run 20: release 1.2 swap tried on release 1.1's database
   * - 21
     - 9465b9e (synthesis, floorplan), 175f8cf (to the views), a73016b (sign-off and checks)
     - full scan: release 1.0 from an empty folder and its release 1.1 ECO, release runs of both; release 1.2's swap killed for want of memory
     - +11.6 after the ECO; +11.6 after the release 1.1 ECO
     - 0.0
     - +10.0 ps at FF (both releases)
     - 0
     - 0 router violations; DRC and LVS passed; SIGNOFF PASS for both configurations
     - 75,343 and 75,375
     - 11,377 and 11,380
     - Run 21: full scan, releases 1.0 and 1.1 laid out again
