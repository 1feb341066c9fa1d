r10e: the kit-update ECO on r10c
================================

This record takes the kit update (``doc/kit_update.rst``) into r10c, the
closed design of ``runs/r10_slew_estimate.rst``, as an ECO. ``make signoff
RECORD=1`` (commit ``f3fae8c``) built it with ``make eco-checks`` on 14
threads beside r10c's sign-off, from
``build/ipe/results/asap7/ipe/closed/6_final.odb`` into
``build/ipe/kit_eco/results/asap7/ipe/kit_eco``. The RTL, the constraints
and the frozen design's scripts are those of r10c, and no patch under
``eco/`` is needed.

The round
---------

r10c holds none of the 99 banned cells, so the first session replaced no
instance, and the ECO is the raised wire capacitance and its repair, with
the round's rule for added nets of r10c.

.. list-table:: r10e, flow timing of the round with the derived kit (``6_eco_round.txt``)
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Slew pins over 320 ps
     - Hold buffers
   * - SS func, baseline
     - +3.7 ps
     - +27.9 ps
     - 1
     - 12,119
   * - FF shift
     - +989.6 ps
     - +4.4 / +10.0 ps
     - 13 / 0
     - 12,126
   * - FF func, TT shift, TT func
     - +183.5, +988.4, +131.2 ps
     - +10.0, +19.4, +19.4 ps
     - 0
     - 12,126
   * - SS func, repair
     - +3.7 / +20.3 ps
     - +27.9 ps
     - 1 / 0
     - 12,126

The update costs 9.1 ps of setup at SS on r10c (+12.8 ps in sign-off
against +3.7 ps here), as ``make trial-eco`` predicted (-9.2 ps). At FF the
slew repair split ``net12427`` (97 of its 106 loads behind a new buffer),
and the rule for added nets cut that buffer's net into seven strips of 13
or 14 loads. Sizing and Vt swap at SS took setup to the round's 20 ps
margin, with SLVT on 17,187 of 133,556 cells (12.87%), none sequential.

The rule for added nets also showed a weakness. Where the slow edge comes
from the driver rather than from the wire, handing loads to a new buffer
does not lower the estimate: ``net12427``'s remaining loads were split four
times (10, 6, 4 and 3 loads, all estimated at 206 to 245 ps), and
``_009134_``, one load estimated at 316.1 ps in the SS session, got four
buffers in a row and was still left over the margin (``estimated late
left 1``). Such a net needs a stronger driver, not a split.

The route session placed the new and resized cells among the locked ones
(33 moved, no locked cell), dropped the wires of 357 nets and routed them
again with 0 violations: 836,024 um of wire and 1,303,799 vias. The session
took 3,573 s at a peak of 46.7 GB. The round's report passed.

Measured results
----------------

``make eco-checks`` (``scripts/eco_check.tcl`` against the start):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Banned instances left
     - 0, read from the derived kit's list
   * - Outline, 699 pins, 23 macros' places and orientations
     - equal to the start's
   * - Standard cells changed besides replacements
     - 109 of 140,343 (0.08%): 25 added, 0 removed, 84 resized, 0 moved
   * - Floorplan checks on the ECO's database
     - pass: pin sides, scan flops, 11.5% SLVT of 317,138 instances, macros
       in their rows
   * - Insertion and skew at every sink (``scripts/check_clocks.tcl``)
     - ``clk_core`` 410.6 to 494.2 ps at SS (skew 83.7), 323.9 to 405.5 at
       TT (81.6), 279.5 to 363.4 at FF (84.0); ``clk_ctrl`` 450.0 to
       460.0 ps at SS: over the limits, as in r10c

The ECO and its checks ended 9,174 s into the chain; the route session
waited for r10c's sign-off to free the memory.

Sign-off
--------

``signoff run signoff/ipe_eco.toml`` ran inside the chain, beside r10c's
views, and took 3,017 s. ``signoff/pending`` held no ``ipe_eco:`` row.

::

   PASS  slack        42 of 42 items passed, 1154 s
   PASS  routing      6 of 6 items passed, 3017 s
   SIGNOFF PASS ipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The kit-update ECO of r10c is signed off. ``frozen`` finds 0 changes to the
outline, pins, pin order, ports and logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10c, platform kit
     - r10e, derived kit
   * - Setup WNS at SS / TT / FF, func
     - +12.8 / +135.6 / +186.7 ps
     - +16.7 / +131.3 / +183.7 ps (output paths at TT and FF)
   * - Hold WNS at SS / TT / FF, func
     - +26.5 / +19.4 / +3.8 ps
     - +28.3 / +19.4 / +10.0 ps
   * - Hold WNS at SS / TT / FF, shift
     - +26.2 / +19.4 / +3.7 ps
     - +29.3 / +19.4 / +10.0 ps
   * - Slew over 320 ps
     - 0, worst 319.3 ps at FF
     - 0, worst 311.7 / 300.1 / 314.1 ps at SS / TT / FF
   * - Clock-pin slew at TT
     - 32.2 ps
     - 33.3 ps
   * - Port-register skew of ``clk_core`` at SS / TT / FF
     - 22.4 / 27.2 / 32.0 ps
     - 22.4 / 27.3 / 32.1 ps
   * - Static drop, VDD / VSS
     - 1.22% / 1.27%
     - 1.22% / 1.27%
   * - Power at TT
     - 162.9 mW
     - 163.1 mW
   * - DRC / LVS
     - 0 / pass
     - 0 / pass
   * - Wire, cell area
     - 835,937 um, 17,874 um2
     - 836,024 um, 17,882 um2

The chain ended after 13,419 s with both sets of views written one corner
a session and ``views_check`` passing on each. Its status is 1 only because
the own clock check fails on r10c, as the table of ``runs/r10_slew_estimate.rst`` gives.
