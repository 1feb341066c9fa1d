r12: cuts to the chain's run time that leave the design unchanged
=================================================================

The frozen level's chain, from synthesis to its sign-off and own checks,
took about 6.4 h by its measured parts (``runs/r11_round_rules.rst``), more
than a session's six hours to land. This run looks for time that the chain
spends without changing the design, makes three such cuts, and proves each
one neutral by the databases that the stages write. It also finds that the
host of this run is about 1.5 times slower per core than the host of r09 to
r11, which sets the chain's length more than any cut.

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
its date line, in 355 s on this host against 551 s for r09's on the faster
one.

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

This host
---------

The host of this run is an AMD EPYC at 2.0 GHz with 15 cores and 48 GB.
For the same work, with the same databases written, it took about 1.5 times
the processor time of the host that measured r09 to r11:

.. list-table:: The same stage on both hosts
   :header-rows: 1

   * - Stage
     - r09
     - r12
     - Ratio of processor time
   * - Tree stage (8 threads)
     - 1,655 s, 3,137 s user
     - 2,156 s, 4,669 s user
     - 1.49
   * - Pin access in global routing (8 threads)
     - 448 s, 58:41 of processor time
     - 707 s, 92:43 of processor time
     - 1.58
   * - Global routing stage
     - 583 s
     - 912 s
     -

The tree stage of r12 shared the host with the sign-off trial for its first
15 minutes; pin access ran alone.
