r05a: final report, GDS and full sign-off of the r04 layout
============================================================

The routed layout of r04 was built from the RTL before the freeze (b51fd86).
It was taken through the final report and the GDS, and judged by the whole
sign-off in both modes, so that the sign-off's findings were known before
the frozen RTL reached routing::

    signoff run signoff/ipe.toml -D results=<r04 results folder> -j 6

The run took 70 minutes (4,218 s to the last check) on 6 cores. Its verdict
was SIGNOFF FAIL with 23 checks passed::

    SIGNOFF FAIL ipe (not signed off): 23 passed; failed: structure, ir, slack,
    clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Since the netlist is the one before the freeze, these figures describe r04,
not the frozen design. ``rtl``, ``equiv`` and ``gatesim`` passed on it all
the same, as the freeze change keeps the function.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Check
     - The tool's line
     - Diagnosis and action
   * - structure
     - ``fail constant_output: 19 constant outputs not listed``;
       ``fail unread_input: 65 unread inputs not listed``
     - The interface's constant and unread bits (write-back burst address
       and length, response bit 0, reserved parameter bits, byte address
       bits). Listed under ``[[allow]]`` with reasons; ``--only structure``
       then passed on the same netlist.
   * - slack
     - ``setup/func/SS: -0.081298 ns``, 609 of 28,047 endpoints, -12.12 ns
       in all; ``hold/func/FF: -0.087207 ns`` at
       ``u_mvp/gen_row[0].u_sram/u_mem/ce_in``, 621 endpoints, -15.05 ns
     - Setup was repaired only after the tree, with placement parasitics
       (r03: -21.2 ps). The router's own repair is now on. The FF hold
       misses are at the u_mvp SRAM inputs, whose clock pins hung late on
       the nearest leaf.
   * - electrical
     - ``slew/func/SS: 224 pins over; worst _160127_/B 0.508 ns (at most 0.32)``
     - Liberty's 320 ps limit, broken by long routed nets that no repair
       saw after the tree. Same action as for setup.
   * - clocks
     - ``slew/func/TT: 227.06 ps (at most 60), u_win/vcoef[29]$_DFFE_PP_/CLK;
       28 of 13160 pins over``
     - Leaf nets that also carried an SRAM clock pin up to 119 um away. The
       SRAM pins now get buffers of their own (``flow/sram_clock.tcl``).
   * - ir
     - ``drop/VSS: 3.6924 % (at most 3), 25.8 mV at
       u_mvp/gen_prev[0].u_sram/u_mem (10.52, 162.672)``
     - The SRAM in the northwest corner lies 20 um beyond the last row of
       feed points. VDD passed. Not changed in this pass: the grid over the
       corner macros needs a floorplan run.
   * - record
     - ``runs/signoff.csv has no row for ipe: run once with --record``
     - The figures are recorded with ``--record`` on the frozen design.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05a
   * - Setup WNS, func SS / TT / FF (ps)
     - -81.3 / +86.9 / +145.0
   * - Hold WNS, func SS / TT / FF (ps)
     - -59.8 / -74.9 / -87.2
   * - Setup WNS, shift SS (ps)
     - +982.3
   * - DRC (kit deck, 126 of 630 windows) / LVS
     - 0 violations / passed (7 of 7)
   * - Router violations
     - 0
   * - IR drop (worst rail)
     - 3.69% (VSS, 25.8 mV); VDD within 3%
   * - Power at TT on the workload
     - 162.1 mW, of which SRAMs 130.6, clock 12.7, leakage 3.3
   * - Clock arrival, clk_core func SS / TT / FF (ns)
     - 0.499 / 0.389 / 0.333 (mean)
   * - Clock skew (sign-off's figure)
     - 128 ps
   * - Worst clock-pin slew at TT
     - 227 ps
   * - Utilization (sign-off)
     - 57.2%
   * - Die
     - 347.004 x 176.040 um
   * - Coverage (lines / branches)
     - 99.65% / 99.41%
   * - Mutants (all / control)
     - 93.3% / 100%

Own checks on the r04 layout
----------------------------

The project's checks were run on the same routed design (``make
BUILD=<r04 build> check-clocks check-scan check-reset trial-eco``):

- Scan shift (``make check-scan``) on the final netlist: all 16 chains
  shift with their mapped lengths, 15 of 830 or 831 flops and one of 701,
  in 370 s::

      gate_scan_shift: PASS: 16 chains shift with their mapped lengths (370 s)

- Four-state reset (``make check-reset``) on the final netlist: PASS, the
  14 control outputs known from reset and at their reset values.
- Insertion and skew at every sink, SRAM pins included, with the extracted
  parasitics (``make check-clocks``): FAIL at every corner.

  .. list-table::
     :header-rows: 1

     * - Corner
       - ``clk_core`` insertion (ps)
       - ``clk_core`` skew (ps)
       - ``clk_ctrl`` insertion (ps)
       - ``clk_ctrl`` skew (ps)
     * - SS
       - 490.8 to 709.1
       - 218.3
       - 582.5 to 596.8
       - 14.3
     * - TT
       - 370.1 to 581.1
       - 211.0
       - 455.2 to 468.8
       - 13.6
     * - FF
       - 307.9 to 515.2
       - 207.3
       - 389.2 to 402.7
       - 13.5

  The latest ``clk_core`` sink is ``u_mvp/gen_row[1].u_sram/u_mem/clk``,
  hung on a leaf 119 um away. ``make check-clocks`` stopped after the
  first failing corner; it now runs all three and fails at the end.

- Trial ECO under the derived kit (DR-6), with extraction by the platform's
  rules and then by the derived rules: no banned instance in the design
  (0 SLVT flops, 0 weakest buffers or inverters, 0 four-input AOI or OAI).
  Against the platform kit the update costs 7.2 ps of setup WNS at SS
  (-81.3 to -88.5 ps) and 6,169 ps of TNS on ``clk_core``, 5.9 ps on
  ``clk_ctrl``, and 13.8 ps on the window read path (-38.9 to -52.7 ps).
  Hold moves by 1.3 ps (-59.8 to -58.5 ps).

  The report's first column (the platform kit before any swap) reads a
  ``clk_core`` hold of -125.0 ps and a ``clk_ctrl`` setup of +17.1 ps,
  against -59.8 and +168.9 ps once the second corner has its parasitics,
  though no cell was swapped. The first timing runs while the ``update``
  corner has no parasitics yet, and the generated clock's latency then
  mixes the two corners. The costs above are read against the second
  column; the script should time each kit in a session of its own.
