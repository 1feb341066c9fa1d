r01: first synthesis and placement
==================================

The first full netlist, from the RTL before the bench passed, was taken through synthesis, floorplan and placement on 8 threads to learn its size and its worst paths.

Synthesis gave 122,709 cells (8,907 buffers and ties), 13,152 flops and 29,884 um2 with the macros. The plan was about 50,000 cells. By unit, rough counts from unit synthesis were 58,000 for the window buffer and lanes, 23,000 for the fetcher, 14,000 for the scaling unit and 11,000 for the candidate builder. LANES stays at 4. The output beat is a 4x2 patch taken straight from a strip of four lanes, and three lanes would still leave the design near 110,000 cells, so the planned size is corrected to the synthesized one and the function kept.

Placed timing at SS::

    clk_core   setup worst -30.8 ps  total -1579.3 ps
    clk_core   hold  worst  18.6 ps
    clk_ctrl   setup worst 464.1 ps

Violating endpoints were in ``u_mvp`` (87, worst -30.8 ps, the sub-block index into the working vectors) and ``u_win`` (29, worst -19.0 ps, a lane's tap offset into the horizontal filter's pair products). The window read path, from ``u_win/gen_ref[1].gen_half[1].gen_bank[3].u_sram/u_mem`` to ``u_win/gen_align[1].u_align/row[14]``, arrives at 904 ps with +28.2 ps of slack, well short of the 235 ps margin of the plan's budget (review finding DR-8). Global placement took 40 minutes, mostly in timing-driven repair.
