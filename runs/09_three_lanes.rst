Three lanes on a redesigned floorplan
=====================================

Run 07 signed off four lanes with 56,218 placed cells against the
specification's "about 38,000". Three lanes synthesize to 38,138 cells, the
count nearest 38,000, but the first LANES study (run 04) did not place them,
because the plan's arrangement with 60 um channels needs a core 1,996 um
wide and 45% gives 1,971.5 um. This run record covers the redesign of the
floorplan for three lanes, the account of the cells that the flow adds, and
the attempts that decided the arrangement. Every attempt ran the whole flow
to global route on eight threads, starting from commit ``4f2f0be``, with the
changes named in the table added one after the other; figures are the
flow's own, at the slow corner on the global routes, after the stage's
repair. The final column of the comparison below is the layout of the
release commit, with the clock tree of the clock tree run record and every
clock gate open in reset; its synthesis has 38,373 cells after the scan
swap.

Floorplan
---------

The 125.5 um of core width that the macro rows and the work column leave
is shared out by the wires that each channel carries (the floorplan guide,
section Channels). The first attempt kept the AHB ports along the whole
north edge east of spectrum 1, as in run 07. Its congestion map
(``make congestion-map``) showed the overflow in the pocket north of work 0
and at the mouth of the channel beside spectrum 1: the AHB wires ran west
through the pocket and met work 0's read data there. With the ports placed
above that channel only, and the pocket kept clear of logic, the overflow
fell from 1,220 to 254 tracks. The last hot gcells lay along the macros'
faces, where history's top edge stood 3.6 um into a gcell and work 0's
bottom edge 6.6 um. Setting each macro edge just inside a gcell line moved
the overflow off the faces and cut the congested gcell edges from 184 to
148; the remaining 282 tracks sat in the band's rows just below the north
channels.

.. list-table:: Attempts at global route (derated overflow, tracks)
   :header-rows: 1

   * - Attempt
     - Change
     - Cells at global route
     - Setup WNS (ns)
     - Overflow
   * - 1
     - channels from their wires, AHB ports along the north edge east of
       spectrum 1
     - 48,715
     - -0.71
     - 1,220 (530 gcell edges short of real tracks)
   * - 2
     - AHB ports above the channel beside spectrum 1, pocket north of
       work 0 kept clear
     - 48,715
     - +0.72
     - 254
   * - 3
     - 2, and placement without its own buffering
     - 47,522
     - +0.25
     - 367
   * - 4
     - 2, no rebuilding of logic in setup repair on the routes
     - 46,502
     - +0.83
     - 254
   * - 5
     - 4, no rebuilding of logic in any setup repair
     - 47,668
     - +0.18
     - 232
   * - 6
     - 4, ``scan_en`` held low in the functional constraints
     - 46,745
     - +0.76
     - 315
   * - 7
     - 6, met1's pin-access share taken only outside the channels
     - 46,745
     - +0.77
     - 1,083
   * - 8
     - 6, the pocket west of the keep-out opened to logic
     - not counted
     - +0.68
     - 401
   * - 9
     - 6, macro edges on the gcells
     - 46,340 (to the end)
     - +0.65
     - 282
   * - 10
     - 9, soft blockages 30 um and 60 um deep at the north channels' mouths
     - not counted
     - +0.57, +0.75
     - 1,061, 357
   * - 11
     - 9, channel beside spectrum 1 widened to 75 um (finding F2)
     - 47,741 (to the end)
     - +0.73
     - 291
   * - 12
     - 11, SRAM address drivers fixed beside their pins, hold repair of
       missing ends only, clock gates open in reset, clock tree from the
       floorplan
     - 46,680 (to the end)
     - +0.76
     - 426

Attempts 2 to 12 end with no gcell short of real tracks, and every one that
was routed in detail ended with no router violation. Attempts 4, 6 and 9
were kept; 3, 5, 7, 8 and 10 were dropped on their figures. Attempt 11
follows the review of the floorplan and costs 9 tracks. Across the last
attempts the overflow moves between 273 and 426 tracks with changes that do
not touch the floorplan, and it stays in the same place, the rows of the
band just below the two north channels, where the pilot link, the AHB ports
and work 0's read data turn into the band beside spectrum's capture
registers.

