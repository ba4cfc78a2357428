Floorplan and placement
=======================

The block is laid out flat as ``echo_canceller`` on sky130hd. Six SRAMs take
59% of the core, so the floorplan is built around them: two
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

The three-lane synthesis gives 435,119 um\ :sup:`2` of cells with scan
flops, so the core is 2,564,909 um\ :sup:`2` and the die
2,011.5 x 1,341.0 um (2,697,422 um\ :sup:`2`).

The macro rows and the work column leave 125.5 um of the core's width for
every channel that runs north and south: two 683.1 um SRAMs of a row and the
479.78 um work bank take 1,846.0 um of 1,971.5 um. The channels therefore
get the widths that their wires need, derived below, and no more.

Macros
------

Each macro is found by the name pattern of its group (``HISTORY_MACROS``,
``SPECTRUM_MACROS``, ``WORK_MACROS`` in ``flow/settings.mk``), sorted by
name, and placed on the site grid in x and the met3 track grid in y with the
faces that carry used pins towards the logic. In R0 the read/write port uses
the bottom face and the lower part of the left face, and the read-only port
the top face, the lower part of the right face (68 to 97 um above the bottom
edge, with only ``csb1`` near the top) and a few address pins at the right
end of the bottom face.

.. list-table:: Used pins
   :header-rows: 1

   * - Macros
     - Read/write port
     - Read-only port
   * - history, spectrum
     - address, ``csb0``, ``web0``, ``clk0``, ``din0`` and ``dout0`` (32
       each); ``wmask0`` tied
     - unused, tied
   * - work 0, 1
     - address, ``csb0``, ``web0``, ``clk0``, ``din0`` (32); ``wmask0``
       tied, ``dout0`` unused
     - address, ``csb1``, ``clk1``, ``dout1`` (32)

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
     - south row, one south channel east of history 0
     - MX
     - north (data), west (address)
   * - spectrum 0
     - north row, west, flush with the core corner
     - MY
     - south (data), east (address)
   * - spectrum 1
     - north row, one north channel east of spectrum 0
     - R0
     - south (data), west (address)
   * - work 0
     - east column, one channel of 60 um or more above work 1
     - R0
     - all four, read/write data south
   * - work 1
     - east column, 60 um or more above the keep-out
     - MX
     - all four, read/write data north

The east column stands 14 um or more inside the east edge of the core, so
that the work banks have rows on all four sides. Both read/write faces, 32
write data pins each in use, face the channel between the banks, and the
read-only data leaves work 0 to the north and work 1 to the south. The plan
had the banks the other way round (work 0 in MX, work 1 in R0). Either way
32 data wires of each bank go round the column; the turn was kept because
it lowered the overflow in the four-lane layout (findings I3 and F3 of the
design review).

Each macro edge that carries used pins is moved, by whole sites in x and
met3 tracks in y, until it covers at most about 0.8 um
(``MACRO_GCELL_OVERLAP``) of the global route's gcell (6.9 um, 15 met2
tracks) that holds its pins. The router counts a gcell that a macro partly
covers as short of tracks, and the pins lie in that gcell. A work bank has
pins on all four faces, so in both x and y its low edge is placed where the
two part gcells keep the same free share: each face then covers 1.84 um
(479.78 um is 69 gcells and 3.68 um) and 2.1 um (397.5 um is 57 gcells and
4.2 um) of its gcell. The first
three-lane layouts had history's top edge 3.6 um into a gcell and work 0's
bottom edge 6.6 um, and the gcells along them were among the most
overflowed. With the first three-lane synthesis the central band is
453.6 um high.

Channels
--------

