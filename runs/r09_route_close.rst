r09: detailed routing, the ECO round and sign-off
=================================================

This record continues r09 (``runs/r09_setup_rtl.rst``) from its global
route: the RTL of ``643bac2`` with the flow as committed. The build was
routed in detail and finished as the flow leaves it (the ``base``
variant), then repaired by the routed ECO round of ``make close`` into the
``closed`` variant, which the sign-off configuration judges.

Detailed routing
----------------

``make route NUM_CORES=14`` ran with nothing else large beside it, from the
global route of the previous record, and converged in eight iterations.

::

   [INFO DRT-0199]   Number of violations = 31710.   (iteration 0)
   ... 3416, 2287, 72, 6, 6, 3, 0
   Total wire length = 834768 um.
   Total number of vias = 1300725.
   [INFO DRT-0267] cpu time = 16:59:37, elapsed time = 01:22:12, memory = 41096.10 (MB), peak = 47740.18 (MB)
   Elapsed time: 1:29:15[h:]min:sec. ... Peak memory: 48885944KB.

Detailed routing took 1 h 29 min against r08's 2 h 20 min on 12 threads
(iteration 0: 25 minutes against 40). The peak resident size, 46.6 GiB,
equals r08's, so about 1 GB went to swap at the worst moment. ``make
finish`` (fill, extraction, final report and GDS) took 10 minutes more;
route and finish together took 5,991 s.

Setup at SS on the routed design
--------------------------------

The flow's timing of the routed ``base`` database at SS, func mode, with its
extraction read by ``read_spef`` (one corner in the session), before any
repair: setup -46.1 ps (global route: -52.5 ps), hold -10.7 ps, 84 pins
over the slew limit. Of the 66 endpoints under 0 ps:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Count
     - Start
     - End
   * - 39
     - one-hot tap select of the lane pipes (``tap_select``), reference 1
       of lanes 1 and 2 first (-46.1 ps)
     - horizontal filter products (``u_horizontal/gen_pair[*].held``)
   * - 9
     - inverted vertical coefficients ``u_win/far_vcoef_n`` (-23.7 ps)
     - vertical filter products (``u_vertical/gen_pair[*].held``)
   * - 1
     - horizontal filter product
     - ``u_pipe/history``
   * - 7
     - ``u_mvp/state[3]`` (-15.3 ps)
     - candidate list 1 entries
   * - 8
     - ``u_regs/u_core/frame[64]`` (-10.1 ps)
     - candidate list 0 entries
   * - 2
     - ``u_scale`` scale stage 3 (-16.7 ps)
     - the motion multiplier's digit products

The window read path and every path of r08c's sign-off misses (the idle
reduction into the copy enable, the fetcher's fit, the binary tap offset)
are gone from the list. What remains is the filter arithmetic of the lanes
behind their tap select, which meets setup at placement (+14.9 ps) and
loses it to wire, and short decision paths in ``u_mvp`` and ``u_scale``.

The ECO round
-------------

``make close`` ran its sessions on 14 threads (now pinned as
``CLOSE_THREADS``), with the new repairs of this RTL's round: port-register
skew moves, nets added by a repair timed with the placement estimate and
split when over the slew limit, and setup sizing to a 20 ps margin. The
round took 6,627 s in all, against about 4 hours for r08's, whose route
session also waited for memory.

.. list-table:: Flow timing of the round, one corner a session (``6_eco_round.txt``)
   :header-rows: 1

   * - Session
     - Setup WNS before / after
     - Hold WNS before / after
     - Slew pins before / after
     - Changes
   * - SS func (baseline, 280 s)
     - -46.1 ps, 67 endpoints, -0.875 ns
     - -10.7 ps, 7 endpoints
     - 84
     -
   * - FF shift (471 s)
     - +989.8 ps
     - -47.1 / +10.2 ps
     - 106 / 0
     - 250 hold buffers, 2 port registers moved to another leaf, 2 slew
       buffers (``net13332``, ``net10885``)
   * - FF func, TT shift, TT func (413 to 466 s)
     - +177.1, +988.8, +119.8 ps, unchanged
     - +10.2, +21.3, +20.4 ps, unchanged
     - 0
     - none; no port register at FF in func mode lay beyond the 44 ps
       reach of the mean
   * - SS func (repair, 525 s)
     - -46.1 / +20.1 ps
     - +25.6 ps
     - 0
     - 469 cells resized (223 up, 246 Vt); SLVT 16,980 to 17,178 of
       133,513 cells (12.87%), none sequential

The FF shift session's hold repair also took SS's hold from -10.7 to
+25.6 ps. The route session placed 679 new or resized cells among 132,877
locked ones (none moved), routed 1,718 nets again (1,465 had wires) and
guided 51 within one gcell by hand. Its detailed routing converged with no
DRT-1231 stop:

::

   eco: 129 cells moved, 1718 nets to route again, 1465 of them had wires
   [INFO DRT-0199]   Number of violations = 5468.   (iteration 0)
   ... 600, 476, 12, 3, 3, 0
   Total wire length = 835762 um.
   Total number of vias = 1303240.
   [INFO DRT-0267] cpu time = 10:02:53, elapsed time = 00:49:17, memory = 43260.45 (MB), peak = 47747.73 (MB)

The session took 3,394 s with pin access, fill and supply connection, at a
peak of 46.6 GB. Hold buffers, as the round counts them: 11,867 before the
round, 12,117 after. ``eco_report`` passed: every session finished and no
unchanged net lost its parasitics.

Sign-off of the closed design (r09c)
------------------------------------

``make signoff RECORD=1`` started from the closed design. Sign-off of
``ipe`` and the own checks took 2,815 s on 8 jobs, beside the first
sessions of the kit-update ECO.

