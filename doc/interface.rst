Firebrickle-IPE interface
=========================

Firebrickle-IPE is seen from outside through six groups of ports: the block
parameter link from the entropy decoder, the prediction link to
reconstruction, an AXI4 master to memory, an AXI4-Lite slave for the frame
registers, the clock and reset pins, and the scan pins. This page gives what
you need to drive and check each of them. The behaviour behind the ports is
in the specification.

Ports
-----

No combinational path runs from a functional input to an output. A data
input goes into a register: the free entry of an input queue or a holding
register, loaded in every cycle, or an error flag for a response code. A
valid or ready input only moves a queue pointer or count, or sets or clears
a one-bit flag, and never drives a wide enable or select. An output comes
from a register, or from the head of a register queue through a multiplexer
whose select is the queue's registered read pointer. An output is therefore
not always the Q of a single flop, and a valid or ready output can be a few
gates on registers, such as the flag of the queue's head or a count
compared with zero. Ready and valid outputs are also forced low while the
logic behind them is in reset (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     - 
     - Core clock, 1.0 GHz; 100 MHz in shift mode
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ctrl_rst_n``
     - in
     - async
     - Control reset, active low
   * - ``ctrl_clken``
     - in
     - ``clk_core``
     - Control clock phase: high in the core cycle two cycles before each
       ``clk_ctrl`` rising edge
   * - ``bp_valid``, ``bp_ready``, ``bp_data[127:0]``
     - in, out, in
     - ``clk_core``
     - Block parameter beats
   * - ``bp_hp_valid``, ``bp_hp[1:0]``
     - out
     - ``clk_core``
     - High-precision flags for the next delta beat, one cycle pulse
   * - ``pred_valid``, ``pred_ready``, ``pred_data[63:0]``, ``pred_last``
     - out, in, out, out
     - ``clk_core``
     - Predicted pixels; ``pred_last`` marks the last beat of a block
   * - ``m_axi_ar*``, ``m_axi_r*``, ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - 
     - ``clk_core``
     - AXI4 master, 128-bit data, 32-bit address
   * - ``s_axil_*``
     - 
     - ``clk_ctrl``
     - AXI4-Lite slave, 32-bit data, 12-bit address
   * - ``ctrl_irq``
     - out
     - ``clk_ctrl``
     - Interrupt, active high level
   * - ``scan_mode``, ``scan_en``
     - in
     - 
     - Scan test mode and shift enable; both 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk_shift``
     - Scan chains

AXI4 master signals present: ``araddr[31:0]``, ``arlen[7:0]``,
``arvalid``, ``arready``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``,
``rvalid``, ``rready``, ``awaddr[31:0]``, ``awlen[7:0]``, ``awvalid``,
``awready``, ``wdata[127:0]``, ``wlast``, ``wvalid``, ``wready``,
``bresp[1:0]``, ``bvalid``, ``bready``. The signals left out take their
AXI4 defaults: one ID (0), full-width beats (16 bytes), INCR bursts, all
write strobes set, normal non-secure data access.

AXI4-Lite signals present: ``awaddr[11:0]``, ``awvalid``, ``awready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``,
``bvalid``, ``bready``, ``araddr[11:0]``, ``arvalid``, ``arready``,
``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``.

The inputs and outputs of each link meet these registers:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Link
     - Inputs go to
     - Outputs come from
   * - Block parameters
     - ``bp_data``: the free entry of a two-beat buffer, with copies of its
       kind and last bits. ``bp_valid``: the buffer's write pointer and
       entry flags, and an arrival flop
     - ``bp_ready``: the ready register, closed for a cycle by a decode of
       the arrival flops and of the count of delta beats still due from the
       frame's last block (see Block parameter link). ``bp_hp_valid``,
       ``bp_hp``: registers
   * - Prediction
     - ``pred_ready``: the read pointer and head flag of a six-beat queue,
       and two event flops
     - The head of that queue, with the head's flag as ``pred_valid``
   * - AXI4 read
     - ``arready``: the send pointer and a slot flag of a two-entry address
       queue. ``rdata``, ``rlast``: the free entry of a three-beat buffer.
       ``rvalid``: that buffer's write pointer and count, and the last-beat
       and error flags, which ``rlast`` and ``rresp`` also set
     - ``araddr``, ``arlen``, ``arvalid``: the head of the address queue.
       ``rready``: a register
   * - AXI4 write
     - ``awready``: the address valid flag. ``wready``: the read pointer and
       count of a three-beat queue, and a flop that returns its credits.
       ``bvalid``, ``bresp``: the flags that follow the response (busy,
       response ready, done and error)
     - ``awaddr``, ``awvalid``, ``bready``: registers. ``awlen`` is the
       constant 31. ``wdata``, ``wlast``: the head of the beat queue, with
       ``wvalid`` high while its count is not zero
   * - AXI4-Lite
     - Addresses, data and strobes: holding registers, loaded in every
       cycle in which the channel is ready. Valids: the channel's ready
       flag. ``bready``, ``rready``: the response's valid flag
     - Registers, as is ``ctrl_irq``

``ctrl_clken`` goes to one flop, which enables the control clock gate. The
resets go only to their synchronizers (see Resets). ``scan_mode`` and
``scan_en`` are static in functional use, and ``scan_in`` and ``scan_out``
connect to the first and last flop of each scan chain.

Block parameter link
--------------------

The entropy decoder sends each block of a frame, in decoding order, as a
header beat, followed by delta beats where the block has new vectors. A
beat is transferred in a cycle in which ``bp_valid`` and ``bp_ready`` are
both high. Bits 1:0 give the kind of beat. Unused bits must be zero.

Header beat (kind 1):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 1
   * - 2
     - is_inter
     - 1 for an inter block, 0 for an intra block
   * - 3
     - last
     - 1 on the last block of the frame
   * - 7:4
     - bsize
     - Block size in the format's order: 0 4x4, 1 4x8, 2 8x4, 3 8x8, 4
       8x16, 5 16x8, 6 16x16, 7 16x32, 8 32x16, 9 32x32, 10 32x64, 11 64x32,
       12 64x64 (width x height)
   * - 16:8
     - mi_row
     - Row of the block's top left 8x8 unit
   * - 25:17
     - mi_col
     - Column of the block's top left 8x8 unit
   * - 27:26
     - ref0
     - First reference: 1 LAST, 2 GOLDEN, 3 ALTREF; 0 for an intra block
   * - 29:28
     - ref1
     - Second reference of a compound block, 0 for a single-reference block
   * - 31:30
     - filter
     - 0 regular, 1 smooth, 2 sharp, 3 bilinear
   * - 39:32
     - modes
     - Inter mode of each sub-block, two bits each (sub-block 0 in 33:32):
       0 NEARESTMV, 1 NEARMV, 2 ZEROMV, 3 NEWMV. A block of 8x8 or larger
       uses 33:32 alone. A 4x8 block uses sub-blocks 0 and 1, an 8x4 block 0
       and 2, a 4x4 block all four.
   * - 48:40
     - tile_start
     - First 8x8 column of the block's tile. Tiles may start at any
       superblock column (tile_start a multiple of 8)
   * - 57:49
     - tile_end
     - One past the last 8x8 column of the block's tile; 0 stands for 512.
       The last tile ends at mi_cols

Delta beat (kind 2):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 2
   * - 3:2
     - sub
     - Sub-block index, 0 for blocks of 8x8 and larger
   * - 19:4
     - delta0_row
     - Vector difference of the first reference, rows, 1/8 pel, two's
       complement
   * - 35:20
     - delta0_col
     - Same, columns
   * - 51:36
     - delta1_row
     - Vector difference of the second reference, 0 if single
   * - 67:52
     - delta1_col
     - Same, columns

A block of 8x8 or larger with mode NEWMV is followed by one delta beat. A
smaller block is followed by one delta beat for each of its sub-blocks in
the mode NEWMV, in increasing sub-block order. Blocks in other modes, and
intra blocks, have no delta beat.

Before each delta beat the engine reports on ``bp_hp`` whether the
high-precision bit is coded for each reference: ``bp_hp[0]`` for the first
reference, ``bp_hp[1]`` for the second (0 for a single-reference block).
``bp_hp_valid`` is high for exactly one cycle for each delta beat that the
engine expects. The entropy decoder must wait for that pulse before it
sends the delta beat. A delta beat sent early is still accepted in order,
but the entropy decoder cannot know the flag at that time.

The pulse for a block's first delta beat comes once the candidate builder
has ranked the block's candidates, about 30 core cycles after it takes the
header. The pulse for each further delta beat of a block smaller than 8x8
follows a few cycles after the previous delta beat has been taken. The
candidate builder takes a header only when it has finished every earlier
block, and three things outside the link can hold it:

* The job queue behind it holds two inter blocks ahead of prediction, so a
  block can wait until the third inter block before it has been predicted.
  This is what delays the flag when prediction, or ``pred_ready``, is
  slower than the block parameter link.
* The first block of a superblock that needs a candidate search waits for
  the superblock's context, part of which is read over AXI4 only after
  every earlier write burst has its response.
* A block is finished only after the vectors of the block before it are
  written, and a write-back half is written again only after its AXI4
  write burst has its response.

The engine meets the following bound, and the testbench checks it in every
run. Count from the later of two transfers: the beat before the delta beat
(the block's header or its previous delta beat), and the last prediction
beat of the third inter block before the block, where there is one. Leave
out every cycle in which the engine has an AXI4 burst outstanding. The
pulse then comes within 384 counted core cycles. A read burst is
outstanding from the cycle its address is offered until its last data beat
is taken, and a write burst from the cycle its address or first data beat
is offered until its response is taken.

The bound covers the block and the two earlier blocks that can still be
ahead of it, one in the candidate builder and one in the two-beat input
buffer. The largest sum is:

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Work before the pulse
     - Core cycles
   * - Two earlier blocks smaller than 8x8, each with four sub-blocks that
       need a candidate search
     - 2 x 110
   * - One superblock change: the vector writes of a 64x64 block, the
       bottom-row copy and the handshakes
     - 84
   * - The block's own candidate search and flag registers
     - 30
   * - Total
     - 334

The bound of 384 cycles leaves about 15% above that sum.

``bp_ready`` is low while no frame is active (see Frame control), and from
the last beat of a frame's last block (its header, or its last delta beat)
until the next frame starts, so a beat is never accepted before its frame
has started.

Within a frame, ``bp_ready`` also falls for single cycles, and the entropy
decoder must then hold ``bp_valid`` and the beat until the beat is
transferred:

* In the cycle after every header with the last bit set, even when delta
  beats follow it. The port closes there before the header is decoded, and
  it opens again in the next cycle if the header expects delta beats and
  the buffer has room.
* While one beat waits in the two-beat input buffer and the candidate
  builder does not take it, in the cycle after each cycle in which
  ``bp_ready`` was high, whether or not a beat was transferred.

The first costs nothing to a decoder that waits for each flag pulse before
its delta beat. A beat offered in a cycle of the second kind is taken in the
next cycle. Outside these two cases, a beat that has not been transferred
may be withdrawn.

Prediction link
---------------

For each inter block, the engine sends the predicted luma block, then the
blue-difference block, then the red-difference block. Intra blocks give no
beats. Each plane's block is cut into prediction units: the whole plane
block, except that a block smaller than 8x8 has four 4x4 luma units in
sub-block order (top left, top right, bottom left, bottom right) and one
4x4 unit in each chroma plane. A unit whose block uses a scaled reference
(either reference of a compound block) is cut further into pieces of at
most 32x32 pixels in raster order. An unscaled unit is one piece. A
reference is scaled when either of its REFk_SCALE values is not 16384.

Within a piece, the beats go in strips of four columns from left to right,
and within a strip from the top down, two rows a beat:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``pred_data``
     - Pixel
   * - 7:0, 15:8, 23:16, 31:24
     - Row r, columns c, c+1, c+2, c+3
   * - 39:32, 47:40, 55:48, 63:56
     - Row r+1, columns c to c+3

``pred_last`` is high on the last beat of a block's last chroma piece. Every
block size gives whole beats. ``pred_ready`` may be held low for any time;
the engine then stalls.

Frame registers
---------------

Registers are 32 bits wide and word aligned; address bits 1:0 are ignored.
Writes with some byte strobes low update only the enabled bytes, and a write
to a read-only register completes with OKAY and changes nothing. Fields not listed read as zero and
ignore writes. An access to an address not listed completes with SLVERR,
and a read of it returns zero.

The frame registers (0x010 to 0x094) are double buffered. Software writes
the next frame's values at any time; they take effect only when a frame
starts, when the engine copies all of them at once. Writes during a frame
therefore never change the frame in flight, and reading a register returns
the value last written, not the one in use.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - bit 0 START (write 1 to start a frame, reads 0), bit 1 IRQ_EN
   * - 0x004
     - STATUS
     - RO / W1C
     - bit 0 BUSY (a frame is active), bit 1 DONE (sticky, write 1 to
       clear), bit 2 AXI_ERR (sticky, write 1 to clear: a read or write
       response other than OKAY), bit 3 START_PENDING
   * - 0x008
     - ID
     - RO
     - 0x49504501
   * - 0x010
     - FRAME_SIZE
     - RW
     - 12:0 luma width, 28:16 luma height, in pixels, 8 to 4096 and 8 to
       2304
   * - 0x014
     - FRAME_FLAGS
     - RW
     - bit 0 allow_high_precision_mv, bit 1 use_prev_frame_mvs, bits 6:4
       sign bias of LAST, GOLDEN and ALTREF
   * - 0x018
     - MV_BASE
     - RW
     - Current frame vector buffer, 512-byte aligned (bits 8:0 read 0)
   * - 0x01C
     - PREV_MV_BASE
     - RW
     - Previous frame vector buffer, 512-byte aligned
   * - 0x040 + 0x20 (k-1)
     - REFk_Y_BASE
     - RW
     - Luma plane of reference k (1 LAST, 2 GOLDEN, 3 ALTREF), 16-byte
       aligned (bits 3:0 read 0)
   * - 0x044 + 0x20 (k-1)
     - REFk_U_BASE
     - RW
     - Blue-difference plane, 16-byte aligned
   * - 0x048 + 0x20 (k-1)
     - REFk_V_BASE
     - RW
     - Red-difference plane, 16-byte aligned
   * - 0x04C + 0x20 (k-1)
     - REFk_STRIDE
     - RW
     - 15:0 luma stride, 31:16 chroma stride, in bytes, multiples of 16
   * - 0x050 + 0x20 (k-1)
     - REFk_SIZE
     - RW
     - 12:0 luma width, 28:16 luma height of the reference
   * - 0x054 + 0x20 (k-1)
     - REFk_SCALE
     - RW
     - 15:0 xScale, 31:16 yScale: (reference size << 14) / frame size,
       truncated, as the format computes them; 16384 when unscaled

Frame control
-------------

Writing CTRL with START set while no frame is active copies the frame
registers to the core, sets BUSY, and opens ``bp_ready`` two core cycles
after the control clock edge at which the write takes effect (the edge at
which ``s_axil_bvalid`` rises). Writing START while a frame is active sets
START_PENDING, and the next frame then starts as soon as the current one
completes, with the register values at that time. A frame completes when
the last block's last beat has been transferred on the prediction link and
every vector write-back has its response; DONE is then set and BUSY
cleared, within 10 core cycles of the later of those transfers. The interrupt ``ctrl_irq`` is high while IRQ_EN is set and DONE or
AXI_ERR is set.

Where requests meet on one register:

* A write and a read accepted in the same cycle are ordered write first
  when they name the same register, so the read returns the new value.
* Writing 1 to DONE in the cycle in which the engine sets it leaves it set.
* A START written while START_PENDING is already set has no further effect.

Memory layout
-------------

Reference planes are raster, one byte a pixel, with the stride of REFk_STRIDE.
Chroma planes are ``(width + 1) / 2`` by ``(height + 1) / 2``. The engine
reads only within each plane, and pixels outside it are taken from the
nearest edge pixel.

Vector buffers hold one 64-bit word for each 8x8 unit, grouped by
superblock. The superblock in row R and column C of the frame's 64x64 grid
starts at ``base + (R * superblock_columns + C) * 512``, where
``superblock_columns = (width + 63) / 64``, and its 8x8 unit in row r and
column c is the word at byte ``(8 r + c) * 8``. The word is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 14:0
     - First vector, rows, 1/8 pel, two's complement
   * - 29:15
     - First vector, columns
   * - 44:30
     - Second vector, rows
   * - 59:45
     - Second vector, columns
   * - 61:60
     - First reference (0 intra)
   * - 63:62
     - Second reference (0 none)

For a block smaller than 8x8 the stored vectors are those of its bottom
right sub-block. An intra block stores zero vectors, and a single-reference
block a zero second vector. Words of 8x8 units outside the frame are written with
unspecified values. The engine writes every superblock of the frame as one
32-beat burst to MV_BASE, and reads the previous frame's superblocks, and
rows 5 and 6 of the current frame's superblocks above, from the two
buffers.

AXI4 master
-----------

All reads use ID 0, so their data returns in request order. The engine
keeps up to 32 read bursts outstanding and one write burst at a time. A
read burst is one row of a reference window, split in two where it would
cross a 4 KB boundary, or a part of a vector buffer. Writes are whole
superblocks of vectors. A read of vectors from the current frame's buffer
is issued only after every write burst issued before it has received its
response, so it always returns data written in the same frame.

A response other than OKAY sets AXI_ERR; the data are used as returned and
the frame continues. ``m_axi_bready`` is high only from the cycle a write burst is
offered on the address channel until its response.

On the AXI4-Lite port, a write takes effect in the control cycle after its
address and data have both been transferred, and a read in the control
cycle after its address, in the order given under Frame control. A request
takes effect only while no earlier response of its own kind is held, so a
request waiting behind a response that you have not yet taken with
``s_axil_bready`` or ``s_axil_rready`` takes effect in the control cycle
after that response is taken. ``s_axil_bresp``, ``s_axil_rresp`` and
``s_axil_rdata`` keep their values from one response to the next.

Resets
------

Both resets are asserted asynchronously at the pins and act on the logic
synchronously, at the first rising edge of their domain's clock after the
pin falls, through a three-flop synchronizer. ``ctrl_clken`` must keep
toggling while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - The engine, the block parameter, prediction and AXI4 ports, a frame
       in flight (BUSY falls, DONE is not set)
     - The frame registers, CTRL and STATUS bits other than BUSY, the
       AXI4-Lite port
   * - ``ctrl_rst_n``
     - The frame registers (to zero, with every REFk_SCALE at 16384),
       CTRL, DONE, AXI_ERR, START_PENDING, the interrupt, the AXI4-Lite
       port
     - The engine and a frame in flight, which completes with the values
       copied at its start; its completion is then not recorded in DONE

A frame completion or AXI4 error whose transfer falls within 10 core cycles
before a core reset acts may or may not be recorded. An AXI4 error response
taken from the fall of ``ctrl_rst_n`` until the AXI4-Lite port opens again
may be lost. Later ones set AXI_ERR as usual.

The minimum assertion length is 4 core cycles for ``core_rst_n`` and 4
``ctrl_clken`` pulses for ``ctrl_rst_n``. The ports open at the third
rising edge of their domain's clock after the pin rises, so within three
core cycles of the end of a core reset and three control cycles of the end
of a control reset. A transfer offered before that waits, and the first
transfer can be made in the first cycle after that edge.

No port accepts or offers a transfer while the logic behind it is in reset.
The AXI4 fabric shares ``core_rst_n``, so outstanding AXI4 transactions are
abandoned with the core. The AXI4-Lite master shares ``ctrl_rst_n``, so its
requests in flight are abandoned with the control reset. The entropy decoder
and reconstruction abandon the frame in flight with a core reset too, and
the next frame is sent from its first header.