Every channel is sized from the wires that run along it. Wires that run
north and south use met2 (0.46 um pitch) and met4 (0.92 um pitch, less the
grid's stripes, about 7%), which give 3.2 tracks per micron. A channel's
through wires may take 60% of them, 1.9 wires per micron, and the rest is
left to the cells in the channel and their pins. A channel that holds SRAM
address drivers is also at least as wide as their rows: a ``buf_16``
(7.4 um) stands 5 um off each face with pins.

.. list-table::
   :header-rows: 1

   * - Channel
     - Wires along it
     - Count
     - Width needed
     - Width set (first three-lane synthesis)
   * - south, between history 0 and 1
     - address, control and clock pins of both read/write ports
     - 20
     - 10.5 um by wires, 24.7 um by drivers
     - ``SOUTH_CHANNEL`` 28 um (32.7 um placed)
   * - north, between spectrum 0 and 1
     - the same 20 pins of spectrum, and the 45 pilot link ports
     - 65
     - 34.2 um
     - ``NORTH_CHANNEL`` 36 um (39.6 um placed)
   * - east, beside spectrum 1
     - 88 AHB ports, work 0's read data and read address (33) from the
       north pocket, work 0's west face (9)
     - 130
     - 68.4 um
     - the rest, 68.1 um
   * - east, beside history 1
     - work 1's read data and read address (33) from the south strip, its
       west face (9), the 20 clock, reset and scan ports, the 25 residual
       ports
     - 87
     - 45.8 um
     - the rest, 75.0 um
   * - east strip, east of the work column
     - the read address faces of both banks (8) with their drivers
     - 8
     - 12.4 um by drivers
     - ``WORK_EAST_ROWS`` 14 um
   * - between the work banks (east and west)
     - the read/write faces of both banks (76 wires to the band, on met1
       and met3 at 1.8 wires per micron)
     - 76
     - 43 um, with the fixed cells beside the pins
     - ``WORK_CHANNEL`` 60 um (64.9 um placed)

The north row carries about 200 wires across 125.5 um of channels, 1.6 per
micron on average, while the south row carries about 110. The AHB ports
therefore enter only above the east channel beside spectrum 1, where they
drop straight into the band. Placed along the whole north edge east of
spectrum 1, as in the four-lane layout, their wires ran west through the
pocket north of work 0 and met work 0's read data at the channel's mouth,
and global routing overflowed by 1,220 tracks; with the ports moved and
the pocket kept clear, 254.

Soft placement blockages keep logic out of all these channels, out of the
strips round the work column, out of the pocket north of work 0, and out of
the pocket west of the keep-out, which is reached only through the channel
east of history 1. Fixed cells, such as the capture registers and the SRAM
address drivers, and the cells that repair and the clock tree add later may
still stand in them.

Keep-out
--------

The 300 x 300 um square at the southeast corner of the die is reserved for
the chip's PLL. The floorplan puts a hard placement blockage over it, puts
routing obstructions on met1 to met3 over it and cuts the rows that reach
into it. Only the met4 and met5 grid may cross it.

Pins
----

Pins are placed on met3 (west and east edges) and met2 (north and south
edges), on every track where a group needs it, in these stretches of the
edges:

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
     - above the east channel, between spectrum 1 and the work column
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

Spare-cell field
----------------

Release 1.3 carries a field of spare cells, so that the next late change
can be made in metal only. Such a change keeps the base layers, with the
same cells in the same places, and every cell that it needs must already
stand in the layout within reach of the registers that it changes. The
field is a square lattice of groups over the logic, and each group holds
29 cells and a tie cell (``SPARE_GROUP``):

.. list-table:: Cells of a group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sdfrtp_1``
     - 2
     - resettable scan flop, for a status or control register
   * - ``sdfxtp_1``
     - 1
     - plain scan flop
   * - ``inv_2``, ``nand2_2``, ``a21o_2``
     - 2 each
     - output gate, strong enough to drive the wire to a register
   * - ``and2_2``, ``or2_2``, ``mux2_2``, ``buf_2``
     - 1 each
     - output gate, and ``buf_2`` also a repeater on a long wire
   * - ``nor2_1``
     - 2
     - inner gate of a cone
   * - ``a21oi_1``, ``a211oi_1``, ``a31oi_1``, ``and2b_1``, ``and3_1``,
       ``and3b_1``, ``nor2b_1``, ``nor3b_1``, ``nor4_1``, ``o21ai_1``,
       ``o21bai_1``, ``o22ai_1``, ``or4_1``, ``xor2_1``
     - 1 each
     - inner gate of a cone
   * - ``conb_1``
     - 1
     - tie of every input in the group

The mix comes from ECO 1 and from the places where late changes fall. Made
in metal only, ECO 1 would have taken seven resettable and two plain scan
flops and 43 gates. The gates are the 27 cells of the count's next state
(six ``nand2``, six ``nor2``, four ``inv``, two ``and3``, two ``a31oi`` and
one each of ``a211oi``, ``a21oi``, ``nor2b``, ``o21ai``, ``o21bai``,
``o22ai`` and ``xor2``), seven ``a21o`` for the ``STATUS`` bits, the
``or4`` clamp, an ``and3b``, an ``and2`` and an ``or2``, and for ``INFO``
the decode (``nor4``, ``nor3b``, ``and3b``) and the ``and2b`` and ``or2``
in front of the ``hrdata`` buffers. Late changes fall mostly in the status
and control registers, the residual stage, the pilot intake and the update
control. A change of a register field takes a flop, a mux or AND-OR into
its data and a few gates of decode.

Reach
~~~~~

A spare gate that goes into a register's path adds the wire from the spare
to the register, which the same gate beside the register would not have.
The release holds every functional path to a setup slack of +0.40 ns or
more at the slow corner (its setup target), so a path at that floor still
meets setup if the spare adds no more than 0.40 ns. The reach of an output
type is the Manhattan distance at which it adds that much. The gate is
taken with an input slew of 0.2 ns, driving a wire of that length into a
flop's data pin (``sdfrtp_1`` D), with the flow's signal wire values (0.893
ohm/um and 0.1724 fF/um). The added delay is the gate's extra delay into
the wire's load plus the wire's own delay. The wire from the path's
driver into the spare is not counted, and only the 20% allowance below
stands for it. ``make spare-field`` gives the
figures below and fails if ``SPARE_REACH`` or ``SPARE_PITCH`` exceeds what
they allow.

.. list-table:: Reach of the output types at the slow corner
   :header-rows: 1

   * - Type
     - Reach (um)
     - Slew at the reach (ns)
   * - ``inv_2``
     - 438
     - 0.558
   * - ``nand2_2``
     - 400
     - 0.585
   * - ``a21o_2``
     - 570
     - 0.768
   * - ``and2_2``
     - 544
     - 0.769
   * - ``or2_2``
     - 461
     - 0.649
   * - ``mux2_2``
     - 515
     - 0.736
   * - ``buf_2``
     - 489
     - 0.660

The least reach is 400 um, of ``nand2_2``. With 20% of it kept for
legalisation and routing detours, the field's reach is 320 um
(``SPARE_REACH``).

At the faster speed grade (``clk`` at 9.722 ns) the layout holds every path
to the flow's setup margin of 0.35 ns, not to the block's floor of
0.40 ns, so a spare may add no more than 0.35 ns there. ``make
spare-field-grade`` derives a reach of 281 um (``nand2_2`` at 351 um) and a
pitch of 140 um at that floor, and runs the floorplan check at 281 um. The
field is release 1.4's, and on release 1.5's layout 18 registers of the
transform, at the east end of the band, have no group within 281 um (the
farthest at 302 um). An ECO at the faster grade takes its spares within
281 um, or times the detour against the path's own slack.

Note that at its own reach each type gives a slew of 0.56 to 0.77 ns at
the register, against the design's maximum transition of 0.75 ns. A spare
at the full reach can therefore need its drive-2 output type to drive the
wire to the register, or the group's ``buf_2`` as a repeater. The drive-1
gates are meant for the short wires inside a cone.

Pitch and count
~~~~~~~~~~~~~~~

A change often takes more cells of one type than a group holds. ECO 1 took
seven ``a21o`` and seven ``sdfrtp``, which at two a group come from four
groups, all within the reach of their registers. At the edge of the logic
only half of the Manhattan disc of radius :math:`r` round a register lies
in the core, an area of :math:`r^2`, and a square lattice at pitch
:math:`p` puts :math:`r^2 / p^2` groups in it. Four groups therefore need

.. math::

   p \le \frac{r}{2} = 160\ \mu m,

which is ``SPARE_PITCH``. The free core, the core less the macros and the
part of the keep-out inside it, is about 967,000 um\ :sup:`2`. At this
pitch it takes 38 groups of 30 cells, 1,140 cells or 2.4% of release 1.1's
47,234 placed cells. The built field holds fewer, since lattice points
without an allowed place are left out. The built field is compared with
this derivation in the run record of release 1.3.

Placement
~~~~~~~~~

The spare stage (``flow/spares.tcl``) runs after the scan swap and before
global placement. It places the groups by these rules:

* The lattice rows are laid from the middle line of the central band, so
  that three rows fall in the band's 453 um. The columns start half a pitch
  from the core's west edge.
* Each lattice point moves to the nearest allowed place within half a
  pitch, by Manhattan distance on a 5 um grid. A point without one is left
  out, since its neighbours cover its area.
* A place is allowed if the group's square, ``SPARE_SPAN`` (12 um) each way
  from its centre, stays ``SPARE_STRIP`` (25 um) clear of every macro and
  of the PLL keep-out, and stays 25 um inside the core's edge. The strip
  round a macro holds the SRAM halo and the pin-access rows, where the
  address drivers, the capture registers and the pin wires stand, and the
  strip inside the core's edge is kept for the port pins.
* A lattice point inside a ``SPARE_AVOID`` box, one of the 100 um boxes
  where release 1.1's global route overflowed by 20 tracks or more, is left
  out. Moving such points to the box's edge put their groups beside the
  overflow, and over three placement seeds that field overflowed by 491 to
  632 tracks, against 245 to 535 without spares (the run record of release
  1.3).
* A group that falls in a channel or pocket that the soft blockages keep
  clear of logic is kept only where a work bank's capture registers, or the
  output buffers of the ports in ``SPARE_PORTS`` (``hrdata``), would
  otherwise have no group within reach. Three such groups stand, one south
  of work 1 in the pocket west of the keep-out and two north of work 0.
* The cells of a group are packed square round its centre, each at the
  free site nearest by the larger of its x and y distances, with the tie
  cell in the middle and the widest cells nearest to it. Only the tie cell
  keeps a free site at each side, because ``conb_1`` beside some cells
  breaks the kit's npc.2 spacing rule.
* Every spare is placed FIRM on the rows before global placement. The
  gates, the tie cells and the tie nets are marked dont_touch to keep
  repair from changing them. The flops are not, since they join their
  chain and the clock tree later.

Connections
~~~~~~~~~~~

.. list-table:: Connections of a spare
   :header-rows: 1

   * - Pin
     - Net
   * - ``CLK`` of a flop
     - ``clk``
   * - ``SCE`` of a flop
     - ``scan_en``
   * - ``SCD`` and ``Q`` of a flop
     - its scan chain, stitched by location like every flop
   * - ``RESET_B`` of ``sdfrtp_1``
     - the group's HI net
   * - ``D`` of a flop and every gate input
     - the group's LO net
   * - gate outputs
     - none

The flops are on the clock tree from the start, so the tree builder
balances them like any other sink. A flop whose clock was tied off would
be hooked up later to a branch that can stand 85 to 180 um away, as for
ECO 1's count flops, whose clock slew rose from 110 to 132 ps. A metal-only
change cannot add a clock buffer. The clock power of the spare flops is
given in the run record of release 1.3.

The flops are on the scan chains as well. A spare taken into use has then
already been tested in its chain. Each chain takes about 11 of them and the
chains stay within 10% of each other. A spare kept off the chains would
have to be stitched in when it is used, which rewires two chain nets in
metal as well. The resets of the ``sdfrtp_1`` flops are held high by the
group's tie, and joining one to a reset net is part of the metal change.

Every group has its own ``conb_1``. Its LO pin drives every gate input and
flop data pin of the group, and its HI pin the resets. The tie nets stay
inside the group's square, with a half perimeter of at most four times the
span (48 um). Note that the ``conb_1`` view gives no diffusion area for the
antenna rule, and a tie net's antenna ratio rests on its gate inputs alone.
One tie for each group keeps every tie net short with many gate inputs,
which holds the ratio low, and the sign-off antenna check covers them.

Names
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Example
   * - spare cell
     - ``spare_NN_KK_cell``
     - ``spare_07_01_sdfrtp_1``
   * - tie cell
     - ``spare_NN_00_conb_1``
     - ``spare_07_00_conb_1``
   * - tie nets
     - ``spare_NN_lo_net``, ``spare_NN_hi_net``
     - ``spare_07_lo_net``

``NN`` is the group's number, ``KK`` the cell's place in the group from 01,
and ``cell`` the kit cell without its prefix.

Accounting and serving
~~~~~~~~~~~~~~~~~~~~~~

``make cell-account`` gives the spares their own cause, "spare field", and
reports any spare that a later stage removes. ``make size-goals`` counts
the placed cells without the spares and their ties, and prints the spare
count and its share apart. The floorplan check holds the field to its
settings (section Floorplan check).

``make spare-serve`` maps ECO 1's 52 cells, less its repair buffers and
diode (``eco/eco1_cells.tsv``), onto spares of the same type of any drive,
and passes only if each finds one within ``SPARE_REACH``. Each ECO cell is
taken to stand at the mean of its anchors, which are the registers and
ports of release 1.3 that it connects to. For each type the matching first
makes the worst distance as small as it can and then the total, and the
table is written to ``reports/spare_serve_eco1.txt``. Note that the wires
between ECO cells are not counted. The ``INFO`` decode, for example, stands
by the AHB slave's registers while its last two gates stand by the
``hrdata`` outputs, and the wire between the two parts is counted nowhere.

ECO 2 used the field (the ECO 2 run record). Its 28 cells were listed in
``eco/eco2_cells.tsv`` at commit ``5f0dc57``, with an anchor ``group:NN``
where a cell is meant to stand in a given group, and ``make eco2-plan``
there serves them on any DEF of release 1.3. Release 1.4 keeps the field's
plan, and ``scripts/spare_serve.py`` reads such anchors for the next
change. The field served every cell within reach, and no type was short:
the count took both resettable flops of groups 9 and 10, and those groups'
``xor2``, ``nor2`` and ``nand2`` pairs, ``o21ai``, ``a21o`` and inverters,
and the worst distance was 85.5 um. Two things the field did not give
directly. A spare flop's output cannot reach another group 160 um away
within the slew limit, so bits 2 and 3 are repeated by a buffer and an
AND-OR of their own group, and a group's ``nor4_1`` is too slow on its rising
output for a decode, so the zero test is an ``or4_1`` and an inverter. The
groups were chosen by the layers of the start nets that the edit must join:
the spare flops of groups 9 and 10 are chained on met1 and met2 only, while
group 8's second flop is chained through met4.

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
     - ``floorplan.tcl``, ``pdn.tcl``, ``scan_swap.tcl``, ``spares.tcl``
     - ``2_1_floorplan``, ``2_2_pdn``, ``2_3_scan``, ``2_4_spares``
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
     - ``eco.tcl``, once in each mode, then ``hold_fast.tcl``
     - ``5_3_eco_func``, ``5_4_eco_shift``, ``5_5_hold_fast``
   * - ``make finish``
     - ``finish.tcl``, ``scripts/merge_gds.py``
     - ``6_final`` (database, DEF, netlists and GDS)
   * - ``make synth-ihp``
     - synthesis of the IHP SG13G2 reference
     - ``ihp/1_synth.v``

The layout reads the functional constraints with both test pins held low,
so the scan paths are timed and repaired in the shift mode only. Slew, load
and fanout are repaired with the test pins free and with 20% of each limit
in hand. The resize stage gives each tied pin its own tie cell and each port
a buffer, then repairs the limits and setup under ideal clocks.

The clock tree is laid out from the floorplan (the clock tree run record).
A root buffer stands at the ``clk`` pin beside the keep-out, and trunk
buffers 800 um apart lead over the rows to the centre of the registers.
There a tap buffer for each region (the history row, the spectrum row, the
work column, each with the three rows of capture registers beside it, and
the central band) drives that region's tree, which the tree builder makes
with ``clkbuf_4`` to ``clkbuf_16``, at most 20 sinks a leaf and a skew
limit of 0.15 ns. Each used SRAM clock pin has its own clock gate beside
the macro (release 1.7; a buffer before), a sink of its region's tree. Once
the trees are built, delay cells ahead of a tap bring each region to the
mean arrival of all ``clk`` registers, within a third of the skew limit,
and the SRAM clock pins are balanced in a window of their own (section
Clock tree). ``hclk`` gets the same build from its pin, and delay cells at its
root bring its mean arrival to that of ``clk``, because the shift mode
clocks both in phase and hold buffers would otherwise pad every path
between them. The constraints are then read again with
``clock_tree_built`` set, so that the port budgets count from the tree's
mean arrival, and setup and hold are repaired at both corners. Hold is
repaired once more in the shift mode. ``make clock-report`` gives skew,
insertion delay, the SRAM clock pins and the port registers against the
mean, and the utilization, per corner.

Global routing keeps 30% of met1 and 15% of met2 for pin access (met2 only
outside the channels), 10% of met3 and none of met4, repairs timing on the
global routes and adds antenna diodes with a 30% margin. Up to release 1.6
the block kept 45% of met1. On release 1.7's first block layout the lanes
at the band's west end overflowed the horizontal layers by up to 15 tracks
a 20 um square, and 30% took the overflow from 601 to 186 tracks with the
detailed route clean (release 1.7 run record). On the routes, and from
release 1.7 at the tree stage too, setup repair sizes and buffers but does
not rebuild logic cones: on the first three-lane global routes, rebuilding
added 3,404 cells and removed 1,192 for +0.72 ns, where sizing and
buffering alone gave +0.83 ns, and at release 1.7's tree stage it rebuilt
4,974 cells, 481 of them in the lanes' corner. After detailed
routing, the design is extracted with the kit's maximum RC rules and
repaired in the functional mode (limits, setup, hold) and then in the shift
mode (hold, limits). Setup is repaired to 0.35 ns of the flow's own slack,
because sign-off's came out 0.13 to 0.17 ns above it on release 1.4's first
layouts and the floor is +0.40 ns. Hold is then repaired once more at the
fast corner alone, extracted with the minimum RC rules, as sign-off times
it: with both corners in one session the repair read +0.07 ns on the paths
from ``tx_i`` into their capture registers, where sign-off read +0.043 ns.
Each repair routes the changed nets again and repairs antennas. Fill cells
then fill the rows, and the GDS is merged from the kit's cell and SRAM
layouts.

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

Clock tree
----------

The trees below the taps are built by the tree builder, which times a
clock gate's input as one more register. The SRAM clock pin behind the gate
therefore ends about a gate's delay after its registers, which the macro
inputs' hold at the fast corner cannot spare. Each gate is moved up its
branch, a buffer at a time, so that each move takes one buffer stage out of
the pin's path. A pin that then ends early takes delay cells ahead of its
gate.

Balancing
~~~~~~~~~

Every gate is moved up first, round after round, and a move is kept only
when it makes its pin less late at the slow or the fast corner. Where a
move of one stage gains nothing, a move of two stages is tried before the
gate stops, because a gate far from its branch adds its whole wire to the
next driver up, which may be too weak for it while the one above is not.
The strip's work 1 read port gate stands south of its SRAM, 725 um from its
leaf buffer, and gains 0.497 ns by climbing over the leaf and a
``clkbuf_4`` onto a ``clkbuf_16`` (release 1.10 run record). A gate that
moves up becomes a load of a higher net, and the net that it leaves loses
its load and wire. Buffers left without loads are removed after each
round. Each net on a gate's path is then compared with its delays before
any move, to the same loads other than the SRAM clock gates. A net slowed
by more than 0.03 ns (``CTS_SHARED_SLOWDOWN``) has its driver sized among
the tree's buffers, or, where no size brings it back, a copy of the driver
is placed beside it on the same input net and takes the moved gates. The
copy keeps the stage count that the move gave the gate, where a buffer in
front of the gate would put the removed stage back. A net sped up by more
than 0.03 ns has its driver sized, or takes delay cells ahead of its
driver. A few buffer inputs slow a driver by about 0.02 ns, which needs no
repair. Only when no move helps any pin do the pins' own delay cells go
in, each the longest of the delay cells and ``clkbuf_2`` that leaves the
pin not late at either corner. Every pin is then timed again, and the
whole repeats, up to four passes (``CTS_MACRO_PASSES``).

In release 1.8 each gate was balanced once, in turn, so the gates balanced
late on the strip joined ``clknet_1_0__f_clk_tap_work_out``, which went
from 2 to 5 loads, and its driver slowed from 0.405 to 0.633 ns behind the
gates balanced before them. With all moves first, the same three gates
slowed that net by 0.148 ns, and a copy of its driver took them. The net
that a work bank's gate left sped up by 0.185 ns and took a delay
cell ahead of its driver (release 1.9 run record).

A pin is judged against the registers whose timing its lateness takes
from. For a port that writes, these are the registers that launch its
data, mask, address and chip select, whose hold into the macro a late pin
reduces. For a read-only port they are the registers that capture its read
data. The pin and the mean of its registers are compared at the same corner
and derate: the late arrivals at the slow corner and the early ones at the
fast corner, since the stage loads both.

Window
~~~~~~

The window is one-sided and belongs to the SRAM clock pins alone. The
regions and ``hclk`` keep their own tolerance of a third of the skew limit
(0.05 ns), since the shift mode's hold between ``hclk`` and ``clk`` relies
on it. The smallest delay step (``clkbuf_2``, 0.12 to 0.16 ns at ss) is
wider than a window of ±0.05 ns, so a two-sided window would stop on pins
that are only early.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Meaning
   * - ``CTS_MACRO_LATE``
     - 0 ns
     - latest arrival against the judged registers, at ss and at ff
   * - ``CTS_MACRO_EARLY``
     - 0.30 ns
     - a pin earlier than this at ss takes delay cells
   * - ``CTS_MACRO_PASSES``
     - 4
     - passes before a late pin stops the stage
   * - ``CTS_SHARED_SLOWDOWN``
     - 0.03 ns
     - slowdown of a shared driver that is repaired

The late limit leaves room for the drift from the tree stage to the
sign-off parasitics. On release 1.8's strip the four work bank pins moved
+0.048, +0.048, +0.037 and +0.123 ns at ss against their registers between
the end of the tree stage and the sign-off parasitics, most of it in the
difference between the flow's extraction and sign-off's. A pin's lateness
at ss was 2.33 and 2.45 times its lateness at ff on the two pins measured
at both, so the largest drift is about +0.053 ns at ff. The tightest bound
after routing on record was 0.055 ns at ff on a port that writes (release
1.7's block). At ff this leaves 0.055 - 0.053 = 0.002 ns, and at ss
0.055 x 2.33 - 0.123 = 0.005 ns, both taken as zero, so a pin may end no
later than the mean of its registers at either corner.

An early pin costs only the inputs' setup and the read's half period, which
keep at least +5.8 ns and +2.5 ns at 9.722 ns, so a pin may end up to
0.30 ns early, about two of the smallest delay steps, before it takes delay
cells.

A pin still late after the last pass stops the stage with the pin, its
lateness at both corners and the stage of its path whose delay grew most
since the pin's own balance. ``make tree-window-fault`` runs the tree stage
on the placed database with a late limit of -1 ns and passes only when the
stage stops in this way and writes no database.

Reports
~~~~~~~

The tree stage's log gives each pin before balancing, at its own balance
in each pass and after the last pass, at ss and ff, against both register
sets, and ``reports/cts_macro_pins.txt`` keeps the last. ``make
clock-report`` gives each pin against both sets at ss, tt and ff, for the
final database (``REPORT_STAGE=6_final``) and for the tree stage's end
(``make clock-report-tree``). ``make macro-clock-arrival`` does the same
after routing with the sign-off parasitics of each corner.

After routing, a pin is bounded at ss by the half-period read (3.25 ns,
which holds at 9.722 ns as well) and at ff by its layout's own input hold.
For each kind of port, the port with the worst input hold at ff that ``make
sram-timing`` gives with the sign-off parasitics sets the bound: its hold,
with its pin's lateness added back, less the hold goal of +0.05 ns. The
release reports accept a miss only where ``tb/pending`` has an entry
``macro-clock-arrival/LEVEL`` for the layout's first level, and ``make
macro-clock-arrival-listed-fault`` shows a miss without one failing.

Floorplan check
---------------

``make check-floorplan`` reads the placed DEF and the synthesized netlist
and holds them to the floorplan targets of the layout. With the block's
targets, it fails on any of these:

* die width over height off 1.5 by more than 0.1%, a die other than
  2,012.70 x 1,341.80 um, or a core margin under 20 um
* starting utilization off 45% by more than one point
* a keep-out without its hard blockage or its met1 to met3 obstructions,
  with rows or with cells
* a macro in another orientation than the table above, outside the core,
  not fixed, closer to another macro than 28 um, or with less than 14 um
  of rows east of the work column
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

The targets of each layout are kept in a file of plain Tcl ``set``
commands, named after the layout's sign-off level. The block's file,
``signoff/echo_canceller.targets.tcl``, serves the faster speed grade's
level as well, because that level signs off the same layout. The strip
derivative has ``signoff/echo_canceller_strip.targets.tcl``. Each file
holds the outline and its tolerances, the core margin, the keep-out's
size, corner and layers, the starting utilization, the macro orientations
and distances, the port edges, the clock pin's edge and its distance from
the keep-out along that edge, the routing layers and the scan chains. The
Makefile passes the file of the layout being checked in
``FLOORPLAN_TARGETS``. The check fails before it reads the DEF when
``FLOORPLAN_TARGETS`` is not set, when the file is missing, or when the
file lacks a target or holds any other command. The cell area of the RTL
freeze (``FREEZE_CELL_AREA``) is a measured figure, so it stays a setting.

``make check-floorplan-targets-fault`` checks the same placed DEF against
the other layout's targets (``FAULT_TARGETS``). It passes only when the
check runs to its end and fails, with ``pins_rx_*`` and ``die_outline``
among the failed items. Against the strip's targets, the block's DEF also
fails ``die_aspect``, every keep-out item, the other port edges and
``clock_pin``.

The check also holds the spare-cell field to its settings. A spare is found
by its name (``spare_NN_KK_cell``, with the tie cell at ``KK`` 00), and the
centre of a group is the centre of its tie cell. The spare items fail as
follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Fails on
   * - ``spare_groups``
     - no group, a spare off the naming, or a group without its tie cell
   * - ``spare_mix``
     - a group whose cells differ from ``SPARE_GROUP`` and one ``TIE_CELL``
   * - ``spare_reach``
     - a flip-flop farther than ``SPARE_REACH`` (Manhattan) from every group
       centre
   * - ``spare_ties``
     - a floating input, a gate or D input off the group's own LO net, a
       reset off its HI net, a clock, scan enable or scan input that does
       not come from ``clk``, ``scan_en`` or the chain through buffers or
       pairs of inverters, a gate output that drives a net, a tie net with
       another driver or load, or a tie net whose half perimeter exceeds
       four times ``SPARE_SPAN``, the half perimeter of the group's square
   * - ``spare_keepout``
     - a spare within ``SPARE_STRIP`` of a macro or a hard blockage (the PLL
       keep-out) or of the core's edge, in a ``SPARE_AVOID`` box, off the
       sites of a row, or farther than ``SPARE_SPAN`` from its group centre
       in x or y
   * - ``spare_fixed``
     - a spare that is not fixed
   * - ``spare_share``
     - spares without their ties below 1% or above 4% of the placed
       functional cells, which are counted without taps, fill, decaps and
       antenna diodes (an INFO line otherwise)

Every spare item fails when one of its settings is missing or unparsable,
or when the design holds no spares. The DEF carries no dont_touch, so the
check notes that part as INFO and does not judge it.

``make check-spares-fault`` shows the check failing on a broken field. It
copies the placed DEF to ``spare_fault/`` in the build folder with one spare
gate moved into the PLL keep-out, one moved 5 um beside a macro, one
removed and one input cut. It passes only when exactly ``spare_keepout``,
``spare_mix`` and ``spare_ties`` fail among the spare items, the tie faults
name the cut pin and ``spare_reach`` is still reported. Note that
``keepout_cells`` fails as well. To break another build's DEF without
writing into that build, you set ``BUILD`` to a folder of your own and take
``SPARE_FAULT_DEF``, ``SPARE_FAULT_NETLIST`` and ``KIT`` from the other
build.

Strip derivative
----------------

The strip derivative lays out release 1.5's RTL a second time, as
``echo_canceller_strip``, for the compact repeater. It fills a slot along
the south edge of that chip's die, with the sampling PLL at the slot's
northeast corner, and it signs off with ``clk`` at 12.152 ns only. The
macros, the faces rule and the channel rule (1.9 wires per micron) are the
block's. The slot changes the rest:

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Strip
   * - Die
     - 3:2, 2,012.70 x 1,341.80 um
     - 2:1, 2,322.0 x 1,161.0 um (2,695,842 um\ :sup:`2`)
   * - Core, as the rows cover it
     - 1,972.0 x 1,297.4 um
     - 2,281.6 x 1,117.9 um (x 20.24 to 2,301.80, y 21.76 to 1,139.68)
   * - PLL keep-out, 300 x 300 um
     - southeast corner
     - northeast corner
   * - ``rx_*``, ``tx_*``, ``res_*``
     - west and east edges
     - south edge
   * - Pilot link, AHB-Lite, ``hclk``
     - north edge
     - north edge, clear of the keep-out
   * - ``clk``, ``rst_n``, test and scan ports
     - south edge, beside the PLL
     - east edge, just south of the keep-out
   * - ``clk`` period
     - 12.152 ns and 9.722 ns
     - 12.152 ns

The free core, less the macros and the keep-out's 279.8 x 278.7 um inside
the core, is 953,000 um\ :sup:`2` by the rows (the floorplan script
counts 960,143 um\ :sup:`2` from the nominal margins). The strip's
netlist takes 450,069 um\ :sup:`2` with scan flops, so the core starts
at 46.9% utilization.

Two rows of macros run along the south and north edges, and the logic
stands in the central band between them. Each row is 416.54 um high, so
the band is 1,117.9 - 2 x 416.54 = 284.8 um at most. The macro edges go
onto the global route's gcells (section Macros), which lifts the south row
4.4 um off the core edge and lowers the north row 6.4 um, so the band is
274.0 um high, and 264.8 um between the work banks. That is 60% of the
block's 453.6 um.

The trial layouts below were made from the release 1.5 RTL synthesized at
12.152 ns. Each was placed, given a clock tree and routed globally with the
flow's scripts and settings, three times with different placement seeds.
They are not sign-off runs and carry no run number.

Cell area by unit
~~~~~~~~~~~~~~~~~

The flat netlist names every register, macro and clock gate after its RTL
instance (``g_lane[1].u_lane.*``, ``u_transform.*``), but not the gates,
the repair buffers, the port buffers or the SRAM address drivers. Each of
these is given the unit of the register data pin, macro input or output
port that its output reaches through the fewest cells, and where several
units are equally near, the unit with the most such endpoints. Buffers
that reach only clock pins are the clock tree. Those that reach only scan
enable, scan data, reset or set pins form the scan and reset trees. The
tap-select multiplexers feed the lanes' operand registers, so they count
with the lanes. The estimator is the MISO split and the spectrum unit
together.

.. list-table:: Cell area by unit after detailed placement (um\ :sup:`2`)
   :header-rows: 1

   * - Unit
     - Registers
     - Release 1.5 at 9.722 ns (run 26)
     - Release 1.4 at 12.152 ns (run 23)
     - Strip netlist at 12.152 ns, synthesized
     - Strip, trial layout A
   * - transform
     - 876
     - 115,308
     - 108,838
     - 94,722
     - 111,108
   * - lanes
     - 882 (540 in release 1.4)
     - 102,212
     - 86,572
     - 90,292
     - 98,600
   * - update
     - 1,307
     - 74,869
     - 72,168
     - 68,237
     - 73,457
   * - coefficient bank
     - 1,600
     - 67,023
     - 67,875
     - 64,732
     - 67,461
   * - estimator and spectrum
     - 829
     - 65,966
     - 64,049
     - 59,551
     - 64,848
   * - pilot intake
     - 389 (344)
     - 23,380
     - 21,740
     - 21,531
     - 23,434
   * - register file and AHB-Lite slave
     - 517
     - 21,753
     - 21,982
     - 18,896
     - 21,544
   * - history window (delay line)
     - 576
     - 15,800
     - 15,915
     - 15,462
     - 16,311
   * - residual
     - 157
     - 10,036
     - 10,057
     - 8,523
     - 10,002
   * - history (SRAM control, address drivers)
     - 124
     - 5,863
     - 5,964
     - 4,706
     - 6,093
   * - sample intake
     - 87
     - 3,656
     - 3,670
     - 3,312
     - 3,540
   * - scan enable and reset trees, other
     - 2
     - 6,242
     - 5,937
     - 107
     - 6,547
   * - spare field
     - 75 (153 in the strip)
     - 6,600
     - 6,600
     - 13,464
     - 13,464
   * - all
     - 7,421 (7,034, 7,499)
     - 518,754
     - 491,438
     - 463,533
     - 516,447

The clock tree adds 19,753 um\ :sup:`2` in run 26's final layout and
19,947 um\ :sup:`2` in run 23's. The strip's netlist is release 1.5's RTL,
with the lane product stage and the pilot port registers, at release 1.4's
clock. Synthesis builds it 4.6% smaller than release 1.5's (450,069
against 471,559 um\ :sup:`2` with scan flops, 39,439 cells against
44,055). Placement and repair add 11.8% to it, against 8.6% in run 26, so
that the placed cells, spares apart, come within 2% of release 1.5's.

Arrangements
~~~~~~~~~~~~

Two arrangements fit the rows. In both, the history SRAMs stand in the
south row with their data faces north, and spectrum 0 stands flush with
the northwest corner of the core. B is given as the trials built it, with
the sample and residual pins in a widened channel between the history
SRAMs.

.. list-table::
   :header-rows: 1

   * - 
     - A
     - B
   * - North row, west to east
     - spectrum 0 (MY), 34 um pilot channel, spectrum 1 (R0), 72 um
       AHB-Lite channel, work 0 (R0) with 25 um of rows above it, 40 to
       50 um of rows to the keep-out
     - spectrum 0 (MY), 34 um pilot channel, work 0 (R0), 90.5 um channel
       for both read ports and the AHB-Lite ports, work 1 (MY), 226 um of
       rows to the keep-out
   * - South row, west to east
     - history 0 (R180), the mouth (343 um of rows), history 1 (MX), 60 um
       channel, work 1 (MX) with 25 um of rows below and east of it
     - history 0 (R180), 50 um channel, history 1 (MX), 147 um of rows,
       spectrum 1 (R180), 25 um of rows
   * - Transform banks
     - face each other across the band at its east end
     - side by side in the north row
   * - Rows outside the band
     - the mouth (144,400 um\ :sup:`2`) and the pocket under the keep-out
       (131,200 um\ :sup:`2`)
     - the rows under the keep-out and east of work 1 (213,000
       um\ :sup:`2`) and the gap between history 1 and spectrum 1 (61,800
       um\ :sup:`2`)

The trials also built three variants of A. A2 is A with a soft blockage
over the rows between work 0 and the keep-out. A3 keeps that blockage and
moves the mouth to the west end of the south row, so that history 0 stands
at x 332, the history SRAMs keep the block's 28 um channel between their
address faces, and the sample and residual pins enter the core's
southwest corner. A4 is A3 with a 25 um channel before work 1, which makes
the west mouth 346 um wide (history 0 at x 367, history 1 at x 1,082).

Regions
~~~~~~~

The placer puts each unit where its data goes, so the trial placements
give the regions' loads directly. Every region that holds logic places at
55% to 67% in every trial, close to the placement density of 66%, because
the band and the open rows together have enough rows. The three seeds of
each arrangement agree within three points.

.. list-table:: Regions of arrangement A (trial, seed 1, detailed placement)
   :header-rows: 1

   * - Region
     - Rows (um\ :sup:`2`)
     - Units by the data flow (um\ :sup:`2`)
     - Density
   * - band west, x 20 to 705
     - 187,600
     - lanes 68,000, coefficient bank 21,300, delay line 13,400, residual
       5,000
     - 62.8%
   * - band centre, x 705 to 1,427
     - 198,000
     - estimator 52,800, register file 17,300, pilot intake 16,500,
       coefficient bank 16,000
     - 58.8%
   * - band east, x 1,427 to 1,982
     - 149,900
     - update 63,100, transform 19,200, estimator 8,400
     - 64.0%
   * - pocket under the keep-out, x 1,982 to 2,302, y 451 to 861
     - 131,200
     - transform 83,300
     - 65.6%
   * - mouth, x 705 to 1,048, y 22 to 443
     - 144,400
     - coefficient bank 30,100, lanes 29,200, update 5,600, residual 4,900,
       history address drivers 4,500, pilot intake 4,000, sample intake
       3,500
     - 62.6%
   * - rows between work 0 and the keep-out, x 1,982 to 2,022
     - 11,100
     - transform 3,900
     - 35.6%
   * - channels and the pockets beside the work banks
     - 114,900
     - capture registers and address drivers
     - 5%

.. list-table:: Regions of arrangement B (trial, seed 1, detailed placement)
   :header-rows: 1

   * - Region
     - Rows (um\ :sup:`2`)
     - Units by the data flow (um\ :sup:`2`)
     - Density
   * - band west, x 20 to 743
     - 197,200
     - lanes 90,500, delay line 15,700, residual 8,900
     - 64.6%
   * - band centre, x 743 to 1,316, under work 0
     - 156,200
     - coefficient bank 63,800, lanes 7,300, register file 5,200
     - 57.8%
   * - band east, x 1,316 to 2,022, under work 1
     - 192,500
     - update 31,600, estimator 29,000, pilot intake 21,700, register file
       14,700, transform 10,300
     - 58.9%
   * - under the keep-out and east of work 1, up to y 861
     - 150,000
     - transform 57,000, estimator 34,400
     - 63.5%
   * - east of work 1, above y 861
     - 63,000
     - transform 37,600
     - 61.6%
   * - gap between history 1 and spectrum 1
     - 61,800
     - update 37,200
     - 63.9%

.. list-table:: Regions of A4 (trial, seed 1, detailed placement)
   :header-rows: 1

   * - Region
     - Rows (um\ :sup:`2`)
     - Units by the data flow (um\ :sup:`2`)
     - Density
   * - west mouth, x 20 to 367, y 22 to 443
     - 145,800
     - lanes 67,000, delay line 10,500, residual 8,200
     - 64.1%
   * - band west, x 20 to 705
     - 187,600
     - coefficient bank 63,100, lanes 29,000, update 5,200, register file
       5,200, delay line 5,100
     - 64.7%
   * - band centre, x 705 to 1,427
     - 198,000
     - estimator 57,500, pilot intake 20,400, register file 15,000, update
       7,600
     - 56.9%
   * - band east, x 1,427 to 1,982
     - 149,900
     - update 59,300, transform 26,400
     - 61.7%
   * - pocket under the keep-out
     - 131,200
     - transform 75,200
     - 59.0%

On the band's west and centre, where the lanes, the coefficient bank, the
delay line, the estimator and the pilot intake stand, A reaches 62.8% and
58.8%, B 64.6% and 57.8%, and A4 64.7% and 56.9%. The block's band held
81.5% and 72.4% there in run 26, and 76.1% and 69.2% in run 23, so
density does not limit any arrangement. The mouth keeps A's band that low.
Without it, band west and centre would take its 90,500 um\ :sup:`2` as
well and reach 84%.

Channels
~~~~~~~~

The channels are sized as the block's (section Channels), from the wires
that run along them. A work bank's read port carries 42 wires, which are
32 read data from its capture registers, eight addresses, ``csb1`` and
``clk1``.

.. list-table:: Channels of arrangement A
   :header-rows: 1

   * - Channel
     - Wires along it
     - Count
     - Width needed
     - Width set (placed)
   * - pilot, between spectrum 0 and 1
     - both spectrum address faces (10 each), the 45 pilot link ports
     - 65 (65 in the trial)
     - 34.2 um
     - 34 um (39.6 um)
   * - AHB-Lite, between spectrum 1 and work 0
     - the 88 AHB-Lite ports and work 0's west face (9), and work 0's read
       port (38 of its 42 wires) when it leaves to the west
     - 97, or 135
     - 51.1 um, or 71.1 um
     - 72 um (75.0 um)
   * - between work 0 and the keep-out
     - work 0's read port when it leaves to the east, with the drivers of
       its east face
     - 38 (197 in the trial, with transform cells in these rows)
     - 20.0 um by wires, 12.4 um by drivers
     - what is left (39.9 um)
   * - mouth, between history 0 and 1
     - the 75 sample and residual ports, both history address faces (10
       each)
     - 95
     - 50.0 um, the rest holds logic
     - 343.2 um
   * - between history 1 and work 1
     - work 1's west face
     - 9
     - 12.4 um by drivers, 25 um by the faces rule
     - 60 um (61.2 um)
   * - east of work 1
     - work 1's east face (4) and its read port from the south pocket
     - 38
     - 20.0 um
     - 25 um (29.9 um)

.. list-table:: Channels of arrangement B
   :header-rows: 1

   * - Channel
     - Wires along it
     - Count
     - Width needed
     - Width set (placed)
   * - pilot, between spectrum 0 and work 0
     - spectrum 0's address face, work 0's west face, the pilot link ports
     - 64
     - 33.7 um
     - 34 um (38.6 um)
   * - between work 0 and work 1
     - the 88 AHB-Lite ports and both read ports (2 x 42)
     - 172
     - 90.5 um
     - 90.5 um (92.9 um)
   * - between history 0 and 1
     - the 75 sample and residual ports, both history address faces
     - 95
     - 50.0 um
     - 50 um (53.4 um)
   * - east of spectrum 1
     - its address face
     - 10
     - 12.4 um by drivers, 25 um by the faces rule
     - 25 um (30.8 um)

The AHB-Lite channel of A is 72 um, so it holds all 135 wires (136 at 1.9
wires per micron) whichever way work 0's read port leaves. In the trials
the read port left to the east, 197 nets against 26, because the
transform stands in the pocket under the keep-out. The channel between
history 1 and work 1 carries only work 1's write address face and needs
25 um, so A4 gives the other 35 um to the mouth. Work 1's east face
carries its read address, so the block's 14 um east of the work column
would break the faces rule there, and the strip keeps 25 um. In A3 and A4
the channel between the history SRAMs is the block's 28 um (32.7 um
placed) for their 20 address wires and drivers, and the sample and
residual ports need no channel.

