=============================
Rainstorm-BSC integration
=============================

Rainstorm-BSC is a raw Bayer scaler delivered as one hard block, ``rainstorm_bsc``, for the ASAP7
kit with the metal stack cut to M1 to M7. You place it as a macro and connect its pixel ports on
the west and east edges, its register port, clocks and resets on the north edge, and its scan
ports on the south edge. The behaviour at the ports is given in the Port and register interface,
and the design in the Rainstorm-BSC specification.

The block is signed off by run 21 of the run table, and the views that you receive are that
run's. Every figure below names the run that produced it. Runs 15 to 17 had the same flow but for
the scan rule, so a figure that names one of them was read on a layout that differs from run 21's
in placement and wiring, and was not read again on run 21.

Views
=====

``make views`` writes the hand-off views from the final database, the GDS into ``build/final/``
and the rest into ``build/views/``. The sign-off state of these views is given in the README.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS (``rainstorm_bsc.gds``)
     - layout streamed by KLayout from the final DEF with the reduced technology LEF and the kit's
       layer map. Standard cells are instances of the kit's cell layouts. The SRAM macro has no
       layout in the kit and stays an empty cell.
   * - LEF (``rainstorm_bsc.lef``)
     - abstract of class BLOCK, as large as the die. The pixel-in pins are on the west edge and the
       pixel-out pins on the east edge, both on M4. The register port, clocks and resets are on the
       north edge and the scan ports on the south edge, all on M5. VDD and VSS are the M7 straps of
       the grid. Obstructions cover the whole die on M1 to M7 and on the threshold-voltage implant
       layers, so no wire of yours may cross the block.
   * - Liberty (``rainstorm_bsc_MODE_CORNER.lib``)
     - one model for each mode and corner, ``func`` and ``shift`` each at SS, TT and FF. Each is
       written in an OpenROAD session of its own, with the kit's cells of that corner only, the
       SPEF of the final database, propagated clocks and the mode's SDC without driving cells. It
       holds the clock-to-output arcs of the outputs, setup and hold of the inputs, and the minimum
       and maximum latency of the block's clock tree. VDD and VSS appear as inputs without arcs.
   * - Verilog (``rainstorm_bsc.v``, ``rainstorm_bsc_physical.v``)
     - the final netlist, and the same with fill, taps and supply connections
   * - SPEF (``rainstorm_bsc_CORNER.spef``)
     - parasitics extracted from the final database. The kit has one set of extraction rules, so the
       three corners hold the same values.
   * - SDC (``rainstorm_bsc_func.sdc``, ``rainstorm_bsc_shift.sdc``)
     - the constraints that the block was closed with, as read for the models, without driving
       cells

The corners are the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and
0 C. In functional mode ``scan_en`` is held at 0, so no arc starts from it. In shift mode
``scan_en`` is held at 1 and the model is used for the scan ports (``scan_in``, ``scan_out``) at
100 MHz. Check the hold of your scan connections with the FF shift model, since these short paths
have the least hold slack there.

Note that the kit's clock gate models disable their default arc when the test enable is held at 1,
so that no clock reaches a gated register in shift mode. The views step therefore reads the kit's
sequential libraries through a copy without that condition, as sign-off does. Without it, run 12's
shift model held no arc on any scan port.

The SRAM has one timing and power view in the kit, the typical one, and the constraints derate it
by 10% each way. The port arcs of the models start or end at flops of the kit's cells and do not
pass through an SRAM. The internal slacks that the views step prints, and the SRAM power in the
Power grid hand-off table with the IR drops computed from it, rest on that one view and are
estimates.

The technology LEF of the reduced stack is written at build time by ``scripts/reduce_stack.py``
from the kit's own LEF. It removes M8, M9, their vias, and V9 with the Pad layer, which only joins
M9, and changes nothing else. Use the same reduced LEF at the top level.

Checks on the views
-------------------

``make views`` fails unless every view reads back cleanly:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - What must hold
   * - ``gds_layers``
     - no shape in any cell of the GDS on V7, M8, V8, M9, V9 or Pad, with the layer numbers taken
       from the kit's KLayout DRC deck, and shapes on each of M1 to M7
   * - ``read_abstract``
     - in a fresh OpenROAD session with the reduced technology LEF, the abstract's size equals the
       die, each signal pin has the side, layer and shape of its port in the final database, VDD
       and VSS are M7 straps of that database, every feed point of ``signoff/feed_points.toml`` lies
       on a pin of its net, and M1 to M7 are obstructed
   * - ``read_func``, ``read_shift``
     - in one session for each mode, with the abstract and that mode's models, each model has the
       abstract's signal pins and directions, a wrapper instance of the block links, and every port
       that the mode times has an arc at every corner. In functional mode every clock-to-output
       must also be shorter at TT than at SS, and at FF than at TT.

