===========================
Rainstorm-BSC specification
===========================

Rainstorm-BSC is a raw Bayer scaler. It takes a colour mosaic of 12-bit pixels, two pixels per
cycle, and returns a smaller mosaic in the same colour order, scaled down by 1 to 1/4 on each axis.
Luminance and colour are scaled separately. A 5x5 binomial filter gives a full-resolution
pseudo-luminance (luma), which 16-phase polyphase filters scale vertically (4 taps) and
horizontally (``H_TAPS`` taps).
Every 2x2 quad of the mosaic gets an R, a G and a B ratio of pixel to luma, and these ratios are
scaled by 2-tap filters. Each output site is the scaled luma times the ratio of its own colour.

The block serves up to six cameras in turn, one frame at a time, and selects the context of each
frame by the camera tag on its first beat. It is one flat level, ``rainstorm_bsc``, on ASAP7 with
the metal stack cut to M1 to M7. It runs at 1.0 GHz and holds nine 256x128 single-port SRAMs. Its
planned size in standard cells is given under Planned size. What you see at the ports and registers
is given in the Port and register interface.

Data flow
=========

A beat is two pixels, and beat ``b`` of a line holds columns ``2b`` and ``2b+1``. A line of up to
2,048 pixels is 1,024 beats. The luma path runs from pixel in through the sequencer, the raw store,
the luma estimator and the luma store to the vertical and horizontal scalers. The ratio path takes
pixels from the raw window and luma from the estimator or the luma store into the ratio unit, the
ratio store and the ratio scaler. Recombine joins the two paths ahead of pixel out.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``bsc_pix_in``
     - Two-entry skid buffer with a registered ``pix_in_ready``
   * - ``bsc_sequencer``
     - Frame, line and row control, padding and dropping, passes and flush passes, output-queue
       credit, the vertical phase accumulator and the pass fields
   * - ``bsc_raw_store``
     - Four raw macros, word packing, read prefetch and the five window rows
   * - ``bsc_luma_est``
     - 5x6 window and the separable 5x5 binomial, two luma values per beat, mirrored edge columns
   * - ``bsc_luma_store``
     - Three luma macros, packing, the pending write, the four vertical taps and the quad luma
   * - ``bsc_ratio``, ``bsc_ratio_lane``
     - Four lanes of reciprocal and pixel product, quad ratios
   * - ``bsc_ratio_store``
     - Two ratio macros, read of quad row q-1, write of quad row q, top edge
   * - ``bsc_vscale``
     - 4-tap vertical luma filter, two columns per slot
   * - ``bsc_hscale``
     - ``H_TAPS``-tap horizontal luma filter, phase accumulator, two output lanes and the line-end
       drain
   * - ``bsc_rscale``
     - Vertical and horizontal 2-tap ratio blends for each output lane
   * - ``bsc_recombine``
     - Ratio times luma, rounded and clipped to 12 bits
   * - ``bsc_pix_out``
     - Packer, output queue and skid buffer
   * - ``bsc_ctrl``
     - Register file, six camera contexts, coefficient tables, range check, flags and counts
   * - ``bsc_cfg_cdc``
     - Register port crossing between ``clk_cfg`` and ``clk_pix``
   * - ``bsc_sram_256x128``, ``bsc_clock_gate``, ``bsc_sync``, ``bsc_reset_sync``
     - Wrappers for the macro, the ICG, the two-flop synchronizer and the reset synchronizer

The package ``bsc_pkg`` holds the shared widths, latencies and the address map. The top-level
parameter ``H_TAPS`` sets the number of horizontal luma taps, and 3 to 6 are allowed. It is 3, the
allowed value that comes nearest the planned size, for the reason given under Planned size.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - ``clk_pix``
     - 1.0 GHz at SS, 0.63 V and 100 C with 5% OCV. Hold is also checked at FF.
   * - Clock uncertainty
     - 30 ps for setup and 8 ps for hold
   * - ``clk_cfg``
     - 250 MHz, asynchronous to ``clk_pix``
   * - Scan shift
     - 100 MHz on both clocks
   * - Throughput
     - 2 input pixels per cycle within a frame of 2,048-pixel lines
   * - Raw-to-ratio latency
     - 18 cycles or fewer for the worst pair
   * - Clock skew
     - 80 ps or less over every ``clk_pix`` sink at every corner
   * - SLVT cells
     - 25% of all cells at most
   * - Gated flops
     - at least 90% of flops behind a clock gate
   * - Idle power
     - standard-cell power with the stream idle at most 15% of sustained full load
   * - Metal
     - M1 to M7 and no shape above M7. The grid takes at most 30% of M7 tracks.
   * - Static IR drop
     - 3% of the supply per rail, with 3 mW per SRAM
   * - Outline
     - 1.6:1, long side west to east, 48% utilization at floorplan
   * - Size
     - the corrected size under Planned size, and at most 100,000 placed standard cells at
       sign-off

The gated-flop share and the idle power ratio are measured at the typical corner. The reason for
the idle target is the thermal budget of a sealed, passively cooled camera controller. The block
sits idle between frames most of the time.

Planned size
============

The requirements plan about 50,000 placed standard cells, and that figure was an estimate. Run 1
of the run table, a trial synthesis at four horizontal taps, measured 88,848 cells and synthesized
each large unit on its own. Its per-unit counts correct the planned size. Every allowed value of
``H_TAPS`` lands far above 50,000, so ``H_TAPS`` is 3, the value that comes nearest, and the design
is neither padded nor cut to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Unit, run 1
     - Cells
     - Note
   * - Horizontal scaler at 3, 4, 5 and 6 taps
     - 12,300, 15,500, 19,300 and 23,700
     - about 3,200 to 4,400 a tap
   * - Ratio unit
     - about 16,000
     -
   * - Vertical scaler
     - 12,400
     -
   * - Control with both coefficient tables
     - 12,100
     -
   * - Other units
     - about 32,800
     - the total less the four units above
   * - Whole block at 4 taps
     - 88,848
     - measured
   * - Whole block at 3 taps
     - about 85,600
     - the total less one tap of 3,200

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Standard cells
     - Source
   * - Original estimate
     - about 50,000
     - the requirements, opening statement
   * - Corrected size at ``H_TAPS`` = 3
     - about 85,600
     - per-unit counts of run 1
   * - Frozen netlist at ``H_TAPS`` = 3
     - 74,354 after synthesis
     - synthesis of run 11
   * - Current netlist at ``H_TAPS`` = 3
     - 71,842 after synthesis, 75,202 placed in the final database
     - run 15, sign-off report

