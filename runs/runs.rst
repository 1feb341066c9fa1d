Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk_core (ps)
     - TNS clk_core (ps)
     - WNS clk_ctrl (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - r01
     - detailed placement
     - -30.8
     - -1579
     - +464
     - +18.6 (SS)
     - not routed
     - not run
     - 29,884 with macros
     - 122,709
   * - r02
     - detailed placement
     - -27.1
     - -830
     - +511
     - +20.5 (SS)
     - not routed
     - not run
     - 29,891 with macros
     - 122,727

Slacks are at SS with placement parasitics and ideal clocks, from ``make placed-timing``.
