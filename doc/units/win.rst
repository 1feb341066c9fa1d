Window buffer, lanes and averager
=================================

The window unit (``ipe_win``) holds the 16 window SRAMs, cuts each piece
into strips of four output columns and walks each strip's window rows from
the top down. Every window row of both references is read, aligned and
filtered in one cycle, so a strip costs one cycle per window row, plus one
cycle for every output row that reuses the history when the vertical step
is below 16. Four lanes (``ipe_lane``) filter the columns of a strip, and
the averager (``ipe_avg``) packs the lanes' rows into prediction beats.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Contents
   * - ``u_seq`` (``ipe_win_seq``)
     - Piece register, strip and row walk, issue stage, output credits
   * - ``gen_ref[r].gen_half[h].gen_bank[b].u_sram``
     - ``ipe_sram_256x64`` of reference slot ``r``, half ``h``, bank ``b``
   * - ``gen_align[r].u_align`` (``ipe_win_align``)
     - Half select, bank rotation, pixel shift and the aligned row register
   * - ``gen_vcoef[r].u_coef``
     - Vertical coefficients, one copy for lanes 0 and 1 and one, stored
       inverted, for lanes 2 and 3
   * - ``gen_lane[j].u_lane`` (``ipe_lane``)
     - Two pipes ``gen_ref[r].u_pipe`` (``ipe_lane_pipe``), each a
       horizontal filter, an eight-row history and a vertical filter
   * - ``u_avg`` (``ipe_avg``)
     - Compound average, row pairing and the beat queue whose head drives
       the prediction link

Each filter (``ipe_lane_filter``) multiplies its taps in pairs, one large
and one small coefficient to a pair, registers the four pair sums and then
adds, rounds and clips them in the next cycle. The coefficient table is in
``ipe_lane_coef``.

Each pipe holds its tap offset one-hot, so a select bit drives 64 AND
inputs where a binary offset's low bit drove 256 mux inputs. The vertical
coefficients are held twice, one copy for each pair of lanes, to halve
their fan-out. Synthesis merges equal registers, so the second copy is
stored inverted and inverted again at its lanes. Both changes follow the
setup misses of r08c at SS.

Pipeline
--------

A slot is one cycle of the row walk. It reads one window row of each
reference that needs a new row, and it may release one output row. The
slot's controls travel with it through these stages:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - Walk
     - Choose the slot, count credits, form the bank addresses
   * - S0
     - Issue register drives the SRAM addresses, the read is held while
       the fetcher writes the same half
   * - S1
     - SRAM data, half select, rotation and shift into the aligned row.
       The lanes take the strip's phases and offsets
   * - A
     - Each lane picks its eight taps with its one-hot offset and
       multiplies
   * - H1
     - Horizontal sum, round and clip, shifted into the history. The
       vertical coefficients are looked up
   * - H2
     - Vertical products from the history
   * - V1
     - Vertical sum, round and clip into the lane's pixel register
   * - V2
     - Average, pair rows into a beat and queue it

The path from the SRAM outputs to the aligned row register in S1 holds only
selection: one level for the half, two for the bank rotation and three for
the pixel shift. Addresses, rotation and shift are all registered in S0.

Row walk
--------

For every reference the walk keeps the number of rows still to be pushed
before the current output row can be made, and the output row's vertical
phase. It starts each strip at eight. A slot pushes a row of every
reference whose count is not zero and releases the output row once every
count reaches zero. After an output row the count grows by
``((q & 15) + step_y) >> 4``, where ``q`` is the row's vertical position.
The two references of a compound piece may have different vertical steps,
so a slot can push a row of one reference only.

The next strip starts in the cycle after the last slot of the previous
strip, and the next piece after the last strip of the previous piece,
provided the piece has already been offered on ``wpiece``.

Interface rules
---------------

* ``wpiece_ready`` is high while the piece register is empty. A piece is
  taken into it when the walk starts the previous piece's last strip.
* In a cycle in which the fetcher writes a half of a reference that the
  issue stage is reading, the read waits one cycle. Writes to the other
  half, or to a reference that the slot does not read, cost nothing.
* ``piece_done`` is a one-cycle pulse in the cycle after the piece's last
  window read, with ``piece_done_half`` set to the piece's half.
* Output rows are issued against credits, two per beat of the output queue
  (``OUT_DEPTH`` = 6 beats, so 12 rows). A beat's two credits are returned
  through the ``beat_free`` flop in the cycle after the beat is transferred,
  so back-pressure on ``pred_ready`` stalls the walk and never drops or
  repeats a beat. With ``pred_ready`` held high the walk never waits for a
  credit.
* The head of the output queue drives ``pred_data`` and ``pred_last``
  through a multiplexer whose select is the registered read pointer, and
  the head's flag drives ``pred_valid``, which is forced low during
  ``rst``. A beat is offered in the cycle after it is queued.
* ``pred_ready`` only moves the read pointer, clears the head's flag and
  feeds the two event flops. It reaches no data register and no counter.
* ``frame_out_done`` pulses in the cycle after the last beat of a piece
  with ``last_in_frame`` is transferred.
* ``idle`` is high when no piece is held, no slot is in flight and the
  averager holds no row or beat.

Clock gates
-----------

Every gate enable is ORed with ``rst``, and ``test_enable`` is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Gate
     - Enabled by
   * - ``gen_align[r].u_align.u_row_gate``
     - A row of reference ``r`` in S1
   * - ``u_pipe.u_setup_gate``
     - First slot of a strip in S1 (reference 1 only when compound)
   * - ``u_pipe.u_work_gate``
     - A row in A, or an output row in H2 or V1, of that reference
   * - ``u_pipe.u_history_gate``
     - A row of that reference in H1

The reference-1 gates stay closed for single-reference pieces, and every
lane gate is closed when no slot is in flight.

Throughput
----------

With ``pred_ready`` held high and no write conflicts, a piece takes its
strips times its window rows. A piece offered to an idle unit delivers its
last beat 9 cycles later than that.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Piece
     - Cycles
     - Pixels a cycle
     - Window rows
   * - 4x4
     - 11
     - 1.45
     - 11
   * - 8x8, single or compound
     - 30
     - 2.13
     - 15
   * - 16x16, single or compound
     - 92
     - 2.78
     - 23
   * - 64x64, single or compound
     - 1136
     - 3.61
     - 71
   * - 32x32 compound, step 32
     - 560
     - 1.83
     - 70
   * - 32x32, step 8
     - 312
     - 3.28
     - 24
