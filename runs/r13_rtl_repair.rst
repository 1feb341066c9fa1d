r13: the layout of the repaired RTL
===================================

Two defects of the RTL of ``643bac2`` gave wrong vectors and pixels for
legal input, and the layouts r10c and r10e, which are of that RTL, carry
both. Commit ``ea40de4`` mends them, each with a bench case that fails
before the change and passes after it. This run lays out that RTL from
synthesis with the flow as committed, on a new host of the same kind (15
cores of an AMD EPYC at 2.0 GHz, 47.2 GiB of memory, no swap at first),
whose build folder started empty.

The two defects
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Defect
     - Cause
     - Change
   * - A 32x32 block whose candidate list is still short after position 4
       takes the vector at (-3,-3) as nearest
     - The format's ``mv_ref_blocks`` row for BLOCK_32X32 ends (-3,0)
       (0,-3) (-3,-3). ``ipe_mvp_pos.sv``, the specification's candidate
       table and the model held entries 5 and 7 swapped
     - All three follow the format. No earlier case reached that order:
       every case of ``tests/gen_cases.py`` regenerates unchanged with the
       corrected model
   * - Windows whose first row is reference row 4096 or later are read
       from 4096 rows higher
     - ``ipe_fetch_geometry.sv`` kept the clamped first row in 12 bits and
       formed its offset from two 12 x 6 partial products, so bit 12 was
       lost. A reference may have twice a 2304-row frame's height
     - The first row and both products hold the 13-bit row

The new cases run behind two existing runs, since the bench has its twelve
runs: ``+test=context +then=cand32`` and ``+test=scaling +then=tall_rows``
(``doc/verification.rst``).

* ``cand32``: a 64x64 frame whose first three 32x32 quadrants are 8x8
  blocks, intra on 8x8 row 3 and column 3 and NEWMV with distinct vectors
  elsewhere, then a 32x32 NEARESTMV block at mi (4,4). Its positions 0 to 4
  are intra, so its nearest vector is the one at (1,4). The generator
  asserts that the vectors at (1,4), (4,1) and (1,1) differ.
* ``tall_rows``: an 8x2064 frame of ZEROMV 8x8 blocks from references of
  8 by 4,128 luma pixels of noise, so the last block row's windows start on
  reference row 4109.

``signoff run signoff/ipe.toml --only bench``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=context,then=cand32``
     - ``test=scaling,then=tall_rows``
     - Bench
   * - ``1d4664d`` (before the change)
     - FAIL: prediction beat 396, the 32x32 block's first (``0000000000000000``
       against ``0606020b0a131511``)
     - FAIL: prediction beat 3084, the first of the last block row
       (``6db49a8aa8f3d18b`` against ``f64fd07f0dc10a7f``)
     - 13 of 15 items
   * - ``ea40de4``
     - pass (2.3 s of CPU)
     - pass (1.3 s of CPU)
     - 15 of 15 items, 54 s

The sign-off of the sources on ``ea40de4`` (``--only
lock,design,bench,mutants,coverage``) passes: mutants 29 of 30 and 20 of 20
with the listed survivor of ``ipe_regs_core.sv``, coverage 99.65% of lines
and 99.41% of branches, throughput 935 and 492 pixels per 1,000 cycles, all
as for ``643bac2``. Gate-level simulation of the synthesized netlist
(``--only gatesim``) passes all 12 runs from every start (436 s on 4
cores).

Flow from synthesis
-------------------