Any warning or error in a read-back session fails the step. ``make check-gds-layers-fails`` shows
the GDS check failing on a copy with one M8 shape added.

Outline and pins
================

The outline is fixed at RTL freeze as a 1.6:1 rectangle, long side west to east, with the core at
48% utilization of the frozen netlist. The LEF abstract gives the die, and its area stays between
50,900 and 51,160 µm².

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Quantity
     - Value
     - Source
   * - Die (the LEF boundary)
     - 285.984 x 178.740 µm (1.6000:1, 51,116.8 µm²)
     - run 21, LEF abstract and final DEF
   * - Core, inside the die by 2.16 µm on every side
     - 281.664 x 174.420 µm (49,127.8 µm²)
     - run 21, rows of the final DEF
   * - Layers
     - M1 to M7, with no shape above M7
     - run 21, GDS layer check of ``make views`` and ``signoff`` routing

The pins stand in four groups, with x from the west edge and y from the south edge of the die. The
floorplan confines each group to a region of its edge on the fixed outline, and the pin placer
picks the positions inside it by wire length, so each group takes only part of its region. Run
21's LEF equals run 17's byte for byte. Take the position of each pin from the LEF.

.. list-table::
   :header-rows: 1
   :widths: 8 28 6 6 28 24

   * - Edge
     - Ports
     - Pins
     - Layer
     - Region of the floorplan
     - Pin centres in runs 17 and 21
   * - West
     - ``pix_in_*``
     - 31
     - M4
     - y from 87.24 to 175.58 µm, beside the logic band
     - y from 87.95 to 90.83 µm
   * - East
     - ``pix_out_*``
     - 31
     - M4
     - y from 2.16 to 86.16 µm, beside the macro row
     - y from 83.24 to 86.12 µm
   * - North
     - ``cfg_*``, ``clk_pix``, ``rst_pix_n``, ``clk_cfg``, ``rst_cfg_n``
     - 79
     - M5
     - x from 102.99 to 182.99 µm, the die centre line ± 40 µm
     - x from 137.39 to 182.99 µm
   * - South
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - M5
     - x from 202.64 to 282.82 µm, east of the last macro
     - x from 202.67 to 204.20 µm

Power
=====

The block has one supply pair, VDD and VSS. Its grid has M1 and M2 rails, M5 and M6 straps and, on
M7, one strap of each net in every 30 µm, 0.544 µm wide. You feed it at M7 points 30 µm apart
along every M7 strap, at the positions listed in ``signoff/feed_points.toml``. The block's static
IR drop is measured from those points against 3% per rail. The drop of your own grid down to them
adds to it, so the two levels share the rail's limit.

.. list-table::
   :header-rows: 1
   :widths: 38 36 26

   * - Quantity
     - Value
     - Source
   * - Feed points
     - 45 for VDD, 50 for VSS
     - run 21, Power grid hand-off table
   * - Share of M7 tracks taken by the grid
     - 4.85% (at most 30%)
     - run 21, ``make check-grid-share``
   * - Static IR drop, 3 mW added per SRAM
     - VDD 2.66%, VSS 1.96% of 0.7 V (at most 3%)
     - run 21, ``make check-ir-table``
   * - Power at full load, typical corner
     - 24.5 mW in standard cells and 25.4 mW of SRAM Liberty power
     - run 21, Power grid hand-off table
   * - Standard-cell power with the stream idle
     - 2.847 mW, 12.1% of 23.449 mW at full load on the final layout
     - run 21, ``make check-idle-power``

Clocks
======

``clk_pix`` runs at 1.0 GHz and ``clk_cfg`` at up to 250 MHz, asynchronous to each other, and both
at 100 MHz in scan shift. ``clk_cfg`` must be no faster than ``clk_pix``, because the range check
of a context enable relies on the next register access coming at least eight ``clk_pix`` cycles
later. The block's SDC counts every port budget from the mean clock arrival at its registers, and
the Liberty model of each corner carries the insertion delay. Your clock tree must balance the
block's clock pins against your own registers with the figures below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Corner
     - Mean insertion delay of ``clk_pix``
     - Spread over every ``clk_pix`` sink
     - Source
   * - SS
     - 299.3 ps
     - 47.7 ps (276.2 to 323.9 ps)
     - run 21, ``make check-clock-skew`` and ``signoff`` clocks
   * - TT
     - 221.4 ps
     - 39.2 ps (202.6 to 241.8 ps)
     - run 21, ``make check-clock-skew`` and ``signoff`` clocks
   * - FF
     - 178.3 ps
     - 38.6 ps (161.5 to 200.2 ps)
     - run 21, ``make check-clock-skew`` and ``signoff`` clocks