Band tracks
~~~~~~~~~~~

Wires along the band run on met1 (0.34 um pitch) and met3 (0.68 um). Less
the global route's adjustments of 45% on met1 and 10% on met3, the band's
274.0 um carry 443 + 363 = 806 tracks east to west, 779 between the work
banks. The block's 453.6 um carried 1,334.

.. list-table:: Nets between units of the strip's netlist
   :header-rows: 1

   * - Units
     - Nets
   * - coefficient bank to the lanes (active taps into the tap selects)
     - 770
   * - delay line to the lanes
     - 580
   * - lanes to the residual (lane sums)
     - 196
   * - coefficient bank and update (shadow writes, base taps)
     - 103
   * - pilot intake and estimator
     - 86
   * - estimator and transform (spectrum reads)
     - 84
   * - register file and pilot intake, update, coefficient bank
     - 82, 72, 41
   * - estimator and update (gains)
     - 75
   * - transform and update (taps)
     - 55
   * - history and delay line
     - 54

The two largest buses stay inside the lanes' cluster, so the placement sets
what crosses the band. Counting the nets with pins on both sides of a
north-south line through the band gives:

.. list-table:: Nets across the band (trials, seed 1, after the clock tree)
   :header-rows: 1

   * - Layout
     - Tracks
     - Most nets across one line
     - Nets across most lines
   * - block, run 26
     - 1,334
     - 723 at x 705 (54%)
     - 500 to 690 (38% to 52%)
   * - A
     - 806
     - 585 at x 705 (73%)
     - 430 to 480 (54% to 60%)
   * - A4
     - 806
     - 483 at x 1,200 (60%)
     - 360 to 480 (45% to 60%)
   * - B
     - 802
     - 527 at x 850 (66%)
     - 380 to 510 (47% to 63%)

