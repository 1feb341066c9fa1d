Firebrickle-IPE specification
=============================

Firebrickle-IPE is the VP9 inter-prediction engine of a streaming video
decoder. It takes each block's decoded parameters from the entropy decoder,
builds the block's motion vectors, fetches reference pixels over AXI4,
filters them with the VP9 eight-tap filters and sends the predicted pixels
to reconstruction. It is sized for 4K at 60 frames a second in Profile 0
(8-bit 4:2:0) and runs at 1.0 GHz on ASAP7. Ports, registers and memory
layouts are in the interface page; this page gives the behaviour, the
structure and the budgets.

The behaviour is that of the VP9 format. Where this page names a process,
it is the one of that name in the *VP9 Bitstream & Decoding Process
Specification* (version 0.6), section 6.4 (motion vector prediction) and
section 8.5 (prediction processes), restricted to 4:2:0 and 8 bits. The
formulas below restate what a bench needs, so the reference model can be
built from this page alone.

.. contents::
   :local:
   :depth: 1

Data flow
---------

Blocks flow through the units in order:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Work
   * - ``ipe_bp_in``
     - Accepts block parameter beats into a two-entry buffer and returns the
       high-precision flags
   * - ``ipe_mvp``
     - Builds each block's candidate list, returns the flags, forms the final
       vectors, records them in its context memories and queues a
       prediction job
   * - ``ipe_scale``
     - Cuts a job into prediction units and pieces and computes each
       piece's source window, start position and step for each reference
   * - ``ipe_fetch``
     - Allocates window space, reads the windows over AXI4 with edge
       replication, and moves vectors between memory and the candidate
       builder's buffers
   * - ``ipe_win``
     - Holds the 16 window SRAMs, sequences each piece in strips and rows,
       and aligns a row of each reference for the lanes
   * - ``ipe_lane``
     - One output column: two filter pipes, one per reference, each a
       horizontal then a vertical eight-tap filter
   * - ``ipe_avg``
     - Averages the two references of a compound block and packs beats
   * - ``ipe_regs``
     - AXI4-Lite slave, frame registers, status and interrupt

The candidate builder runs ahead of prediction through a job queue, and the
fetcher runs ahead of the lanes by up to a window half, so vector work,
fetch latency and filtering overlap.

Motion vectors
--------------

Each inter block has one or two references (``ref0``, ``ref1``). For each
reference the engine builds a list of two candidate vectors and then forms
the block's vector from its mode. Vectors are in 1/8 luma pel, rows first.

Position and edges
~~~~~~~~~~~~~~~~~~

``mi_rows = (height + 7) / 8`` and ``mi_cols = (width + 7) / 8``. A block
is ``bw`` by ``bh`` 8x8 units (1 for blocks smaller than 8x8). The block's
distances to the frame edges, in 1/8 pel, are::

    to_left   = -(mi_col * 64)
    to_right  = (mi_cols - bw - mi_col) * 64
    to_top    = -(mi_row * 64)
    to_bottom = (mi_rows - bh - mi_row) * 64

A position (``mi_row + dr``, ``mi_col + dc``) is inside when its row is
at least 0 and below ``mi_rows`` and its column is at least ``tile_start``
and below ``tile_end``. Every inside position has already been decoded.

Candidate positions
~~~~~~~~~~~~~~~~~~~

