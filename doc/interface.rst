=========================================
Rainstorm-BSC port and register interface
=========================================

Rainstorm-BSC takes a Bayer stream on the west edge and sends the scaled stream out of the east
edge, both on ``clk_pix``. Your software sets up the cameras and the filter tables through a
register port on the north edge, which runs on its own clock ``clk_cfg``. The design behind these
ports is described in the Rainstorm-BSC specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 10 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``pix_in_valid``
     - in
     - 1
     - ``clk_pix``
     - the source offers a beat
   * - ``pix_in_ready``
     - out
     - 1
     - ``clk_pix``
     - the block takes the offered beat
   * - ``pix_in_data``
     - in
     - 24
     - ``clk_pix``
     - two pixels, bits 11:0 the even column
   * - ``pix_in_sof``
     - in
     - 1
     - ``clk_pix``
     - first beat of a frame
   * - ``pix_in_eol``
     - in
     - 1
     - ``clk_pix``
     - last beat of a line
   * - ``pix_in_cam``
     - in
     - 3
     - ``clk_pix``
     - camera tag, read on the start-of-frame beat only
   * - ``pix_out_valid``
     - out
     - 1
     - ``clk_pix``
     - the block offers a beat
   * - ``pix_out_ready``
     - in
     - 1
     - ``clk_pix``
     - the sink takes the offered beat
   * - ``pix_out_data``
     - out
     - 24
     - ``clk_pix``
     - two pixels, bits 11:0 the even column
   * - ``pix_out_sof``, ``pix_out_eol``
     - out
     - 1, 1
     - ``clk_pix``
     - first beat of an output frame, last beat of an output row
   * - ``pix_out_cam``
     - out
     - 3
     - ``clk_pix``
     - camera tag of the frame, on every beat
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - request a register transfer
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - transfer done, high for one cycle
   * - ``cfg_write``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_cfg``
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data while ``cfg_ack`` is high, 0 while it is low (from release 1.1)
   * - ``clk_pix``, ``clk_cfg``
     - in
     - 1, 1
     -
     - pixel clock (1.0 GHz) and register clock (250 MHz), asynchronous
   * - ``rst_pix_n``, ``rst_cfg_n``
     - in
     - 1, 1
     -
     - active-low resets of the two domains, asynchronous at the pins
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains 0 to 6 on ``clk_pix`` and chain 7 on ``clk_cfg``

Pixel-in ports are placed on the west edge, pixel-out ports on the east edge, and the register
port, clocks and resets on the north edge. The scan ports are on the south edge east of the macro
row.

The external delays below are counted from the mean clock arrival at the port registers. Every
pixel port is a flop or a skid buffer. ``pix_in_ready`` and ``pix_out_valid`` come straight from
flops, and ``pix_out_ready`` goes straight into one.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
   * - pixel in and pixel out
     - 400 ps
     - 450 ps
   * - register port
     - 1.8 ns
     - 1.8 ns

Pixel stream
============

A beat moves at a rising edge of ``clk_pix`` at which its valid and ready are both high. Beat ``b``
of a line carries columns ``2b`` and ``2b+1``.

.. list-table::
   :header-rows: 1

   * - Bits of ``pix_in_data`` and ``pix_out_data``
     - Pixel
   * - 11:0
     - column ``2b`` (even)
   * - 23:12
     - column ``2b+1`` (odd)

``pix_in_ready`` does not depend on ``pix_in_valid`` in the same cycle. Once the block offers an
output beat, it keeps ``pix_out_valid`` and the beat unchanged until ``pix_out_ready`` takes it.
Output beats leave in order, and frames leave in the order in which they were taken.

Within a frame the block takes a beat in every cycle in which one is offered, as long as
``pix_out_ready`` is high and the output queue has room. Line turns cost no cycle. The throughput
figure is ``2 x accepted beats / (last - first + 1)``, where ``first`` and ``last`` are the cycles
of the first and last accepted beat of the frame. On 2,048-pixel lines with ``pix_out_ready`` high
it must be 2.0. At most one output beat (two pixels) leaves per cycle. When ``pix_out_ready`` is
low, the output waits and the input is held off, and no data is lost.

The block holds the input off in these cases only:

- Between frames ``pix_in_ready`` falls once the beats already accepted cover every row beat that
  the frame still expects, so the next start-of-frame beat is not accepted. It rises again when
  the frame has left the pipeline after its flush passes. With ``pix_out_ready`` high and the next
  start-of-frame beat offered at once, that beat is taken at most ``W/2`` cycles per flush pass
  plus 28 cycles after the frame's last beat.
