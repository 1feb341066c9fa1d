r02: placement of the netlist that passes the bench
===================================================

After the integration fixes (frame completion, the port closing after a frame's last beat, the read-back ordering and the control-domain handover), the design was synthesized and placed again.

Synthesis gave 122,727 cells. The core is 342.7 x 171.7 um (die 347.0 x 176.0 um), exactly 2:1, at 53.0% starting utilization with the macros. After placement there are 120,220 cells, 13,156 scan flops and 13.3% SLVT. ``make check-floorplan`` passes (utilization, outline, macro rows and orientation, channels and their soft blockages, routing layers, pin sides, scan flops).

Placed timing at SS::

    clk_core   setup worst -27.1 ps  total -830.1 ps
    clk_core   hold  worst  20.5 ps
    clk_ctrl   setup worst 511.4 ps  total 0.0 ps
    clk_ctrl   hold  worst  40.7 ps

Both clocks are within the 5% of the period set for the trial netlist. ``signoff run --early`` on the placed database passes lock, placement, sdc, constrained and exceptions in both modes. Not run: clock tree, routing, the fast corner's hold, the trial ECO timing with the derived kit, IR drop, DRC and LVS.