The eight neighbour offsets (row, column) for each block size, from the
format's ``mv_ref_blocks`` table:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Size
     - Offsets, in search order
   * - 4x4 to 8x8
     - (-1,0) (0,-1) (-1,-1) (-2,0) (0,-2) (-2,-1) (-1,-2) (-2,-2)
   * - 8x16
     - (0,-1) (-1,0) (1,-1) (-1,-1) (0,-2) (-2,0) (-2,-1) (-1,-2)
   * - 16x8
     - (-1,0) (0,-1) (-1,1) (-1,-1) (-2,0) (0,-2) (-1,-2) (-2,-1)
   * - 16x16
     - (-1,0) (0,-1) (-1,1) (1,-1) (-1,-1) (-3,0) (0,-3) (-3,-3)
   * - 16x32
     - (0,-1) (-1,0) (2,-1) (-1,-1) (-1,1) (0,-3) (-3,0) (-3,-3)
   * - 32x16
     - (-1,0) (0,-1) (-1,2) (-1,-1) (1,-1) (-3,0) (0,-3) (-3,-3)
   * - 32x32
     - (-1,1) (1,-1) (-1,2) (2,-1) (-1,-1) (-3,0) (0,-3) (-3,-3)
   * - 32x64
     - (0,-1) (-1,0) (4,-1) (-1,2) (-1,-1) (0,-3) (-3,0) (2,-1)
   * - 64x32
     - (-1,0) (0,-1) (-1,4) (2,-1) (-1,-1) (-3,0) (0,-3) (-1,2)
   * - 64x64
     - (-1,3) (3,-1) (-1,4) (4,-1) (-1,-1) (-1,0) (0,-1) (-1,6)

A candidate is the stored word of the 8x8 unit at that position: its two
references and two vectors. For a unit covered by a block smaller than 8x8
the stored vectors are those of its sub-block 3; the engine also keeps the
vectors of its sub-blocks 1 and 2 where a later block can ask for them.

The previous frame's candidate, when FRAME_FLAGS.use_prev_frame_mvs is set,
is the previous frame's stored word at (``mi_row``, ``mi_col``).

Candidate list
~~~~~~~~~~~~~~

For reference ``r`` (1 to 3) and a sub-block index ``b`` (-1 for the whole
block), the list is built as follows. ``add(v)`` appends ``v`` when the list
is empty, appends it when the list holds one vector different from ``v``,
and does nothing when the list holds one vector equal to ``v``; once the
list holds two vectors the search stops. A vector ``v`` of a candidate
whose reference ``c`` differs from ``r`` is used as ``scaled(v) = -v`` when
``sign_bias[c] != sign_bias[r]``, else as ``v``::

    found_any = false
    for i in 0..7:
        if position i is inside:
            cand = stored word at position i
            found_any = true
            if i < 2 and b >= 0 and cand is from a block smaller than 8x8:
                k = sub-block of cand: above (offset row -1) takes 2 for b in
                    {0,2} and 3 for b in {1,3}; left (offset column -1)
                    takes 1 for b in {0,1} and 3 for b in {2,3}
                v0, v1 = cand's sub-block k vectors
            else:
                v0, v1 = cand.mv0, cand.mv1
            if cand.ref0 == r: add(v0)
            elif cand.ref1 == r: add(v1)
    if prev is used:
        if prev.ref0 == r: add(prev.mv0)
        elif prev.ref1 == r: add(prev.mv1)
    if found_any:
        for i in 0..7:
            if position i is inside:
                cand = stored word at position i
                if cand.ref0 != 0:
                    if cand.ref0 != r: add(scaled(cand.mv0))
                    if cand.ref1 != 0 and cand.ref1 != r and cand.mv1 != cand.mv0:
                        add(scaled(cand.mv1))
    if prev is used:
        if prev.ref0 != r and prev.ref0 != 0: add(scaled(prev.mv0))
        if prev.ref1 != 0 and prev.ref1 != r and prev.mv1 != prev.mv0:
            add(scaled(prev.mv1))

Missing entries are zero. Each entry is then clamped with ``MV_BORDER = 128``::

    clamp_ref(v) = (clip(v.row, to_top - 128, to_bottom + 128),
                    clip(v.col, to_left - 128, to_right + 128))

The scaled form is tested only in the second pass, and the equality
``cand.mv1 != cand.mv0`` compares the stored vectors before any sign change.
Intra candidates (``ref0 == 0``) add nothing in either pass but still count
for ``found_any``.

Block vectors
~~~~~~~~~~~~~

