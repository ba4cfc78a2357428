Setup buffering: where it comes from and what removing it costs
=================================================================

Release 1.1 places 47,234 cells for a netlist of 38,373, against the
specification's "about 38,000" and a goal of at most 42,000, and its global
route ends 547 tracks over the derated capacity. This record reads where the
added cells come from, tries six changes of the flow at global route, and
times the best one at sign-off (run 16). None met the count and the
overflow goals while keeping the slack floor of +0.40 ns and release 1.1's
hold, so the flow is unchanged and the two goals are listed as open.

Which buffers timing needs
--------------------------

On the release 1.1 layout the cell account gives 8,088 setup buffers
(``rebuffer`` cells: 6,877 made by the timing-driven global placement, 1,211
by the repair behind the clock tree) and 2,448 cells of rebuilt cones, which
replaced 1,578 cells of the netlist. The 6,554 buffers left in the final
layout form 4,065 trees, 3,135 of them a single cell. Each tree's slack
without it was read in scratch sessions: the trees were removed in 16
groups, parasitics estimated from the placement, and each tree's source
moved by its own offset between that estimate and the sign-off command's
extraction (median 0.17 ns). Of the 4,045 timed trees:

.. list-table::
   :header-rows: 1

   * - Slack at the source without the tree
     - Trees
     - Cells
   * - over 1 ns
     - 3,351
     - 4,405
   * - over 0.5 ns
     - 3,731
     - 5,097
   * - over 0 ns
     - 3,913
     - 5,446
   * - 0 ns or less
     - 132
     - 553

The 132 trees that timing needs are mostly the large fan-outs of resets and
enables and nets over 1,000 um. Removing every tree at once gives -2.85 to
-43.9 ns, because those fan-outs then load every path behind them.

Why the placer buffered them
----------------------------

* The timing-driven incremental placement keeps its own repair. Its first
  pass runs at an overflow of 0.31, on places that are still rough (the
  weighted wire length jumps by 77% in the first 20 iterations), and adds
  28,067 um2 (+6.5%) of cells; the second adds 2,900 um2. That is 6,877 of
  the 8,088 buffers.
* The repair behind the clock tree, with no end failing (+0.249 ns against
  a margin of 0.1 ns and the repair's own allowance of 1 to 1.5% of the
  period for wires to come), removed 1,243 buffers, added 1,211, resized
  1,507 cells and rebuilt 591 cones.
* Not causes: the setup margin (a recovery with margin 0 saved 64 cells
  and lost 0.10 ns), the slew and load margins (361 cells on the release
  layout), the maximum-RC wire model (the placement estimate reads 0.17 ns
  above sign-off, not below) and a wire-length limit (none is set).
* Real long wires: 195 trees (956 cells) span over 600 um, while 2,142
  trees have every load within 100 um.

Recovery on the tree stage's database (remove the trees whose paths keep
over 0.5 ns, then repair with the real tree) put 3,350 buffers back and
ended at 45,162 cells, and power recovery after it resized 2,519 cells,
removed none and lost 0.20 ns. Neither was carried further.

Attempts at global route
------------------------

