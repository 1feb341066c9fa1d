r08: detailed routing, sign-off and the ECO round
=================================================

This record continues r08 (``runs/r08_boundary_registers.rst``) from its
global route. The same build was routed in detail, finished and signed off
as the flow leaves it (the ``base`` variant), and then repaired by the
routed ECO round of ``make close`` into the ``closed`` variant, which the
sign-off configuration now judges. The kit-update ECO ran as a trial from
the ``base`` database.

Detailed routing
----------------

Detailed routing ran on 12 threads with nothing else large beside it. It
converged in seven iterations and left no violation.

::

   [INFO DRT-0199]   Number of violations = 31251.   (iteration 0)
   ... 3597, 2253, 48, 1, 1, 0
   Total wire length = 835337 um.
   Total number of vias = 1289890.
   [INFO DRT-0267] cpu time = 22:59:25, elapsed time = 02:08:17, memory = 42124.62 (MB), peak = 47681.44 (MB)
   Elapsed time: 2:20:15[h:]min:sec. ... Peak memory: 48825792KB.

The peak resident size was 46.6 GiB, so about 1 GB went to swap at the
worst moment of the second iteration. Full-design sessions of 3 GB each
waited for free memory during the run, and none was needed by it.

The first attempt at the final report stopped with PSM-0021 (M8 and M9
without resistance), because it was started outside the project's Makefile
and so missed ``PRE_FINAL_REPORT_TCL``. Started with ``make finish`` it ran
in 1,011 s.

Sign-off of the routed design
-----------------------------

``signoff run signoff/ipe.toml -D results=build/ipe/results/asap7/ipe/base``
took 5,026 s on 6 jobs, beside the ECO round. 24 checks passed, DRC and LVS
among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08, routed
   * - Setup WNS at SS, func
     - -54.6 ps, 333 endpoints, -6.24 ns
     - -70.2 ps, 180 endpoints, -1.76 ns
   * - Setup WNS at TT / FF, func
     - +63.5 / +128.0 ps
     - +122.8 / +171.8 ps
   * - Hold WNS at SS / TT / FF, func
     - -17.6 / -36.9 / -48.6 ps
     - +3.5 / -20.6 / -34.6 ps (0 / 11 / 35 endpoints)
   * - Hold WNS at SS / TT / FF, shift
     - -17.6 / -36.9 / -48.6 ps
     - +1.1 / -20.6 / -34.6 ps (0 / 42 / 96 endpoints)
   * - Slew over 320 ps at SS / TT / FF
     - 127 / 126 / 185 pins, worst 395 ps
     - 158 / 142 / 194 pins, worst 410 ps
   * - Clock-pin slew at TT
     - 61.7 ps (2 flops over 60)
     - 40.2 ps
   * - Port-register skew of ``clk_core`` at SS / TT / FF (50 allowed)
     - within
     - 42.3 / 46.1 / 50.7 ps, the last at ``u_scale/unit_window[0][29]``
   * - Static drop, VDD / VSS (3% allowed)
     - 2.63% / 3.70%
     - 1.22% / 1.25% (8.56 / 8.79 mV)
   * - Power, workload at TT
     - 161.9 mW
     - 162.4 mW (clock 13.5, leakage 3.3)
   * - Wire, cell area
     - 880,332 um, 17,954 um2
     - 835,337 um, 17,726 um2
   * - Mean ``clk_core`` arrival at SS / TT / FF
     - 347.7 / 275.0 / 237.9 ps
     - 388.7 / 308.0 / 267.1 ps

The bump model and the denser mesh close the static drop on both nets, and
the clock-pin slew limit is met, so both rows leave ``signoff/pending``. The
boundary registers took the port paths out of the setup report. What fails
now is internal: the worst path starts at the synchronized core reset
(``u_clkrst/u_core_sync/rst_q``), which the tree clocks late and whose net
crosses the die through a buffer tree to ``u_mvp/u_ctx/state``. The worst
paths by clock, mode and corner are in ``runs/r08_worst_paths.txt``
(``make excerpts``). Routing made setup worse than the global route
suggested (-49.6 ps), not better.

The ``record`` check failed on wire length alone (835,337 um against r07's
880,332), since this run was not recorded; the closing run records.

The ECO round
-------------

``make close`` runs one OpenROAD session per corner and mode on the routed
database, with the extraction read by ``read_spef`` (the flow's
``6_final.spef``, which equals sign-off's but for its date line, so one file
serves SS, TT and FF). Each session took 7 to 13 minutes and 2.4 to 2.8 GB.

.. list-table:: Flow timing of the round, one corner a session
   :header-rows: 1

   * - Session
     - Setup WNS before / after
     - Hold WNS before / after
     - Slew pins before / after
     - Cells added
   * - SS func (baseline)
     - -70.17 ps
     - +3.48 ps
     - 158
     - 
   * - FF shift
     - +992.20 ps
     - -34.59 / +10.10 ps
     - 194 / 0
     - 217 hold buffers, 3 slew buffers
   * - FF func, TT shift, TT func
     - unchanged
     - +10.20, +11.75, +11.11 ps
     - 0
     - none
   * - SS func (repair)
     - -70.17 / -6.98 ps
     - +6.21 / +32.79 ps
     - 6 / 0
     - 4 slew buffers; cells sized and Vt-swapped

