r10t: a clock trunk at the tree stage
=====================================

The insertion delay and skew at every sink have stayed over the
specification's limits in every routed run, and the planned trunk was never
built. This study measures where r09's tree spends its insertion, then
builds a trunk by script on r09's placed design and measures it the same
way. Nothing here is routed or repaired, and the frozen design keeps the
stock tree.

Every figure below is from ``scripts/check_clocks.tcl`` with placement
parasitics (clock wires estimated on M5), at every sink with the SRAM clock
pins included. On the same tree this reads about 30 ps more than the routed
design with its extraction.

Where r09's tree spends its insertion
-------------------------------------

r09's tree as the builder left it (``4_1_cts.odb`` of the base build):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion
     - Skew
     - ``clk_ctrl`` insertion
   * - SS
     - 439.0 to 514.4 ps
     - 75.5 ps
     - 486.5 to 494.0 ps
   * - TT
     - 344.4 to 419.1 ps
     - 74.7 ps
     - 379.1 to 386.1 ps
   * - FF
     - 295.9 to 373.0 ps
     - 77.2 ps
     - 322.6 to 329.3 ps

``scripts/clock_breakdown.tcl`` follows the clock to the earliest and the
latest sink at SS. Even the earliest sink pays for ten delay buffers that
the builder put ahead of the ungated register tree (``clk_regs``, 3,883
sinks), to match its own estimate of the gated branches:

::

   breakdown: earliest u_scale/u_axis_x/u_motion_mul/digit_product[2][7]$_DFF_P_/CLK, arrival 439.0 ps
     other  BUFx12f_ASAP7_75t_SL  wire14194              18.9   43.0  ...  24.6,10.3
     other  BUFx12f_ASAP7_75t_SL  wire14193              65.5   92.2  ... 102.5,45.9
     delay  BUFx12f_ASAP7_75t_SL  delaybuf_85_clk_core   96.7  115.0  ... 109.0,48.1
     ...    (delaybuf_86 to delaybuf_94, 14.8 ps each)
     root   BUFx12f_ASAP7_75t_SL  clkbuf_0_clk_regs     272.4  291.6  ... 173.3,73.7
     sum by kind: other 50.8, wire 64.7, delay 151.8, tree 133.6, root 19.1
   breakdown: latest u_scale/piece[9]$_DFFE_PP_/CLK, arrival 514.4 ps
     tree   BUFx12f_ASAP7_75t_SL  clkbuf_4_8_0_clk_regs 378.1  404.0  26.0  74.5  225.96  15  183.5,74.0
     sum by kind: other 50.8, wire 136.0, delay 151.8, tree 137.8, root 19.1

So 92 ps go to reach the tree's root at the die centre over about 240 um
with two long-wire buffers, 152 ps to the delay chain, and about 150 ps to
the root and five levels. The latest sink is 75 ps later than the earliest
because one branch net (``clkbuf_4_8_0_clk_regs``, 69 fF) runs about 80 um
to its leaf with a 226 ps edge. The tree also holds 796 dummy loads, among
them ``INVx1`` cells, which the kit update does not ban (its weakest
inverter is ``INVxp33``).

Insertion budget
----------------

On the trunk built below (``BUFx16f_ASAP7_75t_SL`` at 86 um spacing on M5
and M6), the clock reaches the farthest trunk node, 385 um from the clock
pin, at 233 ps at SS, that is 0.50 ps/um along the east run. Below a trunk
node, a register branch of 25 to 50 sinks takes about 60 ps and one of 450
to 800 sinks 100 to 110 ps; a clock gate (``ICGx1_ASAP7_75t_R``) with its
registers takes 82 to 126 ps, and ``u_fetch``'s gate with its 4,339 sinks
184 to 207 ps. A tap driver adds 21 to 25 ps. The latest branches then sum
to 345 to 375 ps at SS, so 350 ps at SS is reachable only at its edge, with
no margin, on this floorplan with the clock entering at the southwest
corner. TT reads about 0.82 and FF about 0.73 times SS, so both would meet
350 ps. Gaining margin at SS would need a faster trunk than measured here
and stronger clock gates than ``ICGx1``.

The trunk
---------

``flow/cts_trunk.tcl`` places 33 trunk buffers: a root and a north run from
the southwest clock pin to the band's centre line, then a spine east along
it with four columns of tap and gate drivers. It hangs the registers and
clock gates on the taps by location, places each clock gate beside the
driver that feeds its group, and hands the 70 tap and gate nets to
``clock_tree_synthesis -clk_nets`` with ``-dont_use_dummy_load``. The SRAM
clock pins go back on the register tree with ``flow/sram_clock.tcl``, and
``flow/cts_trunk_balance.tcl`` then pads the early branches towards the
latest sink, level by level. ``make trunk-study`` runs this on the placed
design and measures the result at SS, TT and FF
(``scripts/trunk_study.tcl``). It is not part of ``make cts``. The figures
below are from ``make trunk-study``, run once before its tree traversal
moved to ``scripts/clock_tree.tcl``, which the clock check now shares, and
once after (commit ``a2b71b2``, 650 s to build), with equal figures at every
corner.

.. list-table:: Trunk variants at SS (placement parasitics)
   :header-rows: 1

   * - Variant
     - ``clk_core`` insertion, skew
     - ``clk_ctrl``
     - Note
   * - r09's tree
     - 439.0 to 514.4 ps, 75.5 ps
     - 486.5 to 494.0 ps
     -
   * - six 57 um columns, taps on the spine
     - 329.2 to 488.1 ps, 158.9 ps
     - 441.7 to 448.5 ps
     - register branches about 130 ps ahead of the gated ones
   * - four 86 um columns with tap and gate drivers
     - 367.4 to 499.3 ps, 131.9 ps
     - 434.5 to 441.5 ps
     - pads overshot and raised the target
   * - the same, without dummy loads
     - 345.3 to 480.5 ps, 135.2 ps
     - 408.3 to 420.1 ps
     - an SRAM pin padded twice
   * - the same, ``u_fetch``'s gate on the first column, pads taken back
       (``make trunk-study``)
     - 345.3 to 434.4 ps, 89.1 ps
     - 399.4 to 411.1 ps
     - 33 trunk buffers, 276 pads, 1,137 tree buffers

The last variant at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion
     - Skew
     - ``clk_ctrl`` insertion
     - Against r09's tree
   * - SS
     - 345.3 to 434.4 ps
     - 89.1 ps
     - 399.4 to 411.1 ps
     - latest sink 80 ps earlier
   * - TT
     - 272.2 to 349.7 ps
     - 77.6 ps
     - 315.0 to 324.8 ps
     - within every limit
   * - FF
     - 235.0 to 306.8 ps
     - 71.8 ps
     - 273.3 to 282.4 ps
     - within every limit

The trunk takes 80 ps off the latest sink and brings ``clk_ctrl`` under
420 ps, but at SS the latest sinks (the vertical filter products of lane
0, reference 1) still arrive 84 ps over 350, and the skew is 9 ps over 80
because the earliest sinks in ``u_scale`` are not padded. The rest of the
first variants' spread came from the builder itself: it still splits each
listed net into a gate tree and a register tree, and balances neither
against the other.

What was not measured
---------------------

Hold before repair, the setup of the clock gates' enables (the gates now
stand up to about 100 um from their enable logic), routing and extraction
were not run on any trunk variant. The trunk is therefore not in ``make
cts``, and the frozen design keeps the stock tree.