Every attempt ran the whole flow from synthesis on the release 1.1 commit,
judged at the end of global route (placement estimate of slack after the
global route's repair). Release 1.1 is the first row.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Cells at global route
     - Slack (ns)
     - Overflow (tracks)
   * - release 1.1
     - none
     - 47,134
     - +0.44
     - 547
   * - A
     - placement keeps none of its repair (``-keep_resize_below_overflow 0``)
     - 45,196
     - +0.76
     - 1,024
   * - B
     - A, and area priced higher against period in every repair
     - 44,009
     - +0.27
     - 1,130
   * - C
     - A, and the repair behind the tree changes only cells of failing
       paths
     - 44,958
     - +0.65
     - 1,329
   * - D
     - C, and an incremental placement after the first repair to spread
       its buffers
     - 44,118
     - +0.46
     - 477
   * - E
     - D, and the first repair too changes only cells of failing paths
     - 45,202
     - +0.26
     - 585
   * - F
     - release 1.1's placement, and every setup repair ahead of the routes
       changes only cells of failing paths
     - 47,170
     - +0.22
     - 664

A showed where the cells go without the placer's buffers: the first repair
met 2,188 slew and 349 load violations with 2,530 buffers, and the repair
behind the tree took out 835 buffers and put in 2,607 for ten ends short of
its own target by about 0.1 ns. Its overflow doubled, on met1 (389 against
188 tracks) and met3 (221 against 106), because the repair's buffers were
legalized where they stood in a band that was already full. C stopped the
churn behind the tree, but the global route's repair then added 1,650
buffers. D spread the first repair's buffers with an incremental placement
and was the only attempt with less overflow than release 1.1. B and E saved
cells by leaving the first repair short, and lost the slack at global
route. F kept the placer's buffers and stopped the repairs from
sizing cells on paths that met: it saved 14,110 um2 of cell area at global
route (498,831 against 512,941 um2) but no cells, and lost the slack.

Attempt D at sign-off
---------------------

Attempt D was run to the final layout on eight threads (it repeated the
four-thread figures exactly) and timed by ``signoff run --only
corners,parasitics,slack,clocks,electrical,power,placement`` (run 16, all
seven passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 15)
     - Attempt D (run 16)
   * - Placed cells (without fill, taps and decap)
     - 47,234
     - 44,373
   * - Cell area
     - 513,337 um2
     - 514,829 um2
   * - Setup, func, slow / typical / fast
     - +0.434 / +3.650 / +4.201 ns
     - +0.317 / +3.636 / +4.182 ns
   * - Hold, func, slow / typical / fast
     - +0.341 / +0.158 / +0.068 ns
     - +0.356 / +0.058 / +0.002 ns
   * - Setup, shift, slow
     - +21.71 ns
     - +22.45 ns
   * - Power at the workload
     - 64.93 mW (22.4 mW without the SRAMs)
     - 65.54 mW (23.0 mW without the SRAMs)
   * - clk mean insertion (slow), register skew
     - 3.606 ns, 0.348 ns
     - 4.270 ns, 0.302 ns
   * - Global route over derated capacity, met1 / met2 / met3
     - 547 (188 / 244 / 106 before its repair)
     - 477 (at the end of its repair)

The worst setup path of D is ``u_update.in_m_i[2]`` to
``u_update.prod_ii[31]`` at +0.317 ns, below the floor of +0.40 ns, and the
worst hold at the fast corner is +0.002 ns into work 1's ``din0[13]``, below
release 1.1's +0.068 ns. D also has more cell area and power than release
1.1: with fewer buffers, the repairs sized 9,072 cells up before the tree and
4,309 on the global routes. Its 2,861 fewer cells are therefore no recovery
of area or power, and it was not taken.

What holds the count and the overflow
-------------------------------------

In attempt D the cells above the netlist are 3,257 of slew, load and fanout
repair (2,524 of them in the first repair, on nets that break the 0.6 ns
that the 20% slew margin leaves of the 0.75 ns limit), 1,714 cells of
rebuilt cones against 850 removed, 816 of the clock tree, 545 of hold
repair, 223 port buffers, 137 antenna cells, 94 ties and 68 SRAM address
drivers. The clock tree, hold repair, port buffers, antenna cells, ties,
SRAM drivers and the lockup latch add 1,884 cells; with the 3,257 of slew,
load and fanout repair the layout comes to 43,515 before any setup repair.
A flow that keeps the slew margin and repairs every limit therefore cannot
reach 42,000 on this netlist. On release 1.1 the overflow lies on met1 to
met3 in the band rows under the two north channels (finding F1 of the design
review). The attempts' per-layer totals put it on met1 to met3 as well,
with the tightest gcell of each in the west of the band; their maps were not
read. D's spreading moved it from 547 to 477 tracks, and no attempt came
near zero.

``make size-goals`` checks both goals on the final layout (the placed count
from the cell list, the overflow from the global route's repair report) and
failed on release 1.1 with 47,234 cells and 547 tracks, and on attempt D with
44,373 and 477. It is listed in ``signoff/pending`` with release 1.1's
figures, and the layout checks count it as open.

Not checked here: a combination of D with a higher setup margin on the
routes to win back the slack floor, slack through each tree alone rather
than by groups, and sign-off power of the scratch recoveries.