The baseline session gave sign-off's figures exactly (setup -70.174 ps,
hold +3.481 ps, 158 slew pins), as r07t found for r07. Setup at SS is
repaired by sizing and Vt swap only, because a new buffer would carry no
wire until the route session and read faster than it is. That took the
SLVT share from 15,908 to 16,132 of 132,976 cells (12.13%), none of them
sequential. The hold repair at FF covered TT and SS too.

The route session placed the 606 new or resized cells with the other
132,413 locked (none moved), dropped the wires of the 1,504 nets whose pins
changed or moved and gave guides by hand to 36 nets within one gcell. Its
detailed routing did not finish, in two attempts:

* With the round's 4 threads, pin access took 22 minutes and the first
  iteration walked the whole die, reaching 10% after 7 minutes with 22 GB.
  The router works on every region in its first iteration however small the
  change, so it was stopped and started again on 14 threads.
* On 14 threads, pin access took 7 minutes and the first iteration reached
  90% in 19 minutes with 45.7 GB (about 2.5 GB in swap), then stopped:

::

   [ERROR DRT-1231] Pin u_regs\/u_core\/refs\[5\]$_DFFE_PP_/SE does not have access point
   Error: eco_round.tcl, 118 DRT-1231

The flop ``u_regs/u_core/refs[5]`` was not touched by the round. Its scan
enable pin lost its access point once the new and resized cells were placed
beside it. The route session now notes the net of each pin that DRT-1231
names (``net16023`` here, a leaf of the scan enable tree) and the round runs
the session again with that net's wire dropped too. The third attempt, on 14
threads, routed clean:

::

   eco: 88 cells moved, 1505 nets to route again, 1278 of them had wires
   [INFO DRT-0199]   Number of violations = 4104.   (iteration 0)
   ... 449, 389, 0
   Total wire length = 836419 um.
   Total number of vias = 1291864.
   [INFO DRT-0267] cpu time = 10:36:57, elapsed time = 00:53:25, memory = 43015.47 (MB), peak = 47764.38 (MB)
   [INFO ANT-0001] Found 0 pin violations.

The session took 61 minutes with pin access, fill and supply connection.
The round's report (``6_eco_round.txt``) passed: 11,000 hold buffers before
the round and 11,218 after, every session finished, and no unchanged net
lost its parasitics. Final report and GDS of the ``closed`` variant
followed. The closed design is not yet signed off. The flow's timing of it,
one corner a session with its own extraction (``scripts/corner_timing.tcl``),
gives:

.. list-table:: r08 closed, flow timing after the round's routing
   :header-rows: 1

   * - Corner and mode
     - Setup WNS / TNS, failing endpoints
     - Hold WNS
   * - SS func
     - -13.4 ps / -0.134 ns, 30
     - +32.9 ps
   * - TT func
     - +123.0 ps
     - +20.8 ps
   * - FF shift
     - +992.2 ps
     - +9.7 ps

Routing cost the sized paths 6.4 ps at SS against the round's estimate
(-7.0 ps), and hold at FF kept 9.7 of its 10 ps margin.

Kit-update ECO, trial from the routed design
--------------------------------------------

The kit ECO ran from the ``base`` database (not yet the closed one) with
``ECO_DETAIL_ROUTE=0``, so its figures are timing before routing. The
derived kit bans 99 cells, and the frozen design uses none of them
(0 instances replaced), so the ECO is the raised wire capacitance (+6.5% of
total net capacitance on r07) and its repair.

.. list-table:: Kit-update trial, flow timing with the derived Liberty and extraction
   :header-rows: 1

   * - Session
     - Setup WNS before / after
     - Hold WNS before / after
     - Slew pins before / after
   * - FF func, TT func, SS func (baselines)
     - +168.8 / +117.5 / -90.2 ps
     - -35.7 / -21.6 / +2.4 ps
     - 209 / 157 / 173
   * - FF shift
     - +992.1 ps
     - -35.7 / +10.0 ps
     - 209 / 0
   * - SS func (repair)
     - -90.2 / -0.2 ps
     - +8.2 / +33.7 ps
     - 8 / 0

The update costs 20.0 ps of setup at SS on r08 (-70.2 to -90.2 ps), against
7.0 ps in r07's trial. Hold at FF took 217 buffers, as in the frozen round,
and sizing at SS brought SLVT to 16,169 of 132,978 cells (12.16%). The
route session placed 751 new or resized cells with 132,270 locked, and 1,897
nets were marked for routing again (1,668 of them with wires). The round's
report failed as it should: the route session stopped before detailed
routing, and the FF and TT baselines had no setup comparison, which led to
a single SS baseline for the kit ECO (``flow/kit_eco.mk``).

Sign-off of the closed design (r08c)
------------------------------------

