Scaling unit
============

The scaling unit (``ipe_scale``) takes one prediction job at a time from
the candidate builder and sends the block's pieces to the fetcher in output
order. For every piece it gives the size, plane and filter, and for each
reference the source window (``x0``, ``y0``, ``cols``, ``rows``), the start
phase (``frac_x``, ``frac_y``) and the step, all as the specification's
"Vector clamping", "Scaling" and "Windows and pieces" define them.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Work
   * - ``u_axis_x``, ``u_axis_y``
     - Vector sum and chroma rounding, clamp limits, clamp, scaled start
       position, window origin and width on one axis (``ipe_scale_axis``)
   * - ``u_axis_*/u_motion_mul``, ``u_axis_*/u_position_mul``
     - Three-stage multipliers of the clamped vector and of the unit
       position by the reference scale (``ipe_scale_mul``)

The job register, the sequencer, the two-entry unit buffer and the
``piece`` output register are in ``ipe_scale`` itself.

Operation
---------

A job is accepted when no job is held (``job_ready`` is the inverse of the
held flag, so there is one idle cycle between jobs). The sequencer then
walks the block's units: one luma unit and one unit in each chroma plane,
or for a block smaller than 8x8 the four 4x4 luma sub-blocks followed by
the two 4x4 chroma units. For each unit it issues reference slot 0 and, for
a compound block, slot 1 in the next cycle. Both axes are worked out in
parallel, so a slot takes one issue cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - Issue
     - Select the unit position, vector components, scale, edge counts and
       piece size from the job, the frame registers and ``refs``
   * - 1
     - Sum of the vector components, block edges in 8x8 units, step and
       window span ``(w - 1) * step``
   * - 2
     - Chroma average rounded toward zero, conversion to 1/16 pel, clamp
       limits
   * - 3
     - Clamp
   * - 4 to 6
     - Vector and position times the scale: radix-16 digit products, pair
       sums, final sum
   * - 7
     - Start position minus three pixels (48 in 1/16 pel)
   * - Store
     - Window origin, phase and width written into the unit buffer
   * - Output
     - Piece offset added, ``piece`` register loaded

The unit buffer holds two units. A unit reserves an entry when its first
slot issues and frees it when its last piece leaves, so the sequencer works
on the next unit while the current one is being sent. With ``piece_ready``
held high, the first piece of a compound 8x8 job is offered 12 cycles after
the job is accepted, and a stream of mixed jobs gives a piece every 5.3
cycles. The lanes take at least 11 cycles for a piece.

Pieces
------

A unit is cut into 32x32 pieces in raster order when either reference of
the block is scaled. Units are at most 64x64, so only a 64-wide or 64-high
unit is cut, and a piece offset is 0 or 32 on each axis. An offset of 32
adds ``32 * step`` to the start position. This is a multiple of 16, so the
phase and the window width are the same for every piece of a unit and only
the origin moves, by ``2 * step`` pixels.

Arithmetic widths
-----------------

Valid jobs keep every value well inside the widths used below, and the
widths still hold for vectors at the ends of their range (+-2^14 in 1/8
pel).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Value
     - Width
     - Reason
   * - Component sum
     - 17 bits signed
     - Four 15-bit components
   * - Clamp limits
     - 20 bits signed
     - 1,024 columns of 128 (1/16 pel), plus the margin
   * - Clamped vector
     - 18 bits signed
     - The result lies between the unclamped vector and a limit that is
       negative (low) or at least -66,000 (high)
   * - Scale
     - 16 bits unsigned
     - Up to 32,768 (2:1)
   * - Start position
     - 21 bits signed
     - At most ``2 * 16 * 4,096`` plus the scaled vector
   * - Window origin
     - 15 bits signed
     - ``src_t`` field, start divided by 16

Rules for users
---------------

* For a block of 8x8 or larger only ``mv0[0]`` and ``mv1[0]`` are read.
  A block smaller than 8x8 must carry all four sub-block vectors, with the
  copies of a 4x8 or 8x4 block already made.
* Every job must be an inter block (``ref0`` from 1 to 3). A job with
  ``compound`` set must have ``ref1`` from 1 to 3.
* ``src1`` is not defined when ``compound`` is 0.
* ``frame`` and ``refs`` must not change while ``idle`` is low. They are
  read at issue, not copied with the job.
* ``last_in_frame`` is set on the last piece of a job that has
  ``last_in_frame``. A frame whose last block is intra sends no such
  piece.
* ``idle`` is high when no job is held, no unit is reserved and the
  ``piece`` register is empty.
