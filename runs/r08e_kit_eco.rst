r08e: the kit-update ECO on the closed design
=============================================

This record takes the kit update (``doc/kit_update.rst``) into the closed
design of r08 (r08c, ``runs/r08_route_close.rst``) as an ECO. ``make eco
ECO_THREADS=14`` started from ``build/ipe/results/asap7/ipe/closed/6_final.odb``
beside r08c's sign-off, and wrote ``build/ipe/kit_eco/results/asap7/ipe/kit_eco``.
The RTL, the constraints and the frozen design's scripts are those of r08c;
no patch under ``eco/`` was needed.

Replacements
------------

The derived kit bans 99 cells (42 SLVT sequential, 9 weakest buffers and
inverters, 48 four-input AOI and OAI), read from its ``banned_cells.txt``.
The closed design holds none of them, since synthesis and every repair keep
them out (``flow/dont_use.mk``), so the first session replaced 0 instances
and the ECO is the raised wire capacitance and its repair. The 891
decompositions of the four-input cells were proved against Liberty all the
same (``make eco-structures``).

The round
---------

The start was extracted once with the derived rules (about 3 minutes on 14
threads) for all three corners. The round then ran one OpenROAD session a
corner and mode, with the derived Liberty of that corner alone:

.. list-table:: r08e, flow timing of the round with the derived kit
   :header-rows: 1

   * - Session
     - Setup WNS, failing endpoints
     - Hold WNS
     - Slew pins over 320 ps
     - Hold buffers
   * - SS func, baseline
     - -33.9 ps, 177 (-1.239 ns)
     - +33.9 ps
     - 38
     - 11,218
   * - FF shift
     - +992.1 ps
     - +9.2 / +10.3 ps
     - 35 / 0
     - 11,223
   * - FF func, TT shift, TT func
     - +168.7, +991.4, +117.7 ps
     - +10.3, +21.1, +21.1 ps
     - 0
     - 11,223
   * - SS func, repair
     - -33.9 / 0.0 ps
     - +33.9 ps
     - 3 / 0
     - 11,223

The update costs 20.5 ps of setup at SS on the closed design (-13.4 to
-33.9 ps), as ``make trial-eco`` predicted (-20.6 ps). Hold at FF took 5
buffers, and the slew repair at FF split the scan-enable net ``net27492``
whose 35 loads fail r08c's slew check (one BUFx16f). Sizing and Vt swap at
SS repaired all 177 endpoints in the estimate, bringing SLVT to 16,253 of
132,984 cells (12.2%). Sessions took 315 to 446 s and 2.3 to 2.7 GB each.

The route session placed the 233 new or resized cells with 132,794 locked
(0 of them moved), dropped the wires of 663 nets and routed them again:
0 violations and 0 antenna violations at the first attempt, 836,447 um of
wire and 1,292,119 vias. Detailed routing took 58 minutes on 14 threads
(pin access 6 minutes) and peaked at 47.8 GB, about 3 GB of it in swap;
the whole session took 3,997 s. The final report and GDS followed in about
13 minutes, and the round's report passed (11,218 hold buffers before,
11,223 after).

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
     - 233 of 139,763 (0.17%): 8 added, 0 removed, 225 resized, 0 moved
   * - Floorplan checks on the ECO's database
     - pass: pin sides, scan flops, 11.0% SLVT of 316,794 instances, macros
       in their rows
   * - Insertion and skew at every sink (``scripts/check_clocks.tcl``)
     - ``clk_core`` 371.0 to 475.1 ps at SS (skew 104.1), 297.7 to 390.9 at
       TT (93.2), 260.1 to 351.1 at FF (91.1); ``clk_ctrl`` 435.2 to
       448.7 ps at SS: over the limits, as in r08c

The floorplan check first stopped on a missing file: ``make eco-checks``
looked for the floorplan database beside the start, and the closed variant
has none. It now reads the frozen design's ``base/2_floorplan.odb``
(``KIT_ECO_FLOORPLAN``), and the check above is that run.

Sign-off
--------

``signoff run signoff/ipe_eco.toml`` ran inside ``make signoff RECORD=1
SIGNOFF_JOBS=10`` (commit ``64c9025``), beside the frozen design's views,
and took 2,688 s. 26 checks passed, ``frozen`` (outline, pins, pin order,
ports and logic unchanged), DRC (0), LVS and the static drop among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08c, platform kit
     - r08e, derived kit
   * - Setup WNS at SS / TT / FF, func
     - -13.4 / +123.0 / +172.2 ps
     - -27.6 / +125.5 / +168.9 ps
   * - Failing setup endpoints at SS
     - 30, -0.134 ns
     - 22, -0.197 ns
   * - Hold WNS at SS / TT / FF, both modes
     - +32.9 / +20.8 / +9.7 ps
     - +35.0 / +20.9 / +10.0 ps
   * - Slew over 320 ps at SS / TT / FF
     - 35 / 35 / 35 pins, worst 349 ps
     - 2 / 0 / 0 pins, worst 325 ps
   * - Clock-pin slew at TT
     - 40.2 ps
     - 41.8 ps
   * - Port-register skew of ``clk_core`` at SS / TT / FF
     - 42.5 / 46.3 / 50.9 ps
     - 42.6 / 46.5 / 51.2 ps
   * - Mean ``clk_core`` arrival at SS
     - 388.8 ps
     - 393.5 ps
   * - Static drop, VDD / VSS
     - 1.22% / 1.26%
     - 1.22% / 1.26%
   * - Power at TT
     - 162.4 mW
     - 162.7 mW
   * - Wire capacitance, cell area
     - 138.9 pF, 17,757 um2
     - 148.2 pF, 17,763 um2

The worst setup path of the ECO runs from ``u_fetch/free1[1]`` through a
carry chain of MAJ cells and a 53-load buffer into the write enable of
``u_fetch/queue[0]``; the five worst endpoints are all ``u_fetch/queue[0]``
bits. The round's sizing reached 0.0 ps on these in the estimate with no
margin, and the routing of the 663 nets gave 27.6 ps back. The derived
capacitance slows the clock tree too (mean arrival +4.7 ps at SS), which
the ECO does not change. The three misses stand in ``signoff/pending`` as
``ipe_eco:`` rows.

Run time
--------

``make eco`` took about 2 h 5 min: derivation and structure checks under a
minute, extraction 3 minutes, the six timing sessions 35 minutes, a wait of
about 15 minutes for the frozen design's sign-off to free the memory, the
route session 67 minutes and the final report and GDS 13 minutes.
``make eco-checks`` then took 14 minutes (the cell comparison under one, each
corner of the clock check about 4), and the ECO's sign-off
45 minutes.

Views
-----

``make views-eco`` wrote the ECO's views into ``build/ipe/views/eco`` in 19
minutes, after its sign-off, with the derived Liberty and the ECO's
sign-off extraction, one corner a session; ``views_check`` passed. The
frozen design's views (``build/ipe/views/base``, 22 minutes) were written
beside the ECO's sign-off. The whole chain, from the closed design with the
ECO already built, took 6,835 s and ended with status 1 on the misses above.
