Runs 34 to 37: release 1.8, short-history derivative
=====================================================

Release 1.8 adds the short-history derivative, ``echo_canceller_h512``: the
block's RTL with a history of 512 samples and one history SRAM, laid out in
its own 3:2 outline from the same scripts and signed off at 82.29 MHz beside
the three released levels. Run 34 compared the released levels' netlists
and layouts before and after the RTL change, run 35 tried the derivative's
three arrangements and laid out the chosen one three times, run 36 is
``make signoff SIGNOFF_ARGS=--record`` on a clean checkout for all four
levels, and run 37 the mutant proofs, which run 36 could not build.

What changed
------------

* RTL: one top-level parameter, ``HISTORY_DEPTH`` (1,024 or 512, its
  default from the define ``EC_HISTORY_DEPTH``), sets the history's banks,
  its read number and written count widths and ``INFO`` bits 23:20. The
  loop delay's limit, the depth less 4, is derived at the top level and
  passed to the history and to the pilot intake, which took ``DELAY_MAX``
  from the package before (finding Z1). Nothing else in the RTL changed.
* Testbench and model: the depth from the same define; at 512 a loop
  delay of 508, one written as 600 and clamped in both units through an
  update, the wrap at 512 samples and the unwritten-word rule, each caught
  by a mutant (the verification guide, section Short-history derivative).
* Flow: ``VARIANT=h512`` with ``flow/h512.mk``; the floorplan and spare
  scripts take the history's bank count from the depth and the band from
  the rows of the large macros; a row's open gap can be kept free of logic
  (``FREE_GAPS``); the three routed repair stages keep their start database
  when the repair makes setup, hold or setup TNS worse (the guard);
  ``make macro-clock-arrival`` bounds every SRAM clock pin's arrival
  against its port's registers after routing at each corner.
* No clock, uncertainty, derate, port budget or exception of the
  constraints changed, and one constraints set serves all four levels.

Run 34: the released levels from the new sources
------------------------------------------------

The block's, the strip's and their IHP reference netlists were synthesized
from the new sources and compared with release 1.7's, synthesized from
``0dcd406``. With the second history bank in a generate block named
``g_bank1`` they differed in the 103 lines that name the bank, and the
block's floorplan then placed 120 of its 227 ports elsewhere (I/O nets
168,361.51 um against 168,289.99 um), because the pin placer follows the
order of the names: ``u_history.g_bank1`` sorts ahead of ``u_history.u_sram0``, and the
floorplan script's sort by name would also have swapped the two history
macros. With the bank's block named ``u_sram1`` and the wrapper inside it
``u_bank``, the order of the names is release 1.7's:

.. list-table::
   :header-rows: 1

   * - Level
     - sky130 netlist
     - IHP netlist
     - Layout, stage by stage to ``6_final``
   * - block (and the faster grade)
     - equal but for ``u_history.u_sram1.*``, which becomes
       ``u_history.u_sram1.u_bank.*``
     - the same
     - the same lines in every DEF from ``2_4_spares`` to ``6_final``,
       with the bank's cell and net names read back
   * - strip
     - the same
     - the same
     - the same

The layouts were rebuilt at eight threads with the release 1.8 scripts and
compared line by line, with the DEF's lines sorted, since its components
are written in the order of their names. The strip was compared with a
rebuild of ``0dcd406`` itself, because the strip's build folder on this
machine held an earlier attempt of release 1.7 (S2) and an IHP netlist of
release 1.6. The released levels therefore keep every figure of release
1.7; run 36 signs them off again from the clean checkout.

Run 35: the derivative's arrangement and layout
-----------------------------------------------

The derivative's netlist takes 450,621 um\ :sup:`2` of cells with scan
flops, so the die is 1,913.55 x 1,275.70 um (the floorplan guide, section
Short-history derivative). The three arrangements of the plan were placed,
given a tree and routed globally at four threads, and the density of each
band column was estimated before them:

