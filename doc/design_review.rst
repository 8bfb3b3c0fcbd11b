============================
Rainstorm-BSC design review
============================

The plan was reviewed before design work by reviewers who had no part in it and who worked from
the requirements and the plan alone. Each finding below was shown with a concrete failing case.
R1 to R11 come from the first review and S1 to S4 from a second review of the revised plan. Every
finding was fixed in the plan, and no requirement was eased. The last column names the bench run
(see the specification, Verification), script or sign-off check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tail of a frame stayed in the pipeline. The last output row is made in the last flush
       pass, and with every register loading only on a new beat, at least 13 beats (26 pixels and
       the last end-of-line) waited for the next frame, whose beats would also load a new context
       under them.
     - high
     - Credit-based issue. Nothing after the sequencer stalls, each stage loads on its own valid
       bit, and the next start-of-frame beat is taken only when the pipeline is empty.
     - ``one_frame``, and ``scale`` with cameras of different contexts back to back
   * - R2
     - Border beats at each line end capped the input at 2,048 / 1,028 = 1.992 pixels per cycle
       (1.975 on 640-pixel lines), below the required 2.
     - high
     - Each horizontal window builds its own mirrored edge columns, so a line turn costs no cycle.
       The throughput target stays at 2.0.
     - ``workload`` (``FIGURE input_pixels_per_cycle``), ``short_lines``
   * - R3
     - The first output row read quad row -1, which no pass writes, and so blended the ratios of
       the previous frame. At the bottom, pass ``H`` overwrote raw and luma rows that pass ``H+1``
       still needed.
     - high
     - Quad row 0 serves both ratio taps at the top edge. Flush passes write no raw row and read
       mirrored rows by address (see also S4).
     - ``scale`` at y start 0 and 0.5 after a frame of another camera, ``short_lines`` at 4,094
       rows
   * - R4
     - The 18-cycle latency was counted from the first pair of a raw word. The last pair waits 3
       cycles in the unpack register and 1 for the 5x5 look-ahead, and its quad waits 1 for its
       partner in the ratio word, which gives 19 to 20 cycles.
     - high
     - The latency is counted from the read issue to the ratio write of the worst pair, and the
       writing pass takes both luma rows from the store. The chain came to 14 cycles, to 16
       after S1, and to 17 once the ratio lane's seed stage was split for timing.
     - latency check script, timing the last pair of a raw word and the first quad of a ratio
       word
   * - R5
     - Synchronous resets did not reach flops behind closed clock gates. ASAP7 scan flops have no
       reset pin, Yosys ``clockgate`` moves the enable onto the gate without regard to reset
       priority, and with the stream idle the gates stayed shut through reset, leaving the queue
       pointers unknown.
     - high
     - Datapath registers have no reset. A register with a reset carries it in its load enable or
       stays ungated. The reset lengths cover the synchronizer and the gate latches.
     - four-state Icarus reset run, sign-off equivalence on the gated netlist, ``min_reset``
   * - R6
     - The register crossing hung or returned cleared data on a pixel reset alone. With capture on
       the rising edge of ``cfg_req``, a request lost to the reset was never issued again. An
       answer caught by the ``clk_cfg`` synchronizer just before the reset delivered read data
       that the reset had cleared.
     - high
     - A transfer starts while ``cfg_req`` is high and nothing is pending. The request is raised
       only with the answer low and is kept through a pixel reset. The read-data register has no
       reset. The Port and register interface, Resets, gives the outcome per reset and phase.
     - ``pix_reset``, ``cfg_reset``, ``xfer_reset``
   * - R7
     - Two levels of clock gating put gated flops at least two ICG delays (about 130 ps at SS)
       behind ungated port registers, beyond the 80 ps skew limit and sign-off's 30 ps window for
       port registers.
     - high
     - One gating level. Each unit registers its own copy of its stage valid bits. Only
       synchronizer stages stay ungated, and the clock tree balances them.
     - skew script and sign-off's port-register check at SS and FF after the clock tree
   * - R8
     - Ratios reach 8.0 (an isolated pixel of 1 on black gives luma 0.125), which wraps to 0 in
       U3.13.
     - medium
     - The ratio saturates at 8 - 2^-13 in the RTL and the model. With the final reciprocal the
       isolated pixel gives 65532, and the saturation stays as a bound.
     - ``saturation``
   * - R9
     - Context and coefficient writes tore during a frame. A frame could start between two writes
       of one context (step written, width not), and the taps of one phase take several writes.
     - medium
     - Contexts have an enable bit with a range check when it is set, and writes to an enabled
       context are ignored and flagged. Coefficients go to a pending table that a commit swaps in
       at the next start of frame.
     - ``registers``
   * - R10
     - The core was sized on the synthesized area, but the scan swap adds 0.073 µm² per flop after
       floorplan, so placement started near 49.4% and failed the utilization check. The SRAM
       inputs need 50 ps of hold, about 5,000 buffers if not planned for.
     - medium
     - 48% is measured on the scan-swapped netlist at floorplan. The SRAM clock pins sit early in
       the skew window, and the channels keep room for hold buffers. ``H_TAPS`` is set on the
       placed cell count.
     - CI floorplan check (utilization, keep-outs, pins, orientation), cell count of the first
       placement in ``runs/``
   * - R11
     - The IR check might have no layer resistances with the reduced LEF, because the kit's LEF
       has none. Adding 3 mW on top of the macro's Liberty power (about 2.8 mW at 1 GHz) doubles
       the SRAM current.
     - medium
     - The tool's source shows that with a platform LEF and no resistance in the database it takes
       the kit's table, so the check runs. The added 3 mW is kept as a harder bound than required.
       If only that bound is missed, both figures are listed.
     - sign-off IR drop on the first placed run, reported with the resistances it used
   * - S1
     - At every odd-to-even line turn the four ratio lanes were needed by two rows at once. The odd
       pass took live luma after the estimator's stages, while the even pass took stored luma at
       once.
     - high
     - Stored luma is presented at the estimator's output slot in every pass (one lane entry
       offset), so the lanes take one quad column per slot. The latency was recounted to 16 of 18
       cycles (17 after the seed stage was split).
     - latency check script, ``workload`` and ``scale``
   * - S2
     - Coefficient writes made after a commit went into the pending table before the swap, and
       could put a mixed table into a frame.
     - medium
     - From the commit until the swap at the next start of frame, coefficient writes are refused
       and set ``COEF_LOCKED``. STATUS shows the pending commit.
     - ``registers``
   * - S3
     - An input gap at a line turn made a luma store read meet a write on the single-port macro.
       With the next line starting three cycles after the last beat, the read of word 0 fell on
       the write of the last word.
     - high
     - A one-entry pending write with read priority, in which a write waits one cycle at most.
       The raw and ratio store slots are shown never to meet and carry assertions.
     - ``backpressure`` with two-cycle gaps at line turns, store assertions in every bench run
   * - S4
     - Flush passes wrote no store, although the last output rows need luma rows ``H-2`` and
       ``H-1`` and the last quad rows, all of which are made in those passes.
     - high
     - Flush passes suppress only the raw writes.
     - ``one_frame`` and ``scale`` (the last rows of each frame), ``short_lines`` at 4,094 rows

