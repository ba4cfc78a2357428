First placement of the full RTL
===============================

The first run of the full RTL through detailed placement had 42,630 to
43,172 cells after synthesis, 8,190 of them flops, and met the outline of
the plan: the floorplan check passed all 43 items, with a starting
utilization of 45.17% and chains of 1,022 to 1,026 flops. The layout then
missed setup by 1.11 ns at the slow corner, with ideal clocks. The worst
paths all ended in the twiddle multiplier of the transform::

   Startpoint: u_transform.g_mul[0].in_sin[1]$_DFF_P_
   Endpoint: u_transform.g_mul[0].prod_rs[32]$_DFF_P_
      0.97    4.90 v _52976_/COUT (sky130_fd_sc_hd__fa_1)
      0.96    5.86 v _52977_/COUT (sky130_fd_sc_hd__fa_1)
      1.11    6.97 v _52985_/COUT (sky130_fd_sc_hd__fa_1)
      1.14    8.11 v _53032_/SUM (sky130_fd_sc_hd__fa_1)
      1.09    9.20 v _53033_/SUM (sky130_fd_sc_hd__fa_1)
                                 -1.11   slack (VIOLATED)

The path is a chain of minimum-size full adders, each about 1.1 ns at the
slow corner. Synthesis had called the clock met by its own estimate, and
the flow repaired only slew, load and fanout before detailed placement. A
setup repair under ideal clocks was added to the resize stage, right after
the repair of the limits. It resized 14,894 cells and left the worst slack
positive.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - -1.11 ns
     - +0.32 ns
   * - Total negative slack
     - -28.77 ns
     - 0.00 ns
   * - Cell and macro area
     - 2,093,783 um2
     - 2,096,980 um2

A second driver (``buf_6``) ahead of each SRAM address driver was also
tried. It brought the worst address pin slew from 0.072 to 0.068 ns with
placement parasitics, for 68 more cells, and was taken out again. Both
figures are estimates, since the SRAMs have typical timing only.

Hold, the clock tree, routing and DRC were not run. The RTL of this run was
the working tree with every unit present, ahead of the file list of the
design description.