.. list-table::
   :header-rows: 1

   * - Trial
     - Estimated density west, centre, east
     - Placed density
     - Overflow after repair
     - Placed setup (ns)
   * - C1
     - 88, 37, 36%
     - 55, 47, 50%
     - 498 tracks, worst 33 at the north gap's mouth
     - +0.572
   * - C2
     - 33, 78, 36%
     - 55, 46, 51%
     - 967 tracks, spread over the band and the south channel
     - +0.714
   * - C3
     - 94, 43, 18%
     - 47, 49, 55%
     - 268 tracks, worst 30 in the work banks' 25 um channel
     - +0.768

The placer spread every trial evenly, so density did not decide; C3, the
plan's control, overflowed least and placed with the most slack, and was
laid out. Each attempt ran the whole flow at eight threads and was judged
at global route before detailed routing:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change and cause
     - Overflow
     - Sign-off setup / hold (ns)
   * - A1
     - C3 as tried
     - 268 tracks, worst square 30
     - +0.627 / +0.070
   * - A2
     - work channel 25 to 60 um, since both its faces carry pins
     - 305 tracks, worst square 16, at the mouth of the gap east of work 1
     - +0.844 / +0.084
   * - A3
     - the gap east of work 1 kept free of logic, which the placer had
       filled with the register file and pilot intake while the pilot and
       AHB-Lite wires crossed it
     - 73 tracks on 38 edges, worst square 16
     - +1.010 / +0.092

The sign-off figures are the command's own (``--only`` runs) on each
attempt's final layout. All three routed with no violation, and A3 also
passed DRC, LVS, antennas, IR, placement, macros, the grid and the
electrical checks before run 36. A3 is the release. Its placement put the
transform under the work banks, the lanes and the residual at the east end,
and the coefficient bank above the keep-out.

Run 36: sign-off of all four levels
-----------------------------------

Run 36 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``536384b``, and took 88 min 16 s. It ended with ``SIGNOFF OPEN`` at each of the four levels, 29
checks passed at each, and ``sdc`` open only on the SRAM early-factor tool
rows, tried again at the new level. The goals, the power goal among them,
and the faults passed at each level. The three released levels gave every
figure of run 33 (runs/signoff.csv, compared figure by figure), and each
layout's final DEF equals run 34's. The derivative's layout is attempt A3,
line for line, and the guard saved the repair at all three routed repair
stages of every layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``echo_canceller``
     - ``echo_canceller_bw10``
     - ``echo_canceller_strip``
     - ``echo_canceller_h512``
   * - Power on the workload (goal)
     - 55.40 mW (58.0)
     - 69.39 mW (72.5)
     - 57.11 mW (58.5)
     - 51.03 mW (52.8)
   * - Setup at ss, ``func``
     - +2.597 ns
     - +0.167 ns
     - +0.803 ns
     - +1.010 ns
   * - Hold at ff, ``func`` and ``shift``
     - +0.080 ns
     - +0.080 ns
     - +0.096 ns
     - +0.098 and +0.092 ns
   * - Clock-pin slew at tt; skew
     - 125.2 ps; 0.298 ns
     - the same layout
     - 120.1 ps; 0.329 ns
     - 104.4 ps; 0.419 ns
   * - ``clk`` and ``hclk`` insertion at ss
     - 3.896 and 3.839 ns
     - the same layout
     - 4.300 and 4.034 ns
     - 4.285 and 4.169 ns
   * - Cells synthesized; placed, spares apart
     - 43,534; 52,184
     - the same layout
     - 39,265; 49,007
     - 39,522; 48,864
   * - Overflow after the global route's repair
     - 202 tracks
     - the same layout
     - 316 tracks
     - 73 tracks
   * - Static IR drop
     - 0.025%
     - 0.032%
     - 0.025%
     - 0.026%
   * - Mutants; coverage of lines and branches
     - 100% and 90%; 99.67% and 99.26%
     - the same
     - the same
     - 100% and 90%; 100.00% and 99.75%