A net across a line takes at least one track there, and detours, Steiner
branches and the cells' own pins take more. In A the most crossed line
runs past history 0's northeast corner, where the coefficient bank in the
mouth meets the lanes in band west. The router found 597 nets that must
leave band west there (x 0 to 697, y 435 to 807) across 662 tracks.

Trial routes
~~~~~~~~~~~~

The global route ran with the flow's settings and with every wire held to
its tracks. The table gives the overflow after the repair on the routes
and the worst setup slack at 12.152 ns after that repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow in tracks, seeds 1, 2, 3
     - Setup (ns)
     - Overflow mostly in
   * - block, run 26
     - 758
     - +0.44 at 9.722 ns
     - band west and centre
   * - A, as first built
     - does not finish (46, 18 and 115 gcell edges short of tracks)
     - 
     - rows between work 0 and the keep-out, band west
   * - A2
     - 3,151, 5,342, 3,889
     - -1.20, -0.01, +0.39
     - band west and centre, east to west
   * - A3
     - 3,691, 3,366, 2,872
     - +0.47, +0.33, +0.58
     - band west and centre, east to west
   * - A4
     - 2,413, 2,348, 3,063
     - +0.49, +0.73, +0.76
     - band centre and west, east to west
   * - B
     - 4,145, 4,746, 3,661
     - +0.36, +0.58, +0.52
     - band centre under work 0, east to west

