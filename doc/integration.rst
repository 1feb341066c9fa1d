Firebrickle-IPE integration
===========================

Firebrickle-IPE is a flat hard block in ASAP7, the VP9 inter-prediction engine
of the decoder. It runs at 1.0 GHz from one clock pin, holds 23 SRAM macros in
two rows along its north and south edges, and takes its supply from the SoC's
bump array through M9 straps that cover the whole block. Block parameters
enter on the west edge, predicted pixels leave on the east edge, the AXI4
master faces the fabric on the north edge, and the clock, control and test
pins sit on the south edge. This page gives what you need to place the block,
connect it and time it against its neighbours. The ports and their behaviour
are in the interface page, and the floorplan is derived in the implementation
page.

Each figure below names the run that produced it. r07 is the sign-off of
the RTL before the boundary registers, and r07t is the flow's timing of that
routed layout. r08 is the RTL with every input registered at the boundary
(commit ``9127688``), and r08c is the same build after the routed ECO round
of ``make close``. r08e is the kit-update ECO of r08c. r09 is the RTL of
commit ``643bac2``, routed as the flow leaves it. r09c is the same build
after the routed ECO round of ``make close``, run through sign-off with one
item left open. r10c is the same routed build after the round again, with
its rule for the nets that it adds, and is the frozen design. It differs
from r09c by 20 buffers that split added nets, one hold buffer and one delay cell, and its
sign-off figures lie within 1 ps of r09c's except for slew, so a figure
measured on r09c below stands for r10c too. r09e is the kit-update ECO of
r09c. The outline and the pins below are those of r09, which the rounds
and the ECO keep.

r13 is the RTL of ``ea40de4``, which mends two defects of the RTL of
``643bac2`` (wrong vectors for some 32x32 blocks, wrong pixels for windows
that start on reference row 4096 or later), laid out from synthesis with the
same core and die, and r13c is r13 after the routed round, signed off for
``ipe`` and the frozen design. Its hand-off views are written
(``make views-base``). Figures below that name r09, r09c or r10c are of the
earlier RTL's layout with the same outline and pins; timing at the ports
follows from the same port budgets, and r13c's own figures are in the
README's targets table. r13e is the kit-update ECO of r13c, signed off
for ``ipe_eco`` with its views written (``make views-eco``).

Outline
-------

The block is a 2:1 rectangle with its origin at the southwest corner. The
core stands 1.62 um (six rows) inside the die on all four sides.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Value
     - Run
   * - Die
     - (0, 0) to (347.382, 174.960) um, 60,778 um\ :sup:`2`
     - r09
   * - Core
     - (1.620, 1.620) to (345.762, 173.340) um, 344.142 x 171.720 um
     - r09
   * - South macro row
     - y = 1.632 to 43.632 um
     - r09
   * - North macro row
     - y = 131.328 to 173.328 um
     - r09
   * - Logic band between the rows
     - y = 43.632 to 131.328 um
     - r09
   * - Clock entry, west of the south row
     - x = 1.620 to 42.257 um along the south edge
     - r09
   * - Die of r08, r08c and r08e
     - 347.598 x 175.500 um, core 343.278 x 171.180 um
     - r08
   * - Die of r07
     - 346.842 x 176.040 um, core 342.522 x 171.720 um
     - r07

The die stays within the locked 61,060 um\ :sup:`2`. Note that r09's die is
0.216 um narrower and 0.540 um shorter than r08's, and r07's die differs from
both, so a layout or abstract of r08c, r08e or r07 does not fit the place of
r09c.

Pins
----

The signal pins lie on the die edge, 0.024 um wide and 0.084 um deep, on M4
at the west and east edges and on M5 at the north and south edges.
``flow/pins.tcl`` sets the side and the region of each group, and the pin
placer then orders the pins within their region by the placed cells. The
order and the exact positions can therefore change from one run to the next,
while the sides and layers stay. The positions below are those of r09's
placed database, which r09c keeps.