``make close`` from an empty build folder, with the stage times of this
host:

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (RTL of ``643bac2``)
     - r13 (RTL of ``ea40de4``)
   * - Synthesis: cells, flops, area with macros
     - 123,469, 13,247, 30,019 um2
     - 123,262, 13,253, 30,018 um2 (8 min 51 s)
   * - Core, die
     - 344.142 x 171.720 um, 347.382 x 174.960 um
     - the same (``CORE_AREA 1.620 1.620 345.762 173.340``)
   * - Global placement with the timing loop
     - 31 min
     - 39 min 30 s
   * - Tree stage: setup WNS after repair, two corners
     - +0.0 ps
     - -0.05 ps
   * - Tree stage: hold buffers, worst hold left (two corners)
     - 11,570, -141.8 ps at a ``u_regs/u_base`` scan input
     - 10,885, -128.7 ps at ``u_regs/y_base[0][67]/SI``, the same
       two-corner artefact of the control clock's scan input
       (``runs/r07t_timing_correlation.rst``)
   * - ``clk_core`` mean arrival after the trim and pads
     - 465.5 ps (7 delay buffers trimmed, 66 pads)
     - 434.8 ps (4 trimmed, 64 pads); tree stage 34 min 22 s
   * - Global routing: overflow, usage, wire
     - 0, 20.51%, 1,051,570 um
     - 0, 20.49%, 1,050,536 um (13 min 12 s)

Detailed routing ran out of memory
----------------------------------

The first detailed route was killed by the kernel in its second iteration,
55 minutes in, with 31,529 violations left from the first:

::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 20% with 31529 violations.
       elapsed time = 00:09:01, memory = 45444.78 (MB).
   Command terminated by signal 9
   Elapsed time: 54:52.36[h:]min:sec. CPU time: user 41005.37 sys 953.99 (1274%). Peak memory: 49005780KB.

r09's detailed route peaked at 48.9 GB on a host that had swap, and about
1 GB went there. This host has 47.2 GiB and had no swap. A swap file of
16 GB was added (``mkswap``, ``swapon``), and ``make close`` took the route
up again from the global route. ``make route`` now stops at once where
memory and swap together hold less than ``ROUTE_MEMORY_GB`` (52 GB), with
the advice to add swap; its guard was run with a limit of 100 GB and
stopped, and passes at 52 with 63 GB.

With swap, the route converged in seven iterations, about 1 GB of it in
swap at the peak:

::

   [INFO DRT-0199]   Number of violations = 31529.   (iteration 0)
   ... 3629, 2257, 31, 2, 2, 0
   Total wire length = 833916 um.
   Total number of vias = 1295914.
   [INFO DRT-0267] cpu time = 25:40:25, elapsed time = 02:03:33, memory = 41684.04 (MB), peak = 47829.98 (MB)
   Elapsed time: 2:14:07[h:]min:sec. CPU time: user 97465.99 sys 1852.07 (1234%). Peak memory: 48977900KB.

r09's route took 1 h 29 min on the earlier host (834,768 um, 1,300,725
vias). Here the first iteration took 41 minutes against 25, and the second,
which swapped, 43.

Fill, the final report and the GDS (``make finish``) took 5 minutes more.
``runs/r13_route.png`` is the routed ``base`` database.

The routed design before the round
----------------------------------

The round's first session (``make close``, SS, func mode, timing only,
with the finish stage's extraction read for the corner) gives the flow's
figures of the routed ``base`` database:

.. list-table::
   :header-rows: 1

   * - Figure at SS, func mode
     - r09 routed
     - r13 routed
   * - Setup WNS / TNS, endpoints under 0
     - -46.1 ps / -875 ps, 66
     - -39.45 ps / -1,470.6 ps, 133
   * - Hold WNS
     - -10.7 ps
     - +7.15 ps
   * - Pins over the slew limit
     - 84
     - 78
   * - Hold buffers
     - 11,867
     - 10,898

The misses are of r09's size, which r10c's and r12c's rounds closed to
+12.8 and +12.4 ps at sign-off.

The routed round (r13c)
-----------------------