- The flush passes at the end of a frame take up to four passes of ``W/2`` cycles.
- The block pads a short line or missing rows.
- The output queue has no room, after ``pix_out_ready`` has been low, until it has drained.

After a malformed last row (short or long) or an early start of frame, the next start-of-frame
beat can be accepted into the input buffer early, and ``pix_in_ready`` can then fall within that
frame until the previous one has drained.

Frames
======

A frame starts with a beat whose ``pix_in_sof`` is 1, and ``pix_in_cam`` is read on that beat only.
The block accepts a start-of-frame beat only when every beat of the previous frame has left the
pipeline into the output queue, and ``pix_in_ready`` stays low for it until then. At most 35 beats
of the previous frame (36 at ``H_TAPS`` = 6) are then still to be sent on ``pix_out``. The
start-of-frame beat waits in the input buffer until the output queue has at least three free
entries, which is the ``clk_pix`` cycle that begins at the edge at which the beat crosses, if the
queue has that room, and later while the sink keeps the queue fuller. The cycle in which the beat
leaves the input buffer is the frame start. At the frame start the context of the beat's camera is
copied into the active set, a pending coefficient commit is applied, and the beat becomes beat 0
of row 0. A frame uses this copy to its end.

Each line has ``W/2`` beats, and its last beat carries ``pix_in_eol``. Row ``r`` is complete at its
``W/2``-th beat, and the frame's input is complete after ``H`` rows. The block then runs its flush
passes while the input is held off.

The output frame has ``OH`` rows of ``OW/2`` beats. Its first beat carries ``pix_out_sof``, the last
beat of each row carries ``pix_out_eol``, and every beat carries the frame's tag on
``pix_out_cam``. The pixel values follow the specification, Algorithm, computed on the frame after
padding. The last rows leave without further input.

A frame that breaks these rules is handled as follows. Flags stay set until you clear them.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Case
     - Outcome
     - Flag
   * - Tag 6 or 7, or the camera's context is disabled at the frame start
     - The frame is dropped. The start-of-frame beat and every beat up to the next start-of-frame
       beat are taken and discarded, and the dropped count increments. A pending commit is still
       applied. Nothing is sent.
     -
   * - Short line (``pix_in_eol`` before beat ``W/2-1``)
     - The beat with ``pix_in_eol`` is used, and the rest of the line is padded with pixels of 0
       while the input is held off.
     - ``LINE_SHORT``
   * - Long line (no ``pix_in_eol`` on beat ``W/2-1``)
     - That beat ends the line. Later beats up to and including the next beat with
       ``pix_in_eol`` are taken and discarded. These beats are not stray, in the last row too. If
       a start-of-frame beat comes first, the early start rule applies.
     - ``LINE_LONG``
   * - Early start of frame or too few rows (a start-of-frame beat before ``H`` rows are
       complete)
     - The current line and every missing row are padded with pixels of 0, and the frame is
       completed and sent. The start-of-frame beat then waits to be taken as usual.
     - ``FRAME_SHORT``
   * - Stray beat (a beat without ``pix_in_sof`` after the ``H`` rows of a frame, or when no
       frame is in progress, after reset for example)
     - The beat is taken and discarded.
     - ``STRAY``
   * - The stream stops inside a frame
     - The frame waits. It completes when its rows arrive, or is padded when the next
       start-of-frame beat arrives.
     -

Beats of a dropped frame are not stray. ``pix_in_cam`` on any beat other than a start-of-frame beat
is ignored.

Registers
=========

The registers are in the ``clk_pix`` domain and are reset by ``rst_pix_n``. ``cfg_addr`` is a word
address. Any address not listed, context words 5 to 7, and HCOEF taps ``k >= H_TAPS`` read as 0 and
ignore writes without setting a flag, also while the context is enabled or a commit is pending.
Bits not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - STATUS
     - RO
     - 0x60 (``H_TAPS`` = 3)
     - state of the frame and commit
   * - 0x01
     - FLAGS
     - R/W1C
     - 0
     - error and refusal flags, cleared by writing 1
   * - 0x02
     - COUNT
     - RO
     - 0
     - frames completed and frames dropped
   * - 0x03
     - COMMIT
     - R/W
     - 0
     - coefficient commit
   * - 0x10 + 8c + 0..4
     - CTX_* c
     - R/W
     - 0
     - context of camera ``c = 0..5``
   * - 0x40 + 4f + k
     - VCOEF f,k
     - R/W
     - bilinear
     - vertical coefficient, phase ``f = 0..15``, tap ``k = 0..3``
   * - 0x80 + 8f + k
     - HCOEF f,k
     - R/W
     - bilinear
     - horizontal coefficient, phase ``f = 0..15``, tap ``k = 0..H_TAPS-1``