Left free to take the upper layers off their tracks where it runs short,
the router finished A with 397, 2,063 and 1,926 tracks over. In seed 1 it
then led one net round the rows beside the keep-out, and setup fell to
-4.85 ns on a 2,500 um detour into ``u_transform.g_mul[0].in_sin[11]``.
Those rows are 39.9 um wide. They carry work 0's read port down to the
transform, and the placer also put 3,900 um\ :sup:`2` of transform cells
in them, so 197 nets crossed them. The block's run 26 routed on its
tracks.

Choice
~~~~~~

The strip is laid out as arrangement A, with the mouth at the west end of
the south row, a 25 um channel before work 1, and the rows between work 0
and the keep-out kept free of logic (A4).

Density does not decide between the arrangements, since every region of
every trial places at 55% to 67%, below the block's band. The band's tracks
decide. With 806 tracks against the block's 1,334, every trial overflows
three to seven times as much as the block, and A4 overflows least, 2,608
tracks on average over its three seeds against 3,310 for A3, 4,127 for A2
and 4,184 for B. A as first built does not finish on its tracks. Its rows
beside the keep-out take transform cells and 197 nets, and the lanes'
cluster splits round history 0's corner between band west and the mouth. A4
keeps the cluster whole at the west end. The lanes, the delay line and the
residual fill the west mouth, the coefficient bank stands above them in
band west, and the most crossed line then carries 483 nets against A's 585.
B overflows under work 0, where the coefficient bank meets the lanes. It
also parts the spectrum SRAMs by 1,400 um, which pulls the estimator and
the pilot intake to the east end and leaves the pilot port registers 450 to
1,350 um from their pins.

