Candidate builder and block parameter input
===========================================

``ipe_bp_in`` takes block parameter beats from the boundary and hands them
to ``ipe_mvp``, which builds each inter block's candidate lists, returns the
high-precision flags, forms the final vectors, records them in its context
memories and queues one prediction job for each inter block. The candidate
process is the one of the specification's "Motion vectors" section.

Block parameter input
---------------------

Beats go into a two-entry buffer. The free entry at the write pointer
loads ``bp_data`` in every cycle, so ``bp_valid`` only moves the write
pointer, sets the entry's flag and sets the arrival flop. Only bits 67:0
are stored, since the link carries zeros above the last delta field. The
head entry and its flag go to ``ipe_mvp`` as the beat, and ``idle`` is high
while both flags are clear.

The ready register is computed one cycle ahead. Its sum is the number of
beats held, less the one ``ipe_mvp`` takes in the cycle, plus one if
``bp_ready`` is high, because whether a beat arrives is not known yet.
Ready stays high only while that sum is at most one. While one beat waits
and is not taken, ready therefore falls for a cycle after each cycle in
which it was high.

The end of the frame is decoded from the stored beat in the cycle after it
arrives: the number of delta beats the last header expects, from its
``bsize``, modes and ``is_inter`` bit, and the count of those still to
come. That decode sets the closed flag, which holds ready low until
``frame_active`` falls. It comes a cycle too late to close the port in the
cycle after the last beat, so the kind and last bits of the beat at the
port are also copied into flops in every cycle. In the cycle after a
transfer they close ``bp_ready`` when the beat was a header with the last
bit set, or the last expected delta beat of the last block. A last header
that still expects delta beats closes the port for that cycle only.

``bp_ready`` is the ready register ANDed with the inverse of that close
term and of ``rst``, so it is a few gates on registers rather than a single
flop. The flags from ``ipe_mvp`` are registered once more on their way to
``bp_hp_valid`` and ``bp_hp``, and ``bp_hp_valid`` is ANDed with the
inverse of ``rst`` after its register.

Candidate builder structure
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Content
   * - Sequencer
     - Main state machine in ``ipe_mvp``: header, superblock switch, list
       runs, clamps, vector forming and the block's finish
   * - ``ipe_mvp_pos``
     - Neighbour offset table of the specification, by block size and
       search index
   * - ``ipe_mvp_list`` (two)
     - List of one reference: two additions a cycle, in-place clamp with
       MV_BORDER, and the lowered, clamped ``best`` register with its
       ``use_hp`` flag
   * - ``ipe_mvp_ctx``
     - Context loads: two previous-frame memories, prefetch, and the
       request to the fetcher
   * - Block writer
     - Writes the last block's stored word into every unit of its extent in
       the write-back memory, in the background
   * - Copy sequence
     - Moves a finished superblock's bottom row into the motion rows

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Macro
     - Content
   * - ``gen_row[0..3].u_sram``
     - 256x64
     - Row directly above the superblock row. Bank 0 and 1 hold the stored
       words of even and odd columns, bank 2 and 3 the sub-block 2 words,
       each at address column / 2
   * - ``gen_prev[0..1].u_sram``
     - 128x64
     - Words 0 to 63 hold the previous frame's co-located superblock, words
       64 to 74 and 80 to 90 rows 5 and 6 of the superblock row above
       (columns -3 to +7)
   * - ``u_wb``
     - 128x64
     - Two halves of 64 words, word ``8 * row + column``: the current
       superblock and the one before it, which also serves columns -3 to -1

Sub-block 1 of the last unit in each row and sub-block 2 of the last unit
in each column are kept in sixteen 60-bit registers. The forwarding register
holds the stored word, position and size of the block finished last. Every
register group with a load enable (header, working vectors, forwarding
register, row and column words, job) has its own ``ipe_clock_gate``, and
the rest of the unit runs on a gate that opens on any input valid, ``rst``
or pending work. The group gates take ``clk`` with that unit enable ANDed
into their own, so that no gate stands behind another. With the gates
nested, the tree builder balanced every other branch of the core clock
against the two-gate branches with delay chains (run r03).