STATUS, COUNT and COMMIT
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Content
   * - STATUS
     - 0
     - frame active, set at the frame start of an enabled camera and cleared when that frame has
       ended: its rows are complete or padded, its flush passes are done and its last output beat
       has been issued to the output queue
   * -
     - 1
     - commit pending, the same as COMMIT bit 0
   * -
     - 4:2
     - tag of the last frame start, dropped frames included
   * -
     - 7:5
     - ``H_TAPS``
   * - COUNT
     - 15:0
     - frames completed (ended as for STATUS bit 0), wraps
   * -
     - 31:16
     - frames dropped, wraps
   * - COMMIT
     - 0
     - writing 1 makes a commit pending, writing 0 has no effect. Reads give the pending state.

FLAGS
-----

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Set when
   * - 0
     - ``LINE_SHORT``
     - ``pix_in_eol`` comes before beat ``W/2-1``
   * - 1
     - ``LINE_LONG``
     - beat ``W/2-1`` of a line has no ``pix_in_eol``
   * - 2
     - ``FRAME_SHORT``
     - a start-of-frame beat arrives before the frame's rows are complete
   * - 3
     - ``STRAY``
     - a beat outside any frame is discarded
   * - 4
     - ``CTX_LOCKED``
     - a write to an enabled context is ignored
   * - 5
     - ``CTX_INVALID``
     - an enable is refused because the context is invalid
   * - 6
     - ``COEF_LOCKED``
     - a coefficient write is refused because a commit is pending

Writing 1 to a bit clears it and writing 0 leaves it. If an event sets a flag in the same cycle as
a write clears it, the flag stays set.

``LINE_SHORT``, ``LINE_LONG``, ``FRAME_SHORT`` and ``STRAY`` are each set two ``clk_pix`` cycles
after the block handles the beat that causes it at the head of its input buffer, and that beat can
wait there while the frame before it is padded and flushed.

Contexts
--------

Camera ``c`` has five words at ``0x10 + 8c``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Word
     - Name
     - Fields
   * - 0
     - CTX_CTRL
     - [0] EN, [2:1] CFA
   * - 1
     - CTX_IN
     - [11:0] ``W`` in pixels, [27:16] ``H`` in rows
   * - 2
     - CTX_OUT
     - [11:0] ``OW``, [27:16] ``OH``
   * - 3
     - CTX_STEP
     - [14:0] ``XSTEP``, [30:16] ``YSTEP``, U3.12
   * - 4
     - CTX_START
     - [13:0] ``XSTART``, [29:16] ``YSTART``, U2.12

To change a context, write CTX_CTRL with EN = 0, write the other words, and write CTX_CTRL with
EN = 1. The rules are:

- A CTX_CTRL write with EN = 0 always takes. It disables the context and sets CFA.
- A CTX_CTRL write with EN = 1 to a disabled context sets CFA and starts a range check. If the
  context is valid it becomes enabled, and otherwise it stays disabled and ``CTX_INVALID`` is set.
  The check takes three ``clk_pix`` cycles, and the enable takes effect in the fourth cycle after
  the write is performed, well before ``cfg_ack``.
- Any other write to an enabled context is ignored and sets ``CTX_LOCKED``. This includes a
  CTX_CTRL write with EN = 1.
- Reads of a context are always allowed.

A context is valid when all of these hold:

.. list-table::
   :header-rows: 1

   * - Field
     - Condition
   * - ``W``
     - multiple of 8, 16 to 2,048
   * - ``H``
     - even, 8 to 4,094
   * - ``OW``
     - even, at least 2
   * - ``OH``
     - at least 1
   * - ``XSTEP``, ``YSTEP``
     - 4096 to 16384 (1.0 to 4.0)
   * - last column
     - ``XSTART + (OW-1) * XSTEP <= (W-1) * 4096``
   * - last row
     - ``YSTART + (OH-1) * YSTEP <= (H-1) * 4096``

Coefficients
------------

