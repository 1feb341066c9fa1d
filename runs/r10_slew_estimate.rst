r10: nets added by the ECO round, judged against the route
==========================================================

r09c's sign-off left one item open: 10 pins over the 320 ps slew limit at
FF, worst 322.8 ps, all loads of one scan-enable net (``net26240``, 64
loads). The FF shift session of the round had added its driver,
``wire26241`` (``BUFx16f_ASAP7_75t_R``), with ``repair_design``, and timed
the new net with the placement estimate, since it had no extraction yet.
The estimate read the net well under the limit, so it was not split.

Estimate against route
----------------------

The same net in r09c's final database at FF, once with the placement
estimate and once with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - ``net26240`` at FF
     - Placement estimate
     - Sign-off extraction
   * - Worst slew at a load
     - 198.6 ps
     - 322.8 ps
   * - Slew at the driver's output
     - 39.3 ps
     - 8.4 ps
   * - Wire capacitance
     - 15.9 fF
     - 13.0 fF
   * - Resistance, sum of the net's segments
     - not modelled per via
     - 5,359 ohm in 182 segments

The capacitance agrees, but the routed net is far more resistive, so its
far loads see a slow edge behind a fast driver. ``scripts/slew_estimate.tcl``
compares the two for every signal net of eight loads or more in r09c at FF
(the closed database against ``build/signoff/ipe_r2/parasitics/FF.spef``):

::

   slew_estimate: 4941 nets with 8 loads or more at FF
   slew_estimate: 8-15   loads,  2723 nets, routed/estimate median 1.05, 99th 1.44, max 1.88
   slew_estimate: 16-31  loads,  1164 nets, routed/estimate median 1.24, 99th 1.99, max 2.43
   slew_estimate: 32-63  loads,   843 nets, routed/estimate median 1.47, 99th 2.68, max 3.91
   slew_estimate: 64+    loads,   211 nets, routed/estimate median 1.83, 99th 3.23, max 3.60

The error grows with the number of loads, and a flat margin under the
limit can't cover a 64-load net (a 20% margin allowed 1.25 times). Up to 15
loads it stays within 1.88 times.

Fix
---

The round now holds every net that its repairs add to at most 15 loads
(``ECO_ADDED_LOADS``) and to an estimated slew at least 50% under the limit
(``ECO_ESTIMATE_MARGIN``), since 1.88 times 160 ps stays under 320 ps. A net
with more loads is cut into strips of at most 15 loads across the longer
side of its loads' box, and each strip is driven by a new
``BUFx12f_ASAP7_75t_L`` at its centre. A net estimated over the margin hands
its farther half to such a buffer. New nets are judged again, up to four
times, and a net whose slew report can't be read stops the session. A
trial of the procedure on r09c's ``net26240`` with the estimate alone, at a
limit of 16 loads then, cut it into four strips of 16 loads.

``make close`` then ran again from r09's routed database with nothing else
changed (run r10c below).

The round (r10c)
----------------

