Control registers
=================

The control registers (``ipe_regs``) hold the AXI4-Lite slave, the frame
registers software writes for the next frame, CTRL and STATUS, and the
interrupt, all on ``clk_ctrl``. On the core clock they hold the active copy
of the frame registers (``frame``, ``refs``), BUSY (``frame_active``) and
the ``frame_start`` pulse. The two sides talk through ordinary one-cycle
synchronous paths, because ``clk_ctrl`` is a gated copy of ``clk``.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Work
   * - ``u_axil``
     - AXI4-Lite channels, request holding registers, request order and
       response registers (``ipe_regs_axil``)
   * - ``u_core``
     - Start handshake, active copy, BUSY and the held engine events, on
       the core clock (``ipe_regs_core``)

The next frame's values, the address decode, the read multiplexer, CTRL,
STATUS and ``ctrl_irq`` are in ``ipe_regs`` itself.

AXI4-Lite port
--------------

You can present AW and W together or in either order. Each channel has its
own holding register, which loads the channel's address or data in every
cycle in which the channel's ready is high, so the valid input only clears
the ready flag. The ready stays low from the cycle after a transfer until
the request executes. A write executes in the control cycle after its last
half is transferred, provided ``bvalid`` is low. The registers change at
the end of that cycle and ``bvalid`` rises with them. AW and W reopen after
the write executes, so the port takes at most one write every two control
cycles.

A read is held in the same way and executes in the control cycle after its
AR transfer, provided ``rvalid`` is low. ``rdata`` and ``rresp`` are
registered at the end of that cycle.

A request never executes while a response of its own kind is held, so
``bready`` and ``rready`` only clear the response flags. A request behind a
held response executes in the control cycle after that response is taken.

Requests execute in the order they were accepted. A write counts as
accepted in the cycle its last half is transferred. When that cycle is the
cycle of the AR transfer, the write counts as the older one, so a read of
the same register returns the new value. A read accepted before a write
returns the old value, even if the write reaches the register while the
read's response waits for ``rready``. The order is worked out in the first
cycle in which both halves of the write are held, from the read's holding
flag in that cycle and the one before, so no valid input reaches it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result
   * - Address not in the register map
     - SLVERR, read data 0, no effect
   * - Write to ID
     - OKAY, no effect
   * - Address bits 1:0
     - Ignored, the word is decoded
   * - Byte strobe low
     - That byte is kept. START, IRQ_EN and the W1C bits of STATUS sit in
       byte 0 and need ``wstrb[0]``

Every AXI4-Lite output and ``ctrl_irq`` comes from a register. The valid
and ready outputs are ANDed with ``ctrl_rst`` inverted after their
register, so no transfer happens in a control reset.

Registers
---------

Only the bits that read back are stored: 13 bits for each width and
height, the upper 23 bits of MV_BASE and PREV_MV_BASE, the upper 28 bits of
each plane base, and the full STRIDE and SCALE words. The next frame's
values are presented to ``u_core`` as ``frame_regs_t`` and ``ref_regs_t``
with the low address bits tied to zero.

STATUS reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Source
   * - BUSY
     - ``frame_active``, read from the core side
   * - DONE
     - Sticky DONE, or a frame completion held in the core side and not
       yet recorded
   * - AXI_ERR
     - Sticky AXI_ERR, or a held AXI4 error not yet recorded
   * - START_PENDING
     - Start request set and not yet acknowledged by the core side

Because a held completion already reads as DONE, BUSY never falls before
DONE rises when you poll STATUS. An event recorded in the same cycle as a
write of 1 to its STATUS bit leaves the bit set. ``ctrl_irq`` is loaded
from the next values of IRQ_EN, DONE and AXI_ERR, so it falls at the same
edge as the bit you clear.

Frame start
-----------

A write of CTRL with START set raises the start request, a level on the
control side. It stays up until the core side acknowledges it. A START
written while the request is already up has no further effect.

The core side starts a frame in any core cycle in which the request is up
and not yet acknowledged, no frame is active, ``engine_idle`` is high and
neither reset is asserted. ``ipe`` drives ``engine_idle`` from a register
that holds the units' idle flags of the cycle before, gated with the input
buffer's ``beat_valid``. A unit leaves idle only on a beat or a frame
start, so the engine is idle in any cycle in which that input is high. At that edge it copies the next frame's values
into ``frame`` and ``refs``, sets ``frame_active``, pulses ``frame_start``
for one cycle and raises the acknowledge. ``frame_start`` is therefore high
in the first cycle that ``frame`` holds the new values. With the engine
idle, ``frame_active`` rises one core cycle after the control edge at which
the START write executes.

A START written during a frame waits as START_PENDING. When
``frame_complete`` clears ``frame_active``, the next frame starts one core
cycle later with the register values of that moment.

Engine events
-------------

``frame_complete`` (while a frame is active) and ``axi_error`` are held in
``done_event`` and ``error_event`` until the core cycle in which
``ctrl_phase`` is high, whose ending edge is also a control edge. The
control side samples them there and sets DONE or AXI_ERR. The acknowledge
of a start is held the same way. Each hold lasts at most two core cycles.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst``
     - Clears ``frame_active`` and ``frame_start``. The acknowledge and the
       held events are kept until the next control edge, so an event raised
       just before the reset is still recorded and a start that was already
       taken is not started again. A START_PENDING request stays and starts
       a frame once the core is out of reset.
   * - ``ctrl_rst``
     - Returns the next frame's values to zero with every REFk_SCALE at
       0x40004000, clears IRQ_EN, DONE, AXI_ERR, the start request,
       ``ctrl_irq`` and the AXI4-Lite port. A frame in flight runs on with
       its copied values. The core side sees ``ctrl_rst`` and drops the
       completion of that frame, so it never sets DONE.

AXI4 errors after a control reset are recorded as usual.

Timing
------

The paths between the domains are one core cycle. The widest is the start
enable, which drives the load enable of about 600 active-copy flops from
the start request, the acknowledge, ``frame_active``, ``engine_idle`` and
both resets, each a register output or one gate from one. With the units'
idle flags combined in the same cycle, that enable missed setup at SS
(r08c).
