r14: detailed routing within a host of 48 GB, without swap
===========================================================

``make route`` stopped at once on hosts of 48 GB without swap, since
detailed routing of the whole block needed 49.0 GB under glibc's
allocator (r13, ``runs/r13_rtl_repair.rst``: 46.7 GiB resident, swap
holding the rest), and a host of this kind has 47.2 GiB (MemTotal
49,487,512 kB). This run finds where the memory goes, takes it
back without changing the route, and runs the flow of commit ``7db3b50``
plus this change from a clean checkout through ``make close``, then
``make signoff RECORD=1`` at commit ``d6cb0ef``, on a host of 15 cores of
an AMD EPYC with 47.2 GiB and no swap. The RTL, constraints and scripts
are those of r13c; the design is r13c again, and its kit-update ECO r13e.

Where the memory goes
---------------------

The router's resident size was sampled every 30 s beside the run. Under
glibc's allocator the router reported 42.1 GB still held after its last
iteration in r13, and 45.4 GB a fifth of the way into its second. Under
jemalloc (Debian's ``libjemalloc2``, preloaded, ``MALLOC_CONF`` with
``background_thread:true``), the same route showed the pattern behind both
figures: the resident size rises steadily while a batch of route workers
runs, since the router keeps each finished worker until its batch ends,
and falls back to 5 to 13 GiB when the batch is committed.