For a block of 8x8 or larger, the list for ``b = -1`` gives ``nearest`` and
``near`` after lowering and clamping each entry::

    use_hp(v)  = |v.row| >> 3 < 8 and |v.col| >> 3 < 8
    lower(v)   = v, with each odd component moved one step toward zero,
                 unless allow_high_precision_mv and use_hp(v)
    clamp2(v)  = (clip(v.row, to_top - 1248, to_bottom + 1248),
                  clip(v.col, to_left - 1248, to_right + 1248))
    nearest = clamp2(lower(list[0])); near = clamp2(lower(list[1]))
    best    = nearest

The block's vector is ``nearest``, ``near``, zero or ``best + delta`` for
NEARESTMV, NEARMV, ZEROMV and NEWMV. The flag returned on ``bp_hp`` for a
reference is ``allow_high_precision_mv and use_hp(best)``, and the entropy
decoder uses it to parse ``delta``.

For a block smaller than 8x8, ``best`` comes from the whole-block list as
above and serves every sub-block in NEWMV, so the flag is the same for
every delta beat of the block. Sub-block ``b`` in NEARESTMV or NEARMV
takes its list for index ``b`` (clamped with ``clamp_ref`` only, not
lowered) and the vectors already formed for earlier sub-blocks, as the
format's append process does::

    b = 0:  nearest = list[0]; near = list[1]
    b = 1, 2:  nearest = sub[0]
               near = first of list[0], list[1] that differs from nearest, else 0
    b = 3:  nearest = sub[2]
            near = first of sub[1], sub[0], list[0], list[1] that differs
                   from nearest, else 0

A 4x8 block has sub-blocks 0 and 1 and copies them to 2 and 3; an 8x4 block
has 0 and 2 and copies them to 1 and 3. The stored word of a block smaller
than 8x8 holds sub-block 3's vectors.

Context storage
~~~~~~~~~~~~~~~

The candidate builder keeps the context in memories, so that a candidate
read never waits for AXI4:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Context
     - Where
   * - Current superblock and the three columns to its left
     - Write-back memory, one half for each superblock: the current half
       and the previous superblock's half
   * - Row directly above the superblock row
     - Motion row memories, two words a column: the stored word, and a word
       with the vectors of sub-block 2
   * - Rows two and three above the superblock row, columns -3 to +7
     - Spare words (64 to 127) of the previous-frame memory in use, read back
       from the current frame's written vectors
   * - Previous frame's co-located vectors
     - Words 0 to 63 of the previous-frame memory in use
   * - Sub-blocks 1 and 2 of units in the current superblock
     - Registers, one word for each row (sub-block 1 of the unit left of
       it) and each column (sub-block 2 of the unit above)

A block's final vectors reach the next block's ranking within 7 core
cycles when nothing stalls, through a forwarding register, so the next
block never waits for its own context write.

The read-back of rows two and three for superblock (R, C) covers rows 5
and 6 of superblocks (R-1, C-1) and (R-1, C), columns 5 to 7 of the first
and 0 to 7 of the second; columns +8 and beyond are never needed, since
positive column offsets stay inside the block. It is requested only after
the write-back of superblock (R-1, C) has been requested, and the fetcher
issues it only after every earlier write burst has its response, at every
frame width. In the previous-frame memory, row 5 of the superblock row
above (offset -3) is held in words 64 to 74 and row 6 (offset -2) in words
80 to 90, column ``c`` (-3 to +7, relative to the superblock) at word
``64 + c + 3`` or ``80 + c + 3``. The motion row memory keeps the row above until the blocks
that can still read it are done: a unit in columns 5 to 7 of a superblock
is read as an above-left candidate by the next superblock in the row, so
the new values for those columns are held in registers and written once
that superblock no longer needs them.

Prediction
----------

Prediction units
~~~~~~~~~~~~~~~~

Each plane of an inter block is predicted as one unit of the block's size
in that plane (half width and height for chroma), except that a block
smaller than 8x8 is predicted as four 4x4 luma units, each with its
sub-block's vectors, and one 4x4 unit in each chroma plane. The chroma
vector of such a block is the average of its four sub-block vectors,
``(s < 0 ? s - 2 : s + 2) / 4`` for each component sum ``s``, with
division truncating toward zero. A unit is predicted in full even where it
extends past the frame edge.