Closure review
==============

After runs 11 and 12 missed setup, hold, data slew and clock skew, the layout and its reports were
read again for the cause of each class. The first table gives each cause and its fix. The new clock
structure was then put to a reviewer who saw only the requirements, the specification and a short
description of the structure. The second table gives that reviewer's findings and what was done
with each. Where a fix is judged by run 13 or run 14, the run's record gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Cause
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tree was about 500 ps deep at SS because every gated group was padded up to the latest
       register of the tree, and legalisation moved single padding buffers 16 to 37 µm, which put
       the raw store's word registers up to 80 ps late (skew 141.2 ps in run 11, 195.0 in run 12).
     - high
     - Clock gates cut into local groups of at most 24 registers with a gate of their own, a tree
       to the gates only, gates sized towards the median, padding only for groups 30 ps early, and
       every tree cell fixed after one legalisation (specification, Clock gating).
     - ``make check-clock-skew-tree`` (60 ps on the repaired tree) and ``make check-clock-skew``
   * - C2
     - The SRAM clock pins were aimed by an assumed buffer delay, and ended up to 280 ps ahead of
       the raw store's capture registers at SS in run 12.
     - high
     - The pins are aimed by each buffer's timed delay, and stay within 50 ps of the latest
       register.
     - ``make check-clock-skew-tree``, sign-off slack
   * - C3
     - The ECO destroyed and routed every signal net again, which moved run 12 from -1.5 to
       -54.8 ps of setup and from +9.5 to -4.8 ps of hold at FF after its routing.
     - high
     - The ECO routes again only the nets whose pins changed or moved, and logs its planned and
       routed figures.
     - run 13's ECO log, sign-off slack
   * - C4
     - Setup was repaired to a margin of 0 on placement estimates although run 12 lost 35.6 ps
       between them and the global routes.
     - medium
     - A 30 ps margin after the tree, 0 on the global routes, and hold repair on the global routes
       (specification, Timing margins).
     - run 13's stage logs
   * - C5
     - Synthesis turned the luma estimator's window sources into a memory read port with shared
       address flops, one of which drove up to 576 loads across the block.
     - high
     - Each window row has its own kept source register, and each raw word its own one-hot beat
       register (RTL, raw store).
     - sign-off slack; bench, coverage, mutants and the latency check on the change
   * - C6
     - The die was 1.582:1 and followed the netlist after freeze.
     - medium
     - The die is fixed at 285.984 x 178.740 µm (1.6:1) in the floorplan settings, and the
       utilization check reports the ratio.
     - ``make check-utilization``, CI floorplan check

   * - C7
     - Run 13's final netlist gave five scan outputs a second driver: the chain order on the tree
       left each port's old net with the port's name and other loads, and the written netlist merged
       it into the port (equivalence, gate-level simulation and scan shift failed with it).
     - high
     - The chain order renames the old net, and the finish stage fails on any net that carries a
       port's name apart from the port.
     - sign-off structure, equiv and gatesim; ``make check-scan-shift``
   * - C8
     - The split gates share their test enable nets, and the routed block read 220 pins over the
       slew limit on them before the ECO (1.072 ns at worst after it).
     - high
     - The repair after the tree lifts the case analysis on ``scan_en``, which had hidden these
       nets from it. Run 14 read no test enable over the limit.
     - sign-off electrical
   * - C9
     - Run 13's 1,673 padding buffers sat ahead of their gates and drew 3.04 mW of the clock
       network's 4.42 mW between frames (idle 18.8% of full load against 15%).
     - high
     - A gate's padding chain goes between the gate and its registers and ends in a BUFx6f.
       Run 14 read 10.6%.
     - ``make check-idle-power``
   * - C10
     - Small gates that kept early groups late drove up to 24 registers with up to 83 ps of slew
       at TT after routing (run 13).
     - high
     - A gate steps stronger while its registers' estimated slew exceeds 70 ps at SS. Run 14 cut
       the drivers over 55 ps at TT from 64 to 5 before the ECO. Open: four drivers sit at one end
       of their registers, since gates that are not split keep the placer's location and their
       chains are placed at the gate (72.06 ps on 53 pins).
     - sign-off clocks
   * - C11
     - The SRAM clock buffers kept their last pick untimed, and with the chains behind the gates
       four pins came out up to 57 ps after their target (run 14's first start).
     - high
     - Every pick is timed and the best one kept. Open: the padding ahead of a buffer is not
       timed again (60.1 ps on the repaired tree), and the SRAM clock wires come out about 30 ps
       faster than estimated after routing (81.1 ps on the final layout).
     - ``make check-clock-skew-tree``, ``make check-clock-skew``
   * - C12
     - Four drivers of run 14 stood at one end of their 24 registers: three padding chain drivers
       placed at their gate, and one gate that was not split and kept the placer's place beside
       its enable logic (72.06 ps of clock-pin slew at TT on 53 pins). Placing the chains at the
       centre instead and leaving them to the detailed placer moved 2,388 tree cells after they
       had been timed, one by 18.41 µm (trial on run 14's placement).
     - high
     - Every gate, split or whole, stands at its registers' centre, and a chain behind a gate at
       the centre of the registers that it drives. Every tree cell goes to the nearest free site
       when it is made and is fixed there (specification, Clock gating). Run 15 moved no tree
       cell in either legalisation and read no clock pin over 55 ps at TT on its routed block.
     - sign-off clocks, the tree stage's log
   * - C13
     - Run 14's SRAM clock pins came 40 to 79 ps earlier from the tree to the final layout while
       the registers came 44.8 ps earlier, 0.39 ps more for each µm of the SRAM clock buffer's
       wire, and the two pads of ``u_raw_sram3`` were counted at 18 ps each and never timed.
     - high
     - Each SRAM pin's target is later by 0.39 ps a µm of its buffer's wire, and its pads go in
       one at a time, each timed. Run 15 read 49.8 ps on the repaired tree and 62.9 ps on the final
       layout, with every SRAM pin inside the registers' spread.
     - ``make check-clock-skew-tree``, ``make check-clock-skew``
   * - C14
     - In run 15 one unnamed register, ``_127201_``, drove 198 NAND2 and OA211 inputs near the
       pixel output through two buffers, and their nets (84 and 114 loads within 26 µm) read up to
       302 ps at their loads behind 71 ps at their driver after routing. The ECO upsized their drivers to
       BUFx24 without effect, since the wire makes the slew, and its last round then put one
       BUFx4 after each driver on the old wire, which no round judged (163 pins over the limit).
     - high
     - Fixed in run 16. The ECO splits a net whose worst load reads more than twice its
       driver's slew into groups of at most 16 loads by location, each behind its own buffer, and
       a third round judges the new wires. Run 16 read 0.287 ns at worst against 0.32. The
       register's fanout stays in the RTL, since no limit is broken.
     - sign-off electrical (runs, run 16)

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - K1
     - Padding every group to within 40 ps of the latest register, with the SRAM pins 40 ps ahead
       of the mean, adds up to more than the 60 ps budget on placement estimates.
     - blocking
     - The padding window was narrowed to 30 ps and the SRAM pins held within 50 ps of the latest
       register. On run 12's placement the skew read 53.0 ps at SS.
     - ``make check-clock-skew-tree``
   * - K2
     - The ungated registers would never be balanced.
     - blocking
     - The padding step groups ungated registers by their leaf net and pads them as it pads the
       gated groups.
     - ``make check-clock-skew-tree``
   * - K3
     - The tree is balanced at SS only, and mixing RVT and LVT gates drifts between corners.
     - blocking
     - Every gate is LVT, the RVT step was taken off the ladder, and the skew check judges SS, TT
       and FF one corner to a session. Balancing still aims at SS only.
     - ``make check-clock-skew-tree`` at three corners
   * - K4
     - The SRAM lead is set against the mean at SS, while hold at the macros binds at FF against
       the channel registers.
     - should fix
     - Open. The lead now stays inside the window, and hold at FF is repaired after the tree, on
       the global routes and in the ECO. The lead against each macro's own channel registers is
       not set.
     - sign-off slack at FF
   * - K5
     - Padding ahead of each gate is all non-common clock path, so it adds OCV, and the 300 ps
       insertion aim cannot be met with this method.
     - should fix
     - Padding fell from 1,368 to 569 buffers, and the mean arrival at SS from 525.6 to 346.1 ps on
       run 12's placement. In run 13 one leaf moved by legalisation made its gates the latest, and
       the padding rose to 1,673 buffers (mean 363.5 ps at SS on estimates, 314.9 ps on the final
       layout). A leaf of its own in each macro channel is open.
     - run 13's record
   * - K6
     - Cloned gates share one enable net, so gating checks lose time to the enable's buffer tree.
     - should fix
     - Left to the repairs after the tree, which time gating checks with the rest.
     - sign-off slack
   * - K7
     - Sizing a gate down for delay could break the clock slew limit with 24 registers on it.
     - blocking
     - A gate is never sized below the size that its register count asks for.
     - sign-off clocks (clock-pin slew at TT)
   * - K8
     - FIRM protects placement only, and an ECO that sets cells back to PLACED would clear it.
     - should fix
     - The ECO restores each cell's earlier status after its legalisation.
     - run 13's tree check after the ECO (``make check-clock-skew``)
   * - K9
     - Equivalence with cloned gates was unproven.
     - should fix
     - Sign-off's equivalence accepts cloned gates and proves clock gates as enables (sign-off
       help, equiv).
     - sign-off equiv and rtl
   * - K10
     - Scan chains must be ordered on the new groups.
     - should fix
     - The chains are ordered leaf by leaf on the repaired tree, so on the new groups. On run 12's
       placement the repair after the tree then placed 1,892 hold buffers (4,629 in run 12).
     - ``make check-scan-shift``
   * - K11
     - Idle power was not estimated for the larger ungated network.
     - should fix
     - Measured by the idle power check on the final layout.
     - ``make check-idle-power``
   * - K12
     - The integration notes lacked insertion per corner, port-register spread and the SRAM lead.
     - should fix
     - The integration notes give these from the deciding run.
     - Rainstorm-BSC integration, Clocks
   * - K13
     - Several rules were left unstated (derates in the skew measure, the split rule for small wide
       groups, the padding overshoot).
     - note
     - The skew check takes each arrival midway between early and late, rising edge only. The split
       halves any group wider than 40 µm whatever its count. The overshoot is up to three quarters
       of one padding buffer.
     - specification, Clock gating

Release 1.1 review
==================

Release 1.1 makes ``cfg_rdata`` 0 in every ``clk_cfg`` cycle in which ``cfg_ack`` is low, as an ECO
on the final database of release 1.0. The plan for this change was given to one reviewer together
with the requirements, and was read against the released RTL, synthesized netlist and flow scripts.
Both findings were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Each register of the block has only an inverted output (QN), and on the ``clk_cfg`` side
       that output also feeds scan chain 7. Each output port is driven by an inverter and a port
       buffer. An AND2 taking the register outputs and the acknowledge register then gives the OR
       of data and acknowledge at the port, which puts all ones on the SoC's ORed read bus in the
       acknowledge cycle, or in every idle cycle if the other acknowledge polarity is taken.
       Moving loads off a QN net also breaks chain 7.
     - high
     - The ECO script traces back from each ``cfg_rdata`` port and places the AND2 on the
       true-polarity net between the bit's inverter and its port buffer. Its second input is the
       true-polarity acknowledge net, which drives the ``cfg_ack`` port buffer. No register output
       or chain net is changed.
     - the bench's check of ``cfg_rdata`` in every ``clk_cfg`` cycle, on the RTL and on the ECO
       netlist (sign-off gate-level simulation), sign-off equivalence against the resynthesized
       copy, and ``make check-scan-shift`` on the ECO database
   * - E2
     - The routing step of the release 1.0 ECO rips up a listed scan enable net in every session,
       and also reworks neighbouring nets that keep their wires (0.37 reworked nets for each routed
       net in run 12). The 66 to 74 nets that this change touches would then come to about 90 to
       101 rerouted nets, against a fixed goal of 100.
     - low
     - This ECO routes with an empty rip-up list. Its bound on rerouted nets is set from a trial of
       the script on the release 1.0 database.
     - the frozen figures (``cells_added``, ``nets_rerouted``) and the goals of the ECO's sign-off
       configuration, in the run record of release 1.1

Release 1.2 review
==================

Release 1.2 lowers the standard-cell leakage by threshold-voltage swaps on the final database of
release 1.1. The plan for this change was given to one reviewer together with the requirements,
and was read against the released design's flow scripts, sign-off configurations and the kit's
Liberty and LEF files. The reviewer confirmed that the three flavours of each of the kit's 212
cells differ only in their implant layers, that a flavour swap passes the frozen logic and clock
tree checks (sinks are recorded by their driver), and that a flop's clock pin load changes by 3.0
to 3.7% with its flavour. All four findings were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Sign-off's power check sums the leakage of all leaf instances, the nine SRAMs included
       (128.9 µW each in the macro's Liberty, 1.1601 mW in all), against about 0.16 mW of
       standard-cell leakage at TT. No swap changes the SRAMs' part, and a goal of 65% of that
       figure could not be met even if no standard cell leaked.
     - high
     - The goal in ``signoff/rainstorm_bsc_eco2.toml`` takes the SRAMs out,
       ``(leakage_power_mw - 1.1601) / 0.155477 <= 0.65``, derived in a comment there. The
       project's leakage check reads standard cells only (the specification, Leakage recovery in
       release 1.2).
     - release 1.1's sign-off power run (run 19), whose nine SRAM rows sum to 1.1601 mW and whose
       standard cells give 0.155477 mW, and the formula gives 100% for release 1.1. The same
       formula judges release 1.2 as a goal of its configuration (runs, run 20), and
       ``make check-leakage`` measures standard cells only.
   * - T1
     - In ``shift`` the kit's clock gate Liberty passes no clock edge while ``scan_en`` is 1, so a
       swap timed with the flow's stock corner libraries would see no gated register in
       ``shift``, and none of the 12,432 scan-input paths, the block's shortest hold paths. A flop
       swap moves the scan input's hold time by up to 7 ps at FF, and a hold miss in shift would
       first show at sign-off.
     - medium
     - The swap's shift session reads the corner libraries through the project's reader
       (``scripts/read_corner_libraries.tcl``), which removes the condition on the clock gates'
       falling arc as sign-off does. The session fails if any scan input has no hold slack.
     - the shift session's log, which gives the number of scan inputs with a hold slack and the
       worst of them (runs, run 20: 12,432 scan inputs, the worst at 10.3 ps)
   * - R1
     - ``make signoff`` took 3 h 31 min for two releases (run 19), and release 1.0 alone once took
       4 h 38 min (run 17). A third release adds its own sign-off (about 32 minutes) and layout
       checks (about 40), and a swap without bounds, timing tens of thousands of candidates again
       and again, could push the run past a working session.
     - medium
     - Ranked rounds of swaps timed together, at most 6, and none after a round that saves less
       than 1% of the leakage. Each cell may lose only its share of its path's room. The cells
       behind an endpoint that breaks the guard band are swapped back, in at most 12 rounds, and
       a round that cannot be mended is undone. The swap has a budget of about 45 minutes on 8
       threads.
     - the trial on release 1.1's database, which logs the swap's time (runs, run 20: 34
       minutes on 8 threads), and the confirming ``make signoff``, not yet run
   * - F1
     - Each flavour has its own fillers, since a gap takes the implant of the cells beside it.
       Keeping the old fill would leave LVT fillers between swapped RVT cells as narrow implant
       strips, which the flow's filling otherwise avoids. The kit's deck checks only implant
       overlap and would not find them.
     - low
     - After the swaps the fillers are removed and placed again with the flow's filler list.
       Fillers have no wires, and the frozen check does not count physical cells.
     - the stage's count of fillers whose flavour differs from both neighbours, before and after
       filling again (runs, run 20: 1,745 before, 0 after), and the frozen figures of 0 cells added, removed or moved and 0
       nets rerouted
