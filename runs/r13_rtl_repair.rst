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

What is left
------------

The round was stopped in its second session (FF, shift mode), and ``make
close`` starts it again from the routed database.
The layout of ``ea40de4`` still needs the routed round (about 2.5 h on this
host: r12c's six timing sessions took 3,913 s and its route session 4,475
s), the sign-off of both levels with the own checks, the kit-update ECO
taken again on top, and the views (``make signoff RECORD=1``, 13,419 s
from r10c's closed design). Until then r10c, of the RTL before the repair,
stays the last signed-off layout.

Stage times of this run on this host, from an empty build: synthesis to
global routing 1 h 47 min (11:07 to 12:53), detailed routing 2 h 14 min
after the lost first attempt of 55 min, finish 5 min.