The vertical table has 16 phases of 4 taps and the horizontal table 16 phases of ``H_TAPS`` taps,
shared by all cameras. Each coefficient is 10-bit signed in bits 9:0, with 256 as unity. Writes go
to a pending copy, and reads return the pending copy zero-extended (-16 reads as 0x3F0). A write
of 1 to COMMIT makes a commit pending. The next frame start, dropped frame or not, copies the
pending tables into the active tables and clears the pending commit. From the COMMIT write
until then, coefficient writes are ignored and set ``COEF_LOCKED``. A frame therefore always uses
one whole table. After reset both copies hold the bilinear tables of the specification, Algorithm.

Register port
=============

The register port uses a level handshake on ``clk_cfg``:

- A transfer starts in any cycle in which ``cfg_req`` is high and nothing is pending. Nothing is
  pending when the previous transfer's answer has fallen. The block captures ``cfg_write``,
  ``cfg_addr`` and ``cfg_wdata`` in that cycle.
- Your host keeps ``cfg_req`` high and the fields unchanged until ``cfg_ack``.
- ``cfg_ack`` is high for exactly one cycle. ``cfg_rdata`` holds the read data in that cycle, or 0
  after a write. In every other cycle ``cfg_rdata`` is 0 (see Read data outside the acknowledge
  cycle).
- Your host may keep ``cfg_req`` high for the next transfer. That transfer starts only after the
  answer has fallen, so it is enough to present the new fields from the cycle after ``cfg_ack``.

The number of cycles to ``cfg_ack`` depends on the phase between the clocks, and your host must wait
for ``cfg_ack`` rather than count cycles. Outside a reset, ``cfg_ack`` comes at most 6 ``clk_pix``
cycles plus 4 ``clk_cfg`` cycles after the capture cycle ``t0`` in the table below. This bound
covers one two-flop synchronizer each way and the strobe, fetch and answer registers.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 8 16 36

   * - ``clk_cfg`` cycle
     - ``cfg_req``
     - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_ack``
     - ``cfg_rdata``
     - Inside the block
   * - ``t0``
     - 1
     - A
     - 0
     - 0
     - nothing pending, A is captured
   * - ``t0+1`` to ``ta-1``
     - 1
     - A
     - 0
     - 0
     - the request crosses into ``clk_pix``, A is performed, the answer crosses back
   * - ``ta``
     - 1
     - A
     - 1
     - read data of A, or 0
     - the answer is seen and the request drops
   * - ``ta+1`` to ``tb-1``
     - 0, or 1 for B
     - B if ``cfg_req`` is 1
     - 0
     - 0
     - the answer falls and crosses back
   * - ``tb``
     - 1
     - B
     - 0
     - 0
     - the answer is seen low, B is captured (the next ``t0``)

Read data outside the acknowledge cycle
---------------------------------------

From release 1.1, ``cfg_rdata`` is 0 in every ``clk_cfg`` cycle in which ``cfg_ack`` is low. In the
``cfg_ack`` cycle it carries the same value as in release 1.0. The read data is gated by the
register that drives ``cfg_ack``, so the rule holds from the moment a reset has cleared ``cfg_ack``,
power-up included. You can therefore OR ``cfg_rdata`` with the read data of other register targets.

Release 1.0 drives ``cfg_rdata`` straight from the read-data register. After ``cfg_ack`` falls it
holds the last captured value (the read data, or 0 after a write) until the next ``cfg_ack``. The
register has no reset, so that value stays through either reset, and it is unknown from power-up
until the first transfer. Release 1.1 drives 0 in all of these cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - ``cfg_rdata`` in release 1.0
     - ``cfg_rdata`` in release 1.1
   * - ``cfg_ack`` cycle
     - read data, or 0 after a write
     - read data, or 0 after a write
   * - Any other cycle in functional mode
     - last captured value
     - 0
   * - During ``rst_cfg_n`` and after it until the next ``cfg_ack``
     - last captured value
     - 0, because ``cfg_ack`` is low from the first ``clk_cfg`` edge after ``rst_cfg_n`` falls
   * - During ``rst_pix_n`` and after it
     - last captured value
     - 0 except in a ``cfg_ack`` cycle. A transfer that completes across the reset carries its
       data in that cycle as given under Resets.
   * - Scan shift (``scan_en`` high)
     - content of the read-data register as it shifts
     - follows the shifted acknowledge bit. Where that bit is 1, the read-data register shows
       through, and where it is 0, ``cfg_rdata`` is 0.

