Fetcher
=======

The fetcher (``ipe_fetch``) turns each piece from the scaling unit into
window space in the window buffer, reads the piece's reference rows over the
AXI4 master with edge replication, and passes the piece on once every word
is in place. It also loads the vector context of each superblock into the
candidate builder's previous-frame memory and writes each finished
superblock of vectors back to memory. Window reads, context reads and the
write-back share the one AXI4 port.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Work
   * - ``g_geometry[0..1].u_geometry``
     - Plane selection, clamped column span, beats per row, edge words and
       first row address of one reference (``ipe_fetch_geometry``)
   * - ``u_rows``
     - One burst per window row, split at 4 KB boundaries
       (``ipe_fetch_rows``)
   * - ``u_read``
     - Read address queue, burst descriptors, beat buffer and beat
       steering into window words and vector words (``ipe_fetch_read``)
   * - ``u_context``
     - Context bursts and the read-after-write rule
       (``ipe_fetch_context``)
   * - ``u_writeback``
     - Write-back reads, write burst and response (``ipe_fetch_writeback``)
   * - ``u_clock_gate``
     - Clock gate of the whole unit
   * - ``u_descriptors``, ``u_beats``
     - Register FIFOs (``ipe_fetch_fifo``)

The allocator, the piece queue and the ``wpiece`` output register are in
``ipe_fetch`` itself.

A register FIFO loads ``push_data`` into its free entry in every cycle, so
a push only moves the write pointer and the count. A push therefore needs a
free entry even in a cycle in which the head leaves.

Piece pipeline
--------------

A piece is accepted when the intake is empty, so ``piece_ready`` is high
for one piece at a time. Both references are worked out in parallel over
four stages, then the piece is allocated and handed to the row walker one
reference at a time. The next piece is accepted once the last reference
has been handed over, so its geometry is ready before the row walker needs
it. A piece of at least 8 rows takes at least 8 cycles in the row walker,
so the intake never limits the burst rate.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - 1
     - Select the reference and plane, form ``x0 - skew``, ``skew`` and
       ``pitch``
   * - 2
     - Clamp the first and last word column and the first row to the
       plane, ``rows * pitch``, edge word indices
   * - 3
     - Beats per row, first row offset as two 13 x 6 partial products
   * - 4
     - First row address (plane base + row offset + first beat column)
   * - Allocate
     - Place the piece in the current half or switch halves, write the
       piece queue
   * - Hand-over
     - Reference 0, then reference 1 for a compound piece

Window allocation
-----------------

Each reference keeps its own fill pointer in the current half, and both
use the same half. A piece takes ``rows * pitch`` words from the pointer of
every reference it uses, and a single-reference piece leaves the second
pointer where it is. The room left in the half (1,024 words less the pointer) is kept in a
register of its own beside each pointer, so the fit is a compare of the
piece's size with the room, without an add ahead of the queue's write
enable. When the piece does not fit in the room of either
reference, the fetcher moves to the other half and restarts both pointers
at 0, but only once the count of unfinished pieces in that half is zero.
The count rises when a piece is allocated and falls on ``piece_done`` with
``piece_done_half``. An allocated piece waits in an 8-entry queue until its
last row is written and it has been taken on ``wpiece``.

Row bursts
----------

For window row ``r`` of a reference the source row is
``clamp(y0 + r, 0, last_y)``. The row walker adds the stride for each row
that stays inside the plane, so no multiplier runs per row. A burst covers
the 16-byte beats from the beat holding the clamped first word column to
the beat holding the clamped last one, so a row of a 71-column window is at
most 6 beats and a row wholly outside the plane is 1 beat. Where the span
crosses a 4 KB boundary the row is sent as two bursts. Window bursts and
context bursts are chosen one a cycle, context first.

Each burst leaves a descriptor that tells the steering where its beats go.
Responses return in order, so the steering takes descriptors and beats in
the same order. A beat fills the window words whose first clamped pixel
lies in it. That is normally one or two words. The first beat of a row
that starts left of the plane also fills every word left of pixel 0 (all
copies of pixel 0), and the last beat of a row that ends right of the plane
fills the word holding ``last_x`` (pixels past it replaced by pixel
``last_x``) and every word after it. The steering writes two words a cycle,
so such an edge beat holds the read channel for one extra cycle per two
extra words.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Window port
     - Use
   * - ``win_we[k]``
     - Write to reference ``k``; at most one reference is written in a
       cycle
   * - ``win_half``, ``win_addr``, ``win_mask``, ``win_data``
     - The same registers drive both reference ports
   * - ``win_mask`` bit 0, bit 1
     - Word ``win_addr`` from ``win_data[63:0]``, word ``win_addr + 1``
       from ``win_data[127:64]``