At the derivative's level the project's own checks passed as well: the
bench on the final netlist at 512 (24 of 24 by the sign-off command), the
four-state reset check, the scan shift through eight chains of 923 to 942
flops, equivalence of the final netlist with the RTL (proved, five SRAMs
compared at their pins), the IHP comparison (227,609 residuals and 490
register reads equal in twelve runs), the technology map (97 of 97: five
SRAMs and 92 clock gates), the macro clock check (7 of 7 pins), the macro
clock pins' arrival (3 of 3 corners) and the views read back (59 of 59).
The bench, the schedule mutants and the pilot unit bench passed at both
depths, and the derivative's eight mutants were caught.

``make signoff`` itself ended with exit 2, because the mutant proofs did
not build: the intake's new parameter block moved the pilot gate mutant's
line from 296 to 298, and the proof's ``sed`` stopped on it, as it must.
Run 37 ran the six proof targets on a clean checkout of ``a3b85bd``, which
moves the lines and pairs the second history bank under its new path:

.. code-block:: text

   mutant-proof: PASS, the indexed gate mutant of rtl/ec_pilot_in.sv line 298 is equivalent on the pilot path (k-induction depth 4, 145 s)
   mutant-proof-control: PASS, the proof fails on the control as it must, with a counterexample at step 1 (3 s)
   mutant-proof-history: PASS, with the read gate mutant of rtl/ec_history.sv line 150 the strobe after every differing window sample is a pair_start
   mutant-proof-history-control: PASS, the check fails on the control as it must, with a trace from reset to step 76 (178 s)
   mutant-proof-history: PASS at a history depth of 512, with the read gate mutant of rtl/ec_history.sv line 150 the strobe after every differing window sample is a pair_start
   mutant-proof-history-control: PASS at a history depth of 512, the check fails on the control as it must, with a trace from reset to step 75 (115 s)