Two trials of the new rule were stopped in their FF shift session and are
not part of the record's figures. The first cut a clock leaf net,
``clknet_leaf_13_clk_regs``, whose pins a port-register move had changed,
into two strips of data buffers; clock nets are now left to the clock
repairs. The second split a flop's ``QN`` net, which unloaded the flop and
took hold at FF in shift mode from +10.2 to +4.3 ps
(``u_fetch/u_read/win_data[87]`` into an SRAM's ``wd_in``), so the round
now pads hold once more after any split.

The third run, ``make close`` at ``8b588c9`` on 14 threads, changed only the
FF shift session against r09c's round:

.. list-table:: Flow timing of the round, one corner a session (``6_eco_round.txt``)
   :header-rows: 1

   * - Session
     - Setup WNS before / after
     - Hold WNS before / after
     - Changes
   * - SS func (baseline)
     - -46.1 ps, 67 endpoints
     - -10.7 ps
     -
   * - FF shift
     - +989.8 ps
     - -47.1 / +10.2 ps
     - 250 hold buffers, 2 port registers moved, 2 slew buffers, 20
       buffers that split added nets (``net26240`` into 5 strips of 12 or
       13 loads, the 79-load net of a slew buffer into 6, and 4 more nets),
       1 delay cell after the split
   * - FF func
     - +177.1 ps
     - +0.6 / +10.2 ps
     - 1 hold buffer
   * - TT shift, TT func
     - +988.8, +119.8 ps
     - +21.3, +20.4 ps
     - none
   * - SS func (repair)
     - -46.1 / +20.1 ps
     - +25.6 ps
     - cells resized for setup, SLVT 17,178 of 133,535 cells (12.86%),
       none sequential

Every session ended with 0 pins over the slew limit by its own timing.
The route session placed 701 new or resized cells among 132,877 locked
ones and routed 1,741 nets again (r09c: 679 cells, 1,718 nets).
The round took 8,426 s, against r09c's 6,627 s: its route session ran
80 minutes (r09c: 57), at a peak of 47.8 GB with up to 2 GB in swap, since
a small clock-tree study ran beside it. Detailed routing converged with 0
violations (iteration 0: 5,483).

The flow's timing of the closed database with its own extraction, one
corner a session (``make corner-timing`` with ``TIMING_SPEF_DIR`` left
empty, ``scripts/corner_timing.tcl``), which gave exactly sign-off's figures
on r09c (setup +186.7 ps, hold +3.8 ps and the 10 slew pins at FF):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS func / shift
     - Hold WNS func / shift
     - Slew pins over
   * - SS
     - +12.8 / +983.2 ps
     - +26.5 / +26.5 ps
     - 0
   * - TT
     - +135.6 / +989.0 ps
     - +19.3 / +19.3 ps
     - 0
   * - FF
     - +186.7 / +989.9 ps
     - +3.7 / +3.7 ps
     - 0

The slew row therefore left ``signoff/pending`` ahead of the sign-off.

Sign-off of r10c
----------------

``make signoff RECORD=1`` at ``f3fae8c`` started from the closed design,
with the kit-update ECO built beside it. Sign-off of ``ipe`` took 3,541 s
on 8 jobs:

::

   PASS  electrical   13 of 13 items passed, 1475 s
   PASS  slack        42 of 42 items passed, 1489 s
   PASS  clocks       13 of 13 items passed, 2883 s
   SIGNOFF PASS ipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r09c
     - r10c
   * - Setup WNS at SS / TT / FF, func
     - +12.3 / +135.0 / +186.7 ps
     - +12.8 / +135.6 / +186.7 ps (output paths at TT and FF)
   * - Hold WNS at SS / TT / FF, func
     - +26.4 / +19.3 / +3.8 ps
     - +26.5 / +19.4 / +3.8 ps
   * - Hold WNS at SS / TT / FF, shift
     - +27.2 / +19.3 / +4.6 ps
     - +26.2 / +19.4 / +3.7 ps
   * - Slew over 320 ps
     - 10 pins at FF, worst 322.8 ps
     - 0; worst 318.7 / 305.9 / 319.3 ps at SS / TT / FF
   * - Capacitance
     - 0
     - 0, worst 14.54 fF of 23.04 at FF
   * - Clock-pin slew at TT (60 ps)
     - 32.2 ps
     - 32.2 ps
   * - Port-register skew of ``clk_core`` at SS / TT / FF (50 ps)
     - 22.3 / 27.1 / 31.9 ps
     - 22.4 / 27.2 / 32.0 ps
   * - Static drop, VDD / VSS (3%)
     - 1.22% / 1.27%
     - 1.22% / 1.27% (8.54 / 8.90 mV)
   * - Power, workload at TT
     - 162.8 mW
     - 162.9 mW
   * - DRC / LVS
     - 0 / pass
     - 0 / pass
   * - Cell area, wire
     - 17,868 um2, 835,763 um
     - 17,874 um2, 835,937 um
   * - Hold buffers
     - 12,117
     - 12,119

The worst slew is 0.7 ps under the limit at FF (``_179443_/A1``), so the
slew margin at FF is thin. The insertion delay
and skew at every sink, which ``make check-clocks`` measures with the
flow's extraction, are r09c's within 0.1 ps: ``clk_core`` 406.8 to 488.5 ps
at SS (skew 81.7), 321.0 to 400.8 ps at TT (79.8), 276.6 to 359.3 ps at FF
(82.7), and ``clk_ctrl`` 444.6 to 454.5 ps at SS. They stay over the
specification's limits (``runs/r10t_clock_trunk.rst``).

Worst paths by clock, mode and corner are in ``runs/r10c_worst_paths.txt``.
