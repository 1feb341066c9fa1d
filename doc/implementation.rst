Firebrickle-IPE implementation
==============================

Firebrickle-IPE is implemented flat in ASAP7 with OpenROAD-flow-scripts, as
one block of 23 SRAM macros and about 123,000 standard cells (122,686 after
synthesis in r08). The macros stand
in two rows along the north and south core edges, and the logic fills the band
between them, so that data flows from west to east: block parameters enter on
the west edge and predicted pixels leave on the east edge. This page gives the
floorplan, the clocks, the power grid and the settings of the flow up to
detailed placement, with the derivation of each size.

Running the flow
----------------

You run every stage from the repository root through the project's Makefile.
Results go to ``build/ipe`` (``BUILD`` moves them), in the flow's usual
``results``, ``logs`` and ``reports`` folders.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Work
   * - ``synth``
     - Synthesis, then the core outline from the synthesized area
   * - ``floorplan``
     - Outline, scan flop swap, macro rows, taps and power grid
   * - ``place``
     - Global placement, pin placement, resizing and detailed placement
   * - ``cts``
     - Scan stitching, clock tree and timing repair with the built tree
   * - ``global-route``
     - Global routing, to be judged before detailed routing starts
   * - ``route``
     - Detailed routing and filler cells
   * - ``close``
     - The routed ECO round: clock-pin slew, port-register skew, slew and
       hold at FF and TT, setup by sizing at SS with a 20 ps margin, one
       corner an OpenROAD session with the extracted parasitics, then the
       changed nets routed again. Nets that the repairs add are timed with
       the placement estimate before the session ends. Because the estimate
       understates a routed net the more loads it has, such a net keeps at
       most 15 loads and an estimated slew at least 50% under the limit,
       and is otherwise split among new buffers, until a split lowers the
       estimate by less than 5%. The slew repair splits the late loads of
       routed nets against a limit 5% under Liberty's 320 ps
   * - ``finish``
     - Final database, DEF, netlist, parasitics and GDS
   * - ``signoff``
     - The full sign-off of the final design, then the own checks below
   * - ``ci-flow``
     - Floorplan and global placement without the timing loop, then the
       flow checks below. The supply check legalizes a copy in memory,
       since the grid check needs cells on their rows
   * - ``corner-timing``
     - The flow's setup and hold slack of the routed design, and the worst
       setup slack at the clock-gate enables, one corner an OpenROAD
       session, with sign-off's parasitics where they exist
   * - ``unit-size``, ``check-size``
     - The units' synthesis, and the cell count against the specification's
       planned size by unit
   * - ``picture``
     - The routed design with the supply straps above M4 hidden
   * - ``check-floorplan``
     - The floorplan and scan targets on the floorplan and placed databases
   * - ``placed-timing``
     - Worst and total slack of each clock at the slow corner, on the placed
       design with the functional constraints
   * - ``check-selftest``
     - Every check run once on a corrupted input, where it must fail
   * - ``feed-points``
     - Supply feed points for the static drop (``build/ipe/feed_points.toml``)

A stage reruns when the content of its inputs changes, never for a date
alone. Each stage keeps a stamp under ``build/ipe/stamps`` that holds a hash
of its input files and of the stamp of the stage before it. The stamp is
rewritten only when the hash changes, so a fresh clone reruns nothing that
is already built. The flow runs on a fixed 8 threads with the placers' fixed
seeds, which keeps runs of the same inputs repeatable; detailed routing and
the sessions of the routed ECO round run on a fixed 14 (``ROUTE_THREADS``,
``CLOSE_THREADS``).

The flow checks of ``ci-flow`` fail the run on any of the following:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Fails on
   * - Constraint names
     - An OpenSTA warning that a name or option matched nothing
       (STA-0363 to STA-0367, STA-0471, STA-0472), in any stage log or in a
       read of the shift constraints on the placed design
   * - Constrained endpoints
     - An endpoint without a timing check in the functional mode, on the
       globally placed design
   * - Macro placement
     - A macro that is not fixed, leaves the core, is off the manufacturing
       grid or overlaps another macro
   * - Supply connections
     - A supply pin off its net, or a supply net that ``check_power_grid``
       finds open

Floorplan
---------

Core size
~~~~~~~~~

The core is a 2:1 rectangle at 53% utilization, macros included. After
synthesis, ``scripts/core_area.tcl`` adds the area of every cell and macro
from their LEF sizes, counting each plain flop at the size of the scan flop
that replaces it at the floorplan, and sets

