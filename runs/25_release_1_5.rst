Runs 25 and 26: release 1.5, the 10 MHz channel grade
=====================================================

Release 1.5 closes the block at the faster speed grade's clock, 9.722 ns
(102.857 MHz, for DVB-T2's 10 MHz channels), and signs the one layout off
as two levels: ``echo_canceller`` at 12.152 ns and ``echo_canceller_bw10``
at 9.722 ns. Run 25 is the set of trial layouts that decided the flow and
the RTL, each judged at global route and, where it got that far, by the
sign-off command's ``slack``, ``electrical`` and ``clocks`` checks. Run 26
is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``d726dac``: ``SIGNOFF OPEN`` at both levels, on the two tool rows of
``sdc`` alone. The excerpt is
``runs/26_signoff_excerpt.txt``, and ``runs/signoff.csv`` holds run 26's
rows for both levels.

.. image:: layout.png
   :alt: Release 1.5's final layout, drawn by make picture in run 26.

What changed
------------

* The functional constraints take the core period from ``CORE_PERIOD``
  (12.152 or 9.722 ns, nothing else), and their reset and crossing bounds
  are 9.722 ns at both grades. ``scan_in[0]``, whose chain starts on the
  ``hclk`` flops, is timed against ``hclk``.
* The flow synthesizes and lays out at 9.722 ns.
* The pilot inputs and the pin value of ``pil_ready`` are registered in
  every clock, and the accept is formed a clock later from the copies.
* Each lane's complex product is split over two clocks: the four partial
  products, then their sum. The window shift moves to phase 5 of the slot
  and the first tap to phase 6.
* The hand-off views, the port timing and the SRAM timing are written for
  both grades.

The specification's section Timing, Speed grades, gives the plan with its
class table, and the design review its findings V1 to V7.

Run 25: the trials
------------------

Each trial ran the whole flow at 9.722 ns from synthesis, on release 1.4's
floorplan, and was judged at global route: its setup slack in the flow
(the placement estimate at ``3_3_detail``, the global routes after repair
at ``5_1_groute``) and its overflow in tracks over the derated capacity
(``make size-goals``). Those that were routed were timed by the sign-off
command's ``slack`` check. Release 1.4 had 424 tracks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ns)
     - Overflow (tracks)
     - Outcome
   * - a
     - release 1.4's RTL synthesized at 9.722 ns
     - +0.47 placed; routed, only ``scan_in[0]`` into ``u_regs.committed[70]``
       at -1.27
     - not measured
     - the cause of the arithmetic classes; ``scan_in[0]``'s budget moved to
       ``hclk``
   * - b
     - the pilot port registers, ``scan_in[0]`` on ``hclk``
     - +0.42 placed, +0.16 flow, +0.358 sign-off (hold +0.080)
     - 754
     - timing met; the overflow led to the trials below
   * - c
     - b with synthesis pricing wire (0.5)
     - -0.00 at global route
     - 962
     - dropped
   * - d
     - b with synthesis at high effort
     - +0.34 at global route
     - 751
     - dropped, no gain in overflow
   * - e
     - b with routability-driven placement, or placed again after the
       placement repair
     - +0.27 and +0.10 at global route
     - 754 and 738
     - dropped; the placer already inflates cells for routes, to a target
       density of 0.86
   * - f
     - b with a setup margin of 0.2 or 0.15 ns, or net weights capped at 2
     - +0.20, +0.14, +0.08 at global route
     - 966, 1,040, 1,062
     - dropped
   * - g
     - b with placement seeds 2 and 3
     - +0.08 and -0.25 at global route
     - 840 and 599
     - not taken: a seed is no cause
   * - h
     - b with the pilot registers fixed in the channel, beside their pins
     - -2.39 flow (lane 1's product)
     - 74
     - the lane class stretched by the placer
   * - i
     - h with the lane product stage
     - -0.02 flow, +0.212 sign-off
     - 429
     - dropped: the pilot registers stood 570 to 640 um from the spare
       field, against its reach of 320 um, and the delay cell of their hold
       repair took 1.29 ns of setup
   * - j
     - i with the pilot registers on the band's clock tree
     - -5.92 at global route, before repair
     - global route failed
     - dropped: 175 nets across the channel's edge against 170 tracks
   * - k
     - the lane stage, the pilot registers packed at the channel's foot
     - +0.04 flow
     - 1,108
     - dropped
   * - l
     - k with the registers spread over 30 rows at the foot
     - -0.74 flow
     - 1,197
     - dropped
   * - m
     - the lane stage, the pilot registers left to the placer
     - +0.21 flow, +0.244 sign-off (hold +0.069)
     - 758
     - taken: release 1.5

The overflow of the trials with the same RTL and floorplan moved by
hundreds of tracks with the placement, and every routed trial routed clean.
Against release 1.4 the synthesized netlist of trial b has 5,464 more cells, 1,101
fewer full-adder cells and 2,332 more XOR and XNOR cells, built for speed,
and the west half of the band, where the lanes, the coefficient bank and the
update stand, is 85 to 90% full at the tree stage against 80 to 84%. The
horizontal overflow in the coefficient bank's column (x 400 to 600 um) comes
from that density: the routes across it cross a line at x = 480 um 694
times in trial b and 691 times in release 1.4. The overflow stays open in
``tb/pending``, with the cell count.

Runs 26 and 27: sign-off
------------------------

Run 26 took 55 min 56 s. Its final DEF is byte-identical to trial m's, at 6
and 8 threads. Both levels ended with ``SIGNOFF OPEN``: 29 checks passed
at each, and ``sdc`` is open on the SRAMs' early hold-time factor in each
mode, the tool rows of ``tb/pending`` that release 1.4 already had, now
listed for both levels. The layout is therefore not signed off. ``make
signoff`` itself ended with status 2, because ``make check-views`` failed
two of its 79 comparisons (see below). Before the sign-off command, the
bench passed 12 of 12 at both periods in the four-state simulator, ``make
mutants-schedule`` 20 of 20, ``make pilot-unit`` at both periods and
``make pilot-unit-fault`` as it must, both mutant proofs and their controls
(the history-gate control failed from reset at step 103), and the layout
checks 10 with 2 open (the size goals and the spare reach at the grade).

.. list-table::
   :header-rows: 1

   * - Target
     - ``echo_canceller`` (12.152 ns)
     - ``echo_canceller_bw10`` (9.722 ns)
   * - Setup, ``func``, slow corner: at least +0.40 ns, +0.10 ns
     - +2.674 ns
     - +0.244 ns
   * - Hold, fast corner, ``func`` and ``shift``, at least +0.05 ns
     - +0.097 and +0.069 ns
     - +0.097 and +0.069 ns
   * - Clock-pin slew at most 150 ps at typical, slow reported
     - 124.2 ps, 213.3 ps at slow
     - the same
   * - Clock skew, ``clk`` and ``hclk`` insertion at the slow corner
     - 0.394 ns, 3.910 and 3.912 ns
     - the same
   * - Scan chains within 10%
     - 927 to 929 flops (0.2%), flushed whole
     - the same
   * - Power on the bench workload
     - 69.20 mW (release 1.4: 66.62 mW)
     - 86.64 mW
   * - Static drop, worst rail
     - 0.035% (0.63 mV)
     - 0.044% (0.79 mV)
   * - Utilization
     - 81.9% of the core, 54.5% of the core less the macros
     - the same
   * - Placed functional cells (goal 42,000), overflow (goal 424)
     - 53,304 cells, 758 tracks
     - the same

The worst setup path at both clocks is ``pil_carrier[7]`` into its port
register, whose budget is in nanoseconds and so gains nothing from the
slower clock; its hold repair put a delay cell in front of the register.
The worst internal path at 9.722 ns is in the lanes, with +0.444 ns
(``coeff_q`` into a partial product).

At 82.29 MHz the power rose by 2.58 mW, 3.9%: the registers draw 8.06 mW
against 6.04 mW, with 387 more registers (the lanes' partial products,
which load in eight clocks of nine, and the pilot port registers, which
load in every clock), the combinational logic 12.16 against 11.63 mW, the
clock network 6.47 against 6.45 mW, and the macros' stated 42.50 mW did not
change.

Other figures of run 26 at both levels: equivalence proved with
``scan_en`` at 0; DRC, LVS, antennas and the router's checker clean; the
IHP reference equal to the sky130 netlist in all twelve runs (1,857,929
cycles, 205,741 residuals and 461 register reads); both simulators and both
netlists equal in pilot counts and streams; the technology map 92 pairs;
mutants 100% and 90%, with the pilot gate's control mutant proved
equivalent; lines 99.67% and branches 99.26% covered; the workload's
interval 9, latency 4 and tap latency 2 at both clocks.

The views
---------

``make check-views`` passed 77 of 79 comparisons. At each grade, the
functional SDC view times 5.0 ps differently from the mode's own
constraints at the typical corner, on the path from ``pil_carrier[7]``.
The view is written by the layout tool, which resolves each port budget
against the register nearest the mean clock arrival at all three corners,
and it is read back in the open timer, whose own resolution picks another
register among candidates that lie within a few picoseconds of each other.
The check's tolerance is 1 ps. Release 1.4's views passed. From
``d2c38a7`` the SDC views are resolved in the open timer, from the netlist
and parasitics views, and run 27, ``make views check-views`` on run 26's
layout with that commit, passed 79 of 79. Because ``make release-reports`` stops at
that check, the port timing, the SRAM timing, the grade table and the
picture were made after run 26 on the working build, whose final DEF is
byte-identical to run 26's, with run 26's parasitics: the SRAM reads keep
+4.472 ns at 12.152 ns and +3.257 ns at 9.722 ns, and the grade table's
classes are those of the specification's section Timing, Speed grades.

The one driver that release 1.4's sign-off parasitics left without an
entry beyond the views check's count (946 against 945) is the input port
``htrans[0]``, which drives nothing: the views' extraction writes an entry
holding only its pin's capacitance, and the sign-off command's writes none.
Release 1.3 shows the same difference (953 against 952). The integration
notes say so.

Clock-pin slew at the slow corner
---------------------------------

This section was added after release 1.5, from a trace on the final
databases of runs 23 and 26 made for release 1.6.

The worst clock-pin slew at the slow corner rose from 179.2 ps in release
1.4 (run 23) to 213.3 ps in release 1.5 (run 26). Both figures come from
``make clock-report REPORT_STAGE=6_final``
(``build/echo_canceller/reports/clock_tree_6_final_slow.txt``), which
extracts the routed database itself. The sign-off command's ``clocks``
check limits the slew at the typical corner only, where the worst pin read
116.6 and 124.2 ps against 150 ps, on the same pins as at the slow corner.
Every figure below was measured in the open timer on each release's final
database with the slow Liberty, once with the layout tool's extraction,
which gives 179.2 and 213.3 ps again, and once with the sign-off command's
slow-corner parasitics (``parasitics/ss_100C_1v60.spef`` in its output
folder).


The worst pin moved to another part of the tree. In release 1.4 it is a
leaf below the clock gate of the coefficient bank's lane 2
(``u_coeff_bank.g_active[2].u_gate.u_cell``, 256 registers on 13 leaves).
That branch did not change. In release 1.5 its worst leaf reads 182.9 ps,
or 176.3 ps with the sign-off parasitics against 176.6 ps, and exactly 40
gated pins lie above 170 ps in both releases. The worst pins of release 1.5
hang on the band's ungated tree below ``clk_tap_band_out``, which grew from
861 to 1,242 registers. Most of the new ones are the lanes' four partial
products (331 registers) and the pilot port registers (37), all loaded
without a clock gate. The tree builder served the larger tree with fewer
leaves (93 against 102), so each leaf drives more registers over more
wire. West of x = 700 um, where the lanes stand, 1,138 registers hang on 78
leaves against 759 on 79, and 47 leaves now drive 15 to 20 registers where
none drove more than 13.

The slew at a register pin is set by the leaf driver and its load. By the
slow Liberty, a ``clkbuf_8`` reaches the tree builder's own aim of 162.8 ps
at about 51.5 fF, and its input slew hardly matters: at 74 fF it gives
217 ps from a 100 ps input and 223 ps from a 750 ps one. Of the ungated
tree's ``clkbuf_8`` leaves, 56 of 77 carry more than 51.5 fF in release 1.5
against 3 of 83 in release 1.4. The worst, ``clkbuf_leaf_71_clk_tap_band_out``,
drives 14 lane sample registers and 3 spare flops over 200 um of wire. In
release 1.4 the same register, ``g_lane[0].u_lane.sample_q[7]``, stood on a
``clkbuf_8`` leaf with 11 registers and 133 um, at 149.4 ps.

.. list-table:: Worst leaves at the slow corner (load and first slew by the layout tool's extraction, second slew by the sign-off parasitics)
   :header-rows: 1

   * - Net
     - Release
     - Driver
     - Registers
     - Wire
     - Load
     - Slew
   * - ``clknet_leaf_12__00399_`` (worst of 1.4, gate of ``g_active[2]``)
     - 1.4
     - ``buf_16``
     - 20
     - 226 um
     - 103.3 fF
     - 179.2 / 176.6 ps
   * - ``clknet_leaf_5__00399_`` (worst leaf of the same gate)
     - 1.5
     - ``buf_16``
     - 20
     - 235 um
     - 105.4 fF
     - 182.9 / 176.3 ps
   * - ``clknet_leaf_101_clk_tap_band_out`` (holds ``sample_q[7]``)
     - 1.4
     - ``clkbuf_8``
     - 11
     - 133 um
     - 47.9 fF
     - 149.4 / 144.7 ps
   * - ``clknet_leaf_71_clk_tap_band_out`` (worst of 1.5, holds ``sample_q[7]``)
     - 1.5
     - ``clkbuf_8``
     - 17
     - 200 um
     - 73.8 fF
     - 213.3 / 198.8 ps
   * - ``clknet_leaf_100_clk_tap_band_out`` (worst of 1.5 by the sign-off parasitics)
     - 1.5
     - ``clkbuf_8``
     - 12
     - 194 um
     - 71.2 fF
     - 207.1 / 200.7 ps

.. list-table:: Register clock pins at the slow corner (sign-off parasitics in parentheses)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Pins over 150 ps
     - 846 (234)
     - 1,800 (1,134)
   * - Pins over 170 ps
     - 40 (20)
     - 496 (153)
   * - Pins over 200 ps
     - 0 (0)
     - 41 (20)
   * - Ungated band tree: registers, leaves, registers a leaf
     - 861, 102, 8.4
     - 1,242, 93, 13.4
   * - Ungated band tree: mean leaf load and wire
     - 40.3 fF, 120 um
     - 58.1 fF, 159 um
   * - Ungated band tree: worst pin placed and routed
     - 150.0 and 164.2 ps
     - 185.9 and 213.3 ps

The rise was made at the tree stage. On each release's tree-stage database
with the placement estimate, the worst pin of the ungated tree reads 150.0
and 185.9 ps, and the tree builder's summary of its last band build gives
151.0 and 192.1 ps as its largest slew at a register. The routes then add
14 and 27 ps. The tree settings (cells, 20 pins a leaf at most, 0.15 ns
skew) are the same in both releases, so the change comes from the netlist
and placement that the builder was given. Why it kept the leaf count, rather than split
or upsize the fuller leaves past its own aim, was not traced, and its log
does not say. As a check, the 77 ``clkbuf_8`` leaf drivers of the ungated
tree were swapped for ``clkbuf_16`` in the timer alone, on release 1.5's
routes: the worst pin fell to 191.5 ps (a ``clkbuf_16`` leaf of 6 spare
flops over 432 um), the pins over 170 ps from 496 to 103 and those over
200 ps to none, and the mean ``clk`` arrival moved by 5 ps. That swap was
neither placed nor routed.

On the strip derivative of release 1.6, with release 1.5's RTL and leaf
settings, the worst pin reads 182.7 ps at the slow corner with one tree for
the band and 209.2 ps with the band's tree in four parts (122.0 ps at
typical), in run 29 of the release 1.6 run record.

Not done or not checked
-----------------------

* ``sdc`` stays open on the SRAMs' early hold-time factor at both levels,
  so release 1.5 is not signed off.
* The size goals and the global-route overflow stay open: 53,304 placed
  cells and 758 tracks against release 1.4's 48,185 and 424.
* The spare field keeps release 1.4's reach of 320 um, derived at the
  block's clock; at the faster grade's repair margin it would be 281 um,
  and 18 transform registers lie beyond that.
* The pilot port registers are left where the placer puts them, 450 to
  600 um from their pins, and hold repair adds delay cells in front of some
  of them.
* Run 26's SDC views differed from the constraints by 5 ps at the typical
  corner; the views of ``d2c38a7`` pass (run 27), but no whole
  ``make signoff`` ran on that commit.
* The reset check with pilots active, which the reviewer of the plan ran,
  is not part of the project.
* The trials' overflow figures are single draws of placements whose
  overflow moved by hundreds of tracks.