In scan shift the acknowledge register is a stage of chain 7, so ``cfg_ack`` and ``cfg_rdata``
change with the shifted pattern. This is harmless, because the register port is not used in test
mode.

Requests that meet
==================

The block performs one register transfer at a time, so register accesses are ordered as your host
issues them. Each access is performed in one ``clk_pix`` cycle between ``cfg_req`` and ``cfg_ack``,
called the access cycle below. The ports do not show which cycle that is. Accesses are at least
eight ``clk_pix`` cycles apart while ``clk_cfg`` is no faster than ``clk_pix``, so an access never
meets the range check of the access before it. The cases within the stream alone (tags 6 and 7,
disabled cameras, short and long lines, early start of frame, too few rows and stray beats) are in
the table under Frames.

Registers and frames
--------------------

You can see that a frame has started in STATUS bit 0 while an enabled camera's frame runs, and in
the dropped count of COUNT for a dropped frame.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Read of STATUS, FLAGS or COUNT while frames run
     - The value is sampled in one ``clk_pix`` cycle between the request and ``cfg_ack``. An event
       in that window may or may not be included, and the order is free.
   * - Register write as a frame starts (context write or disable, COMMIT write)
     - A write performed before the frame-start cycle applies to that frame. A write performed in
       the frame-start cycle or later applies from the next frame. Seen from the ports, a write
       acknowledged before the start-of-frame beat crosses ``pix_in`` applies to that frame, a write
       requested after the frame start applies from the next one, and between the two the order is
       free.
   * - Enable of a camera as its frame starts
     - The enable takes effect when the range check ends (see Contexts). A frame start in the
       access cycle or in the three cycles after it finds the camera disabled, and the frame is
       dropped. Seen from the ports the order is free unless ``cfg_ack`` came before the
       start-of-frame beat crossed ``pix_in``.
   * - Disable of a camera whose frame is in flight
     - The context is disabled at once. The frame in flight runs to its end with its own copy, and
       the camera's next frame is dropped. A disable performed in the frame-start cycle leaves that
       frame running on the context from before the write, CFA included.
   * - Write to an enabled context during its frame
     - Ignored, ``CTX_LOCKED`` is set, and no frame is affected.
   * - Context enable and commit
     - They act on separate state, and the order between them is free. Each applies from the next
       frame start after it.
   * - FLAGS clear and a flag event in the same cycle
     - The flag stays set.

Coefficients and commit
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Coefficient write before the COMMIT write
     - The write is in the pending table and is swapped in at the next frame start.
   * - Coefficient write while a commit waits
     - Refused with ``COEF_LOCKED``, and the pending table is unchanged. This holds from the COMMIT
       write's access cycle up to and including the frame-start cycle that applies the commit. Seen
       from the ports the order against the frame start is free, so read COMMIT bit 0 or FLAGS bit 6
       to know whether the write was taken.
   * - Coefficient write in the cycle after the frame start that applied a commit
     - Taken into the pending table only. The active tables are copied in that cycle from the
       pending tables as they stood before the write, so the frame never sees it.
   * - COMMIT write in the frame-start cycle
     - The commit stays pending for the next frame. A commit that was already pending is applied
       by this frame start.
   * - COMMIT write while a commit is pending
     - The commit stays pending. No flag is set.
   * - Commit during a frame
     - The frame keeps the tables it started with. STATUS bit 1 and COMMIT bit 0 read 1 until the
       next frame start, dropped frames included.
   * - Coefficient read while a commit is pending
     - Returns the pending value, which is the value that the next frame will use.

Line stores
-----------

Each line store macro has a single port, so a read and a write cannot both be performed in one
cycle. The stores are not visible at the ports, but their outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Store
     - Read and write in one cycle
   * - raw
     - Never happens. Reads are issued on the fourth beat of a word, the write of the live row
       follows one cycle later, and the next read is four beats after that. The store has no
       arbitration, and an assertion in the RTL checks in simulation that the two never meet.
   * - luma
     - Happens at a line turn when the next line starts three cycles after the last beat, because
       the last beat's slot is one cycle late. The read wins and returns the word as stored
       before the write. The write waits one cycle in the pending-write register. Writes are at
       least four cycles apart, so no write waits longer or is lost.
   * - ratio
     - Never happens. Reads and writes both belong to odd quad columns, one pipeline stage apart,
       and two consecutive beats never both have odd columns. The store has no arbitration, and an
       assertion in the RTL checks in simulation that the two never meet.

Register requests and resets
----------------------------