``make signoff RECORD=1 SIGNOFF_JOBS=10`` on the closed variant took
2,492 s of sign-off (10 jobs), with the own checks beside it and the
kit-update ECO's timing sessions beside both. 25 checks passed, DRC (0) and
LVS among them, and the run recorded its figures in ``runs/signoff.csv``.
Sign-off's timing equals the flow's of the same database to the tenth of a
picosecond (setup -13.4 ps at SS, hold +32.9 / +20.8 / +9.7 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - r08, routed
     - r08c, closed
   * - Setup WNS at SS, func
     - -70.2 ps, 180 endpoints, -1.76 ns
     - -13.4 ps, 30 endpoints, -0.134 ns
   * - Setup WNS at TT / FF, func
     - +122.8 / +171.8 ps
     - +123.0 / +172.2 ps
   * - Hold WNS at SS / TT / FF, func
     - +3.5 / -20.6 / -34.6 ps
     - +32.9 / +20.8 / +9.7 ps
   * - Hold WNS at SS / TT / FF, shift
     - +1.1 / -20.6 / -34.6 ps
     - +32.9 / +20.8 / +9.7 ps
   * - Slew over 320 ps at SS / TT / FF
     - 158 / 142 / 194 pins, worst 410 ps
     - 35 / 35 / 35 pins, worst 349 ps at FF, all on one net
   * - Clock-pin slew at TT
     - 40.2 ps
     - 40.2 ps
   * - Port-register skew of ``clk_core`` at SS / TT / FF (50 allowed)
     - 42.3 / 46.1 / 50.7 ps
     - 42.5 / 46.3 / 50.9 ps, the last at ``u_scale/unit_window[0][29]``
   * - Static drop, VDD / VSS (3% allowed)
     - 1.22% / 1.25%
     - 1.22% / 1.26% (8.57 / 8.79 mV)
   * - Power, workload at TT
     - 162.4 mW
     - 162.4 mW (clock 13.5, leakage 3.3)
   * - Wire, vias, cell area
     - 835,337 um, 1,289,890, 17,726 um2
     - 836,419 um, 1,291,864, 17,757 um2
   * - Placed cells
     - 132,792
     - 133,019
   * - Mean ``clk_core`` arrival at SS / TT / FF
     - 388.7 / 308.0 / 267.1 ps
     - 388.8 / 308.2 / 267.3 ps

The round closed hold at every corner and mode, so that row leaves
``signoff/pending``. Of the 30 setup endpoints at SS, 21 run from
``u_fetch/axi_error`` through a five-level AND reduction and two buffers
with 120 loads into the write enable of ``u_regs/u_core/refs``, with a
35 ps hold buffer from the tree stage on the D pin, and 9 from the lanes'
``tap_offset[0]`` registers and the vertical coefficients (``u_win/vcoef``)
into the filter pipes (from an STA session on the closed database with
sign-off's SS parasitics, every endpoint under 0 ps). The worst paths by
clock, mode and corner are in ``runs/r08c_worst_paths.txt``.

The 35 slew pins are the loads of one scan-enable net, ``net27492``, which
the round's repair buffer ``wire27493`` (BUFx16f) drives with 72 loads. The
round timed the new net with the placement estimate; routed, its driving
point sees a pi model of 1.3 kOhm and 97 fF, and the far loads reach 349 ps
at FF from a driver slew of 10 ps. The kit-update ECO's repair at FF splits
the same net (one buffer), which the ECO's sign-off judges.

The own checks passed except ``check-clocks``, the routed insertion and
skew of every sink with the flow's extraction:

.. list-table:: r08c, routed insertion and skew (``scripts/check_clocks.tcl``)
   :header-rows: 1

   * - Corner
     - ``clk_core``, 12,428 sinks
     - ``clk_ctrl``, 705 sinks
   * - SS
     - 366.5 to 469.9 ps, skew 103.4 ps
     - 429.9 to 443.1 ps, skew 13.3 ps
   * - TT
     - 294.0 to 386.7 ps, skew 92.7 ps
     - 337.1 to 349.6 ps, skew 12.5 ps
   * - FF
     - 256.8 to 347.5 ps, skew 90.7 ps
     - 289.6 to 302.2 ps, skew 12.6 ps

The earliest ``clk_core`` sink is an SRAM clock pin of ``u_win`` and the
latest a flop of ``u_scale``. The register tree starts behind nine delay
buffers (``delaybuf_74`` to ``delaybuf_82``, about 85 ps at SS) that the
builder put at its root to balance it against the macro tree, which
insertion cannot afford. ``make trial-eco`` on the closed design:
-20.6 ps of setup at SS from the update (-13.4 to -33.9 ps) and -13.9 ps on
the window read path.

Not run
-------

The hand-off views of the closed design and the kit ECO's routing and
sign-off are in the kit ECO's record. The ``port_skew`` miss at FF is not
addressed by the round. Routing time now sets the round's length: about 27
minutes of pin access and first iteration on 14 threads, and 45 GB, for any
change.
