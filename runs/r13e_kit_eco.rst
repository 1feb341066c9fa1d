r13e: the kit-update ECO on r13c
================================

This record takes the kit update (``doc/kit_update.rst``) into r13c, the
closed design of the RTL of ``ea40de4`` (``runs/r13_rtl_repair.rst``), as
an ECO. ``make eco-checks ECO_THREADS=14`` at commit ``0e1f8d4`` built it
alone, from ``build/ipe/results/asap7/ipe/closed/6_final.odb`` into
``build/ipe/kit_eco/results/asap7/ipe/kit_eco``, on the host of r13 (15
cores of an AMD EPYC at 2.0 GHz, 47.2 GiB, a 16 GB swap file). The RTL, the
constraints and the frozen design's scripts are those of r13c, and no patch
under ``eco/`` is needed. Commit ``0e1f8d4`` adds one rule to the ECO's
round: it ends with the Vt swap session of ``make close`` at a 10 ps margin,
since routing the changed nets gave back 26.3 ps of r13c's sizing. The
swap never brings in a banned cell, since the kit bans its cells at every
Vt but the sequential ones, which the swap leaves.

The round
---------

r13c holds none of the 99 banned cells, so the first session replaced no
instance, and the ECO is the raised wire capacitance and its repair.

.. list-table:: r13e, flow timing of the round with the derived kit (``6_eco_round.txt``)
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Slew pins over 320 ps
     - Hold buffers
     - Time
   * - SS func, baseline
     - -2.0 ps (2 endpoints)
     - +29.5 ps
     - 0
     - 11,144
     - 225 s
   * - FF shift
     - +993.1 ps
     - +8.5 / +10.3 ps
     - 0
     - 11,147
     - 334 s
   * - FF func, TT shift, TT func
     - +188.8, +993.1, +134.8 ps
     - +10.3, +19.0, +19.0 ps
     - 0
     - 11,147
     - 276, 314, 278 s
   * - SS func, repair
     - -2.0 / +19.8 ps
     - +29.5 ps
     - 0
     - 11,147
     - 575 s
   * - Route
     - not timed
     - not timed
     - not timed
     - 11,147
     - 4,011 s, 46.7 GB peak
   * - SS func, Vt swap on the routed design
     - +13.9 / +13.9 ps
     - +29.7 ps
     - 0
     - 11,147
     - 136 s

The update costs 11.6 ps of setup at SS on r13c (+9.6 ps in sign-off
against -2.0 ps here), as ``make trial-eco`` predicted (-11.5 ps, +9.6 to
-2.0 ps). The FF shift session added three hold buffers. Sizing and Vt swap
at SS took setup to the round's 20 ps margin, with SLVT on 14,415 of
133,477 cells (10.8%), none sequential.

The route session placed the new and resized cells among the locked ones
(59 moved, no locked cell), dropped the wires of 833 nets and routed them
again with 0 violations in its first attempt: 835,671 um of wire and
1,299,224 vias. Routing took 5.9 ps back (+19.8 to +13.9 ps with the final
report's extraction), so the Vt swap session found no endpoint under its
10 ps margin and swapped no cell. The round's report passed. ``make
eco-checks`` took 7,042 s from the start of the extraction to the end of
its checks.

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
     - 243 of 140,281 (0.17%): 5 added, 0 removed, 238 resized, 0 moved
   * - Floorplan checks on the ECO's database
     - pass: pin sides, scan flops, 9.7% SLVT of 317,364 instances, macros
       in their rows
   * - Insertion and skew at every sink (``scripts/check_clocks.tcl``)
     - ``clk_core`` 381.0 to 460.7 ps at SS (skew 79.7), 303.6 to 378.3 at
       TT (74.7), 261.9 to 339.1 at FF (77.2); ``clk_ctrl`` 438.2 to
       445.0 ps at SS: over the insertion limits at SS and TT, as in r13c,
       so the target ends with status 1

Sign-off
--------

``signoff run signoff/ipe_eco.toml -j 8 --record --out
build/signoff/ipe_eco`` ran alone at commit ``0e1f8d4`` and took 3,450 s.
``signoff/pending`` holds no ``ipe_eco:`` row.

::

   PASS  slack        42 of 42 items passed, 970 s
   PASS  routing      6 of 6 items passed, 3280 s
   PASS  drc          3 of 3 items passed, 3420 s
   SIGNOFF PASS ipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The kit-update ECO of r13c is signed off. ``frozen`` finds 0 changes to the
outline, pins, pin order, ports and logic. The worst paths of each clock,
mode and corner are in ``runs/r13e_worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13c, platform kit
     - r13e, derived kit
   * - Setup WNS at SS / TT / FF, func
     - +9.6 / +137.8 / +192.2 ps
     - +13.9 / +134.2 / +188.5 ps (output paths at TT and FF)
   * - Hold WNS at SS / TT / FF, func and shift
     - +29.0 / +16.6 / +7.0 ps
     - +29.7 / +19.0 / +10.1 ps
   * - Slew over 320 ps
     - 0, worst 297.3 / 284.7 / 298.9 ps at SS / TT / FF
     - 0, worst 303.5 / 291.2 / 303.0 ps at SS / TT / FF
   * - Clock-pin slew at TT
     - 35.3 ps
     - 37.2 ps
   * - Port-register skew of ``clk_core`` at SS / TT / FF
     - 23.8 / 25.0 / 27.5 ps
     - 23.4 / 24.5 / 26.9 ps
   * - Static drop, VDD / VSS
     - 1.23% / 1.27%
     - 1.23% / 1.27%
   * - Power at TT
     - 162.9 mW
     - 163.2 mW
   * - DRC / LVS
     - 0 / pass
     - 0 / pass
   * - Wire, cell area
     - 835,577 um, 17,947 um2
     - 835,672 um, 17,953 um2

Setup and hold are estimates, since the SRAMs have a typical view only.

Hand-off views
--------------

``make views-eco`` wrote the ECO's views from its database and the
sign-off's extraction, one corner a session, with the derived Liberty, in
836 s beside the sign-off; ``views_check`` passed. Its probe arcs, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup of ``bp_valid``
     - Hold of ``bp_valid``
     - Clock to ``bp_ready``
     - Clock latency
   * - SS
     - -83.4
     - 193.7
     - 770.5
     - 423.0
   * - TT
     - -102.7
     - 182.5
     - 586.3
     - 350.7
   * - FF
     - -118.0
     - 180.3
     - 487.6
     - 316.4

Time on this host
-----------------

The ECO and its checks took 7,042 s, its sign-off 3,450 s and its views
836 s beside the sign-off: about 2 h 55 min from r13c's closed database.
