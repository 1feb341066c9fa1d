Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk_core (ps)
     - TNS clk_core (ps)
     - WNS clk_ctrl (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - r01
     - detailed placement
     - -30.8
     - -1579
     - +464
     - +18.6 (SS)
     - not routed
     - not run
     - 29,884 with macros
     - 122,709
   * - r02
     - detailed placement
     - -27.1
     - -830
     - +511
     - +20.5 (SS)
     - not routed
     - not run
     - 29,891 with macros
     - 122,727
   * - r03
     - clock tree and repair
     - -21.2
     - -64.3
     - +186.0
     - -59.8 (SS), -143.6 (FF)
     - not routed
     - not run
     - not measured
     - not counted
   * - r04
     - detailed routing and filler cells
     - not timed
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations
     - not measured
     - not counted
   * - r05a
     - sign-off of the r04 layout (before the freeze)
     - -81.3 (SS, extracted)
     - -12,120 (all clocks)
     - not reported apart
     - -59.8 (SS), -87.2 (FF)
     - 0
     - 0 (kit deck), LVS passed
     - 18,332 standard cells
     - 138,402 placed
   * - r05
     - clock tree and repair of the frozen RTL
     - -105.7
     - not recorded
     - not recorded
     - -157.8 (flow, both corners)
     - not routed
     - not run
     - not counted
     - not counted
   * - r06
     - detailed placement without the routability loop
     - -44.6
     - -775
     - +447.6
     - +20.1 (SS)
     - not routed
     - not run
     - 31,715 with macros
     - 127,747
   * - r07
     - detailed routing, with late clock branches trimmed and early gates padded
     - -29.8 (flow, both corners)
     - not recorded
     - not reported apart
     - -125.8 (flow, both corners), -47.0 (FF alone)
     - 0
     - 0 router violations
     - 33,279 with macros
     - 141,080
   * - r07 sign-off
     - make signoff on the routed frozen design
     - -54.6 (SS, extracted)
     - -6,244 (all clocks)
     - not reported apart
     - -17.6 (SS), -48.6 (FF)
     - 0
     - 0 (kit deck), LVS passed
     - 17,954 standard cells
     - 134,296 placed
   * - r07t
     - flow timing of the r07 routed database, one corner a session
     - -54.6 (SS, flow, sign-off's SPEF)
     - -6,244 (all clocks)
     - not reported apart
     - -17.6 (SS), -36.9 (TT), -48.6 (FF)
     - 0
     - not run
     - as r07
     - as r07
   * - r08
     - global routing, with boundary registers, stitching by clock-gate group and the denser mesh
     - -49.6 (SS, global-route parasitics)
     - -9,395
     - not reported apart
     - -0.1 (SS), -25.1 (TT), -40.2 (FF)
     - 0
     - not routed
     - 29,850 with macros (synthesis)
     - 122,686 (synthesis)
   * - r08 routed
     - detailed routing and sign-off, then the ECO round's timing sessions
     - -70.2 (SS, sign-off); -7.0 after the round's sizing (flow)
     - -1,760
     - +331.2
     - +3.5 (SS), -20.6 (TT), -34.6 (FF); +10.1 at FF after the round (flow)
     - 0
     - 0
     - 17,726
     - 132,976 standard cells after the round's hold repair (fill and taps aside)
   * - r08 closed (r08c)
     - the ECO round routed (0 violations), final report, GDS and sign-off
     - -13.4 (SS, sign-off)
     - -134
     - +324.4
     - +32.9 (SS), +20.8 (TT), +9.7 (FF)
     - 0
     - 0
     - 17,757
     - 133,019 placed, 11,218 hold buffers
   * - r08e
     - kit-update ECO of r08c: one routed round with the derived kit, sign-off
     - -27.6 (SS, sign-off)
     - -197
     - +325.0
     - +35.0 (SS), +20.9 (TT), +10.0 (FF)
     - 0
     - 0
     - 17,763
     - 133,027 placed, 11,223 hold buffers
   * - r09
     - global routing, RTL for setup at SS (``643bac2``)
     - -52.5 (SS, global-route parasitics)
     - -3,145
     - +307.0
     - -12.3 (SS)
     - 0
     - not run
     - 30,019 with macros (synthesis)
     - 123,469 (synthesis)
   * - r09 routed
     - detailed routing (0 violations) and final report, then the ECO round's timing sessions
     - -46.1 (SS, flow with the extraction); +20.1 after the round's sizing (flow)
     - -875
     - not reported
     - -10.7 (SS), -47.1 (FF shift); +10.2 at FF after the round (flow)
     - 0
     - 0
     - not reported
     - 11,867 hold buffers before the round
   * - r09 closed (r09c)
     - the ECO round routed (0 violations), final report, GDS and sign-off
     - +12.3 (SS, sign-off)
     - 0
     - +296.3
     - +26.4 (SS), +19.3 (TT), +3.8 (FF)
     - 0
     - 0
     - 17,868
     - 133,556 placed, 12,117 hold buffers
   * - r09e
     - kit-update ECO of r09c: one routed round with the derived kit, sign-off
     - +19.5 (SS, sign-off)
     - 0
     - +295.8
     - +28.8 (SS), +19.7 (TT), +10.0 (FF)
     - 0
     - 0
     - 17,873
     - 133,567 placed, 12,124 hold buffers
   * - r10c
     - ``make close`` again on r09's routed design with the rule for added nets, sign-off (SIGNOFF PASS)
     - +12.8 (SS, sign-off)
     - 0
     - +296.3
     - +26.5 (SS), +19.4 (TT), +3.7 (FF, shift)
     - 0
     - 0
     - 17,874
     - 12,119 hold buffers
   * - r10t
     - clock trunk study on r09's placed design, tree built without repair
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - not run
     - not reported
     - 33 trunk buffers, 276 pads, 1,137 tree buffers
   * - r11t
     - ``make cts global-route CTS_TRUNK=1`` on r09's placed design
     - -57.6 (SS, all clocks)
     - -2,516 (all clocks)
     - not separated
     - +8.7 (SS), -6.3 (TT), -17.9 (FF, shift)
     - 0
     - not run
     - not reported
     - 138,363 placed, 10,754 hold buffers
   * - r11
     - single sessions of r10c's and r10e's rounds replayed with the new split and slew rules, and r10c's route session with held wires (stopped)
     - +20.3 (SS, r10e's SS session, as before)
     - not reported
     - not reported
     - +10.0 (FF, r10e's FF shift session, as before)
     - not routed
     - 34 left with held wires
     - not reported
     - 5 split buffers fewer in r10e's sessions
   * - r12
     - tree stage, global routing and finish again from r09 with the port budgets measured once a clock and no drop analysis in the flow
     - as r09 (the same databases)
     - as r09
     - as r09
     - as r09
     - as r09
     - not run
     - as r09
     - as r09
   * - r12c
     - ``make close`` again on r09's routed design with r11's rules, sign-off's timing checks only
     - +12.4 (SS, sign-off)
     - 0
     - +296.4
     - +26.5 (SS), +19.5 (TT), +3.6 (FF)
     - 0
     - 0 (router)
     - not reported
     - 12,119 hold buffers, 27 cells more than r10c
   * - r13
     - RTL of ``ea40de4`` from synthesis: detailed routing (0 violations) and final report, then the round's first timing session
     - -39.45 (SS, flow with the extraction)
     - -1471
     - not reported
     - +7.15 (SS)
     - 0
     - 0 (router)
     - 30,018 with macros (synthesis)
     - 10,898 hold buffers before the round
   * - r13c
     - ``make close`` on r13's routed design, with the Vt swap after its route; ``make signoff-frozen RECORD=1`` at ``62fdcb0``
     - +9.6 (SS, sign-off)
     - 0
     - +282.8
     - +29.0 (SS), +16.6 (TT), +7.0 (FF)
     - 0
     - 0
     - 17,947
     - 11,144 hold buffers, 20 Vt swaps
   * - r13e
     - kit-update ECO of r13c (``make eco-checks`` at ``0e1f8d4``); ``signoff run signoff/ipe_eco.toml``, SIGNOFF PASS
     - +13.9 (SS, sign-off, derived kit)
     - 0
     - +279.1
     - +29.7 (SS), +19.0 (TT), +10.1 (FF)
     - 0
     - 0
     - 17,953
     - 11,147 hold buffers, 243 cells changed, 0 Vt swaps
   * - r14
     - r13c and r13e built again from a clean checkout on a host of 47.2 GiB without swap, detailed routing under jemalloc; ``make close``, then ``make signoff RECORD=1`` at ``d6cb0ef``, SIGNOFF PASS for both levels
     - +9.6 (SS, sign-off); +13.9 with the derived kit
     - 0
     - as r13c and r13e
     - as r13c and r13e
     - 0
     - 0
     - as r13c and r13e
     - route peak 41.8 GiB, route sessions 43.3 GiB; 20 Vt swaps in the round

Slacks of r01 and r02 are at SS with placement parasitics and ideal clocks,
from ``make placed-timing``. Those of r03 are with the built tree and
placement parasitics, from ``scripts/stage_timing.tcl``. Those of r05 and
r07 are the flow's own at the end of the tree stage, with placement
parasitics; r06's is from ``make placed-timing``. Those of r05a and of the
r07 sign-off are sign-off's, on the extracted layout
(``runs/r05a_signoff_rehearsal.rst``, ``runs/r07_frozen_route.rst``).
Those of r07t are the flow's, one corner a session, on r07's extracted
layout (``runs/r07t_timing_correlation.rst``). Those of r08 are the flow's,
one corner a session, with global-route parasitics
(``runs/r08_boundary_registers.rst``). Those of r08 routed are sign-off's on the
routed database, and the flow's for the ECO round, one corner a session with
the extraction (``runs/r08_route_close.rst``). Those of r08c are sign-off's
on the closed database (same record), and those of r08e sign-off's with
the derived kit (``runs/r08e_kit_eco.rst``). Those of r09 are the flow's at SS with global-route parasitics
(``runs/r09_setup_rtl.rst``). Those of r09 routed are the flow's, one corner
a session with the extraction, and those of r09c sign-off's on the closed
database (``runs/r09_route_close.rst``). Those of r09e are sign-off's with
the derived kit (``runs/r09e_kit_eco.rst``). Those of r10c are sign-off's on
the closed database (``runs/r10_slew_estimate.rst``); r10t was judged by the
clock check alone (``runs/r10t_clock_trunk.rst``). Those of r11t are the
flow's, one corner a session, with global-route parasitics
(``runs/r11t_trunk_cts.rst``), and those of r11 the round's own after repair
in each replayed session (``runs/r11_round_rules.rst``). Those of r12c are
sign-off's timing checks on its closed database, with ``--only
timing`` (``runs/r12_chain_time.rst``). Those of r13 are the flow's, at SS
with the extraction, from the round's first session, and those of r13c
sign-off's on the closed database (``runs/r13_rtl_repair.rst``). Those of
r13e are sign-off's with the derived kit (``runs/r13e_kit_eco.rst``). Those of
r14 are sign-off's, from ``make signoff`` (``runs/r14_route_memory.rst``).
