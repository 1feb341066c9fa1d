r09: RTL for setup at SS, to global routing
===========================================

r09 is the first build of the RTL changed for setup at SS (commit
``643bac2``), on an outline held within the locked die area (``413802f``,
``89bc6bf``). It ran in ``build/ipe`` on 8 threads. Nothing below is routed,
extracted or signed off.

RTL changes
-----------

The sign-off of r08c left 30 setup endpoints at SS under 0 ps, and its STA
with sign-off's SS parasitics listed 964 endpoints under 40 ps. Each change
removes a cause found there, without a new pipeline stage or a port change.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Place
     - Cause in r08c
     - Change
   * - ``ipe.sv``, start enable
     - 21 failing and 166 more endpoints under 40 ps from
       ``u_fetch/axi_error`` through the units' idle reduction into the
       600-flop load enable of ``u_regs/u_core``
     - ``engine_idle`` for the start comes from a register, gated with the
       input buffer's ``beat_valid``
   * - ``ipe_fetch.sv``, window allocation
     - 181 endpoints under 40 ps from ``free0`` and ``free1`` through an
       add and a compare into the queue's write enable (r08e's worst path)
     - The room left in each half is kept in a register, so the fit is a
       compare of the size with the room
   * - ``ipe_lane_pipe.sv``, tap select
     - 5 failing and 58 more endpoints from ``tap_offset[0]``, which fed
       256 mux inputs through one buffer tree
     - The offset is held one-hot, each bit feeding 64 AND inputs
   * - ``ipe_win.sv``, vertical coefficients
     - 3 failing and 82 more endpoints from the shared ``vcoef`` into the
       vertical filters of all four lanes
     - Lanes 2 and 3 take their own copy, stored inverted so that synthesis
       does not merge it with the first

The bench passes all 15 items with the same throughput (935 and 492 pixels
per 1,000 cycles), the mutant check catches 29 of 30 and 20 of 20 with the
one listed survivor (``doc/verification.rst``), and ``make check-size``
passes (flat 113,834 against 113,700 planned, limit 125,070).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Synthesis: cells, flops, area with macros
     - 122,686, 13,110, 29,850 um2
     - 123,469, 13,247, 30,019 um2
   * - Core, utilization
     - 343.278 x 171.180 um, 53.0%
     - 344.142 x 171.720 um, 53.0%
   * - Die
     - 347.598 x 175.500 um (61,003 um2), 8-row margin
     - 347.382 x 174.960 um (60,778 um2), 6-row margin
   * - Placed setup WNS / TNS at SS (``make placed-timing``)
     - -30.4 / -361 ps
     - +14.9 / 0 ps
   * - Tree stage: setup WNS after repair, two corners
     - -0.6 ps
     - +0.0 ps (147 cells resized)
   * - Tree stage: hold buffers, worst hold left (two corners)
     - 10,688
     - 11,570, -141.8 ps at a ``u_regs/u_base`` scan input on the control
       clock, the two-corner artefact of ``runs/r07t_timing_correlation.rst``
   * - ``clk_core`` mean arrival after the trim and pads (placement parasitics)
     - 447.8 ps
     - 465.5 ps (7 delay buffers trimmed, 66 pads added)
   * - Global routing: overflow, usage, wire
     - 0, 20.44%, 1,050,063 um
     - 0, 20.51%, 1,051,570 um (``make global-route``, 37 minutes with the tree)
   * - Setup WNS / TNS at SS, global-route parasitics (``scripts/stage_timing.tcl``)
     - -49.6 ps / -9,395 ps
     - -52.5 ps / -3,145 ps, 219 endpoints; window read path +26.9 ps
   * - Hold WNS at SS, global-route parasitics
     - -0.1 ps
     - -12.3 ps, 6 endpoints

The first outline, from 53% without a cap, gave a die of 348.462 x 176.040
um (61,343 um2), over the locked 61,060 um2, and that build was stopped at
the clock tree. The outline is now capped (``scripts/core_area.tcl``): the
die margin narrows from 8 rows to as few as 4 first, and only then does the
core shrink.

Placement
---------

Placed setup at SS is ``make placed-timing`` (ideal clocks, placement
parasitics). The window read path of S1, from the SRAM outputs through the
half select, bank rotation and pixel shift into the aligned row, takes
240 ps of SRAM read at SS and gathers each reference's eight banks from
across the whole width of its macro row. Where the placer puts the
rotation multiplexers decides it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Outline and placement setting
     - Placed setup at SS
     - Worst path
   * - Core 344.142 x 171.720 um (53.0%), die over the lock
     - +17.7 ps
     - ``tap_select[4]`` into the horizontal filter of lane 3
   * - Core 342.414 x 171.720 um (53.3%)
     - -374.9 ps, -31.1 ns, 259 endpoints
     - Bank 3 of reference 1, half 1 (east end of the south row), into
       ``u_win/gen_align[1].u_align/row[92]``: a 374 ps buffer at the west
       edge (x = 4.4 um) and multiplexers at x = 15 to 44 um
   * - Same core, timing-driven net weights up to 5 (``-timing_driven_net_weight_max``)
     - -374.9 ps, the same cells in the same places
     - As above
   * - Same core, resizer changes kept only below 30% overflow (``GPL_KEEP_OVERFLOW``)
     - -416.2 ps, -43.9 ns
     - Bank 3 of reference 1 into ``row[53]``, a 536 ps buffer
   * - Core 344.142 x 171.720 um (53.0%), 6-row margin, die 347.382 x 174.960 um
     - +14.9 ps, no endpoint under 0 (r08: -30.4 ps, -361 ps)
     - ``u_mvp/h_ref0[0]`` into the candidate list ``u_mvp/u_list0/entry1``

Of the 259 endpoints of the second placement, 112 are window reads (70
from the SRAM outputs and 42 from the rotation register ``s1_rotate``), 43
are ``m_axi_wdata`` outputs and 53 are in ``u_fetch`` (the write-back's
``busy`` into the row walker, and the window write into the SRAMs). The
routability loop had put the same multiplexers at the west edge in r05
(-579.9 ps). Neither placement setting moved them, so neither is kept. A
placement that does not depend on the outline's last micrometre needs the
rotation multiplexers held near their macro row, by a region for the
window read cone or by a register stage at the SRAM outputs.

The outline of the one good placement keeps 53.0% when the die margin
narrows to 6 rows (1.62 um), which stays within the lock, and r09 goes on
from that placement (``89bc6bf``). Global placement took 48 minutes and the
whole placement stage about an hour on 8 threads. Placed hold at SS is
+18.0 ps on ``clk_core`` and +22.1 ps on ``clk_ctrl``, and ``clk_ctrl``
setup +566.1 ps.

At global routing the worst endpoints were not grouped by cause. Detailed
routing started without that, and the endpoints were grouped on the routed
design instead (``runs/r09_route_close.rst``).
