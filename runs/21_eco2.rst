Run 21: ECO 2, metal only
=========================

ECO 2 checks the transmitted strobe's nine-clock schedule into
``STATUS.SCHEDULE_ERROR`` and changes ``INFO`` to 0xEC03 (the
specification, section Schedule errors), as a change of release 1.3's
routed layout in which every cell stays where it is and only wires and vias
change. Its RTL, bench and run-list changes are the patches in ``eco/``,
which ``make eco2-sources`` applies to a copy of the sources in
``build/eco2/src``; the Makefile then runs again in that tree with release
1.3's final database as ``ECO_START``. Run 21 is ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of ``cdcb3f2`` with an empty
build folder: it built release 1.3, signed it off, then built ECO 2 on it and
signed that off.

Both sign-off runs ended with ``SIGNOFF OPEN``. ECO 2 passed 29 checks, and
``sdc`` is open on the same two tool rows as release 1.3 (the SRAMs' early
hold-time factor), listed for ECO 2 in ``signoff/pending``. ``frozen``
passed on pins, outline and base layers, every goal passed (no cell added,
removed, resized or moved), and ``equiv`` proved the layout equal to the
resynthesized patched RTL. The release passed 28, as in run 19 less
``record``, which both runs wrote rather than compared, and ``lock``, which
had nothing to compare in a checkout outside the project's folder; ``signoff
lock`` passes in the project's own checkout. Release 1.3's final DEF was byte
for byte run 19's. ECO 2's own checks (``make eco2-checks``) passed 11 of 11:
the bench in the four-state simulator 12 of 12, floorplan and chains 63 of
63, scan shift, four-state reset, the IHP comparison, the simulators'
comparison, the technology map, SRAM timing, the clock report, the mask list
and ``tx_schedule`` failing on release 1.3's RTL. The whole run took 69
minutes on eight threads. The sign-off excerpts are
``runs/21_signoff_excerpt.txt`` (release 1.3) and
``runs/21_signoff_excerpt_eco2.txt``.

Plan
----

The patched RTL adds a 4-bit count, ``tx_gap``, of the clocks since the last
accepted transmitted strobe (0 until the first strobe after ``rst_n``,
which is exempt, and held from 10 on), an off-schedule flag
``tx_rephase``, an OR of it into the set of ``schedule_error`` and the
enable of the status clock gate, and 0xEC03 in ``INFO``. Resynthesized, the
change is the four resettable flops and their next-state and decode logic,
the two OR terms in front of the status register and its clock gate, and
bit 16 of the ``INFO`` read. Before the layout was touched:

* ``scripts/eco_match.py`` simulated release 1.3's final netlist on 4,096
  random vectors and found the slave's own decode of an ``INFO`` read
  (state IDLE, a local read, word 0) on two nets, ``_00553_`` and its
  complement ``net10501``, and proved each over its eight registers. The
  ``INFO`` change is then one multiplexer in front of the read
  multiplexer's ``hrdata[16]``, selecting a 1 from the group's high tie in
  an ``INFO`` read, in place of a decode built again from the registers.
* The count was mapped onto the field's types by hand, and checked against
  the RTL's next-state and flag functions for all 32 states and strobe
  values: the increment is XOR and AND for bits 0 and 2 and an
  OR-AND-invert with a NAND carry for bits 1 and 3, the zero test an OR4
  and an inverter, the carry into bit 1 an AND-OR with its OR input on the
  tie, and the off-schedule flag an AND-OR-invert of the count's decode.
  ``equiv`` proves the result against the resynthesized netlist.