A register request raised during a pixel reset is held and served after the reset ends, on the
reset state. The outcome of each reset alone in each phase of a register transfer is given under
Resets.

Resets
======

Each reset is asserted asynchronously and released synchronously in its own domain. Both resets
must be held low for at least 8 cycles of ``clk_cfg`` and 8 cycles of ``clk_pix``, with both clocks
running, which is 32 ns at the functional frequencies. This length covers the two-flop reset
synchronizer, the clock-gate latches that must pass the reset, and the two-flop handshake
synchronizer on the other side, which must see a dropped request or answer before the reset ends.

At power-up both resets must be low together for that length, with both clocks running, because
the handshake registers of the crossing have no reset of their own and each reset clears only its
own side. You can then release them in either order. From then on either reset can be asserted
alone with the outcomes below. While the chains shift in scan mode both resets are held high.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Reset
     - Clears
     - Keeps
     - Ports while in reset
   * - ``rst_pix_n``
     - contexts (disabled, fields 0), both coefficient tables (bilinear), FLAGS, COUNT, the
       pending commit, the STATUS tag, the sequencer, the pipeline, the output queue and the
       ``clk_pix`` side of the register crossing (strobe and answer)
     - the ``clk_cfg`` request, the request synchronizer and the held read data of the crossing
     - ``pix_in_ready`` and ``pix_out_valid`` low from the first ``clk_pix`` edge after
       ``rst_pix_n`` falls. Register requests wait.
   * - ``rst_cfg_n``
     - the ``clk_cfg`` request and ``cfg_ack``
     - the read data, the answer synchronizer, all ``clk_pix`` state and the stream. The
       captured address and write data follow the port while ``cfg_req`` is high and no answer
       is pending, but no transfer starts from them.
     - ``cfg_ack`` low from the first ``clk_cfg`` edge after ``rst_cfg_n`` falls, ``cfg_rdata`` 0
       with it from release 1.1, and no transfer starts. Your host drops ``cfg_req`` while
       ``rst_cfg_n`` is low. A request still high after the release is a new transfer.

No port takes a transfer while the logic behind it is in reset. ``pix_in_ready`` and
``pix_out_valid`` stay low until the synchronized release reaches the pixel side. A beat offered in
the first cycle after ``rst_pix_n`` rises waits for ``pix_in_ready``, and it must be a start-of-frame
beat, because any other beat is stray. A register request raised in the first cycle after either
reset rises is captured once the release reaches the ``clk_cfg`` side and served once it reaches the
``clk_pix`` side. The port samples the level of ``cfg_req``, so such a request is not lost. Frames
cut by a pixel reset are not completed, and the beats already sent are a prefix of them.

A register transfer passes through four phases. The table gives the outcome of each reset alone in
each phase. Where it says that a write is performed, it has changed the register, and a later pixel
reset clears it again like any register.

.. list-table::
   :header-rows: 1
   :widths: 6 20 40 34

   * - Phase
     - State
     - ``rst_pix_n`` alone
     - ``rst_cfg_n`` alone
   * - 1
     - Request captured on the ``clk_cfg`` side, not yet seen by ``clk_pix``
     - The request stays high through the reset and is served once the reset ends, on the reset
       state. ``cfg_ack`` follows as usual. A reset that arrives in the access cycle itself wins
       over the access, which is then served after the reset in the same way.
     - The request is dropped and no ``cfg_ack`` is given. The access is performed if ``clk_pix``
       had already caught the request level, and not otherwise.
   * - 2
     - Seen and performed by ``clk_pix``, answer not yet seen by ``clk_cfg``
     - The access was performed before the reset. If ``clk_cfg`` caught the answer before it was
       cleared, the transfer completes with the data read before the reset. Otherwise the request
       is served again after the reset, so a write is applied again on the reset state and a read
       returns the reset state.
     - The access was performed. No ``cfg_ack`` is given. ``clk_pix`` drops its answer when it sees
       the request low.
   * - 3
     - Answer seen, ``cfg_ack`` given
     - The transfer is complete, and ``cfg_rdata`` carries the data read before the reset. The
       cleared answer ends the transfer as usual.
     - The transfer is complete. ``clk_pix`` drops its answer on its own.
   * - 4
     - Answer falling
     - No effect on the finished transfer. The next request waits for the reset to end.
     - No effect on the finished transfer. The answer has fallen before the reset ends.

When both resets are low together, the handshake of both sides is cleared and no transfer is
pending after the release.