Three lanes against four
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes (run 07)
     - Three lanes (release layout)
   * - synthesized cells
     - 43,157
     - 38,373
   * - placed cells
     - 56,218
     - 46,680
   * - setup WNS at global route, slow corner
     - +0.39 ns
     - +0.76 ns
   * - global route overflow (derated)
     - 66 tracks
     - 426 tracks
   * - die
     - 2,064.00 x 1,376.00 um
     - 2,012.70 x 1,341.80 um

Three lanes were to be taken with zero overflow and placed timing
within about 5% of the period. Timing holds with margin, but no arrangement
reached zero overflow. Four lanes do not reach it either, and their
overflow is smaller because their die is 51 um wider for the same
channels. Three lanes were taken, because they come nearest the
specification's size, meet timing and route with no router violation; the
overflow is listed as open.

Cells that the flow adds
------------------------

``make cell-account`` lists every stage's cells and names each added cell
by the step that made it (from the names that each step gives), and it
follows every added buffer or inverter up to the driver of its tree.

.. list-table:: Cells added by cause, whole flow
   :header-rows: 1

   * - Cause
     - Run 07, four lanes
     - Release layout, three lanes
   * - setup buffering (placement and repair)
     - 10,588
     - 8,127
   * - setup restructuring (rebuilt cones)
     - 3,713
     - 1,730
   * - hold repair
     - 2,499
     - 288
   * - clock trees
     - 933
     - 767
   * - slew, load and fanout repair
     - 283
     - 352
   * - port buffers
     - 207
     - 211
   * - antenna repair (diodes and buffers)
     - 141
     - 66
   * - tie cells
     - 71
     - 72
   * - SRAM address drivers
     - 68
     - 68
   * - scan lockup latch
     - 1
     - 1
   * - removed by repair
     - -5,443
     - -3,375
   * - net added
     - 13,061
     - 8,307

The stages add the classes as follows on the release layout (from
``make cell-account``):

.. code-block:: text

   cause          3_1   3_2   4_1  4_2  5_1  5_2  5_3  5_4
   clock tree       0     0   767    0    0    0    0    0
   hold repair      0     0    87   97   61    0   36    7
   setup buffer  6885     0  1242    0    0    0    0    0
   restructuring    0   947   783    0    0    0    0    0
   slew, load       0   267     0    0   68    0   16    1
   antenna          0     0     0    0   41   25    0    0

The three causes that the records pointed at were measured:

* Hold repair on the routes padded ends that already met the margin: on
  the extracted routes 3 ends missed the 0.1 ns margin, at +0.09 ns, and
  the router's repair added 1,010 hold buffers. Padding only the ends that
  miss it added 7, at the same worst hold. The shift-mode hold buffers on
  the hclk to clk paths fell from 403 to 97 once the clock tree delayed
  hclk to clk's mean arrival (the clock tree run record).
* The 20% slew margin with maximum-RC extraction is not a large class: all
  slew, load and fanout repair adds 342 cells.
* The fan-out of history samples and coefficients to the lanes takes 63
  buffers on the history read registers and 86 on the lanes' sample
  registers. The lanes' own coefficient registers, which feed each lane's
  multiplier, take 361. A register copy near each lane would not remove
  these, so the RTL was left as it is.

The largest class is setup buffering, 8,250 cells, most of it on nets with
one or two buffers each (4,070 trees in the first three-lane run): long
wires across the 1,470 um band at 67% density. Placement without its own
buffering (attempt 3) needed as many cells from the later repairs and lost
0.47 ns. Rebuilding logic cones on the routes added 3,404 cells for less
slack than sizing and buffering alone, and is now off there. ``scan_en``
was timed at the functional clock in the flow and buffered for it; it is now
held low there, as in sign-off's functional mode, and its tree is 571
cells.

The SRAM address pin that read 0.285 ns of slew in run 07 (work 0's
``addr1[0]``) was driven through a hold buffer that the routed repair had
put between its driver and the pin. The driver's net is now kept from
repair, and the drivers are fixed on the free site nearest their place,
since legalization had spread those of the narrow north channel up to
96 um from their pins and the floorplan check failed on them.

Not checked here: the overflow per layer of the release layout, and whether
a register copy near each lane would shorten the lanes' setup buffering.