Vector clamping
~~~~~~~~~~~~~~~

For a unit of ``w`` by ``h`` pixels in a plane with subsampling ``s`` (0
for luma, 1 for chroma), the vector in 1/16 pel of that plane is
``m = v * 2`` for luma and ``m = v`` for chroma, clamped as the format's
motion vector clamping process does::

    m.col = clip(m.col, to_left  * 2 >> s - (4 + W) * 16,
                        to_right * 2 >> s + (4 + W) * 16 - 16)
    m.row = clip(m.row, to_top   * 2 >> s - (4 + H) * 16,
                        to_bottom* 2 >> s + (4 + H) * 16 - 16)

where ``W`` and ``H`` are the block's width and height in that plane (8
and 8 luma, 4 and 4 chroma for blocks smaller than 8x8), and the edge
distances are those of the whole block.

Scaling
~~~~~~~

With ``xs`` and ``ys`` the reference's REFk_SCALE values and (``x``,
``y``) the unit's top left pixel in its plane, the start position and step
in 1/16 pel of the reference plane are, with arithmetic shifts::

    lx = x << s;  ly = y << s
    start_x = ((x * xs) >> 14 << 4) + ((m.col * xs) >> 14) + (((16 * lx * xs) >> 14) & 15)
    start_y = ((y * ys) >> 14 << 4) + ((m.row * ys) >> 14) + (((16 * ly * ys) >> 14) & 15)
    step_x  = (16 * xs) >> 14
    step_y  = (16 * ys) >> 14

Unscaled references give ``start_x = 16 x + m.col`` and a step of 16. A
reference may be up to twice as large (step 32) and down to 16 times
smaller (step 1) than the frame in each direction. A piece at offset
(``px``, ``py``) inside its unit starts at ``start_x + px * step_x`` and
``start_y + py * step_y``.

Filtering
~~~~~~~~~

For a piece of ``w`` by ``h`` with start (``sx``, ``sy``) and steps
(``dx``, ``dy``), with ``last_x`` and ``last_y`` the last column and row of
the reference plane (``(ref_width + s) >> s`` minus one, likewise for
rows), and ``F`` the block's filter table::

    ref(r, c) = plane[clip(r, 0, last_y)][clip(c, 0, last_x)]
    rows = (((h - 1) * dy + (sy & 15)) >> 4) + 8
    for r in 0..rows-1, c in 0..w-1:
        p = sx + c * dx
        t[r][c] = clip8((sum over k of F[p & 15][k] * ref((sy >> 4) + r - 3, (p >> 4) + k - 3) + 64) >> 7)
    for r in 0..h-1, c in 0..w-1:
        q = (sy & 15) + r * dy
        pred[r][c] = clip8((sum over k of F[q & 15][k] * t[(q >> 4) + k][c] + 64) >> 7)

``clip8`` limits to 0 to 255. For a compound block the output is
``(pred0 + pred1 + 1) >> 1``.

The filter tables, 16 phases of 8 taps each, are the format's:

.. list-table::
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - Phase
     - Regular (0)
     - Smooth (1)
     - Sharp (2)
     - Bilinear (3)
   * - 0
     - 0 0 0 128 0 0 0 0
     - 0 0 0 128 0 0 0 0
     - 0 0 0 128 0 0 0 0
     - 0 0 0 128 0 0 0 0
   * - 1
     - 0 1 -5 126 8 -3 1 0
     - -3 -1 32 64 38 1 -3 0
     - -1 3 -7 127 8 -3 1 0
     - 0 0 0 120 8 0 0 0
   * - 2
     - -1 3 -10 122 18 -6 2 0
     - -2 -2 29 63 41 2 -3 0
     - -2 5 -13 125 17 -6 3 -1
     - 0 0 0 112 16 0 0 0
   * - 3
     - -1 4 -13 118 27 -9 3 -1
     - -2 -2 26 63 43 4 -4 0
     - -3 7 -17 121 27 -10 5 -2
     - 0 0 0 104 24 0 0 0
   * - 4
     - -1 4 -16 112 37 -11 4 -1
     - -2 -3 24 62 46 5 -4 0
     - -4 9 -20 115 37 -13 6 -2
     - 0 0 0 96 32 0 0 0
   * - 5
     - -1 5 -18 105 48 -14 4 -1
     - -2 -3 21 60 49 7 -4 0
     - -4 10 -23 108 48 -16 8 -3
     - 0 0 0 88 40 0 0 0
   * - 6
     - -1 5 -19 97 58 -16 5 -1
     - -1 -4 18 59 51 9 -4 0
     - -4 10 -24 100 59 -19 9 -3
     - 0 0 0 80 48 0 0 0
   * - 7
     - -1 6 -19 88 68 -18 5 -1
     - -1 -4 16 57 53 12 -4 -1
     - -4 11 -24 90 70 -21 10 -4
     - 0 0 0 72 56 0 0 0
   * - 8
     - -1 6 -19 78 78 -19 6 -1
     - -1 -4 14 55 55 14 -4 -1
     - -4 11 -23 80 80 -23 11 -4
     - 0 0 0 64 64 0 0 0
   * - 9
     - -1 5 -18 68 88 -19 6 -1
     - -1 -4 12 53 57 16 -4 -1
     - -4 10 -21 70 90 -24 11 -4
     - 0 0 0 56 72 0 0 0
   * - 10
     - -1 5 -16 58 97 -19 5 -1
     - 0 -4 9 51 59 18 -4 -1
     - -3 9 -19 59 100 -24 10 -4
     - 0 0 0 48 80 0 0 0
   * - 11
     - -1 4 -14 48 105 -18 5 -1
     - 0 -4 7 49 60 21 -3 -2
     - -3 8 -16 48 108 -23 10 -4
     - 0 0 0 40 88 0 0 0
   * - 12
     - -1 4 -11 37 112 -16 4 -1
     - 0 -4 5 46 62 24 -3 -2
     - -2 6 -13 37 115 -20 9 -4
     - 0 0 0 32 96 0 0 0
   * - 13
     - -1 3 -9 27 118 -13 4 -1
     - 0 -4 4 43 63 26 -2 -2
     - -2 5 -10 27 121 -17 7 -3
     - 0 0 0 24 104 0 0 0
   * - 14
     - 0 2 -6 18 122 -10 3 -1
     - 0 -3 2 41 63 29 -2 -2
     - -1 3 -6 17 125 -13 5 -2
     - 0 0 0 16 112 0 0 0
   * - 15
     - 0 1 -3 8 126 -5 1 0
     - 0 -3 1 38 64 32 -1 -3
     - 0 1 -3 8 127 -7 3 -1
     - 0 0 0 8 120 0 0 0

Windows and pieces
~~~~~~~~~~~~~~~~~~

A piece's window in a reference is ``cols = (((w - 1) * dx + (sx & 15)) >> 4) + 8``
by ``rows`` pixels, starting at column ``(sx >> 4) - 3`` and row
``(sy >> 4) - 3``. An unscaled 64x64 unit needs 71 by 71, which fits one
window half (8,192 bytes of each reference); scaled units are cut into
32x32 pieces, whose windows are at most 70 by 70.

A window half is four banks of 256 words of eight pixels. A piece's window
row ``r`` is stored as ``pitch = (skew + cols + 7) / 8`` consecutive words
from word ``base + r * pitch``, where ``skew = x0 & 7`` so that each word
holds eight pixels starting at a multiple of 8 columns; word ``a`` is in
bank ``a mod 4`` at address ``a / 4``. Any four consecutive words are in four
different banks, so one read of every bank gives 32 consecutive pixels, and
any run of up to 25 pixels is one read.