.. list-table::
   :header-rows: 1
   :widths: 18 30 9 8 9 26

   * - Interface
     - Ports
     - Side
     - Layer
     - Count
     - Position along the edge (um)
   * - Block parameters
     - ``bp_valid``, ``bp_ready``, ``bp_data[127:0]``
     - West
     - M4
     - 130
     - y = 118.572 to 131.244
   * - High-precision flags
     - ``bp_hp_valid``, ``bp_hp[1:0]``
     - West
     - M4
     - 3
     - y = 119.340 to 121.932
   * - Prediction
     - ``pred_valid``, ``pred_ready``, ``pred_data[63:0]``, ``pred_last``
     - East
     - M4
     - 67
     - y = 56.844 to 93.036
   * - AXI4 master
     - ``m_axi_*``
     - North
     - M5
     - 352
     - x = 0.780 to 174.540
   * - Clock
     - ``clk``
     - South
     - M5
     - 1
     - x = 2.412
   * - Control clock phase
     - ``ctrl_clken``
     - South
     - M5
     - 1
     - x = 40.812
   * - Resets
     - ``core_rst_n``, ``ctrl_rst_n``
     - South
     - M5
     - 2
     - x = 40.908 and 39.852
   * - AXI4-Lite slave
     - ``s_axil_*``
     - South
     - M5
     - 106
     - x = 2.508 to 42.252
   * - Interrupt
     - ``ctrl_irq``
     - South
     - M5
     - 1
     - x = 39.660
   * - Test mode
     - ``scan_mode``, ``scan_en``
     - South
     - M5
     - 2
     - x = 19.980 and 3.852
   * - Scan chain inputs
     - ``scan_in[15:0]``
     - South
     - M5
     - 16
     - x = 0.780 to 2.220
   * - Scan chain outputs
     - ``scan_out[15:0]``
     - South
     - M5
     - 16
     - x = 2.316 to 5.676
   * - Supply
     - ``VDD``, ``VSS``
     - Top face
     - M9
     - 64 and 63 straps
     - x = 2.820 to 344.620

The block has 697 signal pins. The west and east pins stay within the logic
band, so their wires reach the logic without crossing a macro row. The AXI4
pins may lie anywhere along the north edge, and their nets cross the north
macro row on M5 and M7.

No combinational path runs from an input to an output, and each input goes
into a register at the boundary (r08). Some pins carry no function, and you
must still connect them:

* ``bp_data[127:67]`` are not read. The interface asks for unused bits at
  zero.
* ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` are not read, because
  the registers are word aligned.
* ``m_axi_awlen`` is the constant 31, and ``m_axi_awaddr[8:0]`` is 0 from
  the first write burst on, since every write burst is one 512-byte
  superblock of 32 beats.
* ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are 0 from the first response
  of their kind on, since the register port answers OKAY or SLVERR only.

Keep-outs
---------

The block routes signals on M2 to M7 and clocks on M4 to M7, with the cell
rails on M1 and M2. M8 and M9 carry only the supply mesh, and the M9 straps
are the block's supply pins. The abstract is written with
``write_abstract_lef -bloat_occupied_layers``, which obstructs each layer
that holds a shape over the whole die. The top can therefore route over the
block on no metal layer from M1 to M9, and each signal must reach its pin
from outside the die edge. Only the bump pads on the pad layer above M9 lie
over the block.

The specification sets no halo around the block. The margin of 1.62 um
between the die edge and the core holds no cells. Apart from the pins and
the wires that leave them, only the ends of the supply straps reach into it,
by less than 0.03 um (r09c). The soft placement blockages over the 11 pin
channels of the macro rows and the 2 um halo around each SRAM lie inside the
core and do not concern the top.

Supply
------

The block is fed from above through the SoC's flip-chip bumps. Each bump
that falls on the die carries VDD or VSS, and there are no supply pins at the
die edge. VDD is 0.7 V. The specification states the bump array as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Bump pitch
     - 40 um in x and in y
   * - Pad
     - Round, 20 um across, on the pad layer above M9
   * - Array origin
     - Centred on the die. The first column lies
       ``(width - (columns - 1) * 40) / 2`` from the west edge, with
       ``columns = floor(width / 40) + 1``, and the rows likewise from the
       south edge
   * - Nets
     - Checkerboard. Counting columns and rows from 0 at the southwest bump,
       the bump in column ``i`` and row ``j`` is VDD when ``i + j`` is even
       and VSS when it is odd
   * - Contact
     - Each pad's vias land on every M9 strap of its own net whose centre
       line runs under the pad

The specification works the rule out on r08's die (347.598 x 175.500 um),
which gives 9 columns from x = 13.799 um and 5 rows from y = 7.750 um. On
r09's die (347.382 x 174.960 um) the same rule gives 9 columns from
x = 13.691 um and 5 rows from y = 7.480 um, and on r07's die
(346.842 x 176.040 um) 9 columns from x = 13.421 um and 5 rows from
y = 8.020 um. Each die gets 45 bumps, 23 of them VDD (the four corner bumps
among them) and 22 VSS.

The supply pins are vertical M9 straps, 1.6 um wide, 5.4 um apart for each
net, with VDD and VSS alternating 2.7 um apart. r09 has 64 VDD and 63 VSS
straps, each running from y = 1.611 to 173.349 um. A pad must land on its
own net wherever it falls, so the straps of each net must lie less than
20 um apart, which the 5.4 um pitch meets with room to spare. Pads that
overhang the die edge feed the block only through the straps under them.

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - Figure
     - Value
     - Run
   * - Power, workload at TT
     - 162.8 mW (SRAMs 130.6, clock 13.8, leakage 3.3)
     - r09c
   * - Current per rail (162.8 mW at 0.7 V)
     - 232.6 mA into VDD, and the same out of VSS
     - r09c
   * - Static drop, 3% allowed on each net
     - VDD 1.22% (8.54 mV), VSS 1.27% (8.90 mV)
     - r09c
   * - Static drop with an older set of 32 feed points on each net
     - VDD 2.63% (18.4 mV), VSS 3.70% (25.9 mV)
     - r07

The current is conservative. Sign-off adds the specification's SRAM power
(3 mW for each ``fakeram_256x64`` and 2 mW for each ``fakeram7_128x64``,
66 mW in all) to the SRAMs' own Liberty power, which is about as large, so
the SRAM current is counted about twice. r09c's sign-off feeds the grid
from the bump model of the specification, over the denser mesh. Its worst
VDD drop lies at
the south-row SRAM ``u_mvp/u_wb/u_mem``, and its worst VSS drop at the
northwest ``u_mvp`` SRAM (``u_mvp/gen_prev[0].u_sram/u_mem``), where r07's
VSS drop also peaked.

Clocks
------

Clock entry
~~~~~~~~~~~

The core clock enters on ``clk``, on M5 at the south edge, within 2 um of
the southwest core corner (x = 2.412 um in r09). The tree is built from that
point. Sign-off drives the pin with ``BUFx4_ASAP7_75t_R``, as from the end of
the SoC clock spine. ``clk_ctrl`` is generated inside the block by a clock
gate on ``clk_core`` and has no pin of its own. In shift mode the same pin
carries ``clk_shift`` at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 52

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk_core``
     - Port ``clk``
     - 1.0 ns
     - Everything but the control registers
   * - ``clk_ctrl``
     - Clock gate ``u_clkrst/u_ctrl_gate/u_icg``, enabled by the registered
       ``ctrl_clken``
     - 2.0 ns
     - AXI4-Lite port, frame registers, status and interrupt
   * - ``clk_shift``
     - Port ``clk`` with ``scan_mode`` at 1
     - 10 ns
     - Scan shift of both domains

Balancing with the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the clock arrival at the register nearest the
mean arrival of the block's registers (``at_mean_arrival`` in the
constraints), not from the ``clk`` pin. To spend the budgets as written, you
balance each neighbour's clock to the block's mean register arrival.

The figures below are those of the named runs. Sign-off's mean is taken
midway between the early and the late arrival of each register, while
``make check-clocks`` gives the late arrival at each sink, SRAM clock pins
included. The two are therefore different measures, and the mean of
``clk_ctrl`` lies below its earliest late arrival. The skew at the port
registers is sign-off's, over the 891 ``clk_core`` and 701 ``clk_ctrl``
registers that meet a port in r07, and over 13,156 registers for
``clk_shift``.

.. list-table:: Clock arrival in ps
   :header-rows: 1
   :widths: 11 7 13 17 10 11 17 14

   * - Clock
     - Corner
     - Mean at the registers, r07
     - Insertion at all sinks, r07
     - Skew, r07
     - Skew at the port registers, r07
     - Insertion at all sinks, r08
     - Skew, r08
   * - ``clk_core``
     - SS
     - 347.7
     - 328.6 to 416.7
     - 88.1
     - 30.3
     - 409.4 to 493.8
     - 84.4
   * - ``clk_core``
     - TT
     - 275.0
     - 265.6 to 338.1
     - 72.5
     - 32.0
     - 328.8 to 403.1
     - 74.3
   * - ``clk_core``
     - FF
     - 237.9
     - 227.5 to 301.4
     - 73.9
     - 34.9
     - 284.5 to 359.6
     - 75.0
   * - ``clk_ctrl``
     - SS
     - 381.8
     - 405.9 to 419.9
     - 14.1
     - 7.2
     - 461.4 to 470.3
     - not recorded
   * - ``clk_ctrl``
     - TT
     - 300.9
     - 318.0 to 331.3
     - 13.3
     - 7.1
     - not recorded
     - not recorded
   * - ``clk_ctrl``
     - FF
     - 258.7
     - 272.1 to 285.6
     - 13.5
     - 7.4
     - not recorded
     - not recorded
   * - ``clk_shift``
     - SS
     - 349.5
     - not measured
     - not measured
     - 39.6
     - not measured
     - not measured
   * - ``clk_shift``
     - TT
     - 276.4
     - not measured
     - not measured
     - 38.1
     - not measured
     - not measured
   * - ``clk_shift``
     - FF
     - 239.0
     - not measured
     - not measured
     - 41.7
     - not measured
     - not measured

r07's figures are of the routed design with sign-off's extracted
parasitics. r08's figures are of the tree stage's database with placement
parasitics, and the mean of ``clk_core`` there is 447.8 ps at SS after the
tree was trimmed and padded, against 400.4 ps at the same stage of r07 and
465.5 ps at the same stage of r09. The routed sign-off of r09c gives the
mean register arrival and the skew at the port registers below, over 1,481
``clk_core``, 99 ``clk_ctrl`` and 13,243 ``clk_shift`` port registers.
Balance the current design against these, not against r07's or r08's
figures. Sign-off allows a port-register skew of 50 ps on ``clk_core``,
100 ps on ``clk_ctrl`` and 500 ps on ``clk_shift``. The insertion at every
sink of r09c, SRAM clock pins included, is in the table after it.

.. list-table:: Clock arrival of r09c after routing, in ps (sign-off)
   :header-rows: 1
   :widths: 20 10 35 35

   * - Clock
     - Corner
     - Mean at the registers
     - Skew at the port registers
   * - ``clk_core``
     - SS
     - 403.0
     - 22.3
   * - ``clk_core``
     - TT
     - 318.1
     - 27.1
   * - ``clk_core``
     - FF
     - 275.1
     - 31.9
   * - ``clk_ctrl``
     - SS
     - 417.3
     - 3.8
   * - ``clk_ctrl``
     - TT
     - 326.3
     - 3.3
   * - ``clk_ctrl``
     - FF
     - 279.1
     - 3.6
   * - ``clk_shift``
     - SS
     - 403.7
     - 49.9
   * - ``clk_shift``
     - TT
     - 318.6
     - 54.1
   * - ``clk_shift``
     - FF
     - 275.3
     - 59.2

.. list-table:: Insertion and skew at every sink of r09c after routing, in ps (``make check-clocks``, the flow's extraction)
   :header-rows: 1
   :widths: 14 43 43

   * - Corner
     - ``clk_core``, 12,565 sinks
     - ``clk_ctrl``, 705 sinks
   * - SS
     - 406.7 to 488.5, skew 81.8
     - 444.6 to 454.5, skew 9.9
   * - TT
     - 320.9 to 400.8, skew 79.9
     - 345.7 to 355.5, skew 9.8
   * - FF
     - 276.6 to 359.3, skew 82.7
     - 294.4 to 304.7, skew 10.3

The latest ``clk_core`` sink is a flop of ``u_scale``
(``u_scale/unit_window[0][88]``) at every corner. The earliest is a flop of
the ``u_scale`` motion multiplier at SS and TT and a lane coefficient flop of
``u_win`` at FF.

Control clock phase
~~~~~~~~~~~~~~~~~~~

Drive ``ctrl_clken`` high in one core cycle of every two, two core cycles
before each rising edge of the SoC's 500 MHz control clock. The block
registers it in one flop at the boundary, and that flop enables the control
clock gate, so ``clk_ctrl`` rises in phase with the SoC's control clock.
``ctrl_clken`` is timed as a ``clk_core`` input with the 400 ps budget of a
core port. It must keep toggling while either reset is asserted.

Paths between ``clk_core`` and ``clk_ctrl`` are ordinary synchronous paths of
one core cycle inside the block. They need nothing from the top.

Resets
------

Both resets are active low and asserted asynchronously at the pins. Each
acts on its logic at the first rising edge of its own clock after the pin
falls, through a three-flop synchronizer. The reset pins reach only the
first two stages of their synchronizer, so the constraints bound the wire
from the pin to 1,000 ps (``set_max_delay -ignore_clock_latency``) and drop
the removal check.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 44

   * - Reset
     - Clock
     - Minimum assertion
     - Ports open
   * - ``core_rst_n``
     - ``clk_core``
     - 4 core cycles
     - At the third rising edge of ``clk_core`` after the pin rises
   * - ``ctrl_rst_n``
     - ``clk_ctrl``
     - 4 ``ctrl_clken`` pulses
     - At the third rising edge of ``clk_ctrl`` after the pin rises

A transfer offered before its port opens waits. The AXI4 fabric shares
``core_rst_n``, so outstanding AXI4 transactions are abandoned with the
core. In scan mode both synchronized resets are held inactive. The recovery
check at the control reset synchronizer has 627.7 ps of slack at SS in
r09c.

Port budgets
------------

The constraints are ``constraints/ipe_func.sdc`` and
``constraints/ipe_shift.sdc``, in ps and fF. The inputs are driven by
``BUFx4_ASAP7_75t_R``, each clock has 30 ps of setup and 8 ps of hold
uncertainty, and all minimum delays are 0. An input delay is the part of the
cycle that the neighbour's launch and the top-level wire may take before the
pin, and an output delay is the part that the top-level wire and the
neighbour's capture need after it.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 22 34 12 11 11 10

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - Block parameters
     - ``bp_valid``, ``bp_data``, ``bp_ready``, ``bp_hp_valid``, ``bp_hp``
     - ``clk_core``
     - 400
     - 400
     - 4
   * - Prediction
     - ``pred_ready``, ``pred_valid``, ``pred_data``, ``pred_last``
     - ``clk_core``
     - 400
     - 400
     - 4
   * - Control clock phase
     - ``ctrl_clken``
     - ``clk_core``
     - 400
     -
     -
   * - AXI4 master
     - ``m_axi_*``
     - ``clk_core``
     - 550
     - 550
     - 10
   * - AXI4-Lite slave and interrupt
     - ``s_axil_*``, ``ctrl_irq``
     - ``clk_ctrl``
     - 900
     - 900
     - 6
   * - Scan chain ends
     - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 400
     - 400
     - 6
   * - Resets
     - ``core_rst_n``, ``ctrl_rst_n``
     - ``clk_core``, ``clk_ctrl``
     - 0, with a 1,000 ps maximum delay
     -
     -

In the functional mode ``scan_mode`` and ``scan_en`` are held at 0 by case
analysis. The chain ends keep the budget of a core port, so that the chains
stay timed once they are stitched.

.. list-table:: Shift mode
   :header-rows: 1
   :widths: 22 34 12 11 11 10

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_shift``
     - 3,000
     - 3,000
     - 6
   * - Block parameters, prediction, control clock phase
     - ``bp_*``, ``pred_*``, ``ctrl_clken``
     - ``clk_shift``
     - 400
     - 400
     - 4
   * - AXI4 master
     - ``m_axi_*``
     - ``clk_shift``
     - 550
     - 550
     - 10
   * - AXI4-Lite slave and interrupt
     - ``s_axil_*``, ``ctrl_irq``
     - ``clk_shift``
     - 900
     - 900
     - 6
   * - Resets
     - ``core_rst_n``, ``ctrl_rst_n``
     - ``clk_shift``
     - 0, with a 1,000 ps maximum delay
     -
     -

In the shift mode ``scan_mode`` is held at 1, which forces the control clock
gate open, so one clock shifts both domains. ``scan_en`` stays timed, so the
capture cycles at the shift clock are covered by the same constraints. The
functional ports keep their functional budgets against ``clk_shift``.

In r07 the worst setup paths at SS started at the ``bp_valid`` and
``m_axi_wready`` ports. In r09c's routed sign-off every path meets setup at
every corner in both modes, the port paths among them. The worst output
path at SS, to ``m_axi_wdata[49]``, has 44.5 ps of slack.

Scan test
---------

Every functional flop is a scan flop, except the four asynchronous stages of
the reset synchronizers. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Fifteen chains hold the ``clk_core`` flops, grouped by the
clock gates above them, and chain 11 holds the ``clk_ctrl`` flops, so no
chain crosses between the two clocks. Each stage inverts, because the scan
flop (``SDFHx*``) has only a QN output, so a chain of odd length returns its
pattern inverted. The order of each chain is written to
``scan_chains.json`` in the results folder.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Pin
     - Functional use
     - Shift
     - Capture
     - Note
   * - ``scan_mode``
     - 0
     - 1
     - 1
     - Static for the whole test
   * - ``scan_en``
     - 0
     - 1
     - 0
     - Timed in the shift mode
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 100 MHz
     - One clock for both domains

.. list-table:: Chains
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - r07
     - r09c
   * - 15 chains on ``clk_core``
     - 830 or 831 flops
     - 836 flops
   * - Chain 11 on ``clk_ctrl``
     - 701 flops
     - 703 flops
   * - Scan shift through all chains of the final netlist
     - 16 of 16 pass
     - 16 of 16 pass

Hand-off views
--------------

You write the views of the final design with

::

   make views

which reads ``6_final.odb`` of ``build/ipe`` (``BUILD`` moves it) and writes
the views to ``build/ipe/views/base``, with the logs of each session in
``build/ipe/views/logs/base``. Each session of the whole design waits until
14 GB of memory is free (``VIEWS_FREE_GB``) and runs 4 threads
(``VIEWS_THREADS``). Once the kit-update ECO has a final database, the same
target writes its views to ``build/ipe/views/eco`` with the derived kit's
Liberty. ``make views-check`` then checks that each view exists and names
the block's ports.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Content
     - Corner
   * - ``ipe.gds``
     - Layout, a copy of ``6_final.gds``
     -
   * - ``ipe.lef``
     - Abstract with the signal pins, the M9 supply pins and an obstruction
       of each used layer over the die
     -
   * - ``ipe.v``
     - Netlist without the physical cells (fillers, taps and decaps)
     -
   * - ``ipe_physical.v``
     - Netlist with the physical cells and the supply connections
     -
   * - ``ipe_SS.lib``, ``ipe_TT.lib``, ``ipe_FF.lib``
     - Timing model of the functional mode, library ``ipe_SS``, ``ipe_TT``
       or ``ipe_FF``
     - SS, TT and FF, one corner a session
   * - ``ipe_SS.spef``, ``ipe_TT.spef``, ``ipe_FF.spef``
     - Parasitics, copied from sign-off's extraction in
       ``build/signoff/ipe/parasitics``
     - SS, TT and FF
   * - ``ipe_func.sdc``, ``ipe_shift.sdc``
     - Constraints of each mode as read on the database
     - Read with the SS Liberty and parasitics

Each timing model is written in its own session with that corner's Liberty
and parasitics alone, since with several corners loaded the fast model took
the slow clock-to-output. The model reads ``build/ipe/views/ipe_func_model.sdc``,
which ``scripts/views_sdc.py`` derives from the functional constraints with
two changes. The clock port has no driving cell, because
``write_timing_model`` would count it into every arc. ``clk_ctrl`` is
replaced by its master, because the tool writes arcs only against clocks
defined on ports. The ``s_axil_*`` and ``ctrl_irq`` arcs are therefore
referred to ``clk``, and you must give those ports the control clock's
2.0 ns period at the top.

Note the following limits of the views:

* The SRAM macros have a typical Liberty view only, which the model of
  each corner uses. Paths through the SRAMs are estimates, and the constraints
  derate them by 10% instead of 5%.
* The kit has one set of RC rules, so the three SPEF files are the same
  extraction (r07's three files are identical). Where sign-off's extraction
  is missing, ``make views`` copies the flow's own ``6_final.spef`` for all
  three corners.
* The written SDC names the reference register that ``at_mean_arrival``
  chose with the SS parasitics, and the same register serves all corners.
* The SRAM macros are ``fakeram`` models with no layout. r07's
  ``6_final.gds`` references the 23 macros by name and holds no cell for
  them, and r07's DRC and LVS took them as their LEF pins.

The views of r09c (``build/ipe/views/base``, 19 minutes) and of the
kit-update ECO r09e (``build/ipe/views/eco``, 20 minutes) were written by
``make signoff`` at commit ``ba34cc1``, and ``views_check`` passed on both.
Its probe arcs of the timing models, in ps:

.. list-table:: Probe arcs: setup and hold of ``bp_valid``, clock to ``bp_ready``, clock latency
   :header-rows: 1

   * - Corner
     - r09c setup / hold
     - r09c clock to output, latency
     - r09e setup / hold
     - r09e clock to output, latency
   * - SS
     - -99.5 / 219.3
     - 745.0, 450.1
     - -102.2 / 222.2
     - 754.6, 455.2
   * - TT
     - -116.9 / 203.4
     - 558.6, 372.5
     - -119.4 / 206.1
     - 565.2, 376.7
   * - FF
     - -131.3 / 199.4
     - 461.1, 335.9
     - -133.6 / 201.8
     - 466.4, 339.7

Each model has no arc on 86 of its 699 pins: the 65 unread input bits and
19 constant output bits that the design lists (parts of ``bp_data``,
``m_axi_awaddr``, ``m_axi_awlen``, the AXI4-Lite addresses and responses),
and ``scan_en`` and ``scan_mode``, which functional mode holds.

Not signed off
--------------

The block is not signed off as a whole. r13c, the closed design of the
current RTL, gives SIGNOFF PASS for ``ipe`` with 28 checks, DRC and
LVS among them, and its kit-update ECO, r13e, gives SIGNOFF PASS for
``ipe_eco`` with 29 checks, but the insertion limits of ``make
check-clocks`` are met by neither. A scripted clock trunk, tried on
the earlier RTL's placed design (r10t) and in the tree stage with repair
and global routing (r11t), reached 434.4 to 459.9 ps at SS, so your
neighbours must be balanced to the insertion below.

.. list-table::
   :header-rows: 1
   :widths: 24 14 46 16

   * - Item
     - Limit
     - Figure
     - Run
   * - ``clk_core`` insertion at SS / TT
     - 350 ps
     - 376.5 to 456.1 ps at SS, 300.7 to 374.7 ps at TT, at the sinks
     - r13c
   * - ``clk_ctrl`` insertion at SS
     - 420 ps
     - 434.0 to 440.6 ps at the sinks
     - r13c
   * - ``clk_core`` skew at SS / TT / FF
     - 80 ps
     - 79.5 / 74.0 / 75.4 ps, SRAM clock pins included (met)
     - r13c
   * - ``clk_core`` and ``clk_ctrl`` insertion at SS after the kit-update
       ECO
     - 350 / 420 ps
     - 381.0 to 460.7 ps and 438.2 to 445.0 ps at the sinks (skew 79.7 ps)
     - r13e

Setup at SS / TT / FF (+9.6 / +137.8 / +192.2 ps), hold at SS / TT / FF
(+29.0 / +16.6 / +7.0 ps in both modes), slew (worst 298.9 ps at FF) and
capacitance, the port-register skew, the static drop, the clock-pin slew,
DRC and LVS meet their limits in r13c, and the scan shift through every
chain and the four-state reset of the final netlist pass.