.. math::

   W = \sqrt{2 (A_{cells} + A_{macros}) / 0.53}, \qquad H = W / 2

rounded to whole sites (0.054 um) and to an even number of rows (0.27 um).
The die adds 8 rows (2.16 um) on every side, or as few as 4 where 8 would
take it over the locked 61,060 um\ :sup:`2` of ``signoff/ipe.limits.toml``.
Beyond 4 rows the core shrinks in steps of 0.1%. r09's netlist keeps 53.0%
with 6 rows (1.62 um), a die of 347.382 x 174.960 um.

The macros take 20 x 702.24 um\ :sup:`2` (``fakeram_256x64``, 16.72 x 42.0 um)
and 3 x 361.15 um\ :sup:`2` (``fakeram7_128x64``, 16.72 x 21.6 um), which is
15,128 um\ :sup:`2`. With the cells of r08's synthesized netlist the core comes to
343.278 x 171.180 um. The utilization must lie within 53% +-1 on the
floorplan database, taps and end caps aside.

Macro rows
~~~~~~~~~~

Every row is split into six slots of equal width. A slot holds two macros
that face one shared pin channel: the west macro is mirrored (``MY``) so that
its pins, which all lie on the west edge of the LEF view on M4, face east,
and the east macro stands as drawn. Slots abut back to back, where no macro
has pins. The channel width follows from the core width:

.. math::

   c = W / 6 - 2 \times 16.72\ \mathrm{um}

which gives 14.9 um at 290 um. A channel narrower than 10 um stops the macro
step, so the core must be at least 260.6 um wide, which any design with more
than 2,900 um\ :sup:`2` of cells reaches at 53%. North macros have their top
edge at the core top and south macros their bottom edge at the core bottom,
to within one M4 pitch (0.048 um), because ``place_macro`` puts the pins on
their tracks.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Slot
     - North row (top at the core top)
     - South row (bottom at the core bottom)
   * - 0
     - ``gen_prev[0]`` (MY), ``gen_prev[1]``
     - Clock entry, ``u_clkrst`` and ``u_regs``, then ``u_wb`` (pins west)
   * - 1
     - ``gen_row[0]`` (MY), ``gen_row[1]``
     - ``gen_row[2]`` (MY), ``gen_row[3]``
   * - 2 to 5
     - Reference 0, bank 0 to 3: half 0 (MY), half 1
     - Reference 1, bank 0 to 3: half 0 (MY), half 1

Bank *b* of reference 1 is directly below bank *b* of reference 0, so a lane
reads both references over the same distance. The macros are found by
pattern on their flattened names (``u_win/gen_ref[r].gen_half[h].gen_bank[b].u_sram/u_mem``,
``u_mvp/gen_row[i].u_sram/u_mem``, ``u_mvp/gen_prev[i].u_sram/u_mem`` and
``u_mvp/u_wb/u_mem``), and every position is computed from the core and the
LEF sizes. Note that the database keeps the netlist's escapes in these names
(``u_win\/gen_ref\[0\]...``), while OpenSTA matches the plain form.