The spread is taken over every ``clk_pix`` register and SRAM clock pin of run 21's final layout
with its extracted parasitics, one corner to a session, each arrival midway between the early and
the late path. The mean is the mean arrival at the registers. The SRAM clock pins lie inside the
registers' spread at every corner (277.9 to 294.8 ps at SS, 205.6 to 220.8 at TT, 166.1 to
182.4 at FF), so the spread is the registers' own, within the block's 80 ps limit.

Hold is repaired inside the block with a margin, so that flat timing at the top level does not
find new hold misses at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 38 36 26

   * - Quantity
     - Value
     - Source
   * - Hold margin planned inside the block
     - 10 ps at FF and SS
     - the specification, Timing margins
   * - Worst hold slack after the ECO
     - +10.0 ps at FF, +12.6 ps at TT, +15.6 ps at SS
     - run 21, ``signoff`` slack
   * - Hold margin kept in the delivered block
     - 10.0 ps at FF, the planned margin
     - run 21

In runs 16 and 17 the third ECO round repaired hold on the routed result of the second and its routing
kept the planned 10 ps at FF. In run 21 the second round reached it and the third found nothing to change. In run 15, with two rounds, 9.6 ps were left. The table below gives the earlier
runs. Runs 11 and 12 lost the margin when their ECO routed every net again. Run 13's ECO routes
only the nets that it changes, and lost it when the changed cells were legalised next to the
upsized clock gates, before its routing. Run 14's second ECO round repairs hold on the routed
result of the first and kept the margin.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Worst hold slack after the ECO
   * - 11
     - -10.6 ps at FF on 17 endpoints
   * - 12
     - -4.8 ps at FF on 8 endpoints
   * - 13
     - +2.1 ps at FF, +13.4 ps at SS
   * - 14
     - +10.0 ps at FF, +26.5 ps at SS
   * - 15
     - +9.6 ps at FF, +16.3 ps at SS

Resets
======

Both resets are active low and asserted asynchronously. Each is released through a two-flop
synchronizer in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Requirement
   * - Minimum length
     - 8 cycles of ``clk_pix`` and 8 cycles of ``clk_cfg``, with both clocks running (32 ns at
       1.0 GHz and 250 MHz)
   * - Power-up
     - both resets low together for the minimum length, because each clears only its own side of
       the register port crossing
   * - Release
     - in either order
   * - After power-up
     - either reset alone, with the outcomes of the Port and register interface, Resets
   * - Timing
     - asynchronous at the pin. The block bounds the path from the pin to its synchronizer to
       1 ns, and the synchronizer releases the reset on its own clock, so your reset needs no
       timing to either clock.
   * - Scan shift
     - both resets held high

Port timing and neighbours
==========================

The block was closed with the budgets and drivers below. Every budget is counted from the mean
clock arrival at the block's registers, with a minimum delay of 0 outside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Edge
     - Budget outside the block
   * - pixel inputs, ``pix_out_ready``
     - west, east
     - 400 ps input delay on ``clk_pix``
   * - pixel outputs, ``pix_in_ready``
     - east, west
     - 450 ps output delay on ``clk_pix``
   * - ``cfg_*``
     - north
     - 1.8 ns each way on ``clk_cfg``
   * - ``rst_pix_n``, ``rst_cfg_n``
     - north
     - 1 ns from the pin to the synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 400 ps in and 450 ps out in functional mode, 3.0 ns each way in scan shift

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Neighbour
     - Assumed
   * - Input drivers
     - a ``BUFx4_ASAP7_75t_R`` on every input
   * - Output loads
     - 4 fF on every output
   * - Pixel source between frames
     - offers nothing, or only the next start-of-frame beat. A beat without ``pix_in_sof`` is
       discarded and sets ``STRAY``.
   * - Pixel sink
     - may hold ``pix_out_ready`` low at any time. The block then holds its input off and loses
       no data.
   * - Clocks between frames
     - both keep running. The clock gates close on the idle stream, and stopping a clock was not
       verified.

Every pixel output leaves a flop through a ``BUFx4`` port buffer, and every input that meets
logic meets a ``BUFx4`` port buffer first (79 port buffers in run 16, 69 in run 11).
``pix_out_ready`` only loads flops through a short select, so the block adds no combinational path
between your logic and its ports. The ECO put one repeater on ``pix_out_valid``, whose flop stands
99 µm from its pin in run 16 (122 µm in run 11).

Registers
=========

The register map starts at STATUS (0x00), which reads 0x60 after reset. Its bits 7:5 give
``H_TAPS``, which sets the size of the horizontal coefficient table. After reset every camera is
disabled and both coefficient tables hold bilinear coefficients, so you write and enable a
camera's context before its first frame. The map and the programming rules are given in the Port
and register interface, Registers, and the handshake under Register port in the same document.

Changes in release 1.1
======================

