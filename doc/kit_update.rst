Kit update
----------

The kit update is a late change of the ASAP7 kit, taken as an ECO. It bans
three classes of cells and raises the wire capacitance of the signal layers.
The project keeps no copy of the updated kit. You derive it from the
installed platform (``/opt/orfs/flow/platforms/asap7``) into the build
folder with

::

   make kit-update

which runs ``scripts/kit_update.py`` into ``build/ipe/kit_update``. The
target reruns only when the script or a file of the installed kit changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``lib/*.lib``, ``lib/*.lib.gz``
     - Every LVT, RVT and SLVT Liberty file of the SS, TT and FF corners,
       with the banned cells removed
   * - ``setRC.tcl``
     - The platform's RC setup with the capacitance scaled
   * - ``rcx_patterns.rules``
     - The platform's OpenRCX rules with the capacitance scaled
   * - ``manifest.json``
     - Scale factors, every banned cell with its class and replacement,
       and the cells of each Liberty file before and after
   * - ``banned_cells.txt``
     - One line for each banned cell: class, cell and replacement, read by
       the trial ECO

Banned cells
~~~~~~~~~~~~

The script decides each class from the Liberty files, not from a fixed list,
and prints the cells it bans.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Class
     - Rule
     - Replacement
   * - SLVT sequential
     - Every cell of an SLVT library with an ``ff``, ``latch``, ``ff_bank``,
       ``latch_bank`` or ``statetable`` group, or a clock-gating attribute:
       the whole of ``SEQ_SLVT`` (DFF, SDF, DHL, DLL, ICG) and the SLVT
       multi-bit flops
     - The LVT cell of the same name
   * - Weakest buffer and inverter
     - In each family of the INVBUF libraries, the cell of the lowest drive
       in its name
     - The next usable drive of the same family and Vt
   * - Four-input AOI and OAI
     - Every cell of the AO and OA libraries whose output function is an
       and-or-invert or or-and-invert (every literal negated) of exactly
       four input pins, checked against the input count in its name
     - None, a logic change

The weakest cells are ``BUFx2`` (replaced by ``BUFx3``), ``CKINVDCx5p33``
(by ``CKINVDCx6p67``) and ``INVxp33``, which the platform already keeps out
of the flow. The ``HB`` hold buffers all share one drive and are all
unusable already, so that family loses nothing. The four-input class is exactly
``AOI22``, ``AOI211``, ``AOI31``, ``OAI22``, ``OAI211``, ``OAI31``,
``A2O1A1I`` and ``O2A1O1I`` in all their sizes. Every corner bans the same
cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Library, at each corner
     - LVT
     - RVT
     - SLVT
   * - AO (42 cells)
     - 8
     - 8
     - 8
   * - OA (34 cells)
     - 8
     - 8
     - 8
   * - INVBUF (37 cells)
     - 3
     - 3
     - 3
   * - SEQ (33 cells)
     - 0
     - 0
     - 33
   * - DFFHQNV2X, DFFHQNH2V2X, DFFHQNV4X (3 cells each)
     - 0
     - 0
     - 9
   * - SIMPLE (56 cells)
     - 0
     - 0
     - 0

This is 99 cells in all: 42 SLVT sequential, 9 weakest and 48 four-input.
The SLVT sequential libraries remain as empty libraries, so that every
library of the platform has its derived twin.

``flow/dont_use.mk`` already keeps every banned cell out of synthesis and
repair, so the netlist needs no swap unless a later repair brings one in.

Each cell is removed as a whole ``cell`` group, found by brace matching
outside comments and strings, and the rest of the file is kept byte for
byte. The script then parses every derived file again, checks that it holds
exactly the expected cells and no banned one, and reads every file with
OpenSTA, one session for each corner (``read_liberty_*.log``).

Wire capacitance
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Layers
     - Capacitance
     - Unchanged
   * - M1, M2, M3
     - x 1.08
     - Resistance, via resistance
   * - M4 to M7
     - x 1.05
     - Resistance, via resistance
   * - M8 and above
     - x 1
     -

In ``setRC.tcl`` every ``set_layer_rc -layer`` of M1 to M7 has its
capacitance scaled. The average wires of the placement estimate are scaled
by the capacitance-weighted mean of the layers they route on: signals
(M2 to M7) by 1.0599 and clocks (M4 to M7) by 1.05.

In ``rcx_patterns.rules`` every row of the ``OVER``, ``UNDER``,
``OVERUNDER`` and ``DIAGUNDER`` tables of Metal 1 to 7 has its coupling
column and its ground column (fringe and area together) scaled by the factor
of the table's own metal, that is 2,005 rows. The distance and resistance
columns, the width tables and the ``RESOVER`` tables, which hold resistance
only, are copied unchanged. Note that a coupling between two layers is
scaled by the factor of the layer that owns the table, so the M3 to M4
coupling takes 1.08 in the M3 tables and 1.05 in the M4 tables. The script
reads every line of the rules file against the format and stops on any line
it does not know, then checks that each value moved by exactly its factor.

``make kit-update-selftest`` feeds the script a small kit of its own and
corrupted copies of it. The script must exit non-zero on an unbalanced
Liberty brace, an unknown line of the rules file, a DIST table shorter than
its count and an unknown line of ``setRC.tcl``, and its checks must catch a
banned cell that survives, an unterminated comment, a cell whose name and
function disagree, and a Liberty file that OpenSTA cannot read.

Trial ECO
~~~~~~~~~

The trial ECO times the routed design once under the updated kit. You run
it with

::

   make trial-eco

which runs ``scripts/trial_eco.tcl`` on ``build/ipe/results/asap7/ipe/closed/6_final.odb``
(``TRIAL_ODB`` moves it) with the functional constraints and writes
``build/ipe/reports/asap7/ipe/base/trial_eco.txt``. The script reads the
environment variables ``ODB``, ``SDC``, ``KIT`` and ``REPORT``, and
optionally ``PARASITICS`` (``extraction``, the default, or ``placement``)
and ``SPEF_DIR`` for the two SPEF files it writes. It runs on 4 threads.

The design is timed at SS in two corners at once. The ``platform`` corner
holds the platform's Liberty files and the ``update`` corner the derived
ones, each with ``fakeram_256x64`` and ``fakeram7_128x64``. Parasitics are
extracted with OpenRCX and the platform's rules for the ``platform`` corner.
The constraints are read with propagated clocks (``::clock_tree_built``).
After the first timing, every banned instance is swapped in place with
``swapMaster``, the design is extracted again with the derived rules for
the ``update`` corner, and both corners are timed again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Timing
   * - Platform
     - Platform kit, cells as in the database
   * - Swapped
     - Platform kit and rules, banned cells swapped
   * - Update
     - Derived Liberty and rules, banned cells swapped
   * - Change
     - Update less Platform, negative where the update costs slack

The report gives, for each clock, the worst and total negative slack of
setup and hold in each column, the number of banned instances of each class
and cell, and the worst setup slack of the window read path, that is every
path through the output pins of the SRAM macros under ``u_win``, with the
full path in both kits.

Note that a swap to the next drive makes the cell one site (0.054 um) wider.
The trial database then has overlaps, so the script never writes it back. A
real ECO must legalize and reroute these cells. Four-input AOI and OAI
instances cannot be swapped by master. The script counts them, leaves them
in place and times them with the platform's model in both corners, since
OpenSTA falls back to the first corner's cell where a corner library lacks
it. They need a logic change.

The Platform column's hold is read before the ``update`` corner has
parasitics, and with two corners loaded it does not equal sign-off's: on
r08c it gives -17.9 ps of ``clk_core`` hold where sign-off and the Swapped
column give +32.9 ps. Its setup figures equal sign-off's (-13.4 ps on
r08c). Judge hold from the ECO round or sign-off, one corner a session, and
not from this column.

The script fails on a missing input file, on a banned instance other than a
four-input AOI or OAI left after the swap, and when no timed path passes
through the ``u_win`` SRAM outputs. ``make trial-eco-selftest`` swaps the
design, then turns one instance of each swappable class back into a banned
cell, names a missing input and looks for SRAMs under a wrong name, and each
check must fail.

Before routing, you can run the trial on the placed design with

::

   make trial-eco TRIAL_ODB=build/ipe/results/asap7/ipe/base/3_place.odb PARASITICS=placement

which replaces extraction by the placement estimate, first with the
platform's ``setRC.tcl`` and then with the derived one for the ``update``
corner, and keeps the clocks ideal.

ECO
---

The ECO takes the kit update into the frozen design's routed database. It
starts from ``build/ipe/results/asap7/ipe/closed/6_final.odb``, the database
that ``make close`` writes, and works on a copy in ``build/ipe/kit_eco``.
You run it with

::

   make eco
   make eco-checks

``make eco`` derives the kit if needed, checks the decompositions of the
four-input cells (``make eco-structures``), extracts the start with the
derived rules once for all three corners, and then runs the ECO round of
``flow/eco.mk`` with the derived Liberty. The first session reads the start,
sources ``flow/kit_eco.tcl`` to replace every banned instance, and times the
result at FF, TT and SS, one corner a session. The repair sessions follow as
in ``make close``: clock-pin slew, port-register skew, slew, hold and, at
SS, setup by sizing and Vt swap with a 20 ps margin. The route session then places the new and resized cells with
every other cell locked, drops the wires of the changed nets only, routes
them again, fills and connects the supplies, and the flow writes the final
database, DEF, netlist, SPEF and GDS into
``build/ipe/kit_eco/results/asap7/ipe/kit_eco``. As in ``make close``, a
last session times the routed design at SS with the final report's
extraction and swaps the slowest cell of each path under 10 ps to its SLVT
twin, which has the same footprint and pins, so no wire changes. The kit
bans each of its cells at every Vt but the sequential ones, which the swap
leaves, so the twin is never a banned cell. No RTL or bench change is
needed, so ``eco/`` holds no patch.

The replacements follow the derived kit's ``banned_cells.txt``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Replacement
   * - SLVT sequential cell
     - Its LVT twin, under the same name, place and orientation
   * - Weakest buffer or inverter
     - The next drive of its family, under the same name
   * - Four-input AOI or OAI
     - A two-input helper gate and a three-input output gate of the same
       Vt, with the earliest inputs through the helper, chosen by their
       arrival at that instance

Each decomposition is proved against the old cell's Liberty function by an
exhaustive truth table. The frozen design holds no banned instance, because
synthesis keeps all three classes out (``flow/dont_use.mk``), so on this
design the ECO is the raised wire capacitance and its repair.

``make eco-checks`` gives the ECO's measured results against its start and
fails on any miss:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - Banned instances
     - None left, read from the derived kit's list
   * - Outline, pins, macros
     - Die, core, every pin shape and every macro's place and orientation
       equal the start's
   * - Changed cells
     - Under 10% of the standard cells added, removed, resized or moved,
       replacements of banned cells aside
   * - Clocks and floorplan
     - ``scripts/check_clocks.tcl`` at SS, TT and FF and
       ``scripts/check_floorplan.tcl`` (SLVT share, outline) on the ECO's
       database

``make eco-checks-selftest`` plants a banned cell, shrinks the die, moves a
pin and a macro, flips a macro and changes cells just over 10%, and each
case must fail its own check only, while a change just under 10% must
pass. The sign-off of the ECO is
``signoff run signoff/ipe_eco.toml``, which includes the same limits and
common settings as the frozen design and adds the derived Liberty and rules
per corner and a ``[frozen]`` table on the start.

Results
~~~~~~~

The latest ECO ran from r13c, the closed design of the RTL of ``ea40de4``
(``runs/r13_rtl_repair.rst``), as run r13e (``runs/r13e_kit_eco.rst``),
built by ``make eco-checks`` on 14 threads and signed off with
``signoff run signoff/ipe_eco.toml``. r13c holds no banned instance, so the
ECO is the raised wire capacitance and its repair. The derived kit took
setup at SS from +9.6 ps in r13c's sign-off to -2.0 ps in the round's
baseline, as the trial ECO predicted. The round sized it to +19.8 ps,
routing the 833 changed nets took it to +13.9 ps, and the closing Vt swap
found no endpoint under its 10 ps margin. 243 of 140,281 standard cells
changed (0.17%), the outline, pins and macros equal r13c's, and the
sign-off gives SIGNOFF PASS for ``ipe_eco`` (29 checks; setup +13.9 ps at
SS, hold +10.1 ps at FF, no slew pin over). The clock check misses the
insertion limits at SS and TT, as on r13c. The figures below are those of
an earlier ECO, of the RTL of ``643bac2``.

The ECO ran from the closed design of r09 (r09c) as run r09e
(``runs/r09e_kit_eco.rst``), built by ``make eco-checks`` on 14 threads
inside ``make signoff RECORD=1`` and signed off with
``signoff run signoff/ipe_eco.toml``. The frozen design's column is its own
sign-off (r09c) with the platform kit.

.. list-table:: Sign-off, in ps unless given
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen design (r09c)
     - ECO (r09e)
   * - Setup WNS at SS / TT / FF, func
     - +12.3 / +135.0 / +186.7
     - +19.5 / +131.2 / +183.7
   * - Hold WNS at SS / TT / FF, func
     - +26.4 / +19.3 / +3.8
     - +28.8 / +19.7 / +10.0
   * - Slew pins over 320 ps at SS / TT / FF
     - 0 / 0 / 10, worst 322.8 at FF
     - 0 / 0 / 0, worst 314.1 at FF
   * - Clock-pin slew at TT
     - 32.2
     - 33.3
   * - Port-register skew of ``clk_core`` at SS / TT / FF
     - 22.3 / 27.1 / 31.9
     - 22.3 / 27.3 / 32.1
   * - ``clk_core`` insertion at SS, every sink (``check_clocks.tcl``)
     - 406.7 to 488.5, skew 81.8
     - 410.5 to 494.2, skew 83.7
   * - ``clk_ctrl`` insertion at SS
     - 444.6 to 454.5
     - 450.0 to 460.0
   * - Static drop, VDD / VSS
     - 1.22% / 1.27%
     - 1.22% / 1.27%
   * - Power, workload at TT
     - 162.8 mW
     - 163.1 mW
   * - DRC, LVS
     - 0, pass
     - 0, pass

The measured results of ``make eco-checks``: 0 banned instances found and
0 left, read from ``banned_cells.txt``; the outline, the 699 pins and the
23 macros' places and orientations equal the start's; 107 of 140,321
standard cells changed besides replacements (0.08%: 11 added, 0 removed,
96 resized, 0 moved); the floorplan checks pass on the ECO's database
(11.5% SLVT of all instances, 12.9% of the standard cells in the round's
count). Sign-off's ``[frozen]`` check finds no change to the outline, pins,
pin order, ports or logic.

The update costs 7.3 ps of setup at SS before repair (+12.3 to +5.0 ps),
as ``make trial-eco`` predicted (-7.4 ps). The round sized to its 20 ps
margin, and routing the 390 changed nets cost 0.7 ps, so the ECO ends with
more setup slack than the frozen design. Its slew repair at FF split the
scan-enable net that holds r09c's ten slew pins. Every measured item of the
ECO's sign-off passes, and its sign-off with no open row in
``signoff/pending`` gives SIGNOFF PASS for ``ipe_eco`` (29 checks). The insertion and skew at every sink stay over the
specification's limits, as in the frozen design, since the ECO keeps the
frozen tree.

The previous ECO, r08e of r08c (``runs/r08e_kit_eco.rst``), changed 233
cells (0.17%) and missed setup at SS by 27.6 ps, because its round sized
without a margin and routing gave the slack back.
