r11: the routed round's run time, its split rule and its slew margin
====================================================================

A clean ``make signoff`` has never run as one chain, because its stages
add up to more than a working day. The detailed router runs three times on
the whole block in that chain: once in ``make route`` and once in the route
session of each routed round (``make close`` and the kit-update ECO). This
run measures where a route session spends its time, tries global
placement without its timing loop and a route session that holds the wires
a round does not change, and replays single sessions of r10c's
and r10e's rounds with two changes to the round: a stop for splits that do
not help, and a margin for the slew repair. No full round was run.

Where the chain spends its time
-------------------------------

.. list-table:: Measured stage times on this machine
   :header-rows: 1

   * - Stage
     - Run
     - Time
   * - Synthesis to global routing
     - r09
     - 5,110 s
   * - Detailed routing and finish
     - r09
     - 5,991 s (detailed routing 89 minutes on 14 threads)
   * - ``make close``
     - r10c
     - 8,426 s (six timing sessions 3,350 s, route session 4,239 s)
   * - Sign-off chain: both levels, the ECO and the views
     - r10c, r10e
     - 13,419 s (the ECO's route session 3,573 s)
   * - Sum
     -
     - 32,946 s, 9.2 h

The frozen level alone, from synthesis to its sign-off and own checks,
takes about 6.4 h (5,110 + 5,991 + 8,426 + 3,566 s). Each route session of a
round spends about 8 minutes on pin access and 25 minutes on each of the
router's first two iterations over the whole die, however few nets
changed. In r10c's session 1,741 of 134,609 nets were routed again (1.3%),
and 37 of 3,000 nets drawn at random had wires that differ from the routed
database's, about the same share, so the router kept the other wires as
they were:

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 5483.
   [INFO DRT-0267] cpu time = 05:03:17, elapsed time = 00:25:23, memory = 43579.89 (MB), peak = 47769.77 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 618.
   [INFO DRT-0267] cpu time = 05:01:18, elapsed time = 00:24:26, memory = 43374.64 (MB), peak = 47774.25 (MB)

Global placement without the timing loop
----------------------------------------

Global placement is the longest step before the tree (32 minutes in r09,
timing-driven). ``make place cts GPL_TIMING_DRIVEN=0`` on r09's floorplan
placed in 2 minutes, but the tree stage then found 10,269 endpoints short
of setup at SS before repair, against 112 after r09's placement, and its
repair stopped at -128.3 ps with -62.2 ns of TNS at 1,279 endpoints, where
r09's reached +0.03 ps. The run was stopped before global routing. The
timing loop of global placement stays.

::

   [INFO RSZ-0094] Found 10269 endpoints with setup violations.
       final |      42 |     219 |       63 |    112 |     1 |    +0.1% | -128.288 |   -62223.4 |   -42012.7 |   1279 | m_axi_bready

Holding the unchanged wires
---------------------------

The route session of r10c's round was run again from its input
(``6_eco_05_SS_func.odb`` of the ``closed`` variant) in a scratch copy of
the flow, on 14 threads, with the wires of the nets that it does not route
again held as special wires. A held net is marked special, its wire is
copied shape by shape into a special wire, and its guides are taken off
until detailed routing ends, when the wire, the guides and the net's kind
are given back. The database's wire iterator leaves out the router's
patches (``RECT``), so those were read from a DEF of the block (209,810
patches). Holding took 66 to 99 s.

.. list-table:: One route session, r10c's input, 14 threads
   :header-rows: 1

   * - Variant
     - Nets held
     - Iteration 0
     - Iteration 1
     - End
     - Peak
   * - r10c, every net routable
     - 0
     - 25:23, 5,483 violations
     - 24:26, 618
     - 0 violations, session 4,239 s
     - 47.8 GB
   * - Every net but the 1,741 held
     - 132,795
     - 10:16, 3,568
     - 10:24, 709
     - 34 violations from iteration 10 to 16, stopped
     - 42.5 GB
   * - Nets of the 12,604 cells within 1 um of the 830 new, resized or
       moved cells left free
     - 116,183
     - 15:29, 9,306
     - 14:28, 4,848
     - stopped in iteration 2
     - 46.8 GB

Pin access took 6.7 to 7.8 minutes in each. With nearly every net held, an
iteration took 40% of the time, but the last violations need a neighbour's
wire moved, which a held wire can't do. Freeing the neighbours of the new
cells gave back most of the time and more violations than routing the
whole block. Neither variant is part of the flow, whose route sessions keep
routing the whole block; the scratch scripts are not kept.

Splits that do not help
-----------------------

The round splits a net that its repairs add when the placement estimate
puts it within 50% of the slew limit (``runs/r10_slew_estimate.rst``). In
r10e, two nets never came under that margin. ``net12427`` was split four
times at FF (244.5, 211.9, 211.8 and 205.7 ps), and ``_009134_``, with one
load, four times at SS at 316.1 ps each time. The second net's pins had
changed, so it is timed with its old extraction, which no split alters:

::

   [WARNING STA-1651] .../kit_eco/parasitics/SS.spef line 1019333, u_win\/gen_lane\[1\]...held\[1\]$_DFF_P_ not connected to net _009134_.
   eco: _009134_ with 1 loads estimated at 316.1 ps against 320.0 ps, 1 taken over by a buffer at (205.6, 53.7)

``flow/eco_round.tcl`` now leaves a net for the route once a split has not
lowered its estimate by 5%. Replayed alone from r10e's inputs with the
derived kit, the FF shift session split ``net12427`` twice and left it at
211.8 ps, and the SS session split ``_009134_`` once and left it at
316.1 ps, with five buffers fewer and the same slack after repair (setup
+989.6 and +20.3 ps, hold +10.0 and +27.9 ps, no slew pin over). Every net
that r10c's round split more than once had its estimate lowered by more
than 5% each time (``net10885``, 244.1 then 213.1 ps), so the rule would not
have changed r10c.

Slew margin
-----------

r10c meets the slew limit everywhere, but 59 pins at FF lie between 304 and
319.3 ps, and 152 above 288 ps. A replay of r10c's FF shift session with
``repair_design -slew_margin 5`` found 6 nets over 304 ps, against 3 over
the limit without it, and inserted the same single buffer, because the
resizer times the nets that it repairs with the placement estimate, under
which a routed net near the limit reads fast. The slew repair now lowers
the limit by ``ECO_REPAIR_SLEW_MARGIN`` (5%) for its split of late loads,
which times each net with its extraction, and restores Liberty's 320 ps
afterwards.

Replayed alone from r10c's inputs, the FF shift session then split five
routed nets against 304 ps, among them ``net13332`` (92 late loads of 121)
and ``net12427`` (98 of 106), where the limit itself had split two. The
rule for added nets then cut the new nets into strips with 41 buffers,
against 20, and left ``net12427`` after a split that gained less than 5%.
The session ended with the same hold (+10.2 ps) and 24 instances more. The
effect after routing, and the setup that the new buffers cost at SS, were
not measured.

What was not run
----------------

No full ``make close`` or kit-update ECO ran with either change, so r10c
and r10e stand as built at their commits. The chain's length is still
about 9.2 h, over the 8 h that a working session allows.