Run 2 synthesized the block at three taps for the first time and measured 87,692 cells, within
3% of the corrected size. Run 4 then picked the coefficients of both scalers with a registered
one-hot phase, which removed about 16,000 cells of the wide shifters that synthesis had built for
the binary phase index. That change is the main reason why the count of the frozen RTL lies about
11,000 cells below the corrected size. After RTL freeze, a change of the raw store's window
selects, which gives each window row its own source register and each raw word its own beat
register, took the count down to run 15's figure in the table.

Placement adds the clock tree, the hold buffers and the port buffers to the synthesized count.
The final database of run 11 holds 91,710 placed standard cells. Run 12 ordered the scan chains by
clock leaf, needed 6,209 fewer hold buffers, and ended with 86,588. Run 15's placed count is in
the table.

In area the first estimate was 9,100 µm² of standard cells. Run 1 measured 11,100 µm² at four taps
and run 11 measured 10,055.5 µm² at three taps after synthesis, which sets the outline under
Floorplan.

Data formats
============

.. list-table::
   :header-rows: 1
   :widths: 26 28 10 36

   * - Quantity
     - Format
     - Bits
     - Range
   * - Pixel ``p``
     - unsigned integer
     - 12
     - 0 to 4095
   * - Luma ``Y``
     - U12.4
     - 16
     - 0 to 65520
   * - Ratio
     - U3.13
     - 16
     - 0 to 65535, saturated at 8 - 2^-13
   * - Coefficient
     - signed, 256 is unity
     - 10
     - -512 to 511
   * - Step ``XSTEP``, ``YSTEP``
     - U3.12
     - 15
     - 4096 (1.0) to 16384 (4.0)
   * - Start ``XSTART``, ``YSTART``
     - U2.12
     - 14
     - 0 to 16383
   * - Output position ``U``, ``V``
     - U12.12
     - 24
     - inside the input, checked when a context is enabled
   * - Filter phase
     - unsigned integer
     - 4
     - 16 phases

Algorithm
=========

This section defines the output bit for bit. The reference model computes exactly this on the
frame after padding (see Port and register interface, Frames). ``W`` and ``H`` are the input width
and height in pixels, ``OW`` and ``OH`` the output width and height, and ``p[y][x]`` the input pixel
in row ``y`` and column ``x``. Right shifts are arithmetic, and ``//`` is integer division.

Colour order
------------

The 2-bit ``CFA`` field of the context gives the colour of each site from its row and column
parity. The output mosaic uses the same order, so output site ``(m, n)`` has the colour of input
site parity ``(m % 2, n % 2)``.

.. list-table::
   :header-rows: 1

   * - CFA
     - Name
     - (0,0)
     - (0,1)
     - (1,0)
     - (1,1)
   * - 0
     - RGGB
     - R
     - G
     - G
     - B
   * - 1
     - GRBG
     - G
     - R
     - B
     - G
   * - 2
     - GBRG
     - G
     - B
     - R
     - G
   * - 3
     - BGGR
     - B
     - G
     - G
     - R

Mirroring
---------

An index ``r`` outside ``0 .. N-1`` is mirrored about the edge sample, with ``N = H`` for rows and
``N = W`` for columns. No filter reaches more than three samples past an edge.

::

   mirror(r) = -r            if r < 0
               2(N-1) - r    if r > N-1
               r             otherwise

Luma
----

::

   b = (1, 4, 6, 4, 1)
   s = sum over i, j = 0..4 of  b[i] * b[j] * p[mirror(y+i-2)][mirror(x+j-2)]
   Y[y][x] = (s + 8) >> 4

Pixel ratio
-----------

The reciprocal of ``Y`` comes from a 64-entry seed table and one Newton step. A ratio is 0 when
``Y`` is 0, which happens only when ``p`` is 0.