Candidate pipeline
------------------

A list run walks the eight neighbour positions and the previous-frame word,
and then, if any position was inside, the same nine again for the second
pass. One position is issued per cycle through four stages:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - Issue
     - Offset lookup, inside test against the frame and the tile, source and
       address selection, forwarding test against the last block's extent
   * - Memory
     - Registered address at the memory chosen
   * - Data
     - Source selection, sub-block vectors from the row or column registers
       or from motion row bank 2 or 3, into the candidate register
   * - List
     - Both lists take up to two additions, with the sign-bias flip and the
       comparisons in the same cycle

Issue stops once both lists are full. A run takes 12 to 24 cycles. After it,
two cycles clamp the entries with MV_BORDER in place and, for the whole
block, one more cycle forms ``best`` with ``lower()`` and the 1248 clamp.
For a block of 8x8 or larger in NEARMV the second entry is taken instead.

Blocks smaller than 8x8 first run the whole-block list when any sub-block
is NEWMV (for ``best`` and the flag), then a list for sub-block ``b`` only
where its mode needs one (NEARESTMV at ``b = 0``, NEARMV at any ``b``). The
vectors of earlier sub-blocks come from the working registers, which also
form the job.

Flags and deltas
----------------

One flag pulse is issued for every delta beat the block will carry. The
first comes after the whole-block list, every further one in the cycle after
the previous delta beat was accepted. A delta beat is accepted only after
its pulse. Measured from the accepted header or delta to ``hp_valid``, the
unit takes at most 43 cycles (superblock switch with a ready context) and
at most 29 cycles inside a superblock. Waits for a context load or for the
fetcher to accept a write-back request come on top.

Superblock sequence
-------------------

The first block of another superblock starts the switch:

#. The previous write-back request must have been accepted.
#. The bottom row of the finished superblock is copied into the motion
   rows. Words still in the block writer are taken from the forwarding
   register. When the next superblock is the right neighbour, the stored
   words of columns 5 to 7 are held back and copied at the following
   switch, because the new superblock reads them as above-left candidates
   (offsets down to -3 rows and -3 columns).
#. The write-back of the finished superblock is requested as soon as the
   block writer has emptied.
#. The context unit switches to the other previous-frame memory. If that
   memory was not prefetched for this superblock, its load is requested.
   The predicted next superblock in tile raster order is then queued into
   the memory just released.

A context request is held while a write-back request is pending, so a load
is never requested before the write-back of the superblock above it. In a
tile one superblock wide, the prediction is ``(R + 1, C)``, which would
read the current superblock, so no prefetch is made there. Ranking waits
until the context of its own superblock is loaded. Intra blocks and ZEROMV
blocks of 8x8 or larger do not wait.

Write-back halves alternate for every superblock and are never reset by a
frame start, so the write-back completions, which arrive in request order,
always release the older half. The block writer does not write into a half
whose previous write-back is not complete.

Job queue
---------

The job register holds one job. A finished block moves into it in its
final cycle, so with the block being formed in the working registers you
have two jobs in the unit. The next block's header, list runs and flags
proceed while the job register is full. Only the move into it waits.

For a single-reference block ``mv1`` is zero, and for an intra block the
stored word has references and vectors zero.

Frame end and idle
------------------

After the frame's last block the final superblock's write-back is
requested once its words are written, and ``last_block_done`` is set when
that request has been accepted and the last job has left. It clears at
``frame_start``. ``idle`` is low while a beat is offered, a block, job,
context load, write-back request or write-back completion is pending, or a
flag pulse is owed.

Interface notes
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - ``tile_end`` of 512
     - The 9-bit field cannot hold 512 (a 4096-pixel frame), so a value of
       0 is read as 512
   * - ``wb_rd_ready``
     - Depends on ``wb_rd_valid`` in the same cycle. List reads, copy reads
       and block writes take the port first
   * - ``prev_wr_ready``
     - Low in cycles in which a list run reads either previous-frame memory
   * - Frame registers
     - Must stay stable while a frame is in flight
