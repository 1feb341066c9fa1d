r09e: the kit-update ECO on r09c
================================

This record takes the kit update (``doc/kit_update.rst``) into r09c, the
closed design of the RTL of ``643bac2`` (``runs/r09_route_close.rst``), as
an ECO. ``make signoff RECORD=1`` built it with ``make eco-checks`` on 14
threads beside r09c's sign-off, from
``build/ipe/results/asap7/ipe/closed/6_final.odb`` into
``build/ipe/kit_eco/results/asap7/ipe/kit_eco``. The RTL, the constraints
and the frozen design's scripts are those of r09c, and no patch under
``eco/`` is needed.

Replacements
------------

The derived kit bans 99 cells (42 SLVT sequential, 9 weakest buffers and
inverters, 48 four-input AOI and OAI), read from its ``banned_cells.txt``.
r09c holds none of them, as r08c did, so the first session replaced no
instance and the ECO is the raised wire capacitance and its repair.

The round
---------

The start was extracted once with the derived rules for all three corners.
The round then ran one session a corner and mode with that corner's derived
Liberty, each 315 to 476 s at 2.5 to 2.7 GB.

.. list-table:: r09e, flow timing of the round with the derived kit (``6_eco_round.txt``)
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Slew pins over 320 ps
     - Hold buffers
   * - SS func, baseline
     - +5.0 ps
     - +28.5 ps
     - 1
     - 12,117
   * - FF shift
     - +989.7 ps
     - +4.5 / +10.0 ps
     - 27 / 0
     - 12,124
   * - FF func, TT shift, TT func
     - +183.6, +988.6, +130.9 ps
     - +10.0, +19.4, +19.4 ps
     - 0
     - 12,124
   * - SS func, repair
     - +5.0 / +20.1 ps
     - +28.5 ps
     - 1 / 0
     - 12,124

The update costs 7.3 ps of setup at SS on r09c (+12.3 ps in sign-off
against +5.0 ps here), as ``make trial-eco`` predicted (-7.4 ps). The
slew repair at FF split ``net26240``, the scan-enable net behind r09c's
ten slew pins (43 of its 64 loads behind a new buffer), and ``net12427``.
Sizing and Vt swap at SS took setup to the round's 20 ps margin: 100 cells
resized (68 up, 32 Vt), SLVT 17,195 of 133,524 cells (12.88%).

The route session placed the 107 new or resized cells among 133,460 locked
ones (none moved), dropped the wires of 390 nets and routed them again with
0 violations at the first attempt: 835,818 um of wire and 1,303,398 vias.
Detailed routing took 46 minutes on 14 threads and the session 3,248 s, at
a peak of 46.6 GB. The round's report passed.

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
     - 107 of 140,321 (0.08%): 11 added, 0 removed, 96 resized, 0 moved
   * - Floorplan checks on the ECO's database
     - pass: pin sides, scan flops, 11.5% SLVT of 317,119 instances, macros
       in their rows
   * - Insertion and skew at every sink (``scripts/check_clocks.tcl``)
     - ``clk_core`` 410.5 to 494.2 ps at SS (skew 83.7), 323.9 to 405.5 at
       TT (81.6), 279.5 to 363.4 at FF (84.0); ``clk_ctrl`` 450.0 to
       460.0 ps at SS: over the limits, as in r09c

Sign-off
--------

``signoff run signoff/ipe_eco.toml`` ran inside ``make signoff RECORD=1``
(commit ``ba34cc1``), beside r09c's views, and took 2,752 s. Every
measured item passed, ``frozen`` (outline, pins, pin order, ports and logic
unchanged), DRC (0), LVS and the static drop among them. The run still
failed, on the three ``ipe_eco:`` rows that ``signoff/pending`` held from
r08e, since nothing failed under them:

::

   FAIL  electrical   13 of 14 items passed, 1190 s
           fail pending/slew/*: nothing fails under the pending row ipe_eco:electrical:slew/*: remove the row
   FAIL  slack        42 of 43 items passed, 1196 s
           fail pending/setup/func/SS: nothing fails under the pending row ipe_eco:slack:setup/func/SS: remove the row
   FAIL  clocks       13 of 14 items passed, 2322 s
           fail pending/port_skew/*: nothing fails under the pending row ipe_eco:clocks:port_skew/*: remove the row
   SIGNOFF FAIL ipe_eco (not signed off): 26 passed; failed: slack, clocks, electrical; ...

The rows were removed (``f638a34``) and the sign-off of the same database
was run again, with ``signoff run signoff/ipe_eco.toml -j 6 --record --out
build/signoff/ipe_eco_r2``, in 3,609 s:

::

   SIGNOFF PASS ipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The kit-update ECO of r09c is signed off. Its figures equal those of the
chain's run below.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09c, platform kit
     - r09e, derived kit
   * - Setup WNS at SS / TT / FF, func
     - +12.3 / +135.0 / +186.7 ps
     - +19.5 / +131.2 / +183.7 ps
   * - Hold WNS at SS / TT / FF, func
     - +26.4 / +19.3 / +3.8 ps
     - +28.8 / +19.7 / +10.0 ps
   * - Hold WNS at SS / TT / FF, shift
     - +27.2 / +19.3 / +4.6 ps
     - +28.4 / +19.7 / +10.0 ps
   * - Slew over 320 ps
     - 10 pins at FF, worst 322.8 ps
     - 0, worst 314.1 ps at FF
   * - Clock-pin slew at TT
     - 32.2 ps
     - 33.3 ps
   * - Port-register skew of ``clk_core`` at SS / TT / FF
     - 22.3 / 27.1 / 31.9 ps
     - 22.3 / 27.3 / 32.1 ps
   * - Mean ``clk_core`` arrival at SS
     - 403.0 ps
     - 407.7 ps
   * - Static drop, VDD / VSS
     - 1.22% / 1.27%
     - 1.22% / 1.27%
   * - Power at TT
     - 162.8 mW
     - 163.1 mW
   * - Wire, cell area
     - 835,763 um, 17,868 um2
     - 835,818 um, 17,873 um2

The ECO ends with more setup margin than the frozen design, because its
round sized to the 20 ps margin and routing the 390 changed nets cost less
than a picosecond. Hold at FF rose from +3.8 to +10.0 ps, since the FF
shift session repaired hold to its 10 ps margin with the derived
capacitance, and the split of ``net26240`` took the slew pins away.