Each of the 11 channels carries a soft placement blockage from the core edge
to 5 um past its mouth. Global placement then leaves the channels to the
buffers that repair puts next to the SRAM pins (about five for each input
to meet the macros' hold time). The logic band between the rows is
171.72 - 2 x 42 = 87.72 um high in the core of 171.720 um. Rows stop 2 um short of every macro, and taps
stand every 25 um in each row, which keeps every cell within 12.5 um of a
tap against a rule of 30 um.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Edge
     - Ports
     - Placement
   * - West
     - ``bp_*``
     - M4, within the logic band
   * - East
     - ``pred_*``
     - M4, within the logic band
   * - North
     - ``m_axi_*``
     - M5, anywhere along the edge, routed over the macro row on M5 and M7
   * - South
     - ``clk``
     - M5, within 2 um of the southwest core corner
   * - South
     - ``ctrl_clken``, ``core_rst_n``, ``ctrl_rst_n``, ``s_axil_*``,
       ``ctrl_irq``, ``scan_mode``, ``scan_en``
     - M5, over the clock entry west of the south row
   * - South
     - ``scan_in*``, ``scan_out*``
     - M5, anywhere along the edge

``flow/pins.tcl`` sets these regions before pin placement, and the pin
placer then orders the pins within each region by the placed cells.

Clocks and constraints
----------------------

The constraints are in ps and fF, one file for each mode:
``constraints/ipe_func.sdc`` and ``constraints/ipe_shift.sdc``. The flow
times the functional mode at the slow and the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Mode
     - Clock
     - Source
     - Held by case analysis
   * - ``func``
     - ``clk_core``
     - Port ``clk``, 1,000 ps
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``func``
     - ``clk_ctrl``
     - ``u_clkrst/u_ctrl_gate/u_icg/GCLK``, edges 1 2 5 of ``clk``
     -
   * - ``shift``
     - ``clk_shift``
     - Port ``clk``, 10,000 ps
     - ``scan_mode`` = 1

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late, and the SRAM macros, which have only a
typical view, by 10%. Every input is driven by ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 30

   * - Ports
     - Clock
     - Budget
     - Load
   * - ``bp_*``, ``pred_*``, ``ctrl_clken``
     - ``clk_core``
     - 400 ps
     - 4 fF
   * - ``m_axi_*``
     - ``clk_core``
     - 550 ps
     - 10 fF
   * - ``s_axil_*``, ``ctrl_irq``
     - ``clk_ctrl``
     - 900 ps
     - 6 fF
   * - ``scan_in*``, ``scan_en``, ``scan_out*`` (shift)
     - ``clk_shift``
     - 3,000 ps
     - 6 fF

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), every minimum delay is 0, and the shift mode keeps
the functional budgets on the functional ports against ``clk_shift``. In the
functional mode the scan pins take the 400 ps budget of a core port, so that
the chain ends stay timed once the chains are stitched. Each SDC measures the
reference once a clock and gives it to every port, since a measure times
the whole design and port delays move no clock arrival: the written
constraints are the same as with a measure for each port, and reading them
on the routed design takes less than half the time (``runs/r12_chain_time.rst``).

The reset pins feed only the first two stages of their synchronizers. They
are bounded to 1,000 ps with ``set_max_delay -ignore_clock_latency`` and
their removal check is dropped with ``set_false_path -hold``. There is no
other exception.

The flow reads the functional constraints with ``IPE_SCAN_EN_FREE`` set,
which leaves ``scan_en`` out of case analysis and times it from
``clk_core`` with no input delay. Repair then buffers the
``scan_en`` net, which reaches every scan flop, and can fix hold on the shift
paths. Sign-off reads the same file without the variable.

Note that OpenSTA passes no rising edge through an ICG cell whose SE pin is
held at 1. In the shift mode, the flow therefore sees the registers of the
control domain as unclocked, while sign-off times them.

Clock tree
----------

The clock enters at the southwest corner, and the tree builder of the flow
builds the tree from there over every register and clock gate, with
``BUFx12f_ASAP7_75t_SL`` as its only buffer. Clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``), where the trunk and branches run, because
the platform's average is three times M5's resistance. The steps around the
tree builder are in ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``, with the
trimming and padding of steps 3 and 4 in ``flow/cts_stock_balance.tcl``:

#. The scan chains are stitched (see below).
#. The SRAM clock pins are taken off their nets, so that the builder sees
   registers and clock gates only.
#. The delay chain that the builder puts ahead of the control clock gate is
   trimmed until ``clk_ctrl`` reaches its flops at the mean arrival of
   ``clk_core``. The builder balances that branch against its own estimate
   and left ``clk_ctrl`` about 430 ps behind ``clk_core``, which every
   crossing between the two then paid for in hold buffers.
#. Delay buffers above late branches are taken out, and clock gates whose
   branch comes early get buffers ahead of their clock pin. The builder
   pads each gated branch against its own estimate, and in r07 it left the
   lane setup registers about 150 ps after the lane work registers that
   they feed, which cost the horizontal filter's inputs that much setup. A
   delay buffer goes when every sink below it would still arrive within
   5 ps of the ``clk_core`` mean without it, one buffer of a chain a round.
   A gate gets one more ``BUFx12f_ASAP7_75t_SL`` a round while that brings
   the mean of its sinks nearer the core mean and keeps its latest sink
   within 20 ps after it. The constraints are then read again, so that the
   port delays count from the changed tree.