The derivative's power by part is 22.00 mW stated for its five SRAMs,
2.33 mW by their Liberty views (2.25 mW at the clock pins, of which the
history's one pin draws 0.52 mW, selected in about 22% of the clocks), and
26.70 mW in the standard cells: registers 8.15, logic 11.08 and the clock
network 7.47 mW (``make power-tables``). The standard cells draw 0.65 mW
more than the block's, against the strip's 1.71 mW, and the total is
0.63 mW over the plan's estimate of 50.4 mW.

.. list-table:: Cells added by cause, derivative against the block (``make cell-account``)
   :header-rows: 1

   * - Cause
     - Block (run 33)
     - Derivative
   * - setup buffering
     - 9,153
     - 8,823
   * - setup restructuring at placement repair
     - 0
     - 1,533
   * - removed by repair
     - -2,520
     - -3,273
   * - clock tree
     - 1,006
     - 947
   * - hold repair
     - 401
     - 607
   * - slew, load and fanout repair
     - 196
     - 273
   * - spare field
     - 750
     - 1,410
   * - port buffers, address drivers, ties, antennas
     - 205, 68, 72, 68
     - 209, 59, 64, 99

The derivative synthesizes 4,012 fewer cells than the block, which is
synthesized at the faster grade's 9.722 ns, and about as many as the strip
at the same clock. Its placement repair restructures 1,533 cells of logic,
which the block's did not, and its hold repair adds 206 more cells, most of
them at the tree stage (324 against 85); neither was traced further. Its
spare field is the strip's, at the reach of 281 um.

The routed repair guard
-----------------------

On both release 1.7 layouts the guard saves the repair at all six stages,
and the block's ``5_3_eco_func`` rerun at eight threads writes the release
database byte for byte:

.. code-block:: text

   eco_guard: 5_3_eco_func start setup -0.0329 hold 0.0415 tns -0.0538, end setup 0.0052 hold 0.1006 tns 0.0000, judged on setup hold tns, repair saved   (block)
   eco_guard: 5_3_eco_func start setup 0.6253 hold 0.0522 tns 0.0000, end setup 0.6208 hold 0.0998 tns 0.0000, judged on setup hold tns, repair saved     (strip)

The strip's ``5_3`` loses 4.5 ps and stays above the flow's 0.35 ns margin,
the one case in which the margin decides: a plain "no worse" rule would have
discarded that stage's hold repair and changed the released strip.
``make eco-guard-fault`` takes the 17 cells of the block's worst setup path
that have a weaker drive down to it (setup -0.033 to -5.447 ns) and sees the
guard keep the start database:

.. code-block:: text

   eco_guard: 5_3_eco_func start setup -0.0329 hold 0.0415 tns -0.0538, end setup -5.4473 hold 0.0415 tns -138.7279, judged on setup hold tns, start kept, setup and tns worse
   eco-guard-fault: PASS, the guard kept the start database on the weakened path

The guard sees only the stage's own mode and corners: ``5_4`` times the
shift constraints and ``5_5`` the fast corner alone, and a kept start also
discards the stage's hold and limit repairs.

Macro clock pins after routing, and the strip's drift
-----------------------------------------------------

``make macro-clock-arrival`` times every used SRAM clock pin against the
mean of its port's registers at ss, tt and ff, each corner in a session of
its own with the sign-off parasitics. The bound at ff comes from the
macro-input hold: on release 1.7's block the worst input hold with each
pin's lateness added back is +0.106 ns on a port that writes and +0.292 ns
on a read-only port, so against the goal of +0.05 ns a pin may end
0.055 ns and 0.24 ns late. At ss the half-period read bounds it at
3.25 ns. The figures are the latest pin at each corner:

.. list-table::
   :header-rows: 1

   * - Layout
     - ss
     - tt
     - ff
     - Result
   * - block, release 1.7
     - +0.233 (work 0 ``clk1``)
     - +0.107
     - +0.056 read-only, +0.019 writing
     - pass
   * - strip, release 1.7
     - +0.277 (work 0 ``clk1``)
     - +0.170
     - +0.115 (work 0 ``clk0``)
     - fails at ff, listed in ``tb/pending``
   * - derivative, A3
     - +0.095 (spectrum 0)
     - +0.045
     - +0.022
     - pass

The strip's work bank pins ended up to 0.24 ns after their registers at
ss, against 0.075 ns at the tree stage. The cause is the tree stage itself,
not routing: each gate is balanced once, in turn, and the gates balanced
later (work 0 ``clk1``, work 1 ``clk0`` and ``clk1``) each climbed one
buffer onto the shared net ``clknet_1_0__f_clk_tap_work_out``. Its loads
went from 2 to 5 and its wire from 488 to 1,597 um, and its driver's delay
from 0.405 to 0.633 ns, which delayed every gate already balanced below it.

.. list-table:: Strip, work bank pins against their registers at ss (ns)
   :header-rows: 1

   * - Pin
     - At its own balance
     - Every gate balanced
     - ``4_1_cts``
     - ``6_final``, flow's extraction
     - ``6_final``, sign-off parasitics
   * - work 0 ``clk0``
     - +0.038
     - +0.234
     - +0.220
     - +0.175
     - +0.268
   * - work 0 ``clk1``
     - -0.011
     - +0.224
     - +0.229
     - +0.237
     - +0.277
   * - work 1 ``clk0``
     - -0.044
     - +0.157
     - +0.147
     - +0.104
     - +0.184
   * - work 1 ``clk1`` (balanced last)
     - -0.037
     - -0.037
     - -0.036
     - +0.028
     - +0.087

Taking the three climbed loads off again in memory puts work 0 ``clk0``
back to -0.154 ns. Repair and routing moved the pins by 0.001 ns, and
resizing five gates to ``sdlclkp_1`` inside the tree stage by at most
0.016 ns. The block shows the same pattern, and passes. The fix, not made
because it would change the released layouts, is to drive a climbed gate
from a new buffer beside the driver of the net it climbs to, and to time
every macro pin again after the loop and repeat it for any pin outside the
tolerance. The strip's layout is not rebuilt for it; its macro-input hold
passes at sign-off (+0.111 ns).

Release 1.7's cell growth
-------------------------

Release 1.6 was rebuilt from ``50ae002`` at eight threads and matched run
30's cell account exactly (block 53,304 placed, 842 tree and 488 hold
cells; strip 49,687, 969 and 512). The strip of release 1.7 was rebuilt
from ``c30af84`` and matched run 33's (49,007, 1,030 tree, 627 hold).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.6
     - Release 1.7
     - Difference
     - Cause
   * - block tree, subtrees below the 86 register gates
     - 567
     - 665
     - +98
     - the new placement (the same 5,907 sinks in 567 leaves against 478)
   * - block tree, ``clk_tap_band``
     - 171
     - 256
     - +85
     - the tree builder's scatter
   * - block tree, ``hclk``
     - 60
     - 46
     - -14
     - the same scatter
   * - block tree, SRAM pin buffers
     - 8
     - 0
     - -8
     - replaced by the RTL's gates, which synthesis counts
   * - block tree, macro gates' delay cells
     - 0
     - 3
     - +3
     - the gate balancing
   * - strip tree, gated subtrees
     - 603
     - 701
     - +98
     - the new placement (578 leaves against 476)
   * - strip tree, band parts
     - 254
     - 225
     - -29
     - band parts by unit
   * - strip hold, shift mode
     - 56
     - 131
     - +75
     - ``u_regs`` to ``u_regs_sync`` at ff, and 15 ``res_*`` ports
   * - strip hold, fast corner
     - 7
     - 69
     - +62
     - port hold repaired later than before (input ports of the sample
       and pilot intakes)
   * - strip slew, load and fanout repair
     - 227
     - 398
     - +171
     - placement repair's buffers kept (308 against 123)