::

   S[i] = ((2^24 // (129 + 2i)) + 1) >> 1        i = 0..63, S[0] = 65028, S[63] = 32897

   e  = position of the leading one of Y          0..15
   M  = Y << (15 - e)                             0x8000..0xFFFF
   X0 = S[(M >> 9) & 63]
   D  = (M * X0) >> 15
   E  = 2^17 - D                                  always 65030..66044
   X1 = (X0 * E) >> 16                            at most 65532
   P  = p * X1                                    28 bits

   R  = P << 1                                    if e = 0
        P                                         if e = 1
        (P + (1 << (e-2))) >> (e-1)               if e >= 2
   ratio = min(R, 65535)

``X1`` lies within 7.3e-5 (relative) of ``2^31 / M``. An isolated pixel of 1 on black gives
``Y = 2`` and a ratio of 65532, just under 8.0. The exact ratio there is 8.0, which U3.13 cannot
hold, so the saturation stays in the definition.

Quad ratios
-----------

Quad ``(qy, qx)`` covers rows ``2qy`` and ``2qy+1`` and columns ``2qx`` and ``2qx+1``. Its R ratio
is the ratio of its R site and its B ratio that of its B site. Its G ratio averages the two green
sites.

::

   Q_G = (ratio(G1) + ratio(G2) + 1) >> 1

Output positions
----------------

::

   V_m = YSTART + m * YSTEP      m = 0..OH-1
   U_n = XSTART + n * XSTEP      n = 0..OW-1
   i = V_m >> 12                 vph = (V_m >> 8) & 15
   j = U_n >> 12                 hph = (U_n >> 8) & 15

Luma filters
------------

The vertical filter uses input rows ``i-1`` to ``i+2`` and the vertical table ``VC``. The
horizontal filter uses ``N = H_TAPS`` columns around ``j`` and the horizontal table ``HC``.

::

   VL[x] = clamp( (sum over k = 0..3 of VC[vph][k] * Y[mirror(i-1+k)][x] + 128) >> 8 )

   A  = (N - 1) // 2
   SL = clamp( (sum over k = 0..N-1 of HC[hph][k] * VL[mirror(j-A+k)] + 128) >> 8 )

   clamp(z) = min(max(z, 0), 65535)

Ratio filters
-------------

Ratios sit on the odd row and column of their quad, so the quad position of an output is
``(V_m - 1) / 2`` rows and ``(U_n - 1) / 2`` columns. The two taps are blended vertically first,
then horizontally. ``k`` is the colour of output site ``(m, n)``, and a primed index is clamped to
the quads that exist (``0 .. H/2-1`` for rows, ``0 .. W/2-1`` for columns).

::

   a  = (V_m - 4096) >> 13       tv = ((V_m - 4096) >> 9) & 15       a may be -1
   c  = (U_n - 4096) >> 13       th = ((U_n - 4096) >> 9) & 15       c may be -1

   RV[cc] = ((16 - tv) * Q_k[a'][cc] + tv * Q_k[(a+1)'][cc] + 8) >> 4     for cc = c', (c+1)'
   RH     = ((16 - th) * RV[c'] + th * RV[(c+1)'] + 8) >> 4

Because every output lies inside the input, a clamped far tap always has weight 0. At the top and
left edges both taps fall on quad 0.

Recombine
---------

::

   out[m][n] = min(4095, (SL * RH + 65536) >> 17)

Default coefficients
--------------------

After reset both the pending and the active tables hold bilinear coefficients.

::

   VC[f] = (0, 256 - 16f, 16f, 0)
   HC[f][k] = 256 - 16f   at k = A
              16f         at k = A + 1
              0           elsewhere

Passes and line stores
======================

The frame is processed in passes. In pass ``L`` input row ``L+2`` arrives and luma row ``L`` is
made. Passes run from ``L = -2`` to ``last_pass = max(H-3, floor(V_last) + 2)``, where ``V_last`` is
the position of the last output row. Output row ``m`` is made in pass ``floor(V_m) + 2``, which
holds all four of its vertical luma taps (rows ``L-3`` to ``L``) and both of its ratio rows.

Passes after ``H-3`` are flush passes. They take no input, and the sequencer issues their beats
against output-queue credit alone while the input is held off. Flush passes suppress only the raw
writes. They still make luma rows ``H-2`` and ``H-1``, write them to the luma store and write quad
rows on the normal schedule, because the last output rows need them. Their windows and taps reach
rows beyond ``H-1`` through mirrored read addresses. There are at most four flush passes, because
``V_last <= H-1``.

Stores
------

Every macro is a ``fakeram_256x128`` behind ``bsc_sram_256x128``. Read data is valid only in the
cycle after the read and the macro does not hold it, so it is captured in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 9 41 40

   * - Store
     - Macros
     - Word
     - Rotation
   * - raw
     - 4
     - beats ``4w .. 4w+3`` (8 pixels, 96 bits, bits 127:96 written 0). Beat ``4w+k`` is at bits
       ``24k+23 : 24k``.
     - Input row ``r`` is in macro ``r % 4``. The store holds rows ``L-2 .. L+1``, and row ``L+2``
       overwrites row ``L-2`` word by word after each word is read.
   * - luma
     - 3
     - 8 luma values of beats ``4w .. 4w+3``
     - Luma row ``r`` is in macro ``r % 3``. The store holds rows ``L-3 .. L-1``, and row ``L``
       overwrites row ``L-3`` word by word after each word is read.
   * - ratio
     - 2
     - quads ``2k`` (bits 47:0) and ``2k+1`` (bits 95:48), each ``{B, G, R}`` with R at the low
       16 bits
     - One quad row. Word ``k`` is in macro ``k % 2`` at address ``k >> 1``. The store holds quad
       row ``q-1``, and quad row ``q`` overwrites it in the even pass.

Quad row ``q`` (rows ``2q`` and ``2q+1``) is complete in pass ``2q+1`` and still complete in pass
``2q+2``. The ratio unit evaluates it live in both passes and writes it in the second. The output
rows of both passes therefore blend quad row ``q-1`` from the store with quad row ``q`` live. In pass
2 quad row -1 does not exist, and quad row 0 serves both taps (``top_edge``). The store budget of
three luma rows and one ratio row fixes the half-pixel offset of the ratios against luma, and the
reference model carries the same offset.

Pass fields
-----------

The sequencer presents these fields with every beat. They are constant within a pass and are
computed for the next pass during the current one.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Field
     - Bits
     - Value
   * - ``pass_row``
     - 13
     - ``L``, signed
   * - ``pass_live``
     - 1
     - the pass takes input row ``L+2`` (``L+2 <= H-1``)
   * - ``raw_src[k]``
     - 5 x 3
     - source of window row ``k`` (row ``mirror(L-2+k)``): raw macro 0 to 3, or 4 for the live
       pixels of row ``L+2``
   * - ``raw_wr_macro``
     - 2
     - ``(L+2) % 4``
   * - ``luma_make``
     - 1
     - ``0 <= L <= H-1``. Luma row ``L`` is real and is written.
   * - ``luma_wr_macro``
     - 2
     - ``L % 3``
   * - ``luma_src[k]``
     - 4 x 2
     - source of vertical tap ``k`` (row ``mirror(L-3+k)``): luma macro 0 to 2, or 3 for the live
       row ``L``
   * - ``quad_src[r]``
     - 2 x 2
     - luma source of the quad's even and odd row, coded as ``luma_src``. The rows are ``L-1`` and
       ``L`` in an odd pass and ``L-2`` and ``L-1`` in an even pass.
   * - ``quad_win[r]``
     - 2 x 3
     - window row (0 to 4) of the quad's even and odd raw row
   * - ``ratio_we``
     - 1
     - ``L`` even and ``2 <= L <= H``. Quad row ``(L-2)/2`` is written.
   * - ``top_edge``
     - 1
     - ``L = 2``. Both ratio taps take the live quad row.
   * - ``out_row``
     - 1
     - the pass makes output row ``m`` (``floor(V_m) + 2 = L``, ``m < OH``)
   * - ``out_vph``, ``out_tv``
     - 4, 4
     - ``vph`` and ``tv`` of row ``m``
   * - ``out_parity``, ``out_first``, ``out_last``
     - 1, 1, 1
     - ``m % 2``, ``m = 0``, ``m = OH-1``

The frame fields (``W``, ``H``, ``OW``, ``OH``, steps, starts, ``CFA`` and tag) come from the active
context and stay stable while the frame is in flight.

Timing contract
===============

Nothing after the sequencer stalls. Every unit works at a fixed offset from the cycle ``I(b)`` in
which the sequencer issues beat ``b``, and each stage loads on its own valid bit. The last beat of a
line is followed by a virtual slot at ``I(last)+1``. It has no hardware beat, and the units derive it
from the ``last`` flag.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Cycle
     - Event
   * - ``I(b)``
     - The sequencer presents beat ``b`` (valid, column, first, last, 24 live pixels that are 0 in
       flush and padding) with the pass fields. When ``b % 4 = 3`` all four raw macros are read
       at word ``b/4 + 1``. The last beat of a line reads word 0 with the next pass's mapping.
   * - ``I(b)+1`` (S1)
     - The window shifts in beat ``b``, using the word registers' old content. The raw read data
       is captured at the end of this cycle. For ``b = 4w+3`` the live row's word ``w`` is
       written.
   * - ``I(b)+2``, ``I(b)+3``
     - The two luma estimator stages compute the luma of beat ``b-1`` (5x5 over beats ``b-2 .. b``).
       The virtual slot computes the last beat with mirrored columns while the next line's beat 0
       is already in the window.
   * - ``Lambda(b) = I(b+1)+4``
     - The luma of beat ``b``, the four vertical taps and the quad inputs of quad column ``b`` are
       presented. For the last beat ``Lambda(b) = I(b)+5``. Beats issued in consecutive cycles
       give consecutive Lambda cycles, also across the line turn.
   * - ``Rho(b) = Lambda(b)+8``
     - The quad ratios of quad column ``b`` are presented after eight stages: leading one and
       normalize 1, seed tables 1, Newton 3, pixel product 2, average and round 1.

The ratio unit takes its quad inputs at ``Lambda(b)`` in every pass. In an odd pass the quad's odd
row is the live luma and its even row comes from the luma store. In an even pass both rows come
from the store. The store reads are timed so that stored luma arrives in the same slot as live luma
would, and the lanes see exactly one quad column per slot across every line turn.

The back end starts at ``Lambda(b)`` for the vertical luma filter and at ``Rho(b)`` for the ratio
vertical blend. The horizontal window, two output lanes, recombine and the output packer follow.
``BACK_LATENCY`` in ``bsc_pkg`` is the number of cycles from ``Lambda(b)`` to the queue write of the
outputs due in slot ``b``. The back end drains the line end one slot after the last slot.

SRAM schedule
-------------

Each macro has one port, so a read and a write in the same cycle would lose one of them. The slots
below keep them apart.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Store
     - Read
     - Write
   * - raw
     - word ``w+1`` at ``I(4w+3)``, captured at the end of ``I(4w+3)+1``
     - word ``w`` of row ``L+2`` at ``I(4w+3)+1``
   * - luma
     - word ``w`` at ``I(4w)+3``, captured at the end of ``Lambda(4w-1)``, after its last use
     - word ``w`` of row ``L`` at ``Lambda(4w+3)+1`` through the pending-write register
   * - ratio
     - word ``k`` of quad row ``q-1`` at ``Lambda(2k-1)+7``, captured at the end of ``Rho(2k-1)``
     - word ``k`` of quad row ``q`` at ``Rho(2k+1)``, even passes only

Raw reads are issued only in cycles ``I(b)`` with ``b % 4 = 3``, and each write follows such a
read by one cycle. The next read slot is at least four beats later, so a raw read and write never
meet.

A ratio macro holds every other word. The reads of its words ``k`` and ``k+2`` fall at or before
``Rho(2k+1)-3`` and at or after ``Rho(2k+1)+1``, so they never meet the write of word ``k``. After
each odd quad column ``b`` the store reads word ``(b+1)/2`` modulo ``W/4``, and the last column of
a line reads word 0 for the next line.

The luma store can see a read and a write together at a line turn. This happens when the next
line starts three cycles after the last beat, because the last beat's Lambda slot is one cycle
late. The write then waits in a one-entry pending-write register, and reads have priority. Luma
writes are at least four cycles apart and reads also, so a write waits one cycle at most. The raw
and ratio stores carry assertions that no read meets a write.

Latency of the worst pair
-------------------------

The latency is counted at full rate from the cycle in which a raw word's read is issued to the
cycle in which the ratio word holding its quad is written. In the even pass, which writes the quad
row, both luma rows of the quad come from the store, so the chain contains no luma store stage of
its own. The worst pair is the last pair of a raw word, beat ``4w+3``, whose quad ``4w+3`` is also
the second quad of ratio word ``2w+1``. Its word is read at ``t = I(4w-1)``.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Step
     - Cycles
     - Ends at
   * - Read issued
     - 1
     - ``t+1``
   * - Read data captured into the word registers
     - 1
     - ``t+2``
   * - Pairs ``4w`` to ``4w+2`` shift into the window first
     - 3
     - ``t+5``
   * - Pair ``4w+3`` shifts into the window (S1)
     - 1
     - ``t+6``
   * - Pair ``4w+4`` shifts in for the 5x5 look-ahead
     - 1
     - ``t+7``
   * - Luma estimator stages
     - 2
     - ``t+9 = Lambda(4w+3)``
   * - Ratio unit stages
     - 8
     - ``t+17 = Rho(4w+3)``
   * - Ratio word written in cycle ``Rho(4w+3)``
     - 0
     - ``t+17``

The worst pair takes 17 cycles against the limit of 18, which leaves 1 spare, and the latency
check measured the same 17 in run 15. The seed stage of the lane was split in two after the first
placement (run 2), where leading one, normalize and tables in one cycle missed the period by
237 ps. The lane arithmetic may take one more stage at most. With input gaps every stage waits on
its valid bit, and the raw and ratio rows stay aligned.

Credit and output queue
=======================

The sequencer issues a beat only when the output queue has room for every output that the beats in
flight can still produce. Each issued beat reserves one queue entry (one output beat). The last
beat of a line reserves three, for its own slot, the virtual slot and the back end's drain slot.
The drain of the last beat reaches the queue at ``I(last) + 5 + 1 + BACK_LATENCY``, so a reservation
is released ``OUT_RELEASE = BACK_LATENCY + 6`` cycles after the issue. A beat is issued only while
``QUEUE_DEPTH - queue_count - reserved >= 3``. The pipeline is empty when nothing is reserved.

``QUEUE_DEPTH`` is the smallest depth that never holds off the input at full rate with
``pix_out_ready`` high. It must cover the reservations of ``OUT_RELEASE`` cycles of issue at the
shortest line (16 pixels, a line end every eight beats), the entries waiting in the queue, and the
margin of 3 in the issue test. ``BACK_LATENCY`` is 17, so ``OUT_RELEASE`` is 23 and a reservation
is held for 24 cycles. Over 24 cycles of full-rate issue on 16-pixel lines there are three line
ends, so at most 24 + 2 x 3 = 30 entries are reserved. With ``pix_out_ready`` high the queue holds
at most one beat, and the issue test keeps 3 free, so ``QUEUE_DEPTH`` is 34. At ``H_TAPS`` = 6
the second drain slot of a line can be written one cycle after the reservation that covers it has
been released, so the queue then has one spare entry that it reports as full.

Because the pipeline drains by itself, a stopped stream still delivers its last rows, and the last
rows of a frame leave without waiting for the next frame. The next start-of-frame beat is taken,
and its context loaded, only when the pipeline is empty.

Throughput
==========

Within a frame the block takes one beat (2 pixels) in every cycle while the output is ready. Line
turns cost no cycle. Each horizontal window (the 5x5 luma, the horizontal scaler and the ratio
2-tap) builds its mirrored edge columns, where column ``-k`` reads ``+k``, with selects driven by the
column count. The end of line ``N`` then drains in the slots that the first beats of line ``N+1``
leave empty. Scaling is downward only, so each pass makes at most one output row and at most two
output pixels leave per cycle. The input is held off only by the flush passes at the end of a
frame, while a start-of-frame beat waits for the pipeline to empty, during padding, and when the
output queue has no credit. The figure and how it is measured are given in the Port and register
interface, Pixel stream.

Clocking and resets
===================

The two clocks are asynchronous. Their SDC names equal the ports.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` (``scan_en`` = 0)
     - ``shift`` (``scan_en`` = 1)
     - Domain
   * - ``clk_pix``
     - 1.000 ns
     - 10.000 ns
     - all processing, registers, chains 0 to 6
   * - ``clk_cfg``
     - 4.000 ns
     - 10.000 ns
     - register port side of ``bsc_cfg_cdc``, chain 7

The only crossings are the register port handshake and the reset inputs. The request and the
answer each cross through a two-flop synchronizer, and the captured address, write data and read
data stay stable while their request or answer is raised. Every crossing path has a
``set_max_delay -ignore_clock_latency`` of at most 1.0 ns and ``set_false_path -hold``. The bound is
one ``clk_pix`` period, so the held data settles before the synchronized level arrives. No clock
groups are used.

Both resets are active low. Each is asserted asynchronously at its pin and released synchronously
through ``bsc_reset_sync`` in its own domain. Datapath registers have no reset. A register with a
reset carries the reset in its load enable or stays ungated, because a closed clock gate would
hide the reset edge. The RTL writes this as ``if (rst || en) q <= rst ? '0 : d;``, which synthesis
maps to enable flops before clock gating. The minimum reset lengths and the outcome of each reset
alone are given in the Port and register interface, Resets.

Timing margins
--------------

The hold repair after the clock tree and in the ECO buffers every endpoint that meets hold by less
than 10 ps, at FF and at SS. The 10 ps cover the difference between the block timed alone and flat
timing at the top level. The SRAM macro has one Liberty view for every corner, so its delays and
checks are derated by 10% each way instead of the 5% of the other cells. Of the 80 ps skew limit,
60 ps may be used after the tree's last legalisation on placement estimates, which leaves 20 ps
for routing.

Data slew is repaired in the ECO on the routed and extracted block against 288 ps, 10% under the
0.32 ns limit. A driver whose own output is slow is upsized. Where the wire makes the slew (the
worst load reads more than twice the driver's own slew), the loads are split by location into
groups of at most 16, each behind a BUFx4 at its group's centre, and the next ECO round judges
the new nets on their own extracted wires. In run 16 this split three select nets near the pixel
output into 21 groups and left no pin over the limit.

Setup is repaired after the clock tree with a margin of 30 ps, because run 12 lost 35.6 ps from
placement estimates to the global routes (-45.7 to -81.3 ps). The repair on the global routes
aims at 0, because the same run's routed block read 3.5 ps better than its global routes (-37.5
to -34.0 ps). Hold is repaired on the global routes as well, with the same 10 ps, because hold at
FF fell from +4.3 to -21.2 ps there on a few SRAM read paths.

Clock gating
------------

There is one level of clock gating. Every register loads on an enable (a stage valid bit or a write
strobe), and Yosys ``clockgate`` gives each enable one ICG (``bsc_clock_gate``). Each unit registers
its own copy of the stage valid bits it uses, so the gates are local to their unit and their enable
nets stay short. Only synchronizer stages and the few flops that must sample every cycle stay
ungated. The padding step below balances them against one ICG delay.

The tree is built in four steps, so that every gated branch has the same depth by construction
and little is left to padding.

#. After placement, every ICG that drives more than 24 registers, or whose registers spread over
   more than 40 µm (width and height of their box together), is cut into groups of at most 24
   registers by halving along the longer side of the box. Each group gets a copy of its ICG at the
   centre of the group, on the same clock, enable and test enable nets, and the registers hang
   directly on the copy's output with no buffer. An ICG that is not cut moves to the centre of
   its registers too, since the placer puts it beside its enable logic (in run 14 one stood 25 µm
   from its 24 registers and read 68 ps of clock-pin slew at TT). Every ICG is LVT and sized by
   its register count (ICGx1 up to 8, ICGx2 up to 16, ICGx3 up to 24). On run 12's placement
   this gave 976 groups from 364 ICGs. On run 15's placement 177 ICGs were cut, which added 604
   copies and gave 966 groups.
#. The tree builder builds one tree for each clock root, to the ICG clock pins and the few
   ungated registers, with its sinks clustered ten to a leaf buffer within 40 µm and the wires
   estimated on M5, the layer that the tree is routed on. Its own insertion-delay model is off,
   because the gated branches are now alike.
#. Each ICG steps up or down its ladder of LVT sizes (ICGx1 to ICGx5), never below the size its
   register count asks for, towards the median of the groups' latest register arrival at SS. An
   ICG also steps up, whatever its arrival, while the estimated slew at its registers exceeds
   70 ps at SS, and steps down only below 35 ps. On run 13 no gate under 70 ps on the estimates
   read more than 55 ps at TT after routing, against sign-off's 60 ps. In run 15 the worst
   clock-pin slew at TT was 52.8 ps on the final layout (``signoff`` clocks).
   Groups that still end more than 30 ps ahead of the tree's latest register get a chain of
   BUFx2 LVT buffers up to that point. Where the ICG drives only registers, the chain sits
   between the ICG and its registers and ends in a BUFx6f that drives them from their centre,
   so that it toggles only while the gate is open. In run 14, 782 of the 786 groups padded in
   the first round took their chain behind the gate, and idle power fell from 18.8% to 10.6% of
   full load.
#. Each SRAM clock pin gets its own BUFx8 from the ungated tree net whose arrival, plus the
   buffer's timed delay, comes nearest 40 ps ahead of the mean register arrival, but no more
   than 50 ps ahead of the latest register, so that the pins stay inside the skew window. Every
   pick is timed, and the buffer keeps the best one, counting lateness in full and lead at a
   quarter, since BUFx2 padding ahead of the buffer can delay a pin but not advance it. Each
   pin's own target is later by 0.39 ps for each µm from its buffer to the pin, because the
   placement estimate of those wires is too slow. From the tree to the final layout of run 14 the
   SRAM clock pins came earlier than the registers by that much more for each µm of their
   buffers' wires (8 to 93 µm). Padding ahead of a buffer goes in one BUFx2 at a time, each
   timed, until the pin is within 8 ps of its target.

Every tree cell (ICG, tree buffer, padding buffer, SRAM clock buffer) goes to the nearest free
site of a row when it is made, and is fixed there, so that the detailed placer moves logic cells
around it and no legalisation moves it after it has been timed. Each step reports how far its
cells stand from the point asked, and each legalisation how far tree cells moved. The skew check
runs on the repaired tree with placement estimates, at SS, TT and FF, against 60 ps, and on the
final layout against 80 ps. The tree gave the results below, each taken from the record of its
run (runs, Run 13, Run 14 and Run 15).

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 16 20 18

   * - Placement
     - Padding buffers
     - Registers at SS on the repaired tree
     - SRAM clock pins at SS
     - Skew on placement estimates (SS, TT, FF)
     - Skew on the final layout
   * - run 12 (record of run 13)
     - 569
     - 327.2 to 378.8 ps (mean 346.1 ps)
     -
     - 53.0, 46.5 and 50.6 ps
     -
   * - run 14
     -
     - 347.0 to 395.1 ps (mean 370.5 ps)
     - 335.0 to 361.8 ps
     - 60.1 ps at SS, 0.1 ps over the budget
     - 81.1 ps at SS, over the 80 ps limit
   * - run 15, timing-driven
     - 790
     - 325.9 to 375.6 ps (mean 343.9 ps)
     - 332.6 to 354.8 ps
     - 49.8, 43.0 and 39.8 ps
     - 62.9, 56.3 and 52.3 ps

On run 12's placement no tree cell moved more than 1.64 µm, and in run 15 no tree cell moved in
either legalisation. In run 15 the SRAM clock pins stayed inside the registers' spread on the
final layout.

A second gating level would put gated flops two ICG delays (about 130 ps at SS) behind ungated
port registers, beyond the skew limit. Skew over every ``clk_pix`` sink, SRAM clock pins included,
stays within 80 ps at every corner. The port registers stay within sign-off's 50 ps of the mean.
The SRAM clock pins are placed early in the skew window, which absorbs most of the macros' 50 ps
hold time.

Scan
====

Full scan uses ASAP7 SDFH flops. An odb script swaps them in and stitches the chains, because
``scan_replace`` fails on this kit. There are eight chains. Chains 0 to 6 are on ``clk_pix`` and
take seven strips of equal flop count from west to east. Chain 7 is a short chain on ``clk_cfg``.
No chain crosses a clock, so no lockup latch is needed. Once the clock tree is built, each chain is
ordered leaf by leaf on it, which took the hold buffers of the tree's repair from 10,838 in run 11
to 4,629 in run 12. The tree's repair in run 15 inserted 2,045. The test enables of the ICGs take
``scan_en``. Every flop is on a chain but six. The first stages of the two register port
synchronizers sample on every edge of their own, ungated clock. They keep plain flops and stay
off the chains, so no chain ends on one. The two stages of each reset synchronizer are
asynchronous-reset flops without a scan twin and stay off too. The copies of the register access
into ``clk_pix`` also load from ``clk_cfg`` registers, but through a clock gate that opens only
while their source holds, so they are scan flops like any other. Shift runs at 100 MHz on both
clocks. The scan ports are in the RTL from the
start, and ``scan_out`` is tied low until the chains are stitched.

Floorplan
=========

Sizing
------

The core is sized at 48% utilization, counting standard-cell and macro area over the core area,
on the scan-swapped netlist at floorplan. An SDFHx1 is 0.073 µm² larger than a DFFHQNx1 (0.3645
against 0.2916 µm²), so the swap is counted before the core is sized. The core height is a whole
number of row pairs (0.54 µm), so that every row has both rails, and the width is a whole number
of sites (0.054 µm). The die adds a margin of 2.16 µm on every side of the core.

.. list-table::
   :header-rows: 1
   :widths: 24 18 29 29

   * - Item
     - First estimate
     - Frozen netlist, run 11
     - Current netlist, run 15
   * - Standard cells after synthesis
     - 9,100 µm²
     - 10,055.5 µm²
     - 9,841.5 µm²
   * - Scan swap
     - not counted
     - 905.6 µm² (12,422 flops)
     - 909.1 µm² (12,471 flops, run 21)
   * - Nine macros of 16.72 x 84 µm
     - 12,640 µm²
     - 12,640.3 µm²
     - 12,640.3 µm²
   * - Core area at 48%
     - 45,290 µm²
     - 49,169.6 µm²
     -
   * - Core
     - about 269 x 168 µm at 1.6:1
     - 280.152 x 175.500 µm (1.596:1, 48.00%), sized from this netlist
     - 281.664 x 174.420 µm (49,127.8 µm², 47.61%), the fixed outline
   * - Die
     -
     - 284.472 x 179.820 µm (1.582:1, 51,153.8 µm²)
     - 285.984 x 178.740 µm (1.6000:1, 51,116.8 µm²)

The run 15 figures come from its floorplan, its utilization check and its final DEF. Up to run 12
the floorplan sized the core from each netlist. The outline is now fixed at RTL freeze, as a die
of 1.6:1 within one row pair with nearly the area of run 11's, the long side west to east. The
floorplan takes it as fixed figures (``CORE_WIDTH``, ``CORE_HEIGHT``, ``CORE_MARGIN``) instead of
sizing the core again. The frozen netlist fills this core to 48.04% (23,601.4 of 49,127.8 µm²).
The window select change after freeze took 214 µm² of cells off, so run 15 fills it to 47.61%,
and the utilization check allows half a point either side of 48% for that reason. The die is the
boundary that the LEF abstract gives. Sign-off reads its area as ``die_area_um2``, which must stay
between 50,900 and 51,160 µm².

Macro row
---------

The nine macros stand in one row along the south core edge in data-flow order. A
``fakeram_256x128`` has all its pins on one long edge on M4, on the west side in R0. The macros
pair up with their pin edges facing a shared channel of standard-cell rows, and neighbouring pairs
abut back to back. The orientations therefore alternate, starting with MY at the west end. Ratio 1
has a channel of its own on its east side. Each macro keeps a halo of 1.08 µm.

.. list-table::
   :header-rows: 1

   * - West to east
     - Macro
     - Orientation
     - Pins face
   * - 1
     - raw 0
     - MY
     - channel 1
   * - 2
     - raw 1
     - R0
     - channel 1
   * - 3
     - raw 2
     - MY
     - channel 2
   * - 4
     - raw 3
     - R0
     - channel 2
   * - 5
     - luma 0
     - MY
     - channel 3
   * - 6
     - luma 1
     - R0
     - channel 3
   * - 7
     - luma 2
     - MY
     - channel 4
   * - 8
     - ratio 0
     - R0
     - channel 4
   * - 9
     - ratio 1
     - MY
     - channel 5

Each channel holds the read capture registers of its two macros and room for their hold buffers.
The capture registers are up to 2 x 128 scan flops of 0.365 µm² (93 µm²), and five hold buffers of
0.073 µm² on each of the 2 x 138 macro inputs take 101 µm². At 40% fill over the 84 µm macro
height these 194 µm² need 5.8 µm of rows. The channel is 12 µm wide, and the rest is left for the
pin escape of the 2 x 267 macro pins on M2 to M4 and for the repair buffers.

The row is therefore 150.48 µm of macros and five channels of 12 µm, 210.48 µm long. In the
fixed outline it runs from x = 2.16 to 212.64 µm (run 15's floorplan), which leaves an east
region 281.664 - 210.48 = 71.2 µm wide beside the row. The logic band above the row is
174.42 - 84 - 1.08 = 89.3 µm high.

Logic band and pins
-------------------

The logic band above the macro row follows the data flow from west to east. Control sits at the
north edge centre under the register port, from where it feeds the coefficient tables to both
luma scalers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Units
   * - over raw 0 to 3
     - pixel in (at the west edge), sequencer, raw window and luma estimator
   * - over luma 0 to 2
     - ratio unit and vertical scaler
   * - over ratio 0 and 1
     - ratio scaler and horizontal scaler
   * - east of the macro row
     - recombine and pixel out
   * - north edge centre
     - control and the register port crossing

.. list-table::
   :header-rows: 1
   :widths: 10 28 8 8 46

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - West
     - pixel in
     - 31
     - M4
     - beside the logic band, from the macro halo to 1 µm below the core top
   * - East
     - pixel out
     - 31
     - M4
     - beside the macro row, over its 84 µm height
   * - North
     - register port, clocks and resets
     - 79
     - M5
     - within 40 µm of the die centre line, over control
   * - South
     - scan
     - 17
     - M5
     - from 2 µm east of the last macro to 1 µm inside the core's east edge

The macros block M1 to M4 only, so M5 to M7 cross them. M7 is vertical in this kit. The long
west-to-east data runs therefore use M6 and M4, and M7 carries north-south runs and the supply
straps.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Layer
     - Direction
     - Grid
   * - M1, M2
     - horizontal
     - standard-cell rails along the rows, 0.018 µm
   * - M5
     - vertical
     - straps of 0.12 µm on a 5.4 µm pitch, which also reach the macros' M4 supply pins
   * - M6
     - horizontal
     - straps of 0.288 µm on a 5.4 µm pitch
   * - M7
     - vertical
     - one VDD and one VSS strap of 0.544 µm in every 30 µm, fed at M7 points 30 µm apart

The top level feeds VDD and VSS at M7 points on a 30 µm pitch, and sign-off's ``power.sources``
places them the same way. M7 has a 64 nm pitch, so each 30 µm period holds about 468 tracks. The
two straps of a period may block at most 140 of them (30%), which is about 9 µm of blocked width
for the pair. Two straps of 0.544 µm block far less than that, and run 15 measured 4.85% of the M7
tracks under the grid (8.56% of M5 and 16.03% of M6, ``make check-grid-share``). The Power grid
hand-off table gives the share of every layer and the IR drop of each rail.

Static IR drop is at most 3% of the supply on each rail (VDD drop and VSS rise). It is analysed at
the workload's power with 3 mW added to each of the nine SRAMs, 27 mW in all. Sign-off adds the
3 mW on top of the macro's Liberty power, which makes the check harder than required.

Metal stack
===========

The chip drops M8 and M9 for mask cost, so signals and the grid share M1 to M7. A script builds the
reduced stack at build time from the installed kit. It removes M8, M9 and their vias from the
technology LEF, the routing layer list and the RC set-up, and changes nothing else, so the kit's
DRC and LVS decks apply as they are. It writes into the build folder, and the sign-off
configuration points ``platform.lef`` at the reduced LEF. Sign-off's IR check takes the reduced
LEF's layers with the kit's resistances.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Use
   * - M1 to M3
     - alternating, M1 vertical
     - 36 nm
     - cell pins and local routing
   * - M4
     - horizontal
     - 48 nm
     - macro pins and west-to-east runs
   * - M5
     - vertical
     - 48 nm
     - north-south runs and straps
   * - M6
     - horizontal
     - 64 nm
     - long west-to-east runs and straps
   * - M7
     - vertical
     - 64 nm
     - north-south runs and straps

Verification
============

The Python reference model (``model/``) computes the algorithm above bit for bit, and its generator
``model/make_cases.py`` writes each test's command and expected files into ``tests/cases/``. The
self-checking testbench ``tb/rainstorm_bsc_tb.sv`` plays test ``NAME`` from ``NAME.cmd``, checks the
output against ``NAME.exp`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. It takes ``+test=NAME``,
``+seed=N`` where it randomizes, and ``+period_ns`` from sign-off, with ``clk_cfg`` at four times
the ``clk_pix`` period. The twelve tests take under 40 s together on RTL in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - Content
   * - ``workload``
     - Camera 0, 2,048 x 16 at 1:1, output always ready and no input gaps. It prints
       ``FIGURE input_pixels_per_cycle`` and marks the active and idle windows for power.
   * - ``scale``
     - Cameras 0 to 3 back to back with different contexts (1:2, 1:4, non-integer steps on both
       axes, y start 0 and 0.5), non-default coefficients, each frame following another camera
   * - ``one_frame``
     - A stream that ends after one frame. Every output and the last end-of-line must leave.
   * - ``backpressure``
     - Random output backpressure with long stalls and random input gaps, including two-cycle
       gaps at line turns
   * - ``registers``
     - Context and coefficient writes during frames, locked and invalid writes, a commit during a
       frame, refused coefficient writes, reads of status, flags, counts and unused addresses
   * - ``malformed``
     - Short and long lines, early start of frame, stray beats, tags 6 and 7, a disabled camera,
       then a good frame
   * - ``saturation``
     - Isolated pixels of 1, 2, 3 and 4095 on black, full white and clipping
   * - ``short_lines``
     - 16-pixel lines, up to the largest height of 4,094 rows. The bench fails if
       ``pix_in_ready`` is low while a beat of a frame's rows is offered and the output is ready.
   * - ``pix_reset``
     - Pixel reset alone in mid-frame traffic, then a register access and a frame in the first
       cycle after it ends
   * - ``cfg_reset``
     - Configuration reset alone in each cycle of a register transfer, then an access in the first
       cycle after it ends, with pixel traffic checked unaffected
   * - ``xfer_reset``
     - Pixel reset in each cycle of a register transfer
   * - ``min_reset``
     - Pixel, configuration and both resets at their minimum length from a random start state,
       then a checked frame

Sign-off is the installed ``signoff`` command, configured in ``signoff/``. It runs the bench on RTL
and netlists with coverage and mutants, equivalence, clock-domain crossings, timing in both modes
at SS and FF with extracted parasitics, port budgets, electrical rules, the layout checks, the
power grid and IR drop, DRC and LVS. The project's own scripts measure the rest:

- idle power ratio and gated-flop share, at the typical corner
- clock skew over every ``clk_pix`` sink, at SS and FF
- SLVT share
- grid track share per layer and IR drop per rail (the hand-off table)
- utilization and the floorplan and scan settings (in CI after global placement)
- the latency of the worst pair, which times the last pair of a raw word and the first quad of a
  ratio word
- a scan shift simulation through every chain
- a four-state Icarus run in which no control output is unknown after reset
- clock slew at every pin of the tree where the SDC limits it (the constraints set no clock-path
  slew limit, so this check is not written, and sign-off's own clock-pin slew limit applies)

The mutant check draws 30 mutants over all modules and 20 in control logic. Two survive the
bench in the current draw and a third survived an earlier one, and each was read against the
RTL. A stuck bit 3 of the sequencer's temporary window row
index changes nothing, because only the index's sign and its two low bits are used. The pending
quad of the ratio store loading in every cycle instead of on its own slot gives the same word,
because the quad ratios hold their value between slots. The horizontal scaler's left-edge select
forced high in a drain cycle changes nothing reachable at ``H_TAPS`` = 3, because the only output
of the new line in a drain cycle is its left-edge output. No test can show these three, and they
are listed here rather than tested.

The probe frames in ``registers``, ``scale`` and ``pix_reset`` use steps of 17/16, so every phase
of both axes is used, and three tables that hold every coefficient bit at both values. The
generator proves with the model, before it writes the cases, that every coefficient bit, every
entry's reset and every pending-to-active copy changes a checked output beat.

Each target that is not met yet stands in ``signoff/pending`` with its figure. The SRAM is the kit's
abstract ``fakeram_256x128`` model, so every figure that rests on its timing or power is an
estimate. Measured results are given in the README with their runs.

Leakage recovery in release 1.2
===============================

Release 1.2 lowers the leakage of release 1.1's standard cells. The block sits idle between frames
most of the time in a sealed, passively cooled controller, and the idle heat that matters is that
of the hot case, at the SS corner's 100 C, where the cells leak most. Cells that have timing room
take a slower threshold-voltage flavour. The change is a script (``eco/vt_swap.tcl``) on release
1.1's final database. The function, the ports and the registers are release 1.1's, and neither the
RTL nor the bench changes.

In this kit the three flavours of a cell have the same footprint, pins and metal and differ only in
their threshold-voltage implant layers. A swap therefore changes a cell's master and nothing else.

Swaps
-----

Data-path cells and flops may swap, one flavour at a time, from SLVT to LVT or from LVT to RVT.
The search runs in rounds, and a cell can go from SLVT to LVT in one round and on to RVT in a
later one. Each round ranks the candidates by leakage saved per picosecond of estimated delay lost,
swaps them together and times them. A cell's estimated loss is its delay times 18% (SLVT to LVT)
or 25% (LVT to RVT), and with a margin of 1.2 it must fit the cell's share of its path's room,
which is the path's slack above the guard in proportion to the cell's part of the path's delay
(the path taken as one ``clk_pix`` period less its slack), times 2 in the first round and doubled
in each later one. The cells behind any endpoint that then breaks the guard band are swapped back,
side loads of the path's nets too where no cell on the path was swapped, and the whole fan-in
cone of an endpoint that breaks three times. The search stops after six rounds, or once a round
saves less than 1% of release 1.1's leakage. The leakage targets below are a floor, not a stopping
point.

The clock network keeps its cells. It consists of the cells with an output in the propagated
clock network: the tree buffers, the root driver, the clock gates and the SRAM clock chain. The
SRAMs and the physical cells are not candidates. No cell is added, removed or moved, and no wire or
via changes.

The fillers are removed and placed again with the flow's filler list after the swaps, because
each flavour has its own fillers and a gap takes the implant of the cells beside it. Fillers have
no wires, and the metal stays as it is.

Guard band
----------

A swap stands only where timing keeps the guard band below. Timing uses release 1.1's extracted
parasitics, which stay exact because no wire changes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Check
     - Mode and corner
     - Rule
   * - Setup
     - ``func`` at SS
     - no endpoint falls below the lower of its release 1.1 slack and +10 ps
   * - Hold
     - ``func`` and ``shift`` at FF and SS
     - no endpoint falls below the lower of its release 1.1 slack and +10 ps
   * - Scan inputs
     - ``shift`` at FF and SS
     - each scan flop's scan input has a hold slack
   * - Slew
     - both modes at FF and SS
     - at most 288 ps at each load pin of a swapped cell, which is the 320 ps limit less the
       flow's 10% ECO slew margin
   * - Slew and capacitance
     - both modes at FF and SS
     - no new violation

The kit's clock gates carry a condition on their falling arc that blocks the clock while the test
enable is held at 1, as ``scan_en`` holds it in ``shift``. The swap reads the kit's libraries
through the project's corner library reader (``scripts/read_corner_libraries.tcl``), which
removes that condition as sign-off does. Without it no gated register, and none of the scan-input
paths, would be timed in ``shift``.

Paths to and from the SRAMs keep the same guard band. The swap reports their slack apart, because
it rests on the macro's typical-only view.

Leakage targets
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Target
     - Measured by
   * - Standard-cell leakage at TT
     - at most 65% of release 1.1's, by the formula below
     - sign-off's power check, as a goal of ``signoff/rainstorm_bsc_eco2.toml``
   * - Standard-cell leakage at SS
     - at most 65% of release 1.1's
     - ``make check-leakage`` against release 1.1's final database
   * - Cells added, removed or moved, nets routed again
     - 0
     - sign-off's frozen check against release 1.1's final database
   * - Cells resized
     - recorded, not bounded (each swap counts as one)
     - sign-off's frozen check
   * - Abstract (LEF)
     - equal to release 1.1's
     - ``make eco2-lef``

The project's leakage check (``scripts/checks/leakage.py``) takes each cell's leakage as the mean
of the state leakage values that the kit's Liberty gives for its master, since the kit's cells
carry no single leakage value. It sums them at SS, TT and FF by flavour (RVT, LVT and SLVT) and by
class (clock network, flops and other cells), and leaves out the SRAMs, taps and fillers.

Sign-off's power check gives its leakage figure at the typical corner, with each cell's states
weighted by the workload's state probabilities, and counts all leaf instances, the nine SRAMs
included. The macro's Liberty gives each SRAM 128.9 µW, 1.1601 mW for the nine, and no swap
changes them. Release 1.1's sign-off (run 19) gave 1.315577 mW, of which its standard cells leak
0.155477 mW. The goal takes the SRAMs out:

::

   (leakage_power_mw - 1.1601) / 0.155477 <= 0.65
