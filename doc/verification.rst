Firebrickle-IPE verification
============================

The engine is verified at the top level by a self-checking testbench that
drives every port of ``ipe`` as the SoC would and compares everything the
engine produces with a bit-exact reference model. The model is written from
the *Firebrickle-IPE specification* and the *Firebrickle-IPE interface*
alone, and a generator turns it into small cases that the testbench reads
with ``$readmemh``.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Function
   * - Reference model (``model/ipe_model.py``)
     - Candidate lists on a full 8x8-unit grid, block vectors and flags,
       prediction units, clamping, scaling, eight-tap filtering with the
       clipped intermediate, compound average, beat order, vector buffer
   * - Case generator (``tests/gen_cases.py``)
     - Random legal streams in decoding order, reference pictures, memory
       image and the expected results of each run
   * - Sizes case (``tb/gen_sizes.py``)
     - The ``sizes`` case, built with the generator's classes
   * - Testbench top (``tb/ipe_tb.sv``)
     - Clocks, resets, entropy decoder, prediction sink, AXI4-Lite master,
       frame control and the checks below
   * - AXI4 memory (``tb/ipe_tb_axi_mem.sv``)
     - Byte memory of 2 MB at ``0x8000_0000`` holding the planes and vector
       buffers, with configurable latency, gaps and error responses

The generator chooses modes and deltas block by block with the model's own
candidate lists, so it can force properties such as sub-pel vectors, and
then decodes the finished stream again from scratch to produce the expected
results. Streams follow the format's rules: tiles in raster order,
superblocks in raster order within a tile, the partition quad-tree with the
forced splits at frame edges, compound pairs from the sign bias, and NEWMV
deltas within 16,384 that are even whenever the flag is 0. Reference
pictures are smooth gradients with noise, so a wrong tap or phase changes
pixels. Memory that the engine must not use (stride padding, stale vector
buffers) holds random bytes.

Running
-------

To regenerate the cases after a change to the model or the generator, run
``python3 tests/gen_cases.py`` and ``python3 tb/gen_sizes.py`` from the
project root (the first also takes single case names as arguments). Every
file starts with a line saying that it is generated and by which script.

To run the testbench, build ``tb/ipe_tb_axi_mem.sv`` and ``tb/ipe_tb.sv``
with the RTL using ``verilator --binary --timing`` (top ``ipe_tb``) and run
the binary from the project root with ``+test=NAME +period_ns=1``. A run
of frames can go on with the frames of another case, on the same engine and
without a reset, when you add ``+then=NAME``. A run ends with ``BENCH
PASS`` or with ``BENCH FAIL`` lines that name the check, the beat or
address and the cycle. While it runs, the testbench prints the case, each
frame's completion, the time of each 64x64 luma piece, the longest count
toward the flag bound and, for the throughput runs, the figure.

Every input of the engine changes 10% of a period after the clock edge that
launches it. Verilator otherwise lets a flop on the gated control clock see
an update made at the same edge, which would move every AXI4-Lite input one
core cycle early.

Clocks and resets
-----------------

The core clock runs at ``+period_ns``. The SoC's 500 MHz clock toggles on
every core rising edge, and ``ctrl_clken`` is driven high in the core cycle
that starts at each SoC rising edge, so the block's ``clk_ctrl`` rises two
core cycles later, together with the SoC clock. The AXI4-Lite master runs
on the SoC clock.

Both resets are pulled low before the first clock edge and released after
20 core cycles. No output is judged before that. Later resets are asserted
at a chosen fraction of a core period after a SoC clock edge, for exactly
the minimum of the interface page: 4 core cycles for ``core_rst_n`` and 8
core cycles (4 ``ctrl_clken`` pulses) for ``ctrl_rst_n``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Link
     - Checked
   * - Block parameters
     - No beat accepted before its frame starts; each ``bp_hp_valid`` pulse
       comes after its block's header and carries the flags of the delta
       beat it precedes; one pulse per delta beat; every pulse within the
       flag bound of the interface page, counted in every run
   * - Prediction
     - Every beat and ``pred_last`` against the model, no beat beyond the
       expected stream. The luma piece of an unscaled 64x64 block, when
       ``pred_ready`` stays high through it, within 1,420 cycles from its
       first to its last beat: its 16 strips of 71 window rows take 1,136
       cycles at the specification's rate, and lanes that took the two
       references in turn would need twice that (DR-4)
   * - AXI4 reads
     - Read bursts inside one plane or vector buffer, no 4 KB crossing, the
       outstanding limit, and no read of the current vector buffer while an
       earlier write burst has no response
   * - AXI4 writes
     - 32-beat bursts at 512-byte boundaries inside the current vector
       buffer, ``wlast`` on the last beat, one burst at a time. Data reach
       memory only when the response is accepted, so a read that overtakes
       a write returns stale words
   * - Vector buffer
     - At each frame end, every word of an 8x8 unit inside the frame:
       references always, the first vector when ``ref0`` is not 0, the
       second when ``ref1`` is not 0
   * - Registers
     - Defaults, read-back of every listed field, byte strobes, SLVERR and
       zero for unlisted addresses, write-before-read on one register,
       STATUS after each frame, ``ctrl_irq`` against IRQ_EN, DONE and
       AXI_ERR
   * - Control clock (DR-7)
     - AXI4-Lite outputs and ``ctrl_irq`` change only at SoC clock rising
       edges
   * - Resets (DR-5)
     - Every ready and valid output of a domain low from the second edge
       of its clock after the pin falls until the pin rises