#. Each SRAM clock pin gets a clock buffer of its own beside its macro
   (``flow/sram_clock.tcl``). The buffer's input joins a net of the pin's
   own tree, gated or not, that a tree buffer drives (never a clock gate's
   own output, whose branch a long extra wire slowed by about 240 ps in
   r05), and whose arrival plus an estimate of the wire and the
   buffer comes closest to the mean arrival at the flops, with a cost of
   0.1 ps a micron against long wires. The pins are then timed, and up to
   three rounds correct each pin's estimate by its error. Hanging the pins
   on the nearest leaf instead left the candidate builder's SRAMs up to
   119 um from their leaf and 280 ps late (r03); on the same tree the buffer
   puts all 23 pins within 36 ps of the mean (SS, placement parasitics).
#. The functional constraints are read again with ``clock_tree_built`` set,
   so that the port delays count from the built tree, and slew, setup and
   hold are repaired at both corners with a hold margin of 20 ps. Setup
   repair works on the worst tenth of the violating endpoints, since over
   all of them it ran 50 minutes in r07 without moving the worst slack.

The tree is saved as ``4_1_cts_tree.odb`` before these last steps, and
``make cts-resume`` runs them again from it without building the tree anew.

The targets are an insertion delay of at most 350 ps (420 ps for
``clk_ctrl``) and a skew of at most 80 ps, both measured at every sink, SRAM
clock pins included. ``make check-clocks`` measures both at the SS, TT and
FF corners on the final design with its extracted parasitics.

The stock tree misses both at SS, mainly because the builder puts ten delay
buffers (about 150 ps at SS) ahead of the ungated register tree to match
its estimate of the gated branches. ``make cts CTS_TRUNK=1`` builds the
planned trunk by script instead (``flow/cts_trunk.tcl``): a root and a north
run from the clock pin to the band's centre line, a spine east along it with
four columns of tap and gate drivers, and the builder run below the taps
with ``-clk_nets``. After the builder, the SRAM clock pins are hung as in
step 5, the early branches are padded towards the latest sink
(``flow/cts_trunk_balance.tcl``), the constraints are read again, and step
6 follows unchanged. Steps 3 and 4 are left out, because they work on the
stock tree's delay buffers and on its mean arrival, and the trunk's own
padding takes their place. The trunk's scripts are inputs of the tree stage
only while the switch is on, so a build folder builds its tree again when
the switch changes. ``make trunk-study`` builds the same trunk on the placed
design without repair (``runs/r10t_clock_trunk.rst``). The trunk is not the
default (``runs/r11t_trunk_cts.rst``).

Scan
----

Every functional flop is mapped to a ``DFFHQNx*`` cell and replaced at the
floorplan (``flow/scan_swap.tcl``) by the ``SDFHx*`` cell of the same drive
and Vt, under the same instance name. Because the scan flop has two more
pins, the flop is rebuilt rather than swapped in place. SE is connected to
``scan_en``. Until the chains are stitched, each SI pin takes the flop's own
QN, so the swap is timed from the first placement. The four ``DFFASRHQNx1``
synchronizer stages in ``u_clkrst/u_core_sync`` and ``u_clkrst/u_ctrl_sync``
stay non-scan.

The chains are stitched on the placed design, ahead of the clock tree
(``flow/scan_stitch.tcl``). Consecutive flops of a chain should share a
leaf of the tree, because a step between branches that arrive apart needs
hold buffers on its SI pin. The scan flops are therefore grouped by the
chain of clock gates above them, and the control clock's flops are kept
apart, so that no chain crosses between ``clk_core`` and ``clk_ctrl``. The
groups are taken from west to east, and within a group the flops are
ordered by halving their bounding box again and again, much as the tree
builder splits its sinks into branches. This run is cut into 15 chains of
equal length for the core clock, and the control clock's flops make one
chain. Each chain starts at its port's buffer and ends at the buffer that
drives its ``scan_out`` port, which the RTL ties low until this step.
Because ``SDFHx*`` has only QN, every stage inverts, so a chain of odd
length returns its pattern inverted. The order, with the port of each
chain, is written to ``scan_chains.json`` in the results folder. A chain
never ends on a synchronizer's stage, since those flops
(``DFFASRHQNx1``) are not scan cells.

On r07's placement this cut the chain steps that cross clock-gate groups
from 3,230 to 51 of 13,140, the flop-to-flop wire from 52,392 to 31,424 um,
and the SI pins that miss hold at FF before repair from 1,253 to 104.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Length
   * - 15 chains
     - ``clk_core``
     - 826 or 827 flops (r08)
   * - One chain
     - ``clk_ctrl``
     - 703 flops (r08)

