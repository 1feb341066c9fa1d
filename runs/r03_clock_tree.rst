r03: scan stitching, clock tree and post-tree repair
=====================================================

The placed design of r02 was placed again from the same netlist, then the
scan chains were stitched and the clock tree built (``make cts``), with the
steps after the tree rerun three times from the saved tree
(``make cts-resume``).

Chains and tree
---------------

The stitcher put the 13,156 scan flops into 15 chains of 830 or 831 flops on
``clk_core`` and one chain of 701 flops on ``clk_ctrl``. The tree builder saw
the gated clocks as separate trees, with the clock gates as the sinks of a
macro tree on each parent net::

    [INFO CTS-0011]  Clock net "clk" for macros has 29 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3854 sinks.
    [INFO CTS-0011]  Clock net "u_mvp\/gclk" for macros has 23 sinks.
    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 125 delay buffers

The 23 clock gates inside ``u_mvp`` sit behind the unit's own gate, so their
registers are two gates and two trees from the root. The builder balanced
every other branch against them with chains of ``BUFx12f`` delay buffers, 18
of them ahead of the ungated register tree. ``-delay_buffer_derate 0`` did
not change the tree, since it acts on the macro balancing only.

Findings and fixes
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - Seen
     - Cause
     - Fix
   * - Every ``u_win`` SRAM clock pin hung on ``clk`` itself
     - The leaf search took any net that drives a non-buffer, and ``clk``
       drives the clock gates
     - Leaves are nets that drive flops from a tree buffer
   * - ``FLW-0930 no register tree under u_mvp\/gclk``
     - The builder splits a gated net into a macro net and ``*_regs``
       through a buffer not named ``clkbuf*``
     - The search follows every buffer
   * - ``clk_ctrl`` 1,028 ps at its flops against 606 ps for ``clk_core``
       (setup skew report), hold WNS -649 ps and 25,035 hold endpoints
     - 44 delay buffers ahead of the control gate, about 430 ps more than
       balance needs
     - The chain is trimmed to the core clock's mean arrival: 29 buffers
       removed, ``clk_ctrl`` then 53.8 ps behind ``clk_core``
   * - Hold WNS -525 ps at the SE pins, 12,567 hold endpoints left
     - The free ``scan_en`` was timed from the ideal clock edge while the
       flops see a 600 ps tree
     - ``scan_en`` is timed from the mean arrival after the tree, as every
       other port

Result
------

After the last resume (slow and fast corner, placement parasitics)::

    worst slack max -12.37
    worst slack min -226.55
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 440 hold buffers.

``scripts/check_clocks.tcl`` on ``4_cts.odb`` with placement parasitics,
one session a corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Insertion (ps)
     - Skew (ps)
     - Target (ps)
   * - SS
     - ``clk_core``
     - 12,480
     - 534.0 to 815.2
     - 281.2
     - 350, 80
   * - SS
     - ``clk_ctrl``
     - 703
     - 624.7 to 633.5
     - 8.7
     - 420, 80
   * - TT
     - ``clk_core``
     - 12,480
     - 400.9 to 673.7
     - 272.8
     - 350, 80
   * - TT
     - ``clk_ctrl``
     - 703
     - 488.4 to 495.9
     - 7.5
     - 420, 80
   * - FF
     - ``clk_core``
     - 12,480
     - 331.2 to 599.6
     - 268.4
     - 350, 80
   * - FF
     - ``clk_ctrl``
     - 703
     - 416.9 to 423.5
     - 6.7
     - 420, 80

The latest ``clk_core`` sinks are the ``u_mvp`` SRAM clock pins. Their
nearest leaf buffer of ``u_mvp/gclk`` is up to 119 um away, so the wire adds
up to 200 ps, and at FF the same pins miss hold by up to 144 ps
(``u_mvp/gen_row[1].u_sram/u_mem/ce_in``). Without those pins, the
register skew is about 100 ps. Both targets are missed.

Timing after the tree
---------------------

``scripts/stage_timing.tcl`` on ``4_cts.odb`` at SS with placement
parasitics::

    clk_core   setup worst -21.2 ps  total   -64.3 ps    14 endpoints
    clk_core   hold  worst -59.8 ps  total -1851.8 ps   121 endpoints
    clk_ctrl   setup worst 186.0 ps  total     0.0 ps     0 endpoints
    clk_ctrl   hold  worst -31.2 ps  total   -31.2 ps     1 endpoints

At FF the core clock's hold is -143.6 ps worst and -14,116.5 ps total over
579 endpoints, led by the ``u_mvp`` SRAM inputs (``gen_row[1]`` ``ce_in``),
and ``clk_ctrl`` misses by 49.5 ps at the first flop of its chain. Setup
holds at FF (+176.3 ps).

The setup misses at SS are block-parameter input paths into ``u_bp_in``. The hold
misses are the ``u_mvp`` SRAM inputs and the first flop of several chains,
whose ``scan_in`` port is timed from the mean clock arrival with no delay.

The window read path (DR-8) has -0.3 ps at SS: the SRAM clock reaches
``u_win/gen_ref[1].gen_half[0].gen_bank[3]`` at 638.8 ps and the aligner's
row register at 512.0 ps, so the hung SRAM clock costs the path 127 ps.
From the SRAM clock, its data part (clock to output 239.8 ps, then the half
select and the five levels of alignment) takes 821.6 ps, where the plan
gives it about 680 ps before setup, uncertainty and OCV.

Trial ECO
---------

``make trial-eco TRIAL_ODB=.../4_cts.odb PARASITICS=placement`` timed the
design at SS under the derived kit (DR-6), with placement parasitics and
ideal clocks, so its absolute slacks are not those above::

    Banned instances
      SLVT sequential                  0  swapped to the LVT cell
      Weakest buffer, inverter         0  swapped to the next drive (0 one site wider)
      Four-input AOI, OAI              0  left in place, need a logic change
                                  Platform             Swapped              Update              Change
      Clock      Check       WNS       TNS       WNS       TNS       WNS       TNS       WNS       TNS
      clk_core   setup    -175.7   -7690.3    -175.7   -7690.3    -183.0   -8601.5      -7.4    -911.1
      clk_ctrl   setup     230.6       0.0     230.6       0.0     229.4       0.0      -1.1       0.0
    Window read path
       Platform   Swapped    Update    Change
           77.8      77.8      60.2     -17.6

No instance needs a swap, since synthesis and repair already avoid every
banned cell. The derived wire capacitance costs 7.4 ps of worst setup slack
and 17.6 ps on the window read path. The routed design has not been timed
under the derived kit yet.

Early sign-off
--------------

``signoff run --early`` on ``4_cts.odb`` passed lock, placement (taps),
exceptions and constrained in both modes, and failed sdc in the functional
mode::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS)
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.4] ns as written at SS)

Once stitched, the chain ends are timed in the functional mode too, where
the limits give them no budget. ``signoff/ipe.toml`` now gives them the
budget, driver and load of an ordinary core port in that mode, as the SDC
has.

The picture ``runs/cts.png`` shows the design after the tree, drawn from
its DEF by ``scripts/layout_png.py``.

Open for the next pass
----------------------

* The nested clock gates in ``u_mvp`` are removed in the RTL (each inner gate
  takes ``clk`` with the unit's enable ANDed in), which takes the reason for
  the delay chains away.
* An SRAM clock pin should be hung where its arrival matches the flops
  around it, through a buffer beside the macro, not on the nearest leaf.
* The planned trunk on M5 and M6 from the southwest corner is not built:
  the tree builder starts from the clock pin at the southwest corner and
  places its own root.