A4 still overflows three times as much as the block. The band can gain
tracks only from its height, which the slot sets, so the layout must cut
the demand further or win back tracks before detailed routing. The first
things to try are these:

* Keep the soft blockage over the rows between work 0 and the keep-out.
* Lower the global route's 45% adjustment on met1 inside the band, whose
  cells stand at 55% to 67% against the block's 69% to 82%. Every 10 points
  give 81 tracks, and detailed routing must confirm the pin access.
* Draw the clock tree's regions for the strip (section Clock tree below),
  since the trials put the mouth's registers on the history SRAMs' tree.

Pins
~~~~

.. list-table:: Pins of the strip (A4)
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Stretch
     - Order
   * - south (met2)
     - ``rx_i``, ``rx_q``, ``rx_valid``, ``res_i``, ``res_q``,
       ``res_valid``, ``tx_i``, ``tx_q``, ``tx_valid``
     - 75
     - above the west mouth, x 20 to 367 (93 to 366 in the trials)
     - ``rx`` and ``res`` bits in the west, then the strobes and ``tx``
   * - north (met2)
     - ``pil_*``
     - 45
     - above the pilot channel, x 705 to 744
     - interleaved by the pin placer
   * - north (met2)
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - 88
     - above the AHB-Lite channel, x 1,427 to 1,502
     - ``haddr``, ``hclk``, ``hrdata``, ``hreadyout``, ``hresetn``,
       ``hresp``, ``hwdata``, then the control ports
   * - east (met3)
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - 150 to 20 um south of the keep-out, y 711 to 841
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_out``, ``scan_in``
       from the south
   * - east (met3)
     - ``clk``
     - 1
     - 10 um south of the keep-out, y 851
     - 