The fetcher allocates pieces into the current half one after another, in
both references at once, and passes each piece to the window buffer when
all of its rows are written. It moves to the other half when the next
piece does not fit, once the lanes have finished every piece in that half.

Lanes
~~~~~

A piece is filtered in strips of LANES columns. For each window row of a
strip, the window buffer reads the four banks of each reference, selects
the half, and shifts the 32 pixels so the strip's first source pixel comes
first: a bank rotation and a shift of 0 to 7 pixels, five levels of 2:1
selection. The aligned row, at most ``2 (LANES - 1) + 8`` pixels, is
registered at the lane inputs, and each lane takes its eight taps at its
own offset ``((sx & 15) + c dx) >> 4`` from there. Each lane's horizontal
filter feeds an eight-row history, and its vertical filter produces an
output row once the rows it needs are in. A strip costs its window rows
plus any output rows that reuse the history when the step is below 16.

Both references of a compound block are read, aligned and filtered in the
same cycle by the lane's two pipes; for a single-reference piece the second
pipe's clock is gated off.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 50

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk_core``
     - port ``clk``
     - 1.0 ns
     - Everything but the control registers
   * - ``clk_ctrl``
     - clock gate on ``clk_core``, enable from the registered
       ``ctrl_clken``
     - 2.0 ns
     - AXI4-Lite port, frame registers, status and interrupt
   * - ``clk_shift``
     - port ``clk`` in shift mode
     - 10 ns
     - Scan shift

The SoC asserts ``ctrl_clken`` two core cycles ahead of each control clock
edge. The block registers it at the boundary, and that register drives the
gate's enable, so ``clk_ctrl`` rises in phase with the SoC's 500 MHz clock.
Paths between the two clocks are ordinary synchronous paths of one core
cycle. The core reads the control registers directly at a frame start, and
the control side reads the core's BUSY directly. Events from the core
(frame done, AXI4 error) are held until the control domain has sampled
them, and the start request is held by the control side until the core
acknowledges it.

Each reset is synchronized in its own domain by three flops. The first two
(DFFASRHQNx1, outside the scan chains) assert asynchronously and release
on the clock; the third is an ordinary flop, so the reset that the logic
sees asserts and releases only on a clock edge. This avoids a partial
reset where a pin falls close to a clock edge: every flop, clock-gate
enable and port gate of the domain sees the reset in the same cycle.
Functional flops use it synchronously. It is ORed into every functional
clock-gate enable, so a closed gate cannot hold a flop out of reset, and
it forces every ready and valid output low. In scan mode the synchronized
resets are held inactive.

A core reset alone stops the engine and drops the AXI4 link; the control
registers and the AXI4-Lite port keep working. A control reset alone
returns the registers to their defaults and leaves a frame in flight
running, since the core copied the frame registers at its start. Minimum
lengths are given in the interface page.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk_core``, ``clk_ctrl``
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``clk_shift``
     - ``scan_mode`` = 1; ``scan_en`` stays timed

In shift mode the control clock gate is forced on, so both domains shift
on one clock and no lockup latch is needed. Every functional flop is a
scan flop in one of 16 chains stitched by location.

Throughput
----------

The workload run streams the design mix and prints
``FIGURE pixels_per_kcycle N``: predicted pixels delivered per 1,000 core
cycles from the first accepted block parameter beat to the last output
beat. 4K60 4:2:0 needs ``3840 * 2160 * 1.5 * 60 = 746.5`` Mpixel/s, so
the figure must reach 747 at 1.0 GHz.

The design mix, by luma area: 10% 64x64, 20% 32x32, 30% 16x16 and 40% 8x8
and smaller, a quarter of that as blocks smaller than 8x8. Half the blocks
are compound, every vector is sub-pel in both directions, one superblock in
eight uses a reference at 2:1, the entropy decoder answers the
high-precision flags in 4 cycles, and the AXI4 slave has 80 core cycles of
read latency and accepts 32 reads outstanding.

Supply connection
-----------------