``make close`` ran the round from the routed ``base`` database with the
settings of r12c. Figures are the flow's, one corner a session, with the
finish stage's extraction for unchanged nets and the placement estimate for
new ones:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Repairs
     - Time
   * - SS, func, timing only
     - setup -39.45 ps over 133 endpoints, hold +7.15 ps, 78 slew pins
     - (no repair)
     - 22,511 nets guarded from hold repair
     - 178 s
   * - FF, shift
     - hold -30.48 ps over 86 endpoints, 125 slew pins
     - hold +10.03 ps, 0 slew pins
     - 2 port registers moved, 2 slew buffers, 62 buffers for new nets'
       estimates, 244 hold buffers (10,898 to 11,142)
     - 561 s
   * - FF, func
     - setup +182.28 ps, hold +3.82 ps
     - hold +10.03 ps
     - 2 hold buffers
     - 390 s
   * - TT, shift and func
     - hold +22.02 ps, setup +123.56 ps (func)
     - unchanged
     - none
     - 374 s, 294 s
   * - SS, func
     - setup -39.45 ps, TNS -1,470.4 ps, hold +30.24 ps
     - setup +20.04 ps, 0 endpoints under 0
     - sizing and Vt swap; SLVT 14,285 of 133,471 standard cells (10.7%)
     - 1,008 s
   * - Route
     - 1,246 cells changed: 321 added, 925 resized; 237 placed again
     - 0 violations, 835,577 um, 1,298,954 vias
     - 3,173 nets routed again (52 guided by hand within one gcell)
     - 4,924 s on 14 threads, peak 47.9 GB

The six timing sessions took 2,805 s. The first attempt of the route
session stopped after about 85 minutes, in the router's third iteration,
with DRT-1231 on a pin that had lost its access point beside the new
cells::

   [ERROR DRT-1231] Pin u_win\/gen_lane\[0\].u_lane\/gen_ref\[1\].u_pipe\/history\[28\]$_DFF_P_/SE does not have access point
   Error: eco_round.tcl, 167 eco: DRT-1231 names u_win/gen_lane[0].u_lane/gen_ref[1].u_pipe/history[28]$_DFF_P_/SE, which is not a pin

The round notes the nets of such pins for its next attempt, but its parser
took the backslashes out of the name, while the router prints the name as
the database holds it, escapes included; no earlier round had met the
error on an escaped name. ``scripts/eco_route.tcl`` now looks the name up as
printed, which finds ``net16065``. The timing sessions do not use that
code, so the route session ran again alone (``make eco-session`` with its
words, the noted net in ``6_eco_drop_nets.txt``) and the round was ended by
the new target ``make eco-finish`` (final report, GDS, figures;
``eco_report: PASS``). The round's stamp was then written for the changed
scripts, so ``make close`` reads the round as up to date. The lookup was
tried on the session's input database, where it finds the pin; a whole
round with the fixed parser meeting DRT-1231 by itself has not run.

Setup after the route, and the Vt swap
--------------------------------------

The first sign-off of the closed database (``make signoff-frozen
RECORD=1``) passed every check it reached but one: setup at SS in func
mode, -6.2 ps at one of 28,233 endpoints,
``u_win/gen_lane[3].u_lane/gen_ref[0].u_pipe/u_horizontal/gen_pair[0].held[16]``,
from the lane's ``tap_select[4]`` through a 64-load buffer and 24 cells.
The round's sizing had stopped at +20.04 ps with the placement estimate on
the changed nets, and routing them took 26.3 ps back (r10c's round lost 7.3
ps the same way). That run was stopped once the miss was known, and its
figures are not recorded.

The round now ends, when ``ECO_SWAP_MARGIN`` is set (``make close`` sets
10 ps), with a session at the baseline's corner and mode on the final
database and its own extraction (``make eco-swap``): on each path under the
margin, the slowest cell takes its SLVT twin, which has the same footprint
and pins, so no wire changes and the extraction stays exact; sequential
cells keep their Vt. The final report and GDS then run again. Its first
attempt stopped with a failed assertion in OpenSTA, since it kept path
objects across a swap, which rebuilds the cell's timing graph; endpoints
are now found again by name after each swap.