The 228 signal pins leave the west edge empty. The supply pins are the met5
straps, as in the block.

Port registers
~~~~~~~~~~~~~~

A port register is the first register of an input and the last of an
output. The table gives its Manhattan distance from its pin.

.. list-table:: Port registers and their distance from the pins
   :header-rows: 1

   * - Ports
     - Registers
     - Strip, trial A4, seed 1 (um)
     - Block, run 26 (um)
   * - ``rx_*`` (25)
     - ``u_sample_in`` received sample and strobe
     - 37 to 138
     - 25 to 436
   * - ``tx_*`` (25)
     - ``u_sample_in`` transmitted sample and strobe
     - 41 to 773
     - 71 to 533
   * - ``res_*`` (25)
     - ``u_residual`` output registers
     - 26 to 80
     - 1,554 to 1,912
   * - ``pil_*`` inputs (44)
     - ``u_pilot_in`` port registers, ``u_sample_in.symbol_start``
     - 449 to 776
     - 450 to 600
   * - ``pil_ready``
     - ``u_pilot_in.pil_ready``
     - 539
     - 568
   * - AHB-Lite inputs
     - ``u_ahb_slave`` and ``u_regs`` registers, some behind logic
     - 75 to 1,315
     - 39 to 1,478
   * - AHB-Lite outputs
     - the read multiplexer's registers
     - 724 to 1,217
     - 595 to 1,406

The received sample and residual registers stand in the west mouth beside
their pins, because the residual stands there. In the block the residual
registers stood at the west end of the band, 1.6 to 1.9 mm from their pins
on the east edge. The transmitted sample registers spread from the pins
towards the history SRAMs' write data, up to 773 um away.

The pilot port registers stand at the foot of the pilot channel, as in the
block, because the spectrum row is as high (the channel is 444 um long)
and the reasons of the specification (section Speed grades) still hold.
Inside the channel they would stand beyond the spare field's reach, and
the pilot wires take the channel's tracks. At 12.152 ns these inputs had
+2.674 ns in run 26. The register file stands in the band's centre, so its
registers stand up to 1.3 mm from the AHB-Lite pins, which the 20 ns of
``hclk`` allows as in the block.

Clock tree
~~~~~~~~~~

``clk`` enters on the east edge 10 um south of the keep-out, at y 851. The
root buffer stands at the pin and a ``clkbuf_16`` trunk leads to the centre
of the ``clk`` registers, about x 1,075 and y 517 in the trials. The trunk
is 1,550 um long with one trunk buffer, against 1,650 um and one buffer in
run 26. The tap buffers, the gated branches and the delay cells are built
as in the block (section Flow).

The tree's regions must be drawn again for the strip. A region is a macro
group's bounding box and three rows round it. In the strip that box spans
both histories with the mouth between them (1,875 registers in trial A)
and both work banks with the whole east end (1,827 registers). The
spectrum region then came 0.208 ns after the mean with no delay cell to
help, and the skew grew to 0.431 ns against run 26's 0.222 ns at the same
stage. Each region must be one macro and its three rows, with the mouth
and the pocket on the band's tree.

.. list-table:: Clock tree at the slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - Block, run 26
     - Strip, trial A
     - Strip at sign-off (estimate)
   * - ``clk`` mean insertion
     - 3.878 ns (3.910 ns at sign-off)
     - 3.922 ns
     - about 3.95 ns
   * - worst ``clk`` pin slew
     - 185.9 ps (213.3 ps at sign-off)
     - 159.4 ps
     - about 185 ps
   * - ``hclk`` mean insertion
     - 3.920 ns
     - 3.963 ns
     - balanced to ``clk`` as in the block

The sign-off figures of the strip are scaled from run 26 by the ratio of
the trial to run 26 at the same stage. The sign-off command's clock slew of
124.2 ps scales in the same way to about 106 ps.

Power grid
~~~~~~~~~~

The grid is the block's, with met1 rails on every row, met4 stripes of
1.6 um at a pitch of 27.14 um and met5 straps of 1.6 um at 27.2 um, and
the supply pins on met5. The straps run 2,281.6 um from west to east,
against 1,972 um in the block, and the 1,117.9 um core holds about 41 of
each net, against 47 and 48. Only met4 and met5 cross the keep-out.

The sign-off drop feeds every met5 pin shape along its length. It is set
by the path down through the stripes and rails, whose pitches do not
change, and by the power per area, which stays about the same, so it is
expected near the block's 0.035% (an estimate). Fed only at the ends of
the straps, the drop grows with the strap length and with each strap's
current, by (2,281.6 / 1,972) x (47.5 / 41) = 1.34. That gives about
2.2% and 2.3% instead of 1.62% and 1.70% at the default activity's
264 mW, and about 0.56% at the workload's power (estimates). The 3% limit
then leaves less room for your grid, so feed both ends of every strap.

Spare-cell field
~~~~~~~~~~~~~~~~

``scripts/spare_field.py``, run as ``make spare-field`` runs it but with
the strip's free core of 960,143 um\ :sup:`2` and the trial's 48,321 placed
functional cells, gives the block's reach of 320 um (``nand2_2`` at 400 um,
less 20%) and pitch of 160 um, and at least 38 groups of 30 cells (1,140
cells, 2.4%). The reach does not depend on the outline. The strip is closed
at the clock that it signs off at, so its paths sit at the flow's setup
margin of 0.35 ns, as at the block's faster grade. At that floor the script
gives 281 um and 140 um, and at least 49 groups (1,470 cells, 3.0%), and
the strip's field is planned at these. The lattice's middle row runs along
the band's middle line at y 580. Its neighbours fall on the macro rows, and
their groups move into the band, the mouth or the pocket where an allowed
place lies within half a pitch.

No group fits in the rows beside the work banks' outer read ports, 26.8 um
north of work 0 and 31.3 um south of work 1, since a group needs 74 um
between a macro and the core's edge (its 24 um square and a strip of 25 um
on each side). The 64 capture registers of those two ports therefore stand
290 to 517 um from the nearest group, beyond the reach of 281 um, where the
block's field reaches every capture register. The field is built with
``SPARE_UNSERVED`` at 64, and the floorplan check's ``spare_reach`` lets
only SRAM capture registers stand beyond the reach, up to that count. A
metal-only change at one of them takes a spare from the band and times the
detour against the path's own slack.

Scan
~~~~

The eight chains are stitched as in the block, by a snake over 100 um
bands of the die, with the ``hclk`` flops first and one lockup latch where
chain 0 passes to ``clk``. The strip has 12 bands of 2,322 um, against the
block's 14 of 2,013 um. The trial chains hold 932 to 942 flops (7,499 scan
flops with 153 spares), against run 26's 927 to 929. The scan pins stand
on the east edge, so a chain's first and last flops lie 440 to 2,700 um
from their pins (670 to 2,000 um in run 26). The shift runs at 20 MHz, so
these wires matter for hold only.

Synthesis clock
~~~~~~~~~~~~~~~

The strip is synthesized at 12.152 ns, its own clock (``CORE_PERIOD`` in
``flow/strip.mk``), not at 9.722 ns. Synthesis at 9.722 ns serves the
block's faster grade only, and the strip does not sign off there. The
slower netlist is 4.6% smaller. On the block's layouts the faster netlist
put 7% more cells into band west (253,100 against 236,300 um\ :sup:`2`,
runs 26 and 23), and more cells bring more wires into a band that is
already short of tracks. At 12.152 ns the synthesis estimate meets the
clock with 0.04 ns to spare, and A4 kept +0.49 to +0.76 ns after the
repair on the global routes.

Layout
~~~~~~

The strip is laid out as A4 with three more settings in ``flow/strip.mk``,
each from a cause found in the trials:

