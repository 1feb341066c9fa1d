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
