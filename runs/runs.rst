Runs
====

Each row is one run of the flow on the full RTL. Slack is at the slow corner
(ss, 1.60 V, 100 C) with ideal clocks and parasitics estimated from the
placement, so it is an estimate ahead of the clock tree. Area is the area of
all cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`01_first_placement` (before)
     - detailed placement
     - -1.11
     - -28.77
     - not checked
     - placement 0.099
     - not run
     - 2,093,783
   * - :doc:`01_first_placement` (after)
     - detailed placement
     - +0.32
     - 0.00
     - not checked
     - placement 0.099
     - not run
     - 2,096,980
   * - :doc:`02_scan_port_budgets`
     - detailed placement
     - +0.53
     - 0.00
     - not checked
     - placement 0.099, trial global route within the real capacity
     - not run
     - 2,096,502
   * - :doc:`03_capture_registers`
     - detailed placement
     - +0.51
     - 0.00
     - not checked
     - placement 0.099
     - not run
     - 2,091,090
   * - :doc:`04_lanes` (LANES 4, commit ``3298f25``)
     - detailed placement
     - +0.449 (func), +21.6 (shift)
     - 0.00
     - +0.149 (ideal clocks)
     - placement 0.099
     - not run
     - 2,096,735
   * - :doc:`05_bench_on_rtl` (commit ``f5881b9``)
     - detailed placement
     - +0.514 (func), +22.6 (shift)
     - 0.00
     - -0.544 (func, ``hresetn`` removal, ideal clocks)
     - placement 0.099
     - not run
     - 2,091,285