* The global route keeps 30% of met1 for pin access, where the block kept
  45% up to release 1.6, since the band's cells stand at 55 to 67% against
  the block's 69 to 82%.
  The band's 274 um then carry 564 + 363 = 927 tracks from east to west.
  This setting alone took the overflow after repair from 2,447 tracks to
  327, with every route on its tracks, and detailed routing ended with no
  violation.
* Each macro has its own clock-tree region, and the band's tree is cut
  along x into four parts of equal register counts, each tapped at its own
  centre from a branch of the trunk (``CTS_BAND_PARTS``). The insertion of
  ``clk`` at the slow corner fell from 4.90 ns with one band tree to
  4.29 ns at sign-off (the block: 3.91 ns). From release 1.7 each unit's
  registers join the part that holds the unit's centre, since a cut
  through lane 0 had put its multiplier's launch and capture registers on
  two parts, with no common path below the trunk (release 1.7 run record).
* The spare field takes the flow's setup margin's reach and pitch.
* From release 1.7, the pins behind buffered ties are tied again to cells
  of their own after placement repair (``RETIE_BUFFERED_TIES``), since one
  such tie tree ran 700 um between two SRAMs' unused pins and broke the
  slew limit at sign-off.

The release 1.6 run record gives both attempts and the sign-off figures.

Short-history derivative
------------------------

The short-history derivative is the block's RTL with a history depth of
512 samples, laid out as ``echo_canceller_h512`` for the cost-down
repeater and signed off with ``clk`` at 12.152 ns only. It keeps the
block's rules: a 3:2 die sized by the 45% rule, the 300 x 300 um keep-out
at the southeast corner, sample pins on the west edge, the residual on the
east, the pilot link and AHB-Lite on the north, and ``clk``, the resets
and the test ports on the south beside the PLL. It has five SRAMs, since
history 1 goes with the deeper half of the history.

Outline
~~~~~~~

The derivative's own netlist, synthesized at 12.152 ns, takes
450,621 um\ :sup:`2` of cells with scan flops. With five macros
(1,235,041 um\ :sup:`2`) the rule of section Outline gives a core of
2,314,821 um\ :sup:`2`, so the die is 1,913.55 x 1,275.70 um
(2,441,116 um\ :sup:`2`, under the specification's 2,500,000) and the
core 1,873.55 x 1,235.70 um. ``DIE_WIDTH`` and ``DIE_HEIGHT`` in
``flow/h512.mk`` hold it. The floorplan check reads 45.28% over the
995,089 um\ :sup:`2` of free core that the rows cover.

Arrangements
~~~~~~~~~~~~

The block's arrangement does not fit: its north row of two 683.1 um
spectra and the work column needs about 1,980 um of core. Two rows do, one
with a 512x32 SRAM and both work banks (683.1 + 479.8 + 479.8 um and
their channels) and one with two 512x32 SRAMs and the keep-out (683.1 +
683.1 + 280 um and their channels). The south row's macros lie 416.54 um
high with their data faces north, the north row's face south, and the
band between them is 383.5 um high once the macro edges are on the
global route's gcells. Three arrangements were tried:

.. list-table::
   :header-rows: 1

   * -
     - C1
     - C2
     - C3
   * - North row, west to east
     - spectrum 0 (MY), gap with the pilot pins, work 0, 25 um, work 1
       (both R0), 90 um of rows with the AHB-Lite pins
     - as C1
     - 25 um of rows, work 0, channel, work 1 (both MY), gap with the
       pilot and AHB-Lite pins, spectrum 0 (R0)
   * - South row, west to east
     - history 0 (R180), 34 um, spectrum 1 (MX), rows to the keep-out
     - spectrum 1 (R180), 34 um, history 0 (MX), rows to the keep-out
     - as C1
   * - Estimator
     - between the spectra's data faces on the diagonal near x 700 um,
       since the spectra share no span
     - in the band's west end, between the spectra
     - by spectrum 1 and spectrum 0 in the band's centre and east
   * - Lanes and coefficient bank
     - facing history 0 at the band's west end
     - facing history 0 in the centre
     - facing history 0 at the band's west end

Density by region
~~~~~~~~~~~~~~~~~

Before the trials, each arrangement's band was cut into three columns at
the east edges of the south row's macros, and release 1.7's placed cell
area by unit (the strip's, synthesized at the same clock) was shared out
by the macros that each unit faces: every macro's capture registers to the
column of that macro, the lanes, coefficient bank, delay line, history
control and sample intake to history 0's column, the estimator half to
each spectrum's, the transform and update half to each work bank's, the
register file to the AHB-Lite pins' column and the residual to the east
(``scripts/unit_areas.tcl`` gives the areas and ``scripts/region_density.py``
the table). The columns' free area counts every row outside the macros and
the keep-out. The placed column is the trial's own placement after repair.

.. list-table:: Cell density by band column (estimate, and as the trial placed it)
   :header-rows: 1

   * - Column
     - C1
     - C2
     - C3
   * - west, x 20 to 705 um
     - 88.3% (54.5%)
     - 33.1% (54.7%)
     - 93.7% (46.9%)
   * - centre, x 705 to 1,427 um
     - 37.3% (46.9%)
     - 77.9% (45.7%)
     - 42.8% (48.5%)
   * - east, x 1,427 to 1,894 um
     - 36.2% (49.8%)
     - 36.2% (51.3%)
     - 17.8% (54.5%)

By the estimate, C2 alone keeps every column under 80%, and C1 and C3
load the west column beyond what it holds. The placer does not follow the
estimate: in every trial it spread the units over the band, and no column
placed above 55%. As on the strip, density does not decide.

Trial routes
~~~~~~~~~~~~

Each arrangement was placed, given its clock tree and routed globally with
the flow's scripts and settings at four threads. The overflow is the
tracks over capacity after the repair on the routes, summed over the
congested gcell edges; the placed setup slack is ``flow/report_timing.tcl``
in the functional mode at the slow corner, after detailed placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (edges)
     - Worst 20 um square
     - Placed setup
     - Setup after global route
   * - C1
     - 498 tracks (215)
     - 33 tracks at x 700, y 840
     - +0.572 ns
     - +0.58 ns
   * - C2
     - 967 tracks (594)
     - 24 tracks at x 740, y 860
     - +0.714 ns
     - +0.70 ns
   * - C3
     - 268 tracks (210)
     - 30 tracks at x 540, y 820
     - +0.768 ns
     - +0.61 ns

C1 and C2 overflow most at the mouth of the north gap between spectrum 0
and work 0, where the pilot pins, spectrum 0's address face and work 0's
west face meet the band. C2 adds a thin spread over its band and the 34 um
channel between its south macros, which carries the address faces of both
and the east-west traffic between the estimator and the lanes. C3 puts the
pins in the wide gap between work 1 and spectrum 0, and overflows in the
25 um channel between the work banks, whose faces both carry pins.

Choice
~~~~~~

The derivative is laid out as C3, which overflows least and places with
the most slack. Two settings followed from its trial route, each at a
cause read from the congestion map (the release 1.8 run record gives the
attempts):

* The channel between the work banks is 60 um, as between the block's
  stacked work banks, since both faces in it carry pins. The worst square
  fell from 30 to 16 tracks, but the sum rose to 305, most of it where the
  gap between work 1 and spectrum 0 opens onto the band.
* The north row's open gap is kept free of logic (``FREE_GAPS``), so that
  its 135 um carry the pilot and AHB-Lite pins' wires. The placer had put
  the register file and the pilot intake there. The overflow fell to 73
  tracks on 38 edges, under the block's 202, and the detailed route
  ended with no violation.

In the final layout the placer put the transform under the work banks at
the west end, the update and estimator in the centre, the register file
and coefficient bank towards the east, and the lanes, delay line and
residual at the east end beside the residual pins, away from history 0.
The history's capture registers stay beside its data face, so the half
period of the SRAM read is not affected; the captured sample then crosses
about 1,300 um of the band to the delay line in a whole clock, among the
paths that the sign-off timing covers.

Pins and spare-cell field
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Pins of the derivative
   :header-rows: 1

   * - Edge
     - Ports
     - Stretch
   * - west
     - ``rx_*``, ``tx_*``
     - the band, between history 0 and work 0
   * - east
     - ``res_*``
     - between the keep-out and spectrum 0
   * - north
     - ``pil_*``
     - the first 80 um of the gap east of work 1
   * - north
     - AHB-Lite ports and ``hclk``
     - the rest of that gap, to spectrum 0
   * - south
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - between spectrum 1 and the keep-out
   * - south
     - ``clk``
     - 10 um west of the keep-out

The spare field takes the strip's reach and pitch (281 and 140 um), since
the derivative is closed at the clock that it signs off at. The 53 capture
registers of the work banks' outer read ports stand in the 30 um of rows
north of the banks, where no group fits, and stay beyond the reach
(``SPARE_UNSERVED``). The pins behind buffered ties are tied again after
placement repair, as on the strip (``RETIE_BUFFERED_TIES``).
