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