* ``make eco2-plan`` (``scripts/spare_serve.py`` on ``eco/eco2_cells.tsv``)
  served every one of the 28 cells from a spare of its type within the
  320 um reach, the worst 85.5 um (the multiplexer, from the mean of the
  read path's two cells), before any edit.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Spares
     - Function
   * - 8
     - ``buf_2``
     - ``tx_strobe``'s inverted copy (``_01791_``, 58.7 um away) repeated
       to group 9
   * - 9
     - 2 ``sdfrtp_1``, 2 ``inv_2``, ``or4_1``, ``a21oi_1``, ``xor2_1``,
       ``or2_2``, ``a21o_2``, 2 ``nand2_2``, ``o21ai_1``, 2 ``nor2_1``,
       ``a31oi_1``, ``and2_2``
     - ``tx_gap`` bits 0 and 1 and their next state, the strobe, the zero
       test and count enable, the off-schedule flag, and the AND that puts
       it beside the inverted ``rephase`` into ``schedule_error``'s data and
       the status clock gate's enable
   * - 10
     - 2 ``sdfrtp_1``, ``buf_2``, ``a21o_2``, ``xor2_1``, 2 ``nor2_1``,
       ``nor2b_1``, ``nand2_2``, ``o21ai_1``, ``mux2_2``
     - ``tx_gap`` bits 2 and 3 and their next state, their repeaters to
       group 9, and the ``INFO`` multiplexer
   * - all
     - 28 of 725 spares, 3 of 25 groups
     -

Each spare's distance is in ``build/eco2/reports/eco_cells.txt`` with its
edits, and ``build/eco2/reports/spare_serve.txt`` gives the table by type.
The four flops keep their clock on the ``clk`` tree, their scan input and
enable and their place in the chains: the edit moves only their data input
and their reset from the ties, the reset onto the net of the ``rst_n`` tree
(the one that resets ``tx_strobe``) with a load nearest each flop. In scan
shift the data input is not selected and ``rst_n`` is held inactive, so the
chains shift as before: ``make scan-shift`` flushed all eight chains of the
ECO's netlist (868 to 883 flops, as in release 1.3). ``equiv`` and ``rtl``
pair the spare flops with ``u_sample_in.tx_gap[3:0]`` of the patched RTL, in
the functional mode with ``scan_en`` at 0, and prove them.

Changed nets
------------

The edit changed 39 nets: 25 new ones between the spares, the ties of
groups 8 to 10 that lost inputs, the four flops' outputs (their scan
links), the two reset nets, ``tx_strobe``'s inverted copy, the inverted
``rephase`` (``net3082``, whose two loads moved to the new AND), and
``net10501`` and ``net3919`` at the ``INFO`` multiplexer. Every one of them
was found by query: the registers by name, the inverted ``rephase`` as the
one input that the gates before ``schedule_error``'s data and before the
status clock gate's enable share, the read path of ``hrdata[16]`` by
walking back from its port, and copies and reset nets through buffers and
inverters.

The routes are made in a session of its own from the edited DEF
(``flow/eco_metal_route.tcl``). Every other net's wires are held there as
special wires (50,876 nets, 929,014 shapes), the changed nets are routed
globally and in detail on met1 and met2 only, and their routes are spliced
into the edited DEF (``scripts/def_splice.py``). The route cures antennas
with metal bridges only. It ended with no violation and no antenna fault.

Mask list
---------

``make eco2-masks`` compares ECO 2's GDS with release 1.3's layer by layer
(``scripts/mask_list.py``, an XOR of each layer and of its labels):

.. list-table::
   :header-rows: 1

   * - Mask
     - Layer
     - XOR area (um2)
     - XOR polygons
   * - cctm1
     - mcon
     - 3.92
     - 145
   * - cmm1
     - met1
     - 138.29
     - 271
   * - cviam
     - via
     - 6.64
     - 295
   * - cmm2
     - met2
     - 206.75
     - 161

The other 16 masks are unchanged: cfom, cp1m, cdnm, cnwm, clicm1, cli1m,
chvtpm, cnsdm, cpsdm, cnpc and via2 to met5 (cviam2, cmm3, cviam3, cmm4,
cviam4, cmm5), with their labels and pins. Sign-off's wire lengths agree:
met1 grew by 615 um and met2 by 1,169 um, and met3 and met4 are to the
micron release 1.3's.