On r13c the session swapped 20 cells in 187 s: setup -6.25 to +9.57 ps at
SS with the flow's extraction, hold +29.01 ps at SS before and after, SLVT
on 14,305 of 133,473 standard cells (10.7%), ``eco_report: PASS``. The
swapped cells lie on the lane's horizontal filter inputs (8 of
``OA22x2``, one ``XNOR2x2``) and the fetch reader's edge registers (11 of
``OA211x2``). It ran alone on the closed database, and the round's stamp
was written again for it.

``runs/route.png`` is the closed database.

Sign-off of r13c
----------------

``make signoff-frozen RECORD=1`` at ``62fdcb0``, with the own checks
beside it, 2,777 s: **SIGNOFF PASS** for ``ipe`` with 28
checks. Worst paths by clock, mode and corner are in
``runs/r13c_worst_paths.txt`` (``make excerpts RUN=r13c``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r13c
     - r10c (RTL of ``643bac2``)
   * - Setup WNS at SS / TT / FF, func
     - +9.6 / +137.8 / +192.2 ps
     - +12.8 / +135.6 / +186.7 ps
   * - Hold WNS at SS / TT / FF, func and shift
     - +29.0 / +16.6 / +7.0 ps
     - +26.5 / +19.4 / +3.8 ps (shift +26.2 / +19.4 / +3.7)
   * - Worst slew at SS / TT / FF (320 ps)
     - 297.3 / 284.7 / 298.9 ps
     - 318.7 / 305.9 / 319.3 ps
   * - Clock-pin slew at TT, port-register skew
     - 35.3 ps; 23.8 / 25.0 / 27.5 ps at SS / TT / FF
     - 32.2 ps; 22.4 / 27.2 / 32.0 ps
   * - Static drop, power at TT
     - VDD 1.23%, VSS 1.27%; 162.9 mW
     - VDD 1.22%, VSS 1.27%; 162.9 mW
   * - DRC / LVS
     - 0 violations / pass
     - 0 violations / pass
   * - Wire, hold buffers, SLVT
     - 835,577 um; 11,144; 10.7%
     - 835,937 um; 12,119; 12.9%

Own checks (``build/signoff/own_checks.log``): the floorplan checks of the
final database, the unit sizes (flat netlist 114,015 cells against 125,070),
the scan shift through all 16 chains, the four-state reset of the 14
control outputs and the trial ECO pass. ``make check-clocks`` fails on
insertion alone, as listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion, skew
     - ``clk_ctrl`` insertion
   * - SS
     - 376.5 to 456.1 ps, 79.5 ps
     - 434.0 to 440.6 ps
   * - TT
     - 300.7 to 374.7 ps, 74.0 ps
     - 341.5 to 347.7 ps
   * - FF
     - 260.7 to 336.1 ps, 75.4 ps
     - 292.6 to 299.1 ps

The latest sink at every corner is ``u_scale/piece[83]``. Against r10c the
tree is 32 to 40 ps earlier, since the tree stage trimmed four delay
buffers, and the skew now meets 80 ps at every corner; the insertion
limits of 350 ps (``clk_core``, at SS and TT) and 420 ps (``clk_ctrl``, at
SS) are still missed.

The trial ECO of the kit update on r13c (``make trial-eco``) finds no
banned instance and reads setup at SS -11.5 ps worse under the derived kit
(+9.6 to -2.0 ps, 2.4 ps of TNS), and -10.0 ps on the window read path
(97.9 to 87.9 ps). The kit-update ECO of r13c, r13e
(``runs/r13e_kit_eco.rst``), found the same -2.0 ps in its round's baseline
and repaired it.

The hand-off views of r13c (``make views-base``) were written one corner a
session from the sign-off's extraction: GDS, LEF, both netlists, Liberty and
SPEF at SS, TT and FF, and the SDC of each mode; ``views_check`` passes.

Stage times of this run on this host, from an empty build: synthesis to
global routing 1 h 47 min (11:07 to 12:53), detailed routing 2 h 14 min
after the lost first attempt of 55 min, finish 5 min.
