r08: boundary registers, clock-gate stitching and the new grid, to global route
==============================================================================

r08 is the first build of the RTL with every input registered at the
boundary (commit ``9127688``), with the scan chains stitched by clock-gate
group, the denser M8/M9 mesh and the bump-based feed points. It ran from
synthesis through global routing in ``build/r08`` on 8 threads and stopped
there, so nothing below is extracted or signed off. The clock-tree stage is
still the builder's tree with late branches trimmed and early gates padded,
because the planned trunk is not built yet.

Figures
-------

Slacks are the flow's, at one corner a session, with the stated parasitics
(``scripts/corner_timing.tcl``'s method, ``estimate_parasitics`` in place of
a SPEF). r07's are from its own stages and its sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Synthesis: cells, flops, area with macros
     - 122,580, 13,160, 29,876 um2
     - 122,686, 13,110, 29,850 um2
   * - Die
     - 346.842 x 176.040 um
     - 347.598 x 175.500 um (61,003 um2)
   * - ``make check-size`` (flat, units within +10%)
     - 113,651 against 113,700
     - pass, 113,357, every unit within its limit
   * - Placed setup WNS / TNS at SS (``make placed-timing``)
     - -44.6 / -775 ps (r06, same frozen RTL)
     - -30.4 / -361 ps
   * - Chain steps across clock-gate groups
     - 3,230
     - 51 of 13,090
   * - Tree stage: setup WNS after repair, two corners
     - -29.8 ps
     - -0.6 ps
   * - Tree stage: hold buffers, endpoints under the 20 ps margin before repair
     - 8,862, 11,148
     - 10,688, 11,115
   * - Tree stage: run time
     - 67 min
     - 41 min
   * - Hold WNS after the tree, FF alone, placement parasitics
     - -47.0 ps
     - -32.1 ps (26 endpoints)
   * - ``clk_core`` insertion at SS / TT / FF (check_clocks, placement parasitics)
     - 328.6-416.7 / 265.6-338.1 / 227.5-301.4 ps (routed)
     - 409.4-493.8 / 328.8-403.1 / 284.5-359.6 ps
   * - ``clk_core`` skew at SS / TT / FF
     - 88.1 / 72.5 / 73.9 ps (routed)
     - 84.4 / 74.3 / 75.0 ps
   * - ``clk_ctrl`` insertion at SS
     - 405.9-419.9 ps (routed)
     - 461.4-470.3 ps
   * - Global route: overflow, wire
     - 0
     - 0, 1,050,063 um
   * - Setup WNS / TNS at SS, global-route parasitics
     - not timed
     - -49.6 ps / -9.39 ns, 579 endpoints
   * - Hold WNS at SS / TT / FF, global-route parasitics
     - not timed
     - -0.1 / -25.1 / -40.2 ps (1 / 10 / 39 endpoints)

What the boundary registers gained
----------------------------------

The port paths are gone from the top of the setup report. r07's worst paths
started at ``bp_valid`` and ``m_axi_wready``; at r08's global route no
failing endpoint of the worst 400 starts at an input port. Those 400 group by
unit as 133 in ``u_regs/u_core`` (the reference base registers), 126 in the
lanes' horizontal filters, 62 in the candidate lists of ``u_mvp``, 33 in
``u_fetch`` and 24 in ``u_scale``. The two worst causes:

::

   Startpoint: u_clkrst/u_core_sync/rst_q$_DFF_P_      clock network delay 470.59
     ... OR2x2, five BUFx6f (fanout up to 44), AND2x2, NAND2x1 ...
   Endpoint: u_mvp/u_ctx/state[1][0]$_DFFE_PP_/D       clock network delay 427.95
                                -49.63   slack (VIOLATED)

   Startpoint: u_win/gen_lane[2].u_lane/gen_ref[1].u_pipe/tap_offset[0]$_DFF_P_
     place13674 (BUFx12f, fanout 95), 20 levels of the horizontal filter
                                -48.25   slack (VIOLATED)

The synchronized core reset is launched 43 ps after the capturing
registers' clock and then crosses the die through a buffer tree, and the
lanes' tap offset register drives 95 loads. The first needs the reset flop
on an early branch (or copies near its units), the second a copy of the
offset register per filter half; both belong to the next run.

Tree and hold
-------------

Stitching by group did not cut the tree stage's hold buffers (10,688
against 8,862), because that stage repairs every endpoint to a 20 ps margin
with both corners loaded. Before repair 11,115 endpoints were under it, with
-31.1 ns in all, the worst at ``u_regs/u_axil/write_data`` on the control
clock, where two corners in one session give the divided clock the slow
latency at the fast corner too (``runs/r07t_timing_correlation.rst``). With
FF alone the tree stage's result misses hold by only 32.1 ps at 26
endpoints. The hold-buffer count is therefore set by the margin and the
two-corner session, not by the chains; the next run repairs hold at the tree
with a small margin and closes the rest on the routed database, one corner a
session.

Insertion is worse than r07's: the builder's tree on the new placement puts
the ``clk_core`` mean at 447.8 ps at SS after the trim and the pads
(400.4 in r07). The planned M5/M6 trunk is the fix and is not in this run.

Detailed routing memory
-----------------------

r07's detailed routing peaked at 47.5 GB on 14 threads and r04's at 47.7 GB
on 12. A probe on r07's globally routed database with 4 threads grew from
2.6 GB at the start of the first iteration to 22.8 GB 14 minutes later, at
about 15% of it, and was stopped there. The peak therefore follows the
routed design, not the thread count, and fewer threads do not lower it. The
machine has 48 GB and 24 GB of swap, so detailed routing must run with no
other large job beside it, and it keeps 14 threads.

Not run
-------

Detailed routing, extraction, sign-off, the trial ECO and the own checks
other than ``check-size`` and ``check-clocks`` (the latter on the tree
stage's database with placement parasitics).