Release 1.1 changes one thing at the ports. ``cfg_rdata`` is 0 in every ``clk_cfg`` cycle in which
``cfg_ack`` is low, during and right after either reset included. In the ``cfg_ack`` cycle it
carries what release 1.0 carries (the read data, or 0 after a write). Release 1.0 holds the last
captured value after ``cfg_ack`` falls. From release 1.1 you can OR the read data of all your
register targets, this block included. No other port changes. The cases in each reset are given
in the Port and register interface, Read data outside the acknowledge cycle.

The change is made as an ECO on the final database of release 1.0. Each ``cfg_rdata`` bit passes
through an AND2 gate between its inverter and its port buffer, with the acknowledge net as the
second input, so the output path of ``cfg_rdata`` now also starts at the acknowledge register. With
the 1.8 ns output budget of the 4 ns ``clk_cfg`` period, that path has 1.83 ns of setup slack at
SS, and the read data has at least 63 ps of hold slack at FF (runs, run 18).

In scan shift (``scan_en`` high) the acknowledge register shifts with chain 7, and ``cfg_rdata``
follows the shifted acknowledge bit. The read data can therefore toggle on your fabric while the
chains shift. This is harmless, because the register port is not used in test mode.

Changes in release 1.2
======================

Release 1.2 lowers the block's standard-cell leakage and changes nothing that you connect to.
Cells with timing room were swapped to a slower threshold-voltage flavour on the final database of
release 1.1 (the specification, Leakage recovery in release 1.2). The function and the ports are
release 1.1's. In this kit the flavours of a cell share footprint, pins and metal, so only the
threshold-voltage implant masks and the Liberty timing views change for you.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Release 1.2 against release 1.1
   * - GDS
     - the same placement, wires and vias. A swapped cell differs from its release 1.1 master on
       the threshold-voltage implant layers only, and the fillers are placed again after the
       swaps.
   * - LEF (``rainstorm_bsc.lef``)
     - equal byte for byte (``make eco2-lef``). The outline, the pin positions and the
       obstructions are release 1.1's.
   * - Liberty (``rainstorm_bsc_MODE_CORNER.lib``)
     - written again. Arcs of ports whose paths hold swapped cells change, within the block's port
       budgets. A swapped flop changes its clock pin load by 3.0 to 3.7%, and you should take
       the clock latency from the release 1.2 models.
   * - Verilog (``rainstorm_bsc.v``, ``rainstorm_bsc_physical.v``)
     - the same instances and nets. Only cell names change, in their flavour suffix (for example
       ``BUFx2_ASAP7_75t_L`` becomes ``BUFx2_ASAP7_75t_R``), and the physical netlist holds the
       fillers that were placed again.
   * - SPEF, SDC
     - the SPEF is extracted again from the same wires, and the SDC holds the same constraints

No endpoint inside the block falls below the lower of its release 1.1 slack and +10 ps, in setup
at SS and in hold at FF and SS. The block therefore keeps release 1.1's hold margin at its
registers. The scan chains and their order are release 1.1's.

The table gives the standard-cell leakage from the project's leakage check
(``make check-leakage``), without the SRAMs, taps and fillers. Release 1.2 must stay at or below
65% of release 1.1's leakage at SS by this check, and at TT by sign-off's power check, which weighs
each cell's states by the workload (the specification, Leakage recovery in release 1.2). With the
SRAMs taken out, sign-off put release 1.1's standard cells at 0.155477 mW (run 19).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Release 1.1, run 19 (µW)
     - Release 1.2, run 20 (µW)
     - Release 1.2 against release 1.1
   * - SS
     - 708.81
     - 360.70
     - 50.9%
   * - TT
     - 98.28
     - 46.89
     - 47.7%
   * - FF
     - 62.16
     - 30.65
     - 49.3%

``make eco2-signoff`` reruns release 1.2 from an existing release 1.1 database: the swap, the
views, sign-off and the project's checks. It writes the final database and GDS into
``build/eco2/final/`` and the other views into ``build/eco2/views/``. ``make signoff`` builds and
signs off all three releases from an empty build folder. The sign-off state of release 1.2 is
given in the README.

Test
====

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz with ``scan_en`` high.
``scan_en`` also opens every clock gate. Every scan flop has only an inverted output, so each
stage inverts. Every flop is on a chain except the first stages of the two register port
synchronizers and the two stages of each reset synchronizer. The flow writes the chain list with each chain's order to ``build/cts/chains.txt`` once
the chains are ordered on the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 50

   * - Chain
     - Clock
     - Ports
     - Length
   * - 0 to 6
     - ``clk_pix``
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,771 flops each (run 21)
   * - 7
     - ``clk_cfg``
     - ``scan_in[7]``, ``scan_out[7]``
     - 74 flops (run 21)
   * - all
     -
     -
     - 12,471 of the 12,477 flops, each pattern out after exactly its chain length (run 21, ``make
       check-scan-shift`` on the final netlist)
