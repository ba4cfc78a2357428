Runs 32 and 33: release 1.7, power recovery
===========================================

Release 1.7 puts a clock gate in front of each of the eight used SRAM clock
pins, enabled by the port's own enable, and rebuilds and signs off all three
levels from the new RTL. Run 32 is the set of layout attempts of the block
and the strip that decided the release's settings, run 33 ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of ``c30af84`` for all three
levels, with the hand-off views of both layouts read back.

What changed
------------

* RTL: ``u_clk0_gate`` in front of ``clk0`` of every SRAM and
  ``g_read_port.u_clk1_gate`` in front of the work banks' ``clk1``, in the
  wrappers of both technologies under the same generate blocks, with
  ``scan_en`` as test enable (the specification, section Memories). The
  power report of run 30 and the Liberty's clock-pin energy called for
  them: the macros' 15.40 mW of clock-pin power is drawn at every edge
  while the ports are selected in 5.5 to 24.2% of the workload's clocks.
  The technology map pairs 100 of 100 cells (94 clock gates).
* Clock tree: each macro clock gate stands where release 1.6's pin buffer
  stood, and once the trees are built it climbs its branch and takes delay
  cells until the macro pin meets the mean arrival of its port's registers
  (finding K3). The script stops if a used macro clock pin is not behind a
  gate. The clock report gives every macro pin against its registers at
  the slow, typical and fast corners.
* Setup repair rebuilds no logic at the tree stage, as on the routes (the
  layout tool's hook), and 30% of met1 is kept for pin access on both
  layouts (run 32).
* On the strip, the pins behind buffered tie cells are tied again to cells
  of their own after placement repair (run 32).
* A project check, ``make macro-clock``, counts each macro clock pin's
  rising edges against its chip select on the workload of the final
  netlist, at every level, with its fault ``tied_macro_clock_enable``
  (finding K1). Each level's sign-off configuration holds its power goal.
* ``make power-tables`` writes each level's power by class, unit and SRAM
  from the sign-off's per-instance power, and fails unless the classes add
  up to the reported total (finding K5). ``make ir-edge-feed`` solves the
  edge-fed static drop of either layout.
* The pilot unit bench holds ``pil_ready`` to the specification's rule at
  the spectrum SRAM's write pins, and its long stretch to the
  specification's bound (the verification guide).
* No clock, uncertainty, derate, port budget or exception of the
  constraints changed. No latency in clocks changed: interval 9, latency 4
  and tap latency 2 at both periods.

Run 32: the attempts
--------------------

The gated RTL was laid out with release 1.6's scripts and settings, the
tree script changed for the gates. Each attempt ran the whole flow at eight
threads, and each was judged at global route and on the routes. Slacks in
the tables are the flow's own, at the slow corner with the maximum RC
rules, at the period of the layout's synthesis (9.722 ns for the block,
12.152 ns for the strip). Sign-off came out 0.13 to 0.24 ns above them.

On the block, the first attempt (B1) placed the lanes at the band's west
end, by the sample pins, as release 1.6 did, but its tree stage started
0.28 ns short where release 1.6's started 0.04 ns short (328 failing ends
against 56), and its setup repair rebuilt 4,974 cells against 2,444. Of
those, 481 stood in the lanes' 120 um square at x 80 to 200 um and y 440
to 560 um, against 67 in release 1.6, and the square held 26% more cells.
The global route overflowed there by up to 15 tracks a 20 um square, along
the horizontal layers, and the routed lane paths detoured: 39 pins broke
the slew limit, up to 1.45 ns, at the lanes' partial-product registers.
The routed repair then moved 1,281 nets, and their new routes in the same
corner left the design at -5.11 ns. The cause was the crowding of that
corner, not the gates: the macro pins were balanced within 0.05 ns at the
tree stage, and no failing path touched a macro.

