=============================
Rainstorm-BSC integration
=============================

Rainstorm-BSC is delivered as one hard block, ``rainstorm_bsc``, for the ASAP7 kit with the metal
stack cut to M1 to M7. You place it as a macro and connect its pixel ports, its register port, two
clocks, two resets and its scan ports. This note lists what the top level must provide. The
behaviour at the ports is given in the Port and register interface, and the design in the
specification.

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
     - one model for each mode and corner: ``func`` at SS, TT and FF, and ``shift`` at SS. Each is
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
100 MHz.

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

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Requirement
   * - ``clk_pix``
     - 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``clk_cfg``
     - up to 250 MHz in functional mode, asynchronous to ``clk_pix``, 100 MHz in scan shift
   * - ``rst_pix_n``, ``rst_cfg_n``
     - active low, asserted asynchronously and released through a synchronizer inside the block,
       each held low for at least 8 cycles of both clocks

The block's SDC counts every port budget from the mean clock arrival at its registers. The
clock tree inside the block adds an insertion delay of about 460 ps at SS (run 6 of the run
table), and your tree must balance the block's clock pins against your own registers with that
latency taken from the block's Liberty model.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Edge
     - Budget outside the block
   * - ``pix_in_*``
     - west
     - 400 ps input delay on ``clk_pix``
   * - ``pix_out_*``
     - east
     - 450 ps output delay on ``clk_pix``
   * - ``cfg_*``
     - north
     - 1.8 ns each way on ``clk_cfg``
   * - clocks and resets
     - north
     - resets are bounded to 1 ns from the pin to their synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south, east of the macro row
     - 3.0 ns each way in scan shift

Every pixel-port output comes straight from a flop, and ``pix_out_ready`` only loads flops through
a short select, so the block does not add combinational paths between your logic and its ports.

Power
=====

The block has one supply pair, VDD and VSS. Its grid has M1 and M2 rails, M5 and M6 straps and M7
straps of 0.544 um on a 30 um pitch for each net, taking 4.87% of M7 tracks. Feed it from M7 at
points 30 um apart. The static IR-drop limit of 3% is set for the block alone, so the drop of your
own grid comes on top of it. The drop has not been measured on a routed block yet.

Test
====

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``: seven on ``clk_pix``, balanced by
location, and chain 7 on ``clk_cfg``. Every scan flop has only an inverted output, so each stage
inverts. ``scan_en`` selects the chains and opens every clock gate. The chain list, with lengths and
parities, is written by the flow to ``build/place/chains.txt``. The synchronizer first stages and
the reset synchronizers are not on the chains.