``make check-scan`` shifts a pseudo-random pattern through every chain of
the final netlist in Icarus Verilog and fails on any chain that does not
return it after its own length.

Cell choice
-----------

Synthesis uses the slow corner with ``ASAP7_USE_VT = LVT RVT SLVT``, no adder
map and ``-noabc`` in the coarse step. The first Vt gives the flops and the
clock buffers, so no sequential cell is SLVT. The SLVT share must stay at or
below 28% of the cells. The list of cells
kept out of synthesis and repair is ``flow/dont_use.mk``, passed on the make
command line because the platform overwrites its own list:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cells
     - Reason
   * - ``*xp*``, ``*x1p*``, ``ICG*``
     - The platform's list
   * - ``DFFHQx4``, ``DFFLQx4``
     - No scan twin
   * - SLVT flops, latches and scan flops
     - Banned by the kit update
   * - ``BUFx2``, ``CKINVDCx5p33``
     - Banned by the kit update as the weakest of their family
   * - ``AOI22``, ``AOI211``, ``AOI31``, ``OAI22``, ``OAI211``, ``OAI31``,
       ``A2O1A1I``, ``O2A1O1I``
     - Banned by the kit update as 4-input AOI and OAI cells

The list already avoids every cell that the kit update will ban, at a small
cost in area, so the update needs no remapping. Since BUFx2 is banned, the
minimum, hold and driver buffers of the flow are set to ``BUFx3``.

Power
-----

The grid runs from the M1 and M2 rails through straps on M5 to M7 into a
mesh on M8 and M9, whose straps are the block's supply pins. Signals stay on
M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 36

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - Cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4 (2.7 over the SRAMs)
     - Rails to M6, and the SRAM grid over the macros
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Straps
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - Mesh
   * - M9
     - vertical
     - 1.6
     - 5.4
     - Mesh and supply pins

Pitches are for one net, VDD and VSS alternating at half of it. The straps
take 4% of M5 and 10% of M6 and M7 from signal routing. The SRAM supply pins
are M4 rails across the whole macro, so each macro has its own grid of M5
straps, joined to M4 below and to M6 above. The via stacks from M6 to M7 and
from M8 to M9 use a cut pitch of 0.078 and 0.114 um, because the default
arrays break the cut spacing rules.

The static drop is allowed 3% of the supply on each net, with 3 mW in each
``fakeram_256x64`` and 2 mW in each ``fakeram7_128x64`` (66 mW in all). The
block is fed through the SoC's bumps as the specification's supply
connection states them. Each pad feeds every M9 strap of its net that runs
under it, at points one strap width apart along the strap, and
``make feed-points`` writes these points for sign-off. M8 and M9 carry no
signals, so their straps are twice as dense as M7's, which keeps each net's
M9 straps well within the 20 um that a pad must always reach. The SRAM grid
has M5 straps at half the core's pitch, because the current of a small
``fakeram7_128x64`` otherwise crowds a dozen V5 cuts.

Note that the platform gives M8 and M9 no resistance. Any drop analysis
inside the flow must set them first (``set_layer_rc`` with 8.4e-3 and
8.9e-3), or it stops with PSM-0021. The flow's final report leaves the drop
to the sign-off, which feeds the grid at the supply's bumps
(``flow/final_report.tcl``); its own analysis of the two rails took about
half of the final report and fed no decision.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Placement sees a uniform
capacity reduction of 25% on every layer. Global routing, set in
``flow/global_route.tcl``, reduces M2 by 50%, M3 by 30% and M4 to M7 by 20%,
since the rails, the cell pins and the SRAM pin escapes crowd the lower
layers. The router's own repair after global routing is skipped
(``SKIP_INCREMENTAL_REPAIR``): slews are repaired once the tree is built,
and its repair of setup and hold would add about an hour to the run.

Placement
---------

Global placement is timing driven, at a target density of 0.60. It is not
routability driven: on the frozen floorplan the routability loop spread the
window read multiplexers to the west edge of the core, about 200 um from the
SRAMs and the align registers, and placed setup at SS was -579.9 ps with it
against -44.6 ps without it (r05, r06). The cells fill about 28% of the area left by the macros, so
the target density, not the core, sets how far they spread. The flow
repairs both corners with a hold margin of 20 ps. The flow connects supplies
only at its final report, so ``flow/connect_supplies.tcl`` runs
``global_connect`` after global placement, resizing and detailed placement,
and every saved database has its new buffers on VDD and VSS.