Each later attempt changed one thing against a cause seen in the one
before. Keeping 30% of met1 for pin access (B2), the strip's setting of
release 1.6, took the overflow from 601 to 186 tracks and the routed slack
to -0.04 ns, but the routed repair still lost 0.23 ns in the lanes. The
band's tree in four parts (B3), which shortens the common part of the
lanes' launch and capture clocks, made the tree stage worse (-0.46 ns) and
the routed repair lost 1.14 ns. The tree builder's slew aim given
explicitly (B4) put the tree 0.29 ns later and its setup repair rebuilt
16,037 cells. The placer's routability mode changed nothing: it already
runs, and the placement came out byte for byte the same. Setup repair
without rebuilding logic at the tree stage (B5), as on the routes since
release 1.1, left the corner as release 1.6 had it (no rebuilt cells, 165
tracks over) and the design routed at -0.03 ns and ended at +0.01 ns,
+0.167 ns at sign-off at 9.722 ns. B5 is the release's block.

.. list-table:: Block attempts (flow's slack at 9.722 ns, slow corner)
   :header-rows: 1

   * - Attempt
     - Change
     - Global route, tracks over
     - Global route
     - Routed
     - After the routed repair
   * - B1
     - release 1.6's settings
     - 601
     - -0.10 ns
     - -0.18 ns
     - -5.11 ns
   * - B2
     - B1 with 30% of met1 kept for pin access
     - 186
     - +0.28 ns
     - -0.04 ns
     - -0.27 ns
   * - B3
     - B2 with the band's tree in four parts
     - 206
     - +0.11 ns
     - -0.09 ns
     - -1.23 ns
   * - B4
     - B2 with the tree's slew aim of 162.8 ps given
     - 304
     - -0.32 ns
     - -0.59 ns
     - -1.50 ns
   * - B5
     - B2 with no logic rebuilt at the tree stage
     - 165
     - +0.09 ns
     - -0.03 ns
     - +0.01 ns (sign-off +0.167 ns)

The strip kept its settings of release 1.6 apart from the shared changes.
Its first attempt (S1) closed at +0.47 ns, but the sign-off's electrical
check failed on three pins of one tie tree: setup repair had put three
buffers behind a tie cell that held the unused pins of history 0 and
spectrum 0, and the net between them ran 700 um (0.87 ns at ``rebuffer2/A``
against 0.75 ns). The flow's own timer takes those pins as constant and
reported nothing. S2 took the tree stage without rebuilt logic (+0.66 ns)
and showed the same failure. S3 tied each of the ten pins behind such
buffers to a tie cell of its own and removed the four cells that then drove
nothing. Its electrical check passed, but the sign-off found the nine new
nets without parasitics: each net had the name of its tie cell. S4 named
them apart and passed, at +0.791 ns setup and +0.095 ns hold at sign-off.

Continuous integration then failed S4's floorplan check: a pilot port
register (``u_pilot_in.port_p2``) stood 344 um from the nearest spare group
against the reach of 281 um. Global placement had left it over the west
edge of spectrum 1, and legalization put it up the soft-blocked pilot
channel, where no group fits. After global placement, S5 moves each
register that stands over a macro or inside a blockage straight out to the
nearest place with 5 um clear round it (three on the strip, none on the
block), and the floorplan check passed 63 of 63. Its sign-off setup fell to
+0.376 ns, under the goal: the band's cut at x 274 um ran through lane 0,
so that the multiplier's launch registers hung on part 2's tree and its
capture registers on part 1's, 0.55 ns apart with no common path below the
trunk. S6 gives each unit's registers to the part that holds the unit's
centre (the lanes, the delay line and the residual in part 1, the
coefficient bank and the sample intake in part 2, the transform alone in
part 4) and signed off at +0.803 ns setup and +0.096 ns hold. S6 is the
release's strip. A first start of run 33 on S4's commit was stopped when
continuous integration showed the floorplan failure.

.. list-table:: Strip attempts (flow's slack at 12.152 ns, slow corner)
   :header-rows: 1

   * - Attempt
     - Change
     - Global route, tracks over
     - After the routed repair
     - Sign-off
   * - S1
     - release 1.6's settings with the gates
     - 278
     - +0.47 ns
     - electrical failed, 3 pins of one tie tree
   * - S2
     - S1 with no logic rebuilt at the tree stage
     - 278
     - +0.66 ns
     - the same failure
   * - S3
     - S2 with the pins behind buffered ties tied again
     - 300
     - +0.55 ns
     - parasitics failed on the 9 new nets, named as their cells
   * - S4
     - S3 with the nets named apart
     - 300
     - +0.55 ns
     - setup +0.791 ns, hold +0.095 ns, electrical passed; floorplan check
       failed (a pilot port register beyond the spare reach)
   * - S5
     - S4 with registers moved off macros and blockages after global
       placement
     - 250
     - +0.06 ns
     - setup +0.376 ns, hold +0.090 ns (a band cut through lane 0)
   * - S6
     - S5 with each unit's registers on the part of its centre
     - 343
     - +0.62 ns
     - setup +0.803 ns, hold +0.096 ns

Run 33: sign-off of the three levels
------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``c30af84``
took 65 min 53 s and exited 0. Each level ended ``SIGNOFF OPEN`` with 29
checks passed: ``sdc`` is open only on the SRAM early-factor tool rows,
tried again at all three levels with sign-off 1.6d. The goals check passed
at each level, the power goal among them, and the faults passed 6 of 6
(block), 1 of 1 (grade) and 8 of 8 (strip), ``tied_macro_clock_enable``
among them. The block's final DEF is byte-identical to attempt B5's and the
strip's to S6's. The excerpts are ``33_signoff_excerpt.txt``,
``33_signoff_excerpt_bw10.txt`` and ``33_signoff_excerpt_strip.txt``.

.. list-table:: Release 1.7 against release 1.6 (runs 33 and 30)
   :header-rows: 1

   * - Figure
     - ``echo_canceller``
     - ``echo_canceller_bw10``
     - ``echo_canceller_strip``
   * - Power on the workload
     - 55.40 mW (69.20)
     - 69.40 mW (86.64)
     - 57.11 mW (69.73)
   * - Power goal
     - at most 58.0 mW
     - at most 72.5 mW
     - at most 58.5 mW
   * - Setup at the slow corner
     - +2.597 ns (+2.674)
     - +0.167 ns (+0.244)
     - +0.803 ns (+0.699)
   * - Hold at the fast corner, ``func`` and ``shift``
     - +0.080 and +0.080 ns (+0.097 and +0.069)
     - the same
     - +0.096 and +0.096 ns (+0.089)
   * - Clock-pin slew at typical (sign-off) and slow (clock report)
     - 125.2 and 214.5 ps (124.2 and 213.3)
     - the same layout
     - 120.1 and 196.4 ps (122.0 and 209.2)
   * - Clock skew; ``clk`` and ``hclk`` insertion at ss
     - 0.298 ns; 3.896 and 3.839 ns (0.394; 3.910 and 3.912)
     - the same layout
     - 0.329 ns; 4.300 and 4.034 ns (0.458; 4.288 and 4.217)
   * - Scan chains, flushed by the scan-shift simulation
     - 917 to 939 flops (2.4%)
     - the same layout
     - 931 to 948 flops (1.8%)
   * - Global-route overflow after repair
     - 202 tracks (758)
     - the same layout
     - 316 tracks (327)
   * - Static IR drop
     - 0.025% (0.035%)
     - 0.032% (0.044%)
     - 0.025% (0.035%)
   * - Utilization of the core with the macros
     - 81.4% (81.9%)
     - the same layout
     - 81.9% (81.6%)
   * - Cells: synthesized with scan flops; placed, spares apart
     - 43,534; 52,184 (44,049; 53,304)
     - the same layout
     - 39,265; 49,007 (39,433; 49,687)
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - Bench on the final netlist, reset check, equivalence, IHP
       comparison, technology map
     - 24 of 24; passes; proved; 214,822 residuals and 471 reads equal;
       100 of 100
     - 24 of 24 at 9.722 ns
     - the same as the block
   * - Macro clock check
     - 8 of 8 pins, no edge while not selected
     - 8 of 8 at 9.722 ns
     - 8 of 8
   * - Mutants and coverage
     - 100% and 90%; 99.674% of lines and 99.259% of branches
     - the same
     - the same
   * - Hand-off views read back
     - 80 of 80 for both grades
     - (with the block's)
     - 59 of 59

The strip's ``hclk`` tree now arrives 0.266 ns before its ``clk`` tree at
the slow corner, where release 1.6's arrived 0.071 ns before. Its root's
delay cells were chosen against ``clk``'s mean at the tree stage, and the
routes moved ``clk`` by more than ``hclk``. The shift mode, which clocks
both in phase, holds by +0.096 ns. Balance a chip's ``hclk`` tree to the
strip's own ``hclk`` figure (the integration notes).

``make sram-timing`` with run 33's parasitics, against release 1.6's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Block, 12.152 ns
     - Block, 9.722 ns
     - Strip, 12.152 ns
   * - Worst half-period read at ss
     - +4.432 ns (+4.472)
     - +3.217 ns (+3.257)
     - +4.463 ns (+4.444)
   * - Worst macro-input hold at ff
     - +0.098 ns (+0.126)
     - +0.098 ns (+0.126)
     - +0.111 ns
   * - The constraints' factors help any path
     - none of 434
     - none of 434
     - none of 434

The worst input hold sits at history 0's ``din0[8]``. The macro clock pins
stand within 0.07 ns of the mean of their registers at ff on the block
(clock report), and the worst input hold fell by 0.028 ns, within the goal
of +0.05 ns. At ss the work banks' pins end 0.13 to 0.21 ns after their
registers on the block and up to 0.24 ns on the strip, where the routes
lengthened the branches that the gates climbed to; the tree stage had them
within 0.075 ns.

Power by part
~~~~~~~~~~~~~

``make power-tables`` on run 33 (the specification, section Power, gives
release 1.6's tables):

.. list-table:: Power on the workload by part, mW, release 1.7 (release 1.6)
   :header-rows: 1

   * - Part
     - ``echo_canceller``
     - ``echo_canceller_bw10``
     - ``echo_canceller_strip``
   * - SRAM stated power (limits)
     - 27.00 (27.00)
     - 34.00 (34.00)
     - 27.00 (27.00)
   * - SRAM clock pins (Liberty)
     - 2.25 (15.40)
     - 2.81 (19.25)
     - 2.25 (15.40)
   * - SRAM outputs and leakage (Liberty)
     - 0.10 (0.10)
     - 0.10 (0.10)
     - 0.10 (0.10)
   * - Registers
     - 8.03 (8.06)
     - 10.01 (10.06)
     - 8.33 (8.34)
   * - Logic
     - 11.50 (12.16)
     - 14.37 (15.20)
     - 11.65 (11.35)
   * - Clock network
     - 6.53 (6.47)
     - 8.10 (8.02)
     - 7.78 (7.54)
   * - Total, as reported
     - 55.40 (69.20)
     - 69.40 (86.64)
     - 57.11 (69.73)

.. list-table:: SRAM clock pins on the workload at 82.29 MHz, mW (release 1.6 in every case 2.2726 for a 512x32 pin and 1.5783 for a 256x32 pin)
   :header-rows: 1

   * - Pin
     - Selected clocks
     - Power
   * - history 0 ``clk0``
     - 11.13%
     - 0.2530
   * - history 1 ``clk0``
     - 11.08%
     - 0.2518
   * - spectrum 0 ``clk0``
     - 10.35%
     - 0.2353
   * - spectrum 1 ``clk0``
     - 5.54%
     - 0.1258
   * - work 0 and 1 ``clk0``
     - 24.23%
     - 0.3823 each
   * - work 0 and 1 ``clk1``
     - 19.61%
     - 0.3095 each

The gates took 13.15 mW off the SRAM clock pins at 82.29 MHz, and each pin
now draws its energy only in its selected clocks. The plan had estimated
13.0 mW from the RTL's shares. The standard cells draw 26.05 mW on the
block against 26.70: the eight gates and the macro pins' branches add to
the clock network (6.53 against 6.47 mW), and logic draws 0.66 mW less,
where the layout has 2,357 fewer setup-buffering cells. On the strip the
standard cells draw 0.54 mW more, 0.24 mW of it in the clock network,
whose four band parts changed with their new unit-based sinks. Every figure
of the saving rests on the SRAMs' typical-only Liberty views, which were
not characterized per state, so it is an estimate, not a chip figure.

Cell account
~~~~~~~~~~~~

.. list-table:: Cells by cause, release 1.7 (release 1.6), ``make cell-account``
   :header-rows: 1

   * - Cause
     - Block
     - Strip
   * - synthesized, with scan flops
     - 43,534 (44,049)
     - 39,265 (39,433)
   * - spare field
     - 750 (750)
     - 1,680 (1,680)
   * - clock tree
     - 1,006 (842)
     - 1,030 (969)
   * - setup buffering and restructuring
     - 9,153 (11,510)
     - 8,841 (11,644)
   * - hold repair
     - 401 (488)
     - 627 (512)
   * - port buffers, SRAM drivers, ties, antennas, slew repair, lockup
       latch
     - 610 (652)
     - 855 (664)
   * - removed
     - -2,520 (-4,237)
     - -1,611 (-3,535)
   * - final, spares apart
     - 52,184 (53,304)
     - 49,007 (49,687)

The tree stage no longer rebuilds logic, so fewer cells are added and
removed there: setup buffering falls by 2,357 on the block and 2,803 on the
strip, and the cells removed by 1,717 and 1,924. The clock tree has 164 more cells on the
block and 61 more on the strip. The macro gates' own delay cells are 6 and
8 of them; the rest was not traced. The strip's hold repair grew by 115
cells and its slew repair by 120, also not traced. Synthesis gives 515 fewer cells on the block and 168 fewer on the
strip with the same flow, since the gates change the netlist that the
synthesis maps.

Tree leaves
~~~~~~~~~~~

Release 1.5's band tree holds 13.4 registers a leaf against release 1.4's
8.4 with the same settings. The tree builder reports in every build that
its leaves aim at 162.8 ps at the slow corner, a value it takes from the
libraries, with 20 pins at most, and no span limit is set. It does not hold
that aim when it is left to itself: release 1.5's last band build ends at
192.1 ps at a register, without a warning, and the 381 new ungated
registers went into fuller leaves rather than new ones (44 leaves drive 16
to 20 registers, none did before). ``make clock-leaves`` on release 1.6's
tree-stage database, rebuilt byte for byte in its own folder, counted the
leaves of trials that each changed one thing. A cluster size of 12 split
the leaves but drove them with ``clkbuf_4`` and made the slew worse
(198.7 ps). The same aim of 162.8 ps given as an option was held (172
leaves of 7.2 registers, 152.2 ps, no pin over 170 ps) at the same clock
power (16.4 mW at the slow corner with the default activity), and aims of
150 and 130 ps cost 13 and 23% more clock power. The full leaves therefore
cost slew at the slow corner, not power. On release 1.7's block (attempt
B4) the given aim put the tree 0.29 ns later and its setup repair rebuilt
16,037 cells, so the option stays off and the slow-corner slew stays
reported (214.5 ps; the typical-corner goal of 150 ps is met at 125.2 ps).

Not done or not checked
-----------------------

* ``sdc`` stays open on the SRAMs' early hold-time factor at all three
  levels, so release 1.7 is not signed off. ``make sram-timing`` stands in.
* The size goals stay open: 52,184 and 49,007 placed cells against 42,000,
  and 202 and 316 tracks of overflow.
* At the faster grade, 12 of the block's 7,346 registers stand beyond the
  281 um reach of the spare field (18 on release 1.5's layout).
* The standard-cell fixes that the power analysis found were not made: a
  clock gate for the coefficient bank's ``base_tap`` and ``readback_tap``
  (about 0.2 mW), one bank-level gate above its 27 gates (about 0.15 mW),
  and the lanes' tap select held in the shift phase (0.4 to 0.8 mW). Each
  is an estimate. The last changes the block's critical operand path.
* The strip's ``hclk`` insertion moved 0.18 ns earlier than release 1.6's,
  and its macro pins end up to 0.24 ns after their registers at ss.
* The strip's global route is at 316 tracks, under release 1.6's 327, but
  attempt S6 came out at 343 before its repair; the figure moves by tens of
  tracks with the tree.
* The savings are estimates from the SRAMs' typical-only views.
* Glitch power is not counted, since the workload's simulation has no
  delays.
