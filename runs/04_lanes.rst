Choice of LANES
===============

The first synthesis of the whole RTL was repeated with three, four and five
lanes and taken through detailed placement, each in a clean clone of commit
``3298f25`` with only ``LANES`` changed in the package. The placed count
leaves out tap cells and the six macros, as the placement figure of
sign-off does.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Synthesized area (um2, with macros)
     - Placed cells
     - Outcome
   * - 3
     - 38,771
     - 1,917,519
     - not placed
     - the floorplan stopped: the core from 45% is too narrow
   * - 4
     - 42,967
     - 1,968,723
     - 53,327
     - placed, setup +0.449 ns at the slow corner
   * - 5
     - 47,570
     - 2,023,602
     - 58,693
     - placed

Three lanes come nearest 38,000 cells, but at 45% starting utilization they
give a core of about 1,976 x 1,303 um. The planned arrangement needs a core
at least 1,996 um wide (two 512x32 macros of 683 um, two 60 um channels, the
480 um work column and 30 um of rows east of it). The other arrangements
tried do not fit either. The work banks in the central band need a band of
397 + 2 x 60 = 517 um, and the band is 470 um. A north row of both spectrum
SRAMs and one work SRAM needs 1,991 um with rows beside the work SRAM. Four
lanes are therefore chosen, which is also the plan's own sizing. The design
review table records the conflict.

The placed count lies about 10,000 cells above the synthesized one. Almost
all of it is buffering that timing-driven global placement adds for slew,
load and fanout (its log reports 11.2% more area). That is the first place
to look for the cells between 38,000 and the placed count.
