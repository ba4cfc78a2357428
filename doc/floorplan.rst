Floorplan and placement
=======================

The block is laid out flat as ``echo_canceller`` on sky130hd. Six SRAMs take
three quarters of the core, so the floorplan is built around them: two
512x32 history SRAMs along the south edge, two 512x32 spectrum SRAMs along
the north edge, and the two 256x32 work banks in a column at the east end.
The logic sits in the central band between the rows and in the channels
between the macros. The PLL keep-out takes the southeast corner of the die.

This guide tells you how the outline is sized, where each macro and pin
goes and why, and what the flow does up to detailed placement.

Outline
-------

The die is a 3:2 rectangle and the core sits inside it with a margin of
20 um on every side. The core holds the standard cells at a starting
utilization of 45%, beside the macros and the part of the keep-out that
lies inside the core:

.. math::

   A_{core} = \frac{A_{cells}}{0.45} + A_{macros} + (300 - 20)^2

:math:`A_{cells}` is the synthesized cell area with every flop counted at
the area of its scan twin, since the flops are swapped for scan flops right
after the floorplan. :math:`A_{macros}` is 1,519,579 um\ :sup:`2` (four
683.1 x 416.54 um and two 479.78 x 397.5 um SRAMs). With a core of width
:math:`W` and height :math:`H`, the 3:2 die gives

.. math::

   W + 40 = 1.5\,(H + 40), \qquad W H = A_{core},

so :math:`1.5 H^2 + 20 H - A_{core} = 0`. The floorplan script solves this
for the netlist that it reads, rounds the die height up to 0.1 um and makes
the width exactly 1.5 times the height. The rows then fill the core on the
site grid, which leaves margins of 20.0 to 22.6 um.

The first synthesis of the full RTL gave 500,564 um\ :sup:`2` of cells with
scan flops, so the core is 2,710,343 um\ :sup:`2` and the die
2,066.4 x 1,377.6 um. The floorplan check recomputes the utilization from
the synthesized netlist and the placed core and reads 45.17%.

The arrangement needs a core of at least

.. math::

   2 \times 683.1 + 2 \times 60 + 479.78 + 30 = 1{,}996\ \mathrm{um}

in width: two macros of the south and north rows, the channel between them,
the channel to the east column, the work bank and the rows east of it. At
45% that width comes from about 0.48 mm\ :sup:`2` of cells. If a later
synthesis gives less, the floorplan stops with an error, and you must choose
another arrangement (for example the work banks at the east end of the
central band) before the design is placed.

Macros
------

Each macro is found by the name pattern of its group (``HISTORY_MACROS``,
``SPECTRUM_MACROS``, ``WORK_MACROS`` in ``flow/settings.mk``), sorted by
name, and placed on the site and row grid with the faces that carry used
pins towards the logic. In R0 the read/write port uses the bottom face and
the lower left face, and the read-only port the top face, the upper right
face and a few address pins at the right end of the bottom face.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Faces in use after orientation
   * - history 0
     - south row, west, flush with the core corner
     - R180
     - north (data), east (address)
   * - history 1
     - south row, 60 um east of history 0
     - MX
     - north (data), west (address)
   * - spectrum 0
     - north row, west, flush with the core corner
     - MY
     - south (data), east (address)
   * - spectrum 1
     - north row, 60 um east of spectrum 0
     - R0
     - south (data), west (address)
   * - work 0
     - east column, 60 um above work 1
     - R0
     - all four, read/write data south
   * - work 1
     - east column, 60 um above the keep-out
     - MX
     - all four, read/write data north

The east column stands 30 um inside the east edge of the core, so that the
work banks have rows on all four sides. Both read/write faces, 64 data pins
each, face the channel between the banks, and the read-only data leaves
work 0 to the north and work 1 to the south. The plan had the banks the
other way round (work 0 in MX, work 1 in R0), which sends twice as many
data wires round the column; see finding I3 of the design review. With the first synthesis the
central band is 502 um high and the channel between the centre macros and
the east column is 89 um wide. Every used macro pin lies within 3.2 um of a
row.

Channels
--------