Every added tree cell comes from the tree stage: the clock network is the
same cell for cell from ``4_1_cts`` to ``6_final`` on all four layouts, and
a trial that stops the stage before its timing repair gives the same counts.
Tree-only trials on release 1.7's block placement give 929 cells with
release 1.6's tree script and 1,006 with release 1.7's, but the gated
subtrees stay at 652 to 665 cells under every script, so their growth is
the placement's, while the band and ``hclk`` trees move by tens of cells
with any small change (moving release 1.6's pin buffers 10 um further out
gives 860 cells against 842). In the shift mode the ``hclk`` root now takes
three delay cells and ends 0.021 ns before the target, where it took four
and ended 0.035 ns after, so ``u_regs_sync.pending`` arrives 0.040 ns after
``u_regs.committed`` at ff and 89 ends fall under the 0.1 ns margin against
49. The slew growth follows from the three registers that placement moves
off macros: with them the placement repair's setup pass gave back its
buffering, and its 308 slew buffers stayed.

Two figures of the release 1.7 record are not what the databases show: the
macro gates' delay cells are 3 on the block and 4 on the strip (the record
said 6 and 8, which count the climbs too), and the slew growth is +171 by
the cell account (+96 of them kept to the end), not +120. Why the tree
builder forms smaller leaves on release 1.7's placement was not settled.

Noticed and left alone
----------------------

* The build folders on this machine held an earlier attempt of the strip
  and sign-off parasitics of older layouts; run 36 rebuilds everything
  from a clean checkout.
* On the strip, five of the eight SRAM clock gates end as ``sdlclkp_1``,
  resized inside the tree stage; their effect on the macro pins is at most
  0.016 ns.
* The twelve bench runs take about 110 s of processor time together at
  either depth, against the sign-off command's aim of 40 s, as before.
