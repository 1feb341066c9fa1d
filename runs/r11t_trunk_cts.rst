r11t: the clock trunk in the tree stage
=======================================

r10t built the clock trunk on r09's placed design and judged it by the
clock check alone. This run builds the same trunk in the flow's tree stage,
repairs timing after it as the stock tree is repaired, routes it globally,
and measures it against r09's stock tree in the same way. Nothing is routed
in detail, and the frozen design keeps the stock tree.

What was built
--------------

``make cts global-route CTS_TRUNK=1 NUM_CORES=4`` ran on r09's placed
design (``3_place.odb`` of the base build, copied with its stamps into a
build folder of its own). With the switch on, ``flow/cts_pre.tcl`` builds
the trunk (``flow/cts_trunk.tcl``) after the scan stitching, so the tree
builder runs with the trunk's ``-clk_nets`` and ``-dont_use_dummy_load``.
``flow/cts_post.tcl`` then hangs the SRAM clock pins, pads the early
branches (``flow/cts_trunk_balance.tcl``), reads the constraints again and
repairs slew, setup and hold exactly as for the stock tree. The stock
tree's delay-chain trim ahead of the control clock gate, its trim of delay
buffers above late branches and its clock-gate pads are left out, because
they work on the builder's ``delaybuf`` cells and on the stock tree's mean
arrival, and the trunk's own padding takes their place.

The trunk came out as in r10t: 33 trunk buffers, 70 nets for the builder,
the latest sink at 429.7 ps before balancing (SS, placement parasitics) and
276 pads after it.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Stock tree (r09)
     - Trunk
   * - Elapsed time
     - 1,655 s
     - 2,472 s
   * - Peak memory
     - 2,939 MB
     - 2,865 MB
   * - Endpoints with hold violations before repair
     - 11,151
     - 10,723
   * - Hold buffers inserted
     - 11,570
     - 10,754
   * - Worst setup and hold at the end of the stage (placement parasitics,
       both flow corners)
     - -0.02 ps, -141.24 ps
     - -0.92 ps, -94.02 ps
   * - Clock buffers on the tree
     - 1,289
     - 1,469
   * - Instances after global routing
     - 140,091
     - 138,363
   * - Global routing overflow
     - 0
     - 0
   * - Global route wire length
     - 1,051,570 um
     - 1,048,703 um

The trunk's tree stage ran beside another job of 14 threads, which also
slowed its global routing (1,327 s against r09's 583 s). Its clock buffers
are 33 trunk buffers, 276 pads, 1,137 tree buffers and the 23 SRAM clock
buffers. Both logs end the hold repair with ``RSZ-0064`` (unable to repair
all hold checks within margin). The stock tree's log also holds 705
``CTS-0179`` warnings (no paths found for a ``clk_ctrl`` register pin),
which the trunk's has none of. The global routing logs of both hold the
same warnings (``DRT-0120`` on 11 large nets and ``GRT-0246``, no antenna
diode in the kit), and both found no antenna violation.

Figures after global routing
----------------------------

Every figure below is from the global-routed databases (``5_1_grt.odb``),
one corner an OpenROAD session, with parasitics estimated from the global
routes (``GLOBAL_ROUTE=1`` for ``scripts/check_clocks.tcl`` and
``scripts/corner_timing.tcl``). The insertion and skew are at every sink,
SRAM clock pins included. Setup and hold are over all path groups. The
stock tree's setup at SS reads -52.5 ps at 219 endpoints, as r09 recorded
at global routing, so both columns are measured alike.

.. list-table::
   :header-rows: 1

   * - Corner
     - Tree
     - ``clk_core`` insertion, skew
     - ``clk_ctrl`` insertion
     - Setup func (WNS, TNS, endpoints)
     - Hold func
     - Hold shift
     - Worst ICG enable setup
   * - SS
     - stock
     - 455.9 to 539.7 ps, 83.8 ps
     - 500.3 to 508.8 ps
     - -52.5 ps, -3.145 ns, 219
     - -12.3 ps, 6
     - -12.3 ps, 36
     - -17.2 ps
   * - SS
     - trunk
     - 356.2 to 459.9 ps, 103.6 ps
     - 415.3 to 427.2 ps
     - -57.6 ps, -2.516 ns, 202
     - +8.7 ps, 0
     - +8.7 ps, 0
     - -10.0 ps
   * - TT
     - stock
     - 357.8 to 441.9 ps, 84.1 ps
     - 390.1 to 397.9 ps
     - +125.2 ps
     - -35.4 ps, 13
     - -35.4 ps, 49
     - +254.3 ps
   * - TT
     - trunk
     - 281.9 to 373.1 ps, 91.2 ps
     - 329.0 to 338.7 ps
     - +128.2 ps
     - -6.3 ps, 3
     - -6.3 ps, 24
     - +289.2 ps
   * - FF
     - stock
     - 307.8 to 394.9 ps, 87.1 ps
     - 332.6 to 340.5 ps
     - +182.2 ps
     - -49.3 ps, 35
     - -49.3 ps, 96
     - +406.4 ps
   * - FF
     - trunk
     - 244.4 to 328.8 ps, 84.4 ps
     - 286.7 to 295.9 ps
     - +196.0 ps
     - -14.0 ps, 29
     - -17.9 ps, 90
     - +447.1 ps

Setup in shift mode has at least 982 ps of slack on both trees at every
corner. The worst clock-gate enable is ``u_fetch/u_clock_gate/u_icg/ENA``
on both trees, followed by the lanes' work gates of reference 1 (+72.0 to
+116.8 ps at SS on the trunk, +88.7 to +99.5 ps on the stock tree). The
pins over the slew limit fell from 25 to 12 at SS and FF, and from 23 to 4
at TT.