Soft placement blockages keep logic out of the channels beside the macros
(between the two history SRAMs, between the two spectrum SRAMs, and between
the centre SRAMs and the east column, down to the die's south edge), out of
the three strips round the work column, and out of the pocket west of the
keep-out, which is reached only through the channel east of history 1.
These channels carry the wires between the central band and the macros' pins
and the north and south pins. Fixed cells, such as the capture registers and
the SRAM address drivers, and the cells that repair and the clock tree add
later may still stand in them.

Keep-out
--------

The 300 x 300 um square at the southeast corner of the die is reserved for
the chip's PLL. The floorplan puts a hard placement blockage over it, puts
routing obstructions on met1 to met3 over it and cuts the rows that reach
into it. Only the met4 and met5 grid may cross it.

Pins
----

Pins are placed on met3 (west and east edges) and met2 (north and south
edges), in these stretches of the edges:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
   * - ``rx_*``, ``tx_*``
     - west
     - the central band
   * - ``res_*``
     - east
     - between the keep-out and work 1
   * - ``pil_*``
     - north
     - the channel between spectrum 0 and spectrum 1
   * - ``hclk`` and the AHB-Lite ports
     - north
     - from spectrum 1 to the east corner
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - south
     - between history 1 and the keep-out, where the PLL is, with ``clk``
       10 um west of the keep-out

Power grid
----------

The grid joins every cell's ``VPWR`` and ``VPB`` pins to ``vccd1``, and its
``VGND`` and ``VNB`` pins to ``vssd1``. It has met1 rails of 0.48 um on
every row, met4 stripes of 1.6 um at a pitch of 27.14 um and met5 straps of
1.6 um at a pitch of 27.2 um, with the block's supply pins on met5. The
met5 straps cross every SRAM and are joined to its met4 supply bars. Signals
route on met1 to met4 only.

Scan
----

After the power grid, every flop is swapped for its scan twin under the
same name, with its scan enable on ``scan_en``. The synthesis therefore
uses only flops that have a plain scan twin. After a first global placement
the flops are stitched by location into eight chains:

* A flop whose output feeds only the data pin of another flop is kept just
  ahead of that flop, so that no chain ends on a synchronizer's first stage.
* The runs of flops are ordered along a snake over 100 um bands of the die,
  the ``hclk`` flops first, and cut into eight chains of equal length.
* Where a chain passes from ``hclk`` to ``clk`` flops, a ``dlxtn`` lockup
  latch on the low phase of ``hclk`` sits between them. There is one such
  place.

The first stitched design has chains of 1,022 to 1,026 flops.

SRAM capture registers
----------------------

The sky130 SRAMs give read data after the falling edge, so a read has half
a period, 6.1 ns, to reach its capture register, and each read data pin
allows only 27.6 fF. Before the first global placement, every capture
register is placed in one of the three rows beside its read data pin and
fixed there, the bits of a port taking the rows in turn. Nothing else stands
between a read data pin and its register. With the first synthesis all 176
capture registers lie within 17.2 um of their pins.

SRAM address drivers
--------------------

The SRAMs' Liberty limits the slew on address and mask pins to 0.04 ns,
which no kit cell meets at the slow corner. After global placement, every
address pin whose net is not constant gets its own ``buf_16`` placed beside
the pin and kept from resizing, 68 in all. The write masks are tied. The
flow reads a copy of the SRAM Liberty without the 0.04 ns limit, so that
repair does not stop on it, and the pins are held to the SDC's limit of
0.75 ns at sign-off. With placement parasitics the worst address pin slew
is 0.07 ns at the slow corner (an estimate, since the SRAMs have typical
timing only).

Flow
----

Each stage is one script in ``flow/`` and writes its checkpoint to
``build/echo_canceller/results``. A stage is redone only when the content of
one of its inputs changes. Tool commands are in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checkpoint
   * - ``make synth``
     - synthesis (``tools/synth.tcl``)
     - ``1_synth.v``
   * - ``make floorplan``
     - ``floorplan.tcl``, ``pdn.tcl``, ``scan_swap.tcl``
     - ``2_1_floorplan``, ``2_2_pdn``, ``2_3_scan``
   * - ``make place``
     - ``global_place.tcl``
     - ``3_1_global`` (with DEF and netlist)
   * - ``make detail``
     - ``resize.tcl``, ``detail_place.tcl``
     - ``3_2_resize``, ``3_3_detail`` (with DEF and netlist)
   * - ``make cts``
     - ``cts.tcl``, ``shift_hold.tcl``
     - ``4_1_cts`` (with DEF and netlist), ``4_2_shift_hold``
   * - ``make groute``, ``make route``
     - ``global_route.tcl``, ``detail_route.tcl``
     - ``5_1_groute``, ``5_2_route``
   * - ``make eco``
     - ``eco.tcl``, once in each mode
     - ``5_3_eco_func``, ``5_4_eco_shift``
   * - ``make finish``
     - ``finish.tcl``, ``scripts/merge_gds.py``
     - ``6_final`` (database, DEF, netlists and GDS)
   * - ``make synth-ihp``
     - synthesis of the IHP SG13G2 reference
     - ``ihp/1_synth.v``

The layout reads the functional constraints with ``TEST_PINS_FREE`` set, so
that ``scan_en`` is left free and the scan paths are timed and repaired at
the functional clocks. ``test_mode`` stays low there, because its reset
bypass would time the reset ports into every flop. Slew, load and fanout are
repaired with ``test_mode`` free and with 20% of each limit in hand. The
resize stage gives each tied pin its own tie cell and each port a buffer,
then repairs the limits and setup under ideal clocks.

The clock tree is built at the slow corner with ``clkbuf_4`` to
``clkbuf_16``, at most 20 sinks a leaf and a skew limit of 0.15 ns. The
constraints are then read again with ``clock_tree_built`` set, so that the
port budgets count from the tree's mean arrival, and setup and hold are
repaired at both corners. The shift mode clocks ``clk`` and ``hclk`` in
phase, where the functional mode has them asynchronous, so hold is repaired
once more in the shift mode. ``make clock-report`` gives skew, insertion
delay, the SRAM clock pins and the port registers against the mean, and the
utilization, per corner.

Global routing keeps 45% of met1 and 15% of met2 for pin access (met2 only
outside the channels), 10% of met3 and none of met4, repairs timing on the
global routes and adds antenna diodes with a 30% margin. After detailed
routing, the design is extracted with the kit's maximum RC rules and
repaired in the functional mode (limits, setup, hold) and then in the shift
mode (hold, limits). Each repair routes the changed nets again and repairs
antennas. Fill cells then fill the rows, and the GDS is merged from the
kit's cell and SRAM layouts.

``make layout-checks`` builds everything and runs the project's checks of
the layout. ``make ci`` runs what CI runs: the sign-off checks of the
sources (lock, design, bench, mutants, coverage), the bench in the
four-state simulator and ``make layout-checks``. ``make signoff`` runs these
and then every check of the sign-off command.

``make tech-map`` pairs every SRAM and clock gate instance of the IHP
reference netlist with the instance of the same name in the sky130 netlist
and fails on any instance left unpaired in either. ``make sram-slew``
reports the slew at every driven SRAM address pin of a stage
(``SLEW_STAGE``, with ``SLEW_SPEF`` for extracted parasitics).

Floorplan check
---------------

``make check-floorplan`` reads the placed DEF and the synthesized netlist
and holds them to the targets of the specification. It fails on any of
these:

* die width over height off 1.5 by more than 0.1%, or a core margin under
  20 um
* starting utilization off 45% by more than one point
* a keep-out without its hard blockage or its met1 to met3 obstructions,
  with rows or with cells
* a macro in another orientation than the table above, outside the core,
  not fixed, closer than 60 um to another macro, or with less than 30 um of
  rows east of the work column
* a used macro pin more than 50 um from the nearest row, a used address
  pin without its own driver within 50 um, or a read data pin whose first
  cell is not a flop within 100 um
* a port off its edge or in the keep-out, or ``clk`` more than 50 um west
  of the keep-out
* signal layers other than met1 to met4
* a chain that is broken, changes clock without a lockup latch or ends on a
  flop that feeds one flop alone, a scan flop in no chain, or chain lengths
  that differ by more than 10%

It writes every used macro pin with its face and its distance to the
nearest row to ``reports/check_floorplan.txt``.