::

   FAIL  slack        42 of 43 items passed, 944 s
           fail pending/setup/func/SS: nothing fails under the pending row ipe:slack:setup/func/SS: remove the row
   FAIL  clocks       13 of 14 items passed, 2033 s
           fail pending/port_skew/*: nothing fails under the pending row ipe:clocks:port_skew/*: remove the row
   OPEN  electrical   11 of 13 items passed, 939 s
           fail slew/func/FF: 10 pins over; worst u_scale/u_axis_x/reach_s7[4]$_DFF_P_/SE 0.3228 ns (at most 0.32), ...
   SIGNOFF FAIL ipe (not signed off): 25 passed; failed: slack, clocks; open: electrical; ...

Setup at SS and the port-register skew now pass, so the run failed only on
their two ``signoff/pending`` rows, which are removed. Slew at FF is the one
open item left, and its row now gives r09c's figure. The sign-off of the
same database run again with the corrected rows (``signoff run
signoff/ipe.toml -j 5 --record --out build/signoff/ipe_r2``, commit
``f638a34``, 4,212 s) gives the verdict that the figures below stand for:

::

   SIGNOFF OPEN ipe (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r08c (RTL ``9127688``)
     - r09c (RTL ``643bac2``)
   * - Setup WNS at SS / TT / FF, func
     - -13.4 ps (30 endpoints) / +123.0 / +172.2 ps
     - +12.3 / +135.0 / +186.7 ps (output paths at TT and FF)
   * - Hold WNS at SS / TT / FF, func
     - +32.9 / +20.8 / +9.7 ps
     - +26.4 / +19.3 / +3.8 ps
   * - Hold WNS at SS / TT / FF, shift
     - within the func figures
     - +27.2 / +19.3 / +4.6 ps
   * - Slew over 320 ps
     - 35 pins at every corner, worst 349 ps
     - 10 pins at FF only, worst 322.8 ps
   * - Capacitance
     - 0
     - 0, worst 14.54 fF of 23.04 at FF
   * - Clock-pin slew at TT (60 ps)
     - 40.2 ps
     - 32.2 ps
   * - Port-register skew of ``clk_core`` at SS / TT / FF (50 ps)
     - 42.5 / 46.3 / 50.9 ps
     - 22.3 / 27.1 / 31.9 ps
   * - Static drop, VDD / VSS (3%)
     - 1.22% / 1.26%
     - 1.22% / 1.27% (8.54 / 8.90 mV)
   * - Power, workload at TT
     - 162.4 mW
     - 162.8 mW (clock 13.8, leakage 3.3, SRAMs 130.6)
   * - DRC / LVS
     - 0 / pass
     - 0 / pass
   * - Wire, vias
     - 836,419 um, 1,291,864
     - 835,763 um, 1,303,240
   * - Cell area, utilization of the core
     - 17,757 um2
     - 17,868 um2, 56.2% with the macros
   * - Die
     - 347.598 x 175.500 um (61,003 um2)
     - 347.382 x 174.960 um (60,778 um2)
   * - Mutants, coverage
     - 28 of 30, 20 of 20; 99.65% lines, 99.40% branches
     - 29 of 30, 20 of 20; 99.65% lines, 99.41% branches

The worst setup path at SS now runs in ``u_scale``, from
``u_axis_y/scale_s3[15]`` into the motion multiplier's digit products, at
+12.3 ps. The round's estimate at SS was +20.1 ps, so routing the changed
nets cost 7.8 ps. Hold at FF is the thinnest figure: +3.8 ps from
``scan_in[10]`` into ``u_regs/u_core/refs[517]``, one of the two port
registers that the FF shift session moved to another leaf. The round held
10 ps of hold margin with its estimate.

The ten slew pins are loads of one scan-enable net, ``net26240``, of 64
loads. The round's FF shift session split the original net
(``net14060``, driven by ``place14061``) behind a new ``BUFx16f``
(``wire26241``). The session timed the new net with the placement estimate,
which put it under 256 ps (the limit less the round's 20% margin), and the
routed net reads 322.8 ps. r08c's 35 pins had the same cause on a net of 72
loads. A placement estimate of a net this wide understates its routed
slew by more than a fifth, so the next round must split such nets to fewer
loads, or keep the margin wider for them.

Own checks on r09c (``make own-checks``): floorplan, size, scan shift
(16 chains), four-state reset and the trial ECO pass. The clock check
fails on insertion and skew, as in r08c, though skew fell by 10 to 22 ps:

.. list-table:: Insertion and skew at every sink, SRAM clock pins included (``make check-clocks``)
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion, skew
     - ``clk_ctrl`` insertion, skew
   * - SS
     - 406.7 to 488.5 ps, 81.8 ps (r08c: 366.5 to 469.9, 103.4)
     - 444.6 to 454.5 ps, 9.9 ps
   * - TT
     - 320.9 to 400.8 ps, 79.9 ps (r08c: 92.7)
     - 345.7 to 355.5 ps, 9.8 ps
   * - FF
     - 276.6 to 359.3 ps, 82.7 ps (r08c: 90.7)
     - 294.4 to 304.7 ps, 10.3 ps

At every corner the latest ``clk_core`` sink is
``u_scale/unit_window[0][88]``. The insertion limit of 350 ps and the
``clk_ctrl`` limit of 420 ps at SS still need the trunk of the
implementation plan.

The trial ECO under the derived kit (``make trial-eco`` on r09c) costs
7.4 ps of setup at SS (+12.3 to +5.0 ps) and 10.8 ps on the window read
path (+36.9 to +26.1 ps), and finds no banned instance.
