Clock tree from the floorplan
=============================

This run replaced the one stock call that built both clock trees with a
tree laid out from the floorplan, and compared the two on the three-lane
layout. Both layouts were built from ``44b8db7`` on four threads, with
nothing changed but ``flow/cts.tcl`` (``9f0533f`` for the designed tree).
The tree figures are from ``make clock-report`` at ``4_1_cts`` and
``6_final``, the repair counts from the stages' logs, and the sign-off
figures from ``signoff run signoff/echo_canceller.toml --only
clocks,slack`` on each final layout.

The tree
--------

``clk`` enters at the south edge beside the PLL keep-out, 1,640 um over the
rows from the centre of its 6,673 registers. The stock call built one tree
from the pin with 12 to 14 levels and 4.9 ns of insertion at the slow corner. Each
``clkbuf_16`` stage costs 0.30 to 0.45 ns there, nearly all of it in the
cell (a tap with one load took 0.38 ns), so the insertion follows the
number of stages more than the length of wire.

The designed tree places a root buffer at the pin and one trunk buffer on
the way to the centre of the registers, on the shortest way over the rows,
with its buffers 800 um apart. Four tap buffers stand at the centre, one
for each region, so that every region shares the trunk. The regions are
found by query: each macro group (``HISTORY_MACROS``, ``SPECTRUM_MACROS``,
``WORK_MACROS``) with the three rows beside it, where the capture registers
of its read data stand, and the central band for the rest. A gate goes to
the region of its registers' centre.

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks on the tap
     - Registers
     - Delay cells
     - Mean arrival at the tree stage, slow (ns)
   * - band
     - 852
     - 6,481
     - 0
     - 3.686
   * - history row
     - 18
     - 62
     - 0
     - 3.789
   * - spectrum row
     - 6
     - 66
     - 2
     - 3.712
   * - work column
     - 6
     - 64
     - 1
     - 3.708

Each SRAM clock pin has a ``clkbuf_4`` of its own 5 um off the macro edge,
on its region's tap net, so that the tree balances the pin as one more sink
of that register tree rather than putting the SRAMs on an early tree of
their own. The trees are built with ``clock_tree_synthesis -clk_nets`` in
three steps: the tap nets, the 75 nets behind clk's gates, then the tap nets
again, which balances every gate against the tree behind it. Delay cells
(``clkdlybuf4s50_1`` down to ``clkbuf_2``) ahead of a tap then bring each
region to the mean arrival of all clk registers, within a third of
``CTS_MAX_SKEW``. The history row came 0.10 ns after the band by itself,
since the tree builder held its tree for hold into the band, and it is left
as it is.

``hclk`` gets a root buffer at its pin and its tree in the same three
steps, then delay cells at its root (two, 1.40 ns) up to clk's mean
arrival, because the shift mode drives both clocks in phase and checks hold
between them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Designed tree
   * - clk insertion, mean, slow / fast, ``4_1_cts``
     - 4.853 / 1.925 ns
     - 3.689 / 1.470 ns
   * - clk skew, slow / fast, ``4_1_cts``
     - 0.201 / 0.103 ns
     - 0.272 / 0.124 ns
   * - clk insertion, mean, slow / fast, ``6_final``
     - 5.086 / 2.019 ns
     - 3.911 / 1.554 ns
   * - clk skew, slow / fast, ``6_final``
     - 0.249 / 0.129 ns
     - 0.359 / 0.189 ns
   * - hclk insertion, mean, slow, ``4_1_cts`` / ``6_final``
     - 2.895 / 3.024 ns
     - 3.647 / 3.746 ns
   * - SRAM clock pins from the clk mean, slow, ``4_1_cts``
     - -0.094 to +0.038 ns
     - -0.003 to +0.117 ns
   * - SRAM clock pins from the clk mean, slow, ``6_final``
     - -0.138 to -0.049 ns
     - -0.104 to +0.126 ns
   * - setup WNS, func, slow, ``4_1_cts`` / ``6_final``
     - +0.378 / +0.481 ns
     - +0.318 / +0.623 ns
   * - hold WNS, func, fast, ``4_1_cts`` / ``6_final``
     - +0.075 / +0.035 ns
     - +0.096 / +0.089 ns
   * - hold WNS, shift, fast, ``4_1_cts`` (before the shift repair)
     - -0.735 ns
     - -0.019 ns
   * - hold buffers, ``4_1_cts``
     - 105
     - 87
   * - hold buffers, ``4_2_shift_hold``
     - 300
     - 97
   * - hold buffers, routed repair (``5_1``, ``5_3``, ``5_4``)
     - 79 (76, 3, 0)
     - 104 (61, 36, 7)
   * - hold buffers, total
     - 484
     - 288
   * - clock buffers and delay cells on the clock nets
     - 826
     - 767 (20 of them placed by the script)
   * - global route overflow, final DRC markers
     - 386 tracks, 0
     - 426 tracks, 0
   * - design area after the routed repair
     - 2,048,526 um2
     - 2,045,491 um2

