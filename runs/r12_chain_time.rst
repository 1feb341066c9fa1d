r12: cuts to the chain's run time that leave the design unchanged
=================================================================

The frozen level's chain, from synthesis to its sign-off and own checks,
took about 6.4 h by its measured parts (``runs/r11_round_rules.rst``), more
than a session's six hours to land. This run looks for time that the chain
spends without changing the design, makes three such cuts, and proves each
one neutral by the databases that the stages write. It also runs r10c's
routed round again with the two rules of r11, from r09's routed database,
and finds that the same stages take up to half as long again on one host of
this kind as on another.

Port budgets measured once a clock
----------------------------------

Each port delay took its reference from ``at_mean_arrival``, and each call
times the whole design again: 22 calls in ``constraints/ipe_func.sdc`` and
16 in ``constraints/ipe_shift.sdc``. Every session that reads the SDC with
the tree built pays for them: the tree stage twice, each session of the
routed round, the own checks and each of the sign-off's timing runs. In a
session of the round (FF, shift mode, 14 threads) the SDC took 154 s of the
first 221 s.

The SDCs now measure the reference once a clock (``core_budget``,
``ctrl_budget``, ``shift_budget``) and give it to every port. A port delay
moves no clock arrival, so the choice of reference register cannot change.
Read on r10c's closed database at SS with the sign-off's extraction (two
threads, beside other runs):

.. list-table:: Reading the SDC on the routed design
   :header-rows: 1

   * - Mode
     - One measure a port
     - One measure a clock
     - Written SDC
     - Setup WNS / TNS, hold WNS
   * - func
     - 326.4 s
     - 139.7 s
     - the same (``write_sdc``, compared line by line)
     - 0.00 / 0.00 ps, +26.52 ps, both
   * - shift
     - 283.1 s
     - 116.3 s
     - the same
     - 0.00 / 0.00 ps, +26.52 ps, both

The tree stage and global routing were run again from r09's placement with
the new SDCs. Both wrote r09's databases again: ``4_cts.odb`` has the SHA-1
that starts 66e1d435406991dd2174 and ``5_1_grt.odb`` 1b08741036b8adb88045, as
in r09. The written ``4_cts.sdc`` differs from r09's only in the order of two
``set_timing_derate`` lines of the SRAM macros.

The flow's own drop analysis
----------------------------

The final report of the flow analysed the static drop of both rails after
the extraction, although the sign-off judges the drop with the supply's feed
points and nothing in the flow reads the report's figures. In a replay of
r10c's final report, the two analyses took 429 s and 344 s of about 1,140 s
(beside other runs). ``flow/final_report.tcl`` now leaves them to the
sign-off. The finish stage run again on r09's routed database wrote the
same ``6_final.odb`` (SHA-1 18595b8f7c6a9298b9fd) and the same SPEF but for
its date line, in 355 s on this host against 551 s for r09's, which
analysed the drop.

r10c's round again with r11's rules (r12c)
-------------------------------------------

The two rules of r11 had been tried on replayed single sessions only: a net
is left for the route once a split lowers its estimate by less than 5%, and
late loads are split against a limit 5% under Liberty's 320 ps. ``make
close`` ran here with both, and with the cuts above, on r09's routed
database, which the finish stage had written again. The round's own figures
after each session equal r10c's (func: setup +20.1 ps at SS, hold +10.2 /
+20.4 / +25.6 ps at FF / TT / SS; 12,119 hold buffers). The FF shift session put 41
strip buffers on the nets that its slew repair added, against 20 in r10c,
and the SS session left one net for the route after a split that did not
speed it up. The route session placed 302 new cells (r10c: 275), routed
1,771 nets again (1,741) and ended with no violation.

``signoff run signoff/ipe.toml --only timing`` on the result (a partial run,
so no sign-off), against r10c's sign-off:

.. list-table:: r12c against r10c, sign-off's timing
   :header-rows: 1

   * - Figure
     - r10c
     - r12c
   * - Setup WNS func, SS / TT / FF
     - +12.8 / +135.6 / +186.7 ps
     - +12.4 / +135.1 / +186.9 ps
   * - Hold WNS func, SS / TT / FF
     - +26.5 / +19.4 / +3.8 ps
     - +26.5 / +19.5 / +3.6 ps
   * - Hold WNS shift, SS / TT / FF
     - +26.2 / +19.4 / +3.7 ps
     - +28.0 / +19.5 / +3.6 ps
   * - Worst slew, SS / TT / FF
     - 318.7 / 305.9 / 319.3 ps
     - 304.1 / 294.6 / 303.9 ps
   * - Trial ECO, setup WNS at SS
     - -9.2 ps
     - -7.5 ps (+12.4 to +4.9 ps)

The slew margin works in a full round: the worst pin at every corner now
lies within 0.1 ps of the 304 ps that the repair aims at, 15 ps under the
limit, for 27 more cells and the same slack. All eight checks of the timing
group passed (corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions; SIGNOFF PARTIAL, 2,076 s); the other groups were not
run. Worst paths: ``runs/r12c_worst_paths.txt``.

.. list-table:: Time of the round, r10c and r12c
   :header-rows: 1

   * - Part
     - r10c
     - r12c (this host)
   * - Six timing sessions
     - 3,350 s (303, 694, 496, 595, 574, 688)
     - 3,913 s (389, 974, 597, 507, 498, 948)
   * - Route session
     - 4,239 s
     - 4,475 s
   * - Whole ``make close``
     - 8,426 s
     - about 8,790 s (9,208 s with the finish stage)

The two TT sessions, which repair nothing, took 507 and 498 s against 595
and 574 s, on a host whose other stages ran up to half as long again. The
FF shift and SS sessions did more work under the new rules. CI
(``.ci/run`` on a clean clone of ``2db98b7``, beside the round's sessions at
low priority) passed in 1,582 s.

Tried and not kept
------------------

- The sign-off with 14 cores in place of 8, on r10c: the routing check ran
  its tiles one after another, each waiting for a free core behind the
  other checks, and its first tile started 19 minutes after the check.
  The run shared the host with the probes above and was stopped at
  3,181 s with the routing check unfinished, so it shows no gain;
  ``SIGNOFF_JOBS`` stays at 8.
- Global placement with its resizer changes kept virtual
  (``GPL_KEEP_OVERFLOW=0``): the repair of the first timing-driven
  iteration still ran more than 12 minutes, so the cause of the 31 minutes
  lies in that repair on a half-spread placement, not in keeping its
  buffers. The run was stopped; a change there would change the design.

Stage times on this run's host
------------------------------

The host of this run has 15 cores of an AMD EPYC at 2.0 GHz and 48 GB. The
stages that wrote r09's databases again took longer here than in r09
(global routing ran alone), while the router's iterations of the round took
about as long as in r10c:

.. list-table:: The same work in r09 or r10c and in r12
   :header-rows: 1

   * - Step
     - Earlier run
     - r12
   * - Tree stage, 8 threads
     - r09: 1,655 s, 3,137 s of user time
     - 2,156 s, 4,669 s of user time (beside the sign-off trial for its
       first 15 minutes)
   * - Global routing stage, 8 threads
     - r09: 583 s (pin access 448 s, 58:41 of processor time)
     - 912 s (pin access 707 s, 92:43 of processor time), alone
   * - Route session of the round, pin access, 14 threads
     - r10c: 7:50, 1:40:50 of processor time
     - 5:37, 1:17:46 of processor time
   * - Route session of the round, first iteration, 14 threads
     - r10c: 25:23
     - 28:45

The stage times of the chain therefore vary by up to half between hosts of
this kind, and a chain that fits a session on one host may not on another.
