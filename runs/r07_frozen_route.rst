r07: the frozen RTL through the tree, routing and sign-off
==========================================================

The r06 placement (``GPL_ROUTABILITY_DRIVEN = 0``, now in
``flow/config.mk``) was taken through the clock tree, routing, the final
report and the whole sign-off. Synthesis and the floorplan are those of
r05, whose inputs did not change; the placement databases are r06's, from
the same inputs at 8 threads.

Clock tree, first pass (stopped)
--------------------------------

The builder inserted 71 delay buffers, and the trim ahead of the control
gate took all 27 of that chain out::

    cts_post: clk_ctrl 400.5 ps behind clk_core, 27 of 27 delay buffers ahead of its gate removed
    cts_post: clk_ctrl now 39.6 ps from clk_core

The 23 SRAM clock pins landed within 27 ps of the 397.7 ps mean. Setup at
SS with the built tree was -195.7 ps over 610 endpoints, against -44.6 ps
with ideal clocks. Repair reached -65.6 ps within 600 moves and then held
there for 1,500 more, 50 minutes in all, so the run was stopped.

All of the worst paths end in a lane's horizontal filter and start at the
lane's tap offset (SS, placement parasitics, on the tree as built)::

    Startpoint: u_win/gen_lane[2].u_lane/gen_ref[0].u_pipe/tap_offset[1]$_DFF_P_
    Endpoint: u_win/gen_lane[2].u_lane/gen_ref[0].u_pipe/u_horizontal/gen_pair[2].held[13]$_DFF_P_
      559.2 ^ u_win/gen_lane[2].u_lane/gen_ref[0].u_pipe/tap_offset[1]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
     1405.0 ^ u_win/gen_lane[2].u_lane/gen_ref[0].u_pipe/u_horizontal/gen_pair[2].held[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -197.3   slack (VIOLATED)

The tap offset sits behind the pipe's setup clock gate, whose branch got
six delay buffers and arrives at 559 ps; the filter registers sit behind
the work clock gate and arrive at 405 ps. The builder balanced each gated
branch against its own estimate, and these two came out 154 ps apart, with
the mean of all ``clk_core`` flops at 470 ps (SS, platform clock wire
estimate).

Clock tree, second pass
-----------------------

``flow/cts_post.tcl`` now takes a delay buffer out when every sink below
it would still arrive within 5 ps of the mean, and pads a clock gate
whose branch comes early with one ``BUFx12f_ASAP7_75t_SL`` a round. The
post-tree steps ran again from the saved tree (``make cts-resume``)::

    cts_post: 9 delay buffers trimmed, 25 pad buffers added, clk_core mean arrival 400.4 ps

Setup repair now works on the worst tenth of the violating endpoints.

.. list-table::
   :header-rows: 1

   * - After the tree (flow, both corners, placement parasitics)
     - First pass
     - Second pass
   * - Setup WNS before repair
     - -195.7 ps (610 endpoints)
     - -142.4 ps (599 endpoints)
   * - Setup WNS after setup repair
     - -65.6 ps, stopped
     - -22.2 ps
   * - Hold buffers
     - not reached
     - 8,862 (2,146 s of repair)
   * - Setup / hold WNS at the end of the stage
     - not reached
     - -29.8 / -125.8 ps
   * - SRAM clock pins against the mean
     - -27.0 to +25.2 ps
     - -29.0 to +66.7 ps

Padding the u_mvp clock gate made its branch later, and four of the seven
u_mvp SRAMs, 80 to 141 um from that branch, now land 53 to 67 ps after
the mean. Hold repair stopped at -125.8 ps on
``u_regs/u_axil/s_axil_rdata[19]/SI``, a scan input in the control
clock's chain. With both corners loaded, the flow gives the generated
``clk_ctrl`` the slow corner's latency up to its gate at the fast corner
too, so part of that miss may not exist at sign-off, which times one
corner at a time. Timed at FF alone (placement parasitics, clock wires
on M5), that pin does not show, and hold is -47.0 ps (TNS -3.92 ns),
led by scan inputs of ``u_scale`` that follow fetcher flops in their
chain; setup at FF is +152.4 ps::

    H -47.016750 u_scale/piece[13]$_DFFE_PP_/SI from u_fetch/queue[7][67]$_DFFE_PP_/QN
    H -37.245625 u_mvp/half_busy[0]$_DFF_P_/SI from u_fetch/g_geometry[1].u_geometry/stride[5]$_DFFE_PP_/QN

Routing
-------

Global routing had no overflow, with 1,103,365 um of wire, and took 11
minutes. The router's own repair was skipped (``SKIP_INCREMENTAL_REPAIR``)
to save about an hour. Detailed routing on 14 threads took 2 hours 7
minutes (peak 47.5 GB) and ended clean::

    [INFO DRT-0199]   Number of violations = 33702.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 880332 um.
    Total number of vias = 1353325.

against 898,552 um and 1,385,982 vias for the r04 layout.

The final report, fill and the GDS took 17 minutes. The picture
``runs/route.png`` is the flow's own ``final_all`` image of the routed
design, scaled to 900 pixels with ImageMagick (``convert -resize 900x
-colors 128``); the grid's M5 to M9 straps cover most of it.

Sign-off
--------

``make signoff RECORD=1 SIGNOFF_JOBS=12`` ran from 21:22 to 22:18 (56
minutes, the own checks beside it)::

    SIGNOFF FAIL ipe (not signed off): 24 passed; failed: record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed only because ``signoff/pending`` still held a row for
it, with nothing under it failing; the row is removed, and the other four
misses carry the figures below.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r05a (r04 layout, before the freeze)
     - r07 (frozen design)
   * - Setup WNS, func, SS / TT / FF
     - -81.3 / +86.9 / +145.0 ps
     - -54.6 / +63.5 / +128.0 ps
   * - Setup at SS, endpoints and TNS
     - 609, -12.12 ns
     - 333, -6.24 ns
   * - Hold WNS, SS / TT / FF (shift the same)
     - -59.8 / -74.9 / -87.2 ps
     - -17.6 / -36.9 / -48.6 ps
   * - Hold TNS, func, SS / TT / FF
     - -2.92 / -7.52 / -15.05 ns
     - -0.09 / -1.27 / -3.93 ns
   * - Slew over 320 ps, SS / TT / FF
     - 224 / 225 / 263 pins, worst 552 ps
     - 127 / 126 / 185 pins, worst 395 ps
   * - Clock-pin slew at TT
     - 227 ps at 28 flops
     - 61.7 ps at 2 flops
   * - VSS drop (VDD within 3%)
     - 3.69%
     - 3.70%
   * - Power, workload at TT
     - 162.1 mW
     - 161.9 mW
   * - Utilization after routing
     - 57.2%
     - 56.6%
   * - DRC, LVS
     - 0, pass
     - 0, pass

The worst setup paths at SS start at the ``bp_valid`` and ``m_axi_wready``
ports. The worst hold paths are scan inputs of ``u_scale`` that follow
fetcher flops in their chain::

    hold/func/FF: -0.04856 ns, u_fetch/g_geometry[0].u_geometry/select_pitch[0]$_DFFE_PP_/QN to u_scale/piece[20]$_DFFE_PP_/SI; 294 of 28047 endpoints miss

The own checks, from the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``, ``clk_core`` insertion and skew
     - SS 328.6 to 416.7 ps, skew 88.1 ps (fails); TT 265.6 to 338.1, skew
       72.5; FF 227.5 to 301.4, skew 73.9
   * - ``make check-clocks``, ``clk_ctrl``
     - SS 405.9 to 419.9 ps, TT 318.0 to 331.3, FF 272.1 to 285.6, skew 13
       to 14 ps
   * - ``make check-floorplan``
     - pass, 13,156 scan flops, 11.1% SLVT
   * - ``make check-size``
     - fails, 113,651 cells without buffers and ties, 2.27 times the plan
   * - ``make check-scan``
     - pass, 16 chains (15 of 830 or 831 flops, one of 701), 482 s
   * - ``make check-reset``
     - pass, 14 control outputs known from reset
   * - ``make trial-eco`` (DR-6, DR-8)
     - setup WNS -56.0 ps in the platform kit, -63.0 ps in the update
       (-7.0 ps, TNS -2.94 ns); window read path +36.7 ps, +24.5 ps in the
       update

The trial ECO's platform column still mixes in a hold figure that its
swapped column does not reproduce (-36.4 against -17.6 ps with no cell
swapped), as noted in r05a; its setup figures agree with sign-off's
within 1.4 ps.

Against the r04 layout the tree trim and pads took the ``clk_core`` skew
from 218 to 88 ps at SS, and its latest sink from 709 to 417 ps.

Time of a full run
------------------

Summed from the stage logs of this build (the stages did not run in one
chain): synthesis and floorplan about 12 minutes (r05), placement 50
minutes on 8 threads (r06), the tree stage 63 minutes from the saved tree
plus about 4 for the tree itself, global routing 11 and detailed routing
127 minutes on 14 threads, the final stage 17 minutes and sign-off 56
minutes: about 5 hours 40 minutes.