A watchdog stops a run after 40,000 cycles without progress on any link,
and prints how far each stream got.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 58 12 14

   * - Plusargs
     - Content
     - Finding
     - Pixels
   * - ``+test=workload``
     - 320x128 frame in the design mix of the specification's Throughput
       section: by luma area 10% 64x64, 20% 32x32, 30% 16x16, 30% 8x8, 10%
       below 8x8; half the blocks compound; all vectors sub-pel in both
       directions; 1/8 of the area from a 2:1 reference; flags answered in
       4 cycles; read latency 80 and 32 outstanding; no stalls. Prints
       ``FIGURE pixels_per_kcycle``
     - DR-1, DR-4
     - 61,440
   * - ``+test=fetch_bound``
     - 128x64 frame of 8x8 compound blocks only, same link timing. Prints
       ``FIGURE fetch_bound_pixels_per_kcycle``
     - DR-1
     - 12,288
   * - ``+test=blocks +then=sizes``
     - All 13 sizes, single and compound, four filters, sub-8x8 blocks next
       to sub-8x8 blocks, random back-pressure, random read latency 10 to
       200, gaps on every channel. Then the ``sizes`` case with no
       back-pressure on the prediction link: 128x72 and 136x72 frames whose
       blocks smaller than 8x8 sit on both sides of the superblock row
       boundary, so sub-blocks take sub-block 2 of the block above from the
       motion rows, and a 192x64 frame of three 64x64 blocks, the first and
       last compound
     - DR-2, DR-4
     - 74,880
   * - ``+test=scaling +then=tall_rows``
     - References at 2:1 and 1:16; a 100x76 frame with ratios that differ
       per reference and direction; vectors far outside the frame. Then
       the ``tall_rows`` case: an 8x2064 frame of ZEROMV 8x8 blocks whose
       references are 4,128 rows of noise (twice the frame's height), so
       the last block row's luma windows start on reference row 4109
     - 
     - 60,960
   * - ``+test=context``
     - A frame one superblock wide; a 512x128 frame in two tile columns and
       two tile rows whose first superblock row is intra; superblock edges
       mostly intra so -2 and -3 candidates decide; a 4,096x72 frame in two
       tile columns, the second ending at column 512 and so sent with
       tile_end 0, whose top right superblock and the one two before it
       are single NEWMV blocks; a 512x64 frame whose write data are
       accepted in one cycle in ten, with two single intra superblocks
       after each inter one; write responses delayed 150 to 400 cycles.
       Then the ``cand32`` case: a 64x64 frame whose first three 32x32
       quadrants are 8x8 blocks, intra on 8x8 row 3 and column 3 and
       NEWMV with distinct vectors elsewhere, and whose last quadrant is a
       32x32 NEARESTMV block; its positions 0 to 4 are intra, so its
       candidates come from positions 5 to 7, (-3,0) (0,-3) (-3,-3)
     - DR-2, R2-1
     - 99,456
   * - ``+test=precision``
     - allow_high_precision_mv on and off, best vectors on both sides of the
       8-pixel threshold, odd deltas where allowed, each header sent only
       once every earlier block is predicted, longest flag latency printed
     - DR-3
     - 23,424
   * - ``+test=registers``
     - Register checks, then a frame with the registers in use, the next
       frame's values written during it, START while busy (twice), SLVERR
       on reads and write responses, interrupt and W1C. Writes with the
       address and data presented six cycles apart, and a write accepted
       while the previous response is held back, each followed by a
       response of the other kind
     - DR-7
     - 17,664
   * - ``+test=reset_core``
     - Core reset at 0.3 and 1.6 core periods after a SoC edge with a
       handshake pending on every link and an AXI4-Lite read held across
       it; a third while block parameter beats are being taken; the frame
       restarts and completes; a second frame follows
     - DR-5
     - 21,408
   * - ``+test=reset_ctrl``
     - Control reset at 0.6 and 1.2 periods with an AXI4-Lite read pending
       and the prediction link stalled; an access in the first control
       cycle after it; defaults read back; the frame in flight completes
       without DONE
     - DR-5, R2-2
     - 21,216
   * - ``+test=reset_both``
     - Both resets at 0.8 and 1.4 periods with every link pending; the
       frame is programmed again and completes
     - DR-5, R2-2
     - 21,888
   * - ``+test=prev_frames``
     - Three 136x72 frames with use_prev_frame_mvs: the first from a
       prepared previous buffer, then each from the one before, with two
       buffers used in turn
     - 
     - 42,240
   * - ``+test=stress``
     - Mixed ratios (3:2, 2:1 by 1:2), random stalls everywhere, 6 reads
       outstanding, slow and fast write responses, delta beats sent before
       their flag pulse. Such a beat must wait in the two-beat input buffer
       until its pulse, so at most one more beat is accepted behind it
     - 
     - 46,272

The pixel counts are beats times 8 over all frames of a run. At the
required 747 pixels per 1,000 cycles they keep every run to a few tens of
thousands of cycles.

Readings of the pages
---------------------

Where the pages leave a point open, the model takes the reading below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Point
     - Reading
   * - Unused fields of a vector word
     - The second vector of a single-reference block and both vectors of
       an intra block are not compared, since no candidate rule reads them
   * - STRIDE bits 3:0
     - Read back as written, because the fields are listed as 15:0 and
       31:16
   * - Write to ID
     - OKAY, value unchanged
   * - Chroma clamping expression
     - ``((to_left * 2) >> s) - (4 + W) * 16`` and likewise for the other
       edges
   * - Frame completion with a pending START
     - The next frame starts, and its beats may be taken, once the current
       frame completes: its last prediction beat has been delivered and
       every vector write-back has its response (interface page, Frame
       control)

Gate-level checks
-----------------

Two checks run on the final netlist in Icarus Verilog, with the kit's cell
models given a 10 ps clock-to-output delay so that no flop behind a clock
buffer or gate captures data of the same edge (``scripts/gate_sim.py``
prepares them under ``build/gate_sim/cells`` and checks them on a small
testbench first).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it does
     - Fails on
   * - ``make check-reset``
     - Starts every register at X, holds both resets for their minimum
       lengths with the clocks running in functional mode, then watches the
       14 control outputs (valid, ready, response and interrupt) for 500
       cycles. It then reads the ID register and starts a frame.
     - A control output that is X or Z after reset, or not at its reset
       value during reset
   * - ``make check-scan``
     - Holds ``scan_mode`` and ``scan_en`` at 1 and shifts a pseudo-random
       pattern through every chain of ``scan_chains.json`` for the longest
       chain plus 64 cycles at 10 ns
     - A chain whose output is not its input delayed by its length,
       inverted for an odd length

Both runners take ``--selftest``, which feeds them bad inputs that must fail:
a reset never asserted, the kit's models without the delay, chains cut,
swapped or of a wrong length in a small netlist of their own.

Surviving mutants
-----------------

The mutant check of the sign-off (``signoff run signoff/ipe.toml --only
mutants``) catches 29 of the 30 mutants it draws over all modules and all
20 of the further draw in control logic, one of them by a hang that the
bench's watchdog ends. Two other mutants of the first draw were proved to
change no output and were drawn again: ``!frame_start`` held at 1 in the
context issue of ``ipe_mvp_ctx.sv`` and bit 8 of ``vcoef[35]`` held at 0
in ``ipe_win.sv``. The survivor below changes no port under any input that
the specification and the interface allow. The proof takes every input as
free, so it cannot see the rule that it depends on, and it stays listed
with the reason. These figures are from the RTL of r09; the draw follows
the RTL, and r08's draw had a second survivor in the binary tap index of
``ipe_lane_pipe.sv``, which r09 holds one-hot.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Place
     - Change
     - Status
   * - ``ipe_regs_core.sv:71``, done event
     - ``done_event`` set to 1 in cycles with ``ctrl_phase`` high
     - Equivalent while the control clock runs at half the core clock. In
       a ``ctrl_phase`` cycle ``done_event`` normally holds, and the mutant
       writes 1 at the edge that ends the cycle, which is a control clock
       edge. The control side samples the value from before that edge. In
       the next core cycle ``ctrl_phase`` is low, so ``done_event`` is
       written again at a core edge that is not a control edge. Only
       registers on ``clk_ctrl`` read it (STATUS, DONE and ``ctrl_irq``),
       so the wrong value is never sampled. A ``ctrl_clken`` high in two
       core cycles in a row would show it, but that is a 1 GHz control
       clock, and the specification's is 2.0 ns