The block is fed from above. The SoC covers it with its flip-chip bump
array, and every bump that falls on the die carries VDD or VSS, since the
block's signals all go to neighbouring blocks. There are no supply pins at
the die edge. VDD is 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bump pitch
     - 40 um in x and in y
   * - Pad
     - Round, 20 um across, on the pad layer above M9
   * - Array origin
     - Centred on the die: the first column lies
       ``(width - (columns - 1) * 40) / 2`` from the west edge, with
       ``columns = floor(width / 40) + 1``, and rows likewise from the
       south edge
   * - Nets
     - Checkerboard: counting columns and rows from 0 at the south-west
       bump, the bump in column ``i`` and row ``j`` is VDD when ``i + j``
       is even and VSS when it is odd
   * - Contact
     - Each pad's vias land on every M9 strap of its own net whose centre
       line runs under the pad

On the 347.598 x 175.500 um die this gives 9 columns from x = 13.799 um
and 5 rows from y = 7.750 um, so no edge lies more than half a pitch from
a row or column of bumps, as anywhere else under the array. Of the 45
bumps, 23 are VDD (the four corner bumps among them) and 22 are VSS. Each
net's bumps are 56.6 um apart on the diagonals and 80 um apart along a row
or column.

Because a pad must land on its net wherever it falls, the M9 straps of
each net must lie less than 20 um apart. Pads that overhang the die edge
feed the block only through the straps under them.

The static drop must stay within 3% of the supply on each net, at the
workload's power. For this analysis each ``fakeram_256x64`` is given
3 mW and each ``fakeram7_128x64`` 2 mW (66 mW for the 23 SRAMs). Note that
sign-off adds these figures to the SRAMs' own Liberty power, which is
about as large, so the SRAM current is counted about twice (130.6 mW of
SRAM power against the 66 mW stated) and the reported drop is
conservative.

Size
----

The design is planned at the size that its frozen RTL synthesizes to, unit
by unit. A count is the number of standard cells after synthesis with the
flow's library, settings and excluded cells, leaving out buffers and tie
cells, since later stages add and remove them freely. Each macro counts as
one cell. A unit is an instance of the top level, counted in a synthesis
that keeps the boundary of every unit and flattens everything below it, as
the flow does for the whole design. The flat count is that of the flow's
own netlist. Planned counts are rounded to the hundred above 1,000 cells.

.. csv-table:: Planned size
   :file: ../scripts/unit_size.csv
   :header-rows: 1
   :widths: 12 12 12 12 52

Synthesized apart, the units add up to more than the flat netlist, since
flat synthesis removes logic whose results the next unit never uses and
merges logic that units compute alike. You should therefore not expect the
rows to sum to the flat count.

``make check-size`` holds every unit and the flat netlist to its planned
count plus the tolerance in the table. It fails when a count is over its
limit, when a unit of the table is missing from the unit netlist or a module
there belongs to no unit, and when either netlist or the table cannot be
read. The unit synthesis (``make unit-size``) runs first whenever the RTL,
the constraints, the synthesis settings or the table have changed. It takes
one core for about as long as the flow's own synthesis, 10 to 13 minutes on
a loaded machine.

The tolerance covers the spread between syntheses and the changes expected
at the boundary registers. Repeated flat syntheses of the frozen RTL give
the same netlist, and the flat totals of the first runs and of the frozen
design differ by 0.12%. The count of a unit whose RTL is unchanged moves by
up to 2.6% when the rest of the design or the kept boundaries change. The
boundary registers of the block-parameter input and of the fetcher's
write-back, with the interface changes around them, moved every unit by
less than 5% and the flat count by less than 1%. The clock and reset unit
and the top level are held to a fixed ten cells instead, because a tenth of
either is at most one cell.

The statement of work estimated about 50,000 cells, and that estimate stays
beside the plan for reference. The first synthesis gave 122,709 cells (run
record "r01: first synthesis and placement"). LANES stays at 4, because the
output beat is a 4x2 patch taken straight from a strip of four lanes and
three lanes would still leave the design near 110,000 cells, so the planned
size was corrected to the synthesized one and the function kept.