met1 and met2 carry the new wires, via joins them, and mcon is needed
because the spares' outputs, and the inputs that moved to a new net at a
new access point, had no contact from li1 to met1. li1 itself is unchanged:
the contacts' li1 landings lie inside the cells' own pin shapes. No route
needs met3 or above, and the edit takes no start net whose old wires reach
met3, so that routing it again would change a higher mask: this is why the
count is in groups 9 and 10, whose spare flops' scan links keep to met1 and
met2, why the strobe is taken from an inverted copy rather than from
``tx_strobe`` itself (whose wires reach met4), and why ``INFO`` is taken from
``net10501`` rather than from ``_00553_`` or the slave's registers' other
copies. ``make mask-list-fault`` moves one cell of a GDS by a site, and the
list then fails on the cell layers (diff, poly, li1 and others). The same
fault is in the ECO's sign-off configuration, run by ``faults``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.3 (run 21)
     - ECO 2 (run 21)
   * - Setup, ``func``, slow corner
     - at least +0.40 ns
     - +0.791 ns
     - +0.784 ns
   * - Hold, ``func`` and ``shift``, fast corner
     - at least +0.05 ns
     - +0.073 ns
     - +0.074 ns
   * - Cells added, removed, resized, moved
     - 0
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     - recorded
     -
     - 39, the changed nets alone
   * - Clock-pin slew, typical / slow corner
     - at most 150 ps at typical
     - 124.4 / 194.0 ps
     - 124.4 / 194.0 ps
   * - Scan chains
     - within 10%
     - 868 to 883 flops
     - 868 to 883 flops, flushed
   * - Power on the bench workload
     - recorded
     - 65.840 mW
     - 65.869 mW
   * - Static drop, ``vccd1`` / ``vssd1``
     - at most 3%
     - 0.032% / 0.035%
     - 0.032% / 0.035%
   * - Worst SRAM read at the slow corner
     -
     -
     - +4.411 ns (``u_work1`` port 1)

The clock-pin slew is the sign-off command's at the typical corner and
``make clock-report`` on the final database at the slow corner. The worst
setup path is release 1.3's, from ``g_lane[2].u_lane.coeff_q[14]`` to
``g_lane[2].u_lane.product_i[18]``, and it lost 7.5 ps, all in its launch
clock:

.. code-block:: text

   release 1.3   170.2753 fF   3.4815 ^ clkbuf_7_5__f_clk_tap_band_out/X
   ECO 2         173.5450 fF   3.4866 ^ clkbuf_7_5__f_clk_tap_band_out/X
   release 1.3                 3.9167 ^ g_lane[2].u_lane.coeff_q[14]$_DFF_P_/CLK
   ECO 2                       3.9242 ^ g_lane[2].u_lane.coeff_q[14]$_DFF_P_/CLK
   release 1.3                 0.7913   slack (MET)
   ECO 2                       0.7837   slack (MET)

No clock wire moved, but the new met1 and met2 wires beside the branch's
wires add 3.3 fF of coupling to it. The changed paths themselves have
+6.48 ns of setup slack and +0.355 ns of hold at the flow's own extraction
(``build/eco2/reports/eco_timing.txt``), and the worst hold path is release
1.3's, ``pil_q[11]`` to ``u_pilot_in.taken_q[11]``, 0.5 ps better.

How it got there
----------------

The first layout put the count where the spare server found each type
nearest ``tx_strobe``, in groups 1, 4, 5 and 8, and routed the changed nets
in the routed database. Its spare flops' outputs, with the wires between
groups 320 um apart, read slews of up to 1.69 ns against 0.75 ns, the zero
test's NOR4 read 0.83 ns, and the ``INFO`` decode built from the slave's
registers loaded their outputs with 100 um of wire (0.77 ns). The router
also moved the wires of 49 unchanged nets, one of them a clock net, and
nine start nets that the edit touched had wires on met4, so met3 and met4
changed. Its antenna cure added a diode. Findings G1 to G6 of the design
review give each cause and fix.

Not done or not checked
-----------------------

* The spare server places each ECO cell at the mean of its anchors and does
  not count the wires between ECO cells; the groups were chosen by hand
  (anchors ``group:NN`` in ``eco/eco2_cells.tsv``), and the timing stage
  and sign-off judged the wires.
* The ``INFO`` multiplexer's select adds 100 um of wire to ``net10501``, a
  ``nand2_1`` output that also drives the inverter of the slave's ``INFO``
  decode, so the late clock-to-output of every ``hrdata`` bit that
  ``INFO`` sets grows at the slow corner (integration notes, section
  ECO 2).
* ``tx_strobe`` in the history-read clock followed by one a clock later
  leaves the history a sample behind until ``rst_n`` (design review T7).
  ECO 2 reports such a stream and does not change it.
* The DEF carries no ``dont_touch``; the unused spares keep it in the
  database only.