.. list-table:: Resident size of detailed routing, base route, 14 threads
   :header-rows: 1

   * - Phase
     - glibc (r13, with 16 GB swap)
     - jemalloc (r14, no swap)
   * - Pin access
     - not sampled
     - transient up to 30.1 GiB, 1.8 GiB after it
   * - Iteration 0, batches
     - not sampled
     - from 5 to 13 GiB up to 30 to 41.3 GiB in each batch, and back
   * - Second iteration, 20% done
     - 45.4 GB (router's figure)
     - 37.5 GB (router's figure)
   * - After the last iteration
     - 42.1 GB (router's figure)
     - 7.9 GB (router's figure)
   * - Peak resident size (``time``)
     - 48,977,900 kB (46.7 GiB)
     - 43,821,948 kB (41.8 GiB)

What glibc kept was memory freed by earlier batches, held in its arenas;
the peak that remains is one batch's workers, which the router does not
let go of sooner. Nothing in the router's settings bounds a batch, and a
smaller worker clip would change the route.

The same route
--------------

The base route under jemalloc ran as a variant of the flow, with the
base route's settings and 14 threads under ``ROUTE_ENV``, and its database
was copied into the build; filler cells and the final route views then
ran in the build under ``ROUTE_ENV``. It is r13's route: the same violations after each
of its seven iterations (31,529, 3,629, 2,257, 31, 2, 2, 0), 833,916 um of
wire and 1,295,914 vias, as r13 recorded. It took 1 h 03 min on 14
threads (3,796 s, 45,803 s of user time) against r13's 2 h 14 min on a
host that swapped; the first iteration took 20.7 minutes against 41.

Synthesis to global routing, on the same host from a clean checkout
(``make global-route NUM_CORES=14``), took 72 minutes: synthesis 8,
floorplan 2, placement 34 (global placement 29.5), the tree stage 23 and
global routing 5. Peak resident size stayed under 3.3 GiB through global
routing.

The routed round
----------------

``make close`` ran on this route with the change in place. Its six
timing sessions gave r13c's figures session by session: the baseline at
SS -39.45 ps setup over 133 endpoints, +7.15 ps hold, 78 slew pins and
10,898 hold buffers; after the SS session +20.04 ps setup, hold +10.03 /
+22.02 / +30.24 ps at FF / TT / SS and 11,144 hold buffers. The timing
sessions peaked at 2.8 GiB at most and took 138, 536, 311, 270, 241 and 642 s.

The round's route session (``6_eco_06_route``, 14 threads, under
``ROUTE_ENV``) met DRT-1231 as r13c's had: its first attempt stopped in
the second iteration on a pin of net16065 (7,875 violations after the
first pass, 796 after the first optimization iteration), with the router's peak at
44,384 MB. The session noted the net and started its second attempt by
itself, with that net's wires destroyed too; it routed clean in 35 min 48 s
(7,887, 789, 591, 19 and 0 violations), at a router peak of 44,316 MB.
The session took 2,405 s for both attempts and peaked at 43.3 GiB
resident. The lowest free memory sampled beside it was 3.86 GiB, in the
first attempt. It moved 237 cells and routed 3,173 nets again: 0
violations, 835,577 um and 1,298,954 vias, r13c's figures. The closing Vt
swap then swapped 20 cells (SLVT on 14,305 of 133,473 cells), as r13c's
did, and the round's report passed (``eco_report: PASS``). ``make close``
took 2 h 03 min from the finished route to the round's end, the final
report of the base route included.

Both levels signed off
----------------------

``make signoff RECORD=1`` then ran at commit ``d6cb0ef`` on this build,
with the closed design up to date. It took 7,530 s and ended with status
1, for the project's own clock check alone, on both levels (the insertion
delay of the stock tree, listed in the README):

.. list-table:: ``make signoff`` at ``d6cb0ef``
   :header-rows: 1

   * - Part
     - Ended at
     - Result
   * - ``signoff run signoff/ipe.toml`` (8 jobs), own checks beside it
     - 2,363 s
     - SIGNOFF PASS ``ipe``, 28 checks; own checks: all but the clock
       check pass (``clk_core`` 456.1 / 374.7 ps at SS / TT, ``clk_ctrl``
       440.6 ps at SS)
   * - Kit-update ECO and its checks (``make eco-checks``, 14 threads)
     - 5,338 s
     - round report PASS; 243 of 140,281 cells changed, 833 nets routed
       again, 0 violations, 835,671 um, 1,299,224 vias, 0 Vt swaps; clock
       check fails at SS and TT, the rest pass
   * - ``signoff run signoff/ipe_eco.toml``, frozen design's views beside it
     - 7,172 s
     - SIGNOFF PASS ``ipe_eco``, 29 checks (setup +13.9 ps at SS, hold
       +10.1 ps at FF); ``views_check`` PASS
   * - ECO's views
     - 7,530 s
     - ``views_check`` PASS

``runs/signoff.csv`` came out unchanged: both runs gave r13c's and r13e's
figures. The ECO's route session started once the frozen design's
sign-off had ended and free memory reached 44 GiB; it routed in one
attempt (31 min 05 s in the router, 2,189 s for the session) and peaked at
43.3 GiB resident (router's peak 44,334 MB). The lowest free memory
sampled through the chain was 3.49 GiB, in that session, with nothing else
large running. While the frozen design's sign-off ran beside the ECO's
timing sessions, free memory stayed above 20.7 GiB.

The change
----------

- ``Makefile``: detailed routing (``make route``) runs under ``ROUTE_ENV``,
  which preloads ``ROUTE_ALLOCATOR`` (jemalloc). It stops at once, with a
  message, where the allocator is missing or where memory and swap
  together hold less than ``ROUTE_MEMORY_GB`` (45 GiB, in place of 52).
  Both checks were seen to stop on a bad input (an allocator path that
  does not exist, and a limit of 100 GiB); on this host they pass with
  47 GiB.
- ``flow/eco.mk``: each route session of a round (``make close``, the
  kit-update ECO) runs under ``ROUTE_ENV`` with the same checks. The timing
  sessions keep glibc's allocator.

Open
----

- ``make signoff`` has not run as one command from a clean checkout: the
  base route ran as a variant of the flow under jemalloc and was copied
  into the build before ``make close``, and ``make signoff`` started from
  the closed design.
- The margin is thin: the route sessions leave about 3.5 GiB free on a
  host of 47.2 GiB, and the guard passes a host of 45 GiB. A host between
  45 and 47 GiB, or a route with larger batches, has not been tried.
- Only Debian's ``libjemalloc2`` 5.3.0 has been measured. The router's
  peak is one batch of its workers, which no router setting bounds
  without changing the route.
