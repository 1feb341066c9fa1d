r05: the frozen RTL from synthesis to the clock tree
=====================================================

The frozen RTL (b51fd86) was taken from synthesis with ``make place`` on 8
threads, then through the clock tree. Synthesis and the floorplan took
about 12 minutes, global placement 38 minutes (``Took 2291 seconds``).

Clock tree
----------

With no clock gate behind another, the tree builder's latency balancing
inserted fewer delay buffers than in r03::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 85 delay buffers

(125 in r03). Timed with placement parasitics on the tree as built, before
the SRAM pins and repair, the flops behind each of the 51 ``clk_core``
clock gates arrive at SS at a mean between 418 and 499 ps, and the mean
over all ``clk_core`` flops is 466 ps. ``clk_ctrl`` arrives at 858 ps;
the trim of the control gate's delay chain then takes 26 of its 34 delay
buffers out::

    cts_post: clk_ctrl 392.4 ps behind clk_core, 26 of 34 delay buffers ahead of its gate removed
    cts_post: clk_ctrl now 41.3 ps from clk_core

First post-tree pass (failed)
-----------------------------

``flow/sram_clock.tcl`` as first written also took the clock gate's own
output as a candidate net. The seven u_mvp SRAMs lie 55 to 138 um from the
u_mvp flops, so four of them took ``u_mvp/gclk`` itself, the output of the
unit's clock gate, and three the first buffer net below it::

    sram_clock: u_mvp\/gen_row\[1\].u_sram\/u_mem on u_mvp\/gclk, 137.6 um, arrival 660.0 ps against 445.8 ps (+214.2)
    sram_clock: u_mvp\/u_wb\/u_mem on clknet_2_2_0_u_mvp\/gclk, 60.7 um, arrival 686.5 ps against 445.8 ps (+240.8)

The 16 window SRAMs landed within 42 ps of the mean. The extra wire on the
gate's output slowed the gate and the whole u_mvp branch by about 240 ps,
so the skew went up with it::

    Clock clk_core
     667.67 source latency u_mvp/u_ctx/ctx_req_valid$_SDFFE_PP0P_/CLK ^
    -173.49 target latency u_fetch/u_clock_gate/u_icg/CLK ^

and the repair after the tree ended far from closure::

    [INFO RSZ-0032] Inserted 7040 hold buffers.
    worst slack max -111.37
    worst slack min -204.60

The run was stopped in global routing. Only nets that a tree buffer drives
are candidates now, and the post-tree steps were run again from the saved
tree (``make cts-resume``).

Second post-tree pass
---------------------

With only buffer-driven nets as candidates, the 23 SRAM clock pins land
within 42 ps of the 445.8 ps mean (SS, placement parasitics); the seven
u_mvp SRAMs take ``clknet_0_u_mvp/gclk`` and the nets below it, 55 to 152 um
away, at +0 to +29 ps::

    sram_clock: u_mvp\/gen_row\[1\].u_sram\/u_mem on clknet_0_u_mvp\/gclk, 151.5 um, arrival 474.5 ps against 445.8 ps (+28.7)

The latest flop now arrives at 486 ps instead of 668 (``report_clock_skew``
measures against the fetcher's clock gate input at 173 ps, which is no
register). Repair still ended far from closure::

    final |      32 |    3655 |      220 |     53 |   478 |    +0.2% | -106.504 |   -73913.1 |   -28505.4 |    973 | u_win\/gen_align\[1\].u_align\/row\[24\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 8972 hold buffers.
    worst slack max -105.66
    worst slack min -157.79

The hold repair stopped at -158.1 ps on ``u_regs/y_base[0][109]/SI``, a
scan path in the control clock's chain; it was not diagnosed further.

Placement is the cause of the setup miss
----------------------------------------

``make placed-timing`` on this placement (SS, ideal clocks) already gives
-579.9 ps on ``clk_core`` (TNS -55.0 ns), against -27.1 ps on the
placement before the freeze (r02). The worst path runs from
``u_win/s1_half`` through its buffer tree into the window read
multiplexers and on to ``u_win/gen_align[1].u_align/row[108]``. Its
multiplexer cells sit in a column at the west edge of the core (x = 4 to
90 um, y = 9 to 78 um), in the candidate builder's region, about 200 um
from both the window SRAMs and the align registers::

    cell: _171981_ AOI21x1_ASAP7_75t_R 6048 17280
      A2 u_win/gen_ref[1].gen_half[1].gen_bank[1].u_sram/rdata[12] (1): {...u_mem:rd_out[12]@213,2}

The global placer's log shows why. Before the freeze its routability loop
ended after one iteration::

    [INFO GPL-0050] Weighted routing congestion is lower than target routing congestion(1.0100), end routability optimization.

This time the estimate stayed at 1.017 to 1.023, just over the target, for
four iterations of inflation and reversion::

    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
    [INFO GPL-1005] Routability final weighted congestion: 1.0307

while global routing of the r04 placement had no overflow at all, with M2,
the fullest layer, at 47%. The routability mode thus spreads cells to meet
a congestion estimate that the router does not confirm. The run was stopped
before detailed routing; placement is run again with
``GPL_ROUTABILITY_DRIVEN = 0`` (r06).

r06: placement without the routability loop
-------------------------------------------

Global placement again from the same floorplan with
``GPL_ROUTABILITY_DRIVEN = 0`` (2,647 s), then ``make placed-timing`` (SS,
ideal clocks): ``clk_core`` setup -44.6 ps, TNS -775.0 ps (against -579.9
and -55,000 ps); hold +20.1 ps; ``clk_ctrl`` +447.6 ps. The worst path is
now a lane's tap offset, as in r01. Routing overflow of this placement is
not yet measured; the setting is not yet in ``flow/config.mk``.