A piece is offered on ``wpiece`` two cycles after its last window write is
presented, in allocation order.

Read port
---------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Item
     - Size
     - Note
   * - Address queue
     - 2 requests
     - The head drives the AR channel. ``m_axi_arready`` only moves the
       send pointer and clears a slot
   * - Bursts outstanding
     - 32
     - Counted from the address queue to the captured last beat
   * - Burst descriptors
     - 36
     - 32 outstanding plus the bursts whose beats wait in the beat buffer
   * - Beat buffer
     - 3 beats
     - The free entry loads ``rdata`` and ``rlast`` in every cycle, so
       ``m_axi_rvalid`` only moves the write pointer and the count

``m_axi_rready`` is registered and stays high while the beat buffer can
still take a beat in the next cycle. It falls only when the steering stalls
on an edge beat, a context beat or a full previous-frame port.

With 80 cycles of read latency, 32 reads accepted by the slave and the
design mix without scaled references, the testbench gives:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Result
     - Value
   * - Bursts in flight, average
     - 30.9 of 32
   * - Bursts per cycle
     - 0.38
   * - Beats per cycle
     - 0.67
   * - Predicted pixels per 1,000 cycles, fetcher alone
     - 1,030 to 1,050

The rate is set by the slave's 32 outstanding reads and the short bursts
of small blocks, not by the steering.

Vector context
--------------

A request for superblock (R, C) issues up to three bursts, in this order:

.. list-table::
   :header-rows: 1
   :widths: 24 28 14 34

   * - When
     - Source
     - Beats
     - Words written
   * - ``use_prev_mvs``
     - ``prev_mv_base``, superblock (R, C), words 0 to 63
     - 32
     - 0 to 63
   * - R > 0
     - ``mv_base``, superblock (R-1, C), words 40 to 55
     - 8
     - 67 to 74 and 83 to 90
   * - R > 0 and C > ``sb_col_start``
     - ``mv_base``, superblock (R-1, C-1), words 44 to 55
     - 6
     - 64 to 66 and 80 to 82 (columns 5 to 7)

Words go out one a cycle on ``prev_wr``, and ``ctx_done`` pulses when the
last one has been taken. A request with no burst pulses ``ctx_done`` three
cycles after it is accepted. The two read-back bursts are not issued while
a write-back accepted before the request, or in the same cycle, is waiting
for its response. This is slightly stronger than waiting for write bursts
already issued, because a write-back is accepted a few cycles before its
address goes out.

Write-back
----------

A write-back request reads its 64 words through ``wb_rd`` at up to one a
cycle, pairs them into beats in a three-beat queue and sends one 32-beat
burst to ``mv_base + (sb_row * superblock_columns + sb_col) * 512``.
``wb_req_ready`` stays low until the response arrives, and ``wb_done``
pulses in the cycle after it.

The head of the beat queue drives ``m_axi_wdata``, ``m_axi_wlast`` and
``m_axi_wvalid``, so a beat is offered in the cycle after it is queued.
Words are read against 6 credits, one for each word the queue can hold. A
beat's two credits return through the ``sent`` flop in the cycle after the
beat is transferred, so that ``m_axi_wready`` only moves the queue's read
pointer and count and sets ``sent``, and never reaches the read request.

Errors, idle and clock gating
-----------------------------

Every read beat or write response other than OKAY gives a one-cycle
``axi_error`` pulse two cycles later. A read error and a write error
captured in the same cycle give one pulse. Data are used as returned.

``idle`` is high when no piece is in the intake, allocated or waiting on
``wpiece``, no burst or beat is in flight, and no context load, write-back
or output pulse is pending. Pieces already sent to the window buffer do not
hold ``idle`` low.

The unit runs on its own gated clock. The gate enable is ``rst``, the
inverse of ``idle``, ``piece_valid``, ``ctx_req_valid``, ``wb_req_valid``
and ``piece_done``, and ``scan_en`` forces the gate open. ``piece_done`` is
in the enable because the half counts must follow the lanes while the
fetcher has nothing else to do. Registers whose reset value is also their
idle value (``m_axi_rready`` is held high when idle) never need a clock
edge to settle, so the gate can close in the first idle cycle.