What limits the result
----------------------

The trunk takes 66 to 80 ps off the latest sink, brings ``clk_ctrl`` from
508.8 to 427.2 ps at SS (7 ps over its limit), and cuts the hold misses
that remain after repair. It meets the insertion limits at FF only, since
``clk_core`` still reaches 373.1 ps at TT. The skew is over 80 ps at every
corner, and worse than the stock tree's at SS (103.6 against 83.8 ps) and
TT.

``scripts/clock_breakdown.tcl`` on the trunk at SS (global-route
parasitics) shows both ends. The latest sink, in lane 0 of reference 0, is
reached through the gate driver of the third column, whose net takes
76.2 ps of wire with a 238 ps edge over 26 loads, and then through its work
gate, which stands at (297.8, 108.5) by its registers rather than beside
the driver, where ``flow/cts_trunk.tcl`` put it (224.2, 84.9). The earliest
sinks, in ``u_scale/u_axis_x/u_motion_mul``, arrive at 356.2 ps through
five pads ahead of their column's tap driver, 56 ps before the mean over
all sinks (412.5 ps). The worst setup path at SS ends in the same unit
(``digit_product[0][18]``, -57.6 ps), where the stock tree's ended in the
vertical filter of lane 3.

::

   breakdown: latest u_win/gen_lane[0].u_lane/gen_ref[0].u_pipe/u_vertical/gen_pair[0].held[0]$_DFF_P_/CLK, arrival 459.9 ps
     other  BUFx16f_ASAP7_75t_SL  trunk_branch_2_gates  203.9  239.0  35.1  76.2  238.1  26  217.7,86.9
     gate   ICGx1_ASAP7_75t_R     ...u_pipe/u_work_gate/u_icg  315.2  375.9  60.7  0.4  46.5  1  297.8,108.5
     sum by kind: other 180.7, wire 145.4, gate 60.7, root 26.7, tree 40.1
   breakdown: earliest u_scale/u_axis_x/u_motion_mul/high_sum[7]$_DFF_P_/CLK, arrival 356.2 ps

The gates of the third column therefore hang on one long net from their
driver. The tree builder itself moves each gate back to its registers: in a
session of the trunk study's steps, the work gate of lane 0, reference 0
stood at (224.2, 84.9) after ``flow/cts_trunk.tcl`` and at (297.8, 108.8)
after ``clock_tree_synthesis``. A trial that legalized the gates beside
their drivers and held them there through the builder (placement status
``FIRM``) made matters worse, with the latest sink at 497.7 ps before
balancing against 429.7 ps (SS, placement parasitics), so it was stopped
and not kept.

What was not measured
---------------------

Detailed routing, extraction and sign-off were not run on the trunk, and
the routed ECO round was not tried on it. The stock tree's trimming and
padding moved into ``flow/cts_stock_balance.tcl`` and the arrival
procedures into ``flow/clock_timing.tcl``. With the switch off, ``make cts``
on r09's placed design then wrote a tree-stage log equal to r09's line for
line apart from paths and times, and the same database (its SHA-1 begins
``66e1d435406991dd2174`` in both). ``make trunk-study`` after the change
gave r10t's figures again at every corner (345.3 to 434.4 ps at SS, 272.2
to 349.7 ps at TT, 235.0 to 306.8 ps at FF). The stock tree's counts are
from r09's global-routed database, whose instance names hold 11,867 hold
buffers against the 11,570 that its tree stage's log reports. The
difference was not traced. The tree stage's time is not comparable between
the two runs, because the trunk's stage shared the machine with another
heavy job.