The setup and hold slacks of each corner were read in one session per mode
and corner, with the constraints read after the tree, on placement
parasitics at ``4_1_cts`` and on the routes extracted with the kit's maximum
RC rules at ``6_final``.

Sign-off's figures on the two final layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Designed tree
   * - worst setup (func, ss)
     - +0.450 ns
     - +0.790 ns
   * - worst hold (all modes, ff)
     - +0.061 ns
     - +0.083 ns
   * - clk arrival, ss / ff
     - 4.899 / 1.787 ns
     - 3.122 / 1.144 ns
   * - hclk arrival, ss / ff
     - 2.898 / 1.043 ns
     - 3.139 / 1.157 ns
   * - clock skew
     - 0.255 ns
     - 0.537 ns
   * - port registers from the mean (bound 0.5 clk, 0.6 hclk)
     - 0.063 ns
     - 0.332 ns
   * - clock pin slew at typical (bound 150 ps)
     - 108.8 ps
     - 111.5 ps

The clk insertion fell by a quarter at both corners, and hclk now arrives
with clk in the shift mode. The 100 ends from ``u_regs`` into
``u_regs_sync``, which missed hold by up to 0.73 ns there at the fast corner
and took 300 buffers, now miss by at most 0.02 ns (37 ends) or stand under
the 0.1 ns margin (60 ends), and take 97. The AHB port
budgets still hold: their registers lie within 0.069 ns of hclk's mean at
the slow corner (0.064 ns at sign-off), and on the final routes the bus
inputs have +4.085 ns of setup and +0.131 ns of hold, against +4.135 and
+0.198 with the stock tree. Every clock pin stays under the SDC's 0.75 ns at
every corner. At the slow corner on the final routes the worst are 0.191 ns
at a register, 0.291 ns at a clock gate, 0.102 ns at an SRAM and 0.517 ns at
the input of a tree buffer.

How the design was reached
--------------------------

The first versions ran at four lanes, on the flow before the router's hold
repair padded only the ends under the margin, so their counts are not
comparable with the table. With the trunk's buffers 300 um apart and each
tap at its own region's centre, the band's registers arrived at 4.5 to
4.8 ns. The band's tap stood at its direct sinks' centre in the west, among
the lanes, and its latest register was twelve stages from the pin. The
800 um trunk and the taps at the centre took that to 3.95 ns. A strip of
one macro channel (60 um) beside each row took up to 997 registers of the
band into the history row; the three rows take only the capture registers,
since a path across a region's edge shares no more than the trunk.

The order of the builds was measured at three lanes. Built gated nets
first, then taps, the tree builder held a tree 0.65 ns later than it needed
to spare hold into the tap nets' registers, which had no tree yet; the band
then arrived at 4.26 ns and the flow added 332 hold buffers, against 3.76 ns
and 276 with the taps built first as well. The same order for hclk kept its
registers within 0.126 ns of each other, against 0.203. The first balance
delayed every region to the latest one; on the current main the history
row is late by itself, and balancing to the mean of all registers took the
flow's hold buffers from 340 to 288.

A ``-max_skew`` of 0.075 ns narrowed the band from 0.255 to 0.204 ns at four
lanes for 0.44 ns more insertion, and was dropped. Where hclk lands against
clk's mean moves the shift-mode count by tens of buffers: 0.06 ns after,
0.02 ns before and 0.10 ns after gave 276, 338 and 287 at three lanes. It is
left at the mean.

What is open
------------

The clk skew is larger than the stock tree's, 0.359 against 0.249 ns at the
slow corner on the final routes and 0.537 against 0.255 ns at sign-off,
where the work 0 capture register ``b_rdata[31]`` stands 0.332 ns ahead of
the mean (bound 0.5 ns). The last build of the band hangs each gate at the
depth that its gated tree needs, so pairs of registers behind different
gates share less of the tree than in the stock call. That was seen in the
hold paths below 0.15 ns at four lanes and is not mended.

The flow and sign-off disagree on where hclk stands against clk. On the
final routes the flow puts hclk's mean 0.11 ns ahead of clk's at the fast
corner, and sign-off puts it 0.01 ns after at ff (0.02 ns after at ss). The
flow times both corners on the kit's maximum RC rules, where sign-off times
ff on the minimum ones, and clk's tree carries far more wire to each stage
than hclk's delay cells do; that is the likely cause, and it was not tested
alone. The worst sign-off hold in the shift mode is on the clk to hclk
crossing ``read_result`` to ``read_data`` (+0.083 ns).

The clock gates' pins get slower edges than the registers' (0.291 ns at the
slow corner against 0.228 ns with the stock tree), because the tree builder
aims its slew at register pins. The work SRAMs' clock pins end 0.126 ns
after the mean at the slow corner. The placement guide still describes the
stock call. Only the slack and clocks checks of sign-off were run on these
layouts, and the per-corner slacks and pin slews come from a script outside
the repository.
