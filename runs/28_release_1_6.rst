Runs 28 to 31: release 1.6, the strip derivative
================================================

Release 1.6 lays release 1.5's RTL out a second time, as the strip
derivative ``echo_canceller_strip``, in the compact repeater's 2:1 slot
(2,322.0 x 1,161.0 um, PLL keep-out at the northeast corner, sample and
residual pins on the south edge, core clock on the east edge), and signs it
off at 12.152 ns. The block's layout is unchanged and rebuilds from the same
scripts. Run 28 is the set of trial layouts that chose the arrangement, run
29 the strip's two attempts, each through sign-off, run 30 ``make
signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``50ae002`` for all
three levels, and run 31 the views with the final DEF among them.

What changed
------------

* One floorplan script builds both layouts. Outline, keep-out corner,
  macro arrangement, channels and pin map come from the settings of each
  layout (``flow/settings.mk``, with ``flow/strip.mk`` over it when
  ``VARIANT=strip``), and each macro's orientation and used faces are found
  from its pins. The block's floorplan, placed and final DEFs stay
  byte-identical to run 26's.
* Each layout has its own build folder and floorplan targets
  (``signoff/*.targets.tcl``). Make refuses ``RESULTS`` and the other
  result folders on the command line, and a build folder that holds the
  other layout.
* The strip's sign-off configuration differs from the block's only in its
  build folder, layout files and limits file (``make
  check-variant-config``, fault ``strip_core_period``).
* The bench gained ``tx_stall`` and ``reset_pilots``, and the pilot unit
  bench checks the specification's rules for the first and the next
  acceptance (the verification notes).

Run 28: the arrangements
------------------------

Seventeen trial layouts of the strip's netlist (synthesized at 12.152 ns)
were taken to global route with the flow at three placement seeds each:
arrangements A and B of the plan and the variants A2 to A4 of A. The
floorplan guide, section Strip derivative, gives their unit areas, region
densities, channel counts, band tracks and routes. Every logic region placed
at 55 to 67%, so density decided nothing. The band's 274 um carry 806
east-west tracks against the block's 1,334 (with 45% of met1 kept for pin
access), and with the routes held to their tracks the trials overflowed by
2,348 to 5,342 tracks. A4, with the sample pins' mouth at the west end of
the south row, overflowed least (2,608 on average against 4,184 for B) and
was chosen. The reviewer's findings on the plan (X1 to X4, Y1 to Y3) are in
the design review. The plan's trials were placed before the review, and the
strip's first attempt reached global route while the review ran.

Run 29: the attempts
--------------------

Attempt 1 took A4 with three changes: the clock tree's regions drawn round
each macro rather than each macro group, whose box had taken the band's
logic between the histories; the spare field at the reach of the flow's
setup margin (281 um, pitch 140 um, 56 groups); and 30% of met1 kept for
pin access in the global route instead of 45%, since the band's cells stand
at 55 to 67% against the block's 69 to 82%. The global route came out at
353 tracks after repair, all on their tracks, and detailed routing left no
violations. The met1 setting alone made that difference: the final
settings with 45% on met1 overflow by 2,447 tracks.

Attempt 1 signed off with 29 checks passed, but its ``clk`` tree reached
the registers 4.902 ns after the pin at the slow corner, against the
block's 3.910 ns (design review Y2). The band runs 2,280 um, and one tree
below a tap at its centre put its median register 749 um from the tap. For
attempt 2 the band is cut along x into four parts of equal register
counts (``CTS_BAND_PARTS``), each tapped at its own centre from a branch of
the trunk, and every region is balanced to the latest part. The insertion
fell by 0.61 ns, the clock network's power by 0.89 mW, and skew and
overflow stayed where they were.

.. list-table:: The strip's attempts, sign-off figures at 12.152 ns
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 2 (release)
   * - Global-route overflow after repair
     - 353 tracks
     - 327 tracks
   * - ``clk`` insertion at the tree stage, slow, placement parasitics
     - 4.823 ns
     - 4.217 ns
   * - ``clk`` insertion at sign-off, ss / tt / ff
     - 4.902 / 2.712 / 1.790 ns
     - 4.288 / 2.372 / 1.559 ns
   * - Clock skew (sign-off)
     - 0.451 ns
     - 0.458 ns
   * - Clock-pin slew, typical / slow
     - 110.5 / 182.7 ps
     - 122.0 / 209.2 ps
   * - Setup at ss in ``func``
     - +0.668 ns
     - +0.699 ns
   * - Hold at ff, ``func`` / ``shift``
     - +0.086 / +0.083 ns
     - +0.089 / +0.089 ns
   * - Power on the workload (clock network)
     - 70.28 mW (8.43 mW)
     - 69.73 mW (7.54 mW)
   * - Placed cells, spares apart
     - 50,082
     - 49,687

The worst clock-pin slew rose by 11.5 ps at the typical corner and
26.5 ps at the slow corner with the cut band, on a leaf of the update
(``u_update.tap_index[1]``). Its cause was not traced. It stays inside the
typical-corner limit of 150 ps with 28 ps to spare.

Runs 30 and 31: sign-off and views
----------------------------------

Run 30 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``50ae002`` in 81 min 40 s and ended with status 0. Every level ended with
``SIGNOFF OPEN``: 29 checks passed at each, and ``sdc`` is open on the
SRAM early-factor tool rows, tried again at all three levels with sign-off
1.6d. The block's final DEF is byte-identical to run 26's, and the strip's
to attempt 2's; ``runs/signoff.csv`` gained the strip's rows, and the
block's figures came out as recorded in run 26. The excerpts are in ``30_signoff_excerpt.txt``,
``30_signoff_excerpt_bw10.txt`` and ``30_signoff_excerpt_strip.txt``. Run
31, ``make views check-views`` at ``5bb1ebe`` with the final DEF added to
the views, read back 80 of 80 on the block's layout and 59 of 59 on the
strip's, both byte-identical to run 30's (run 30 itself: 79 and 58).

.. list-table:: Strip derivative against the project's goals (run 30)
   :header-rows: 1

   * - Goal
     - Measured
   * - Setup at ss in ``func`` at least +0.40 ns
     - +0.699 ns (``u_transform.tap_data[16]`` to ``u_update.group1_hold_q[14]``)
   * - Hold at ff at least +0.05 ns in both modes
     - +0.089 ns (``pil_carrier[6]`` into its port register)
   * - Clock-pin slew at most 150 ps at typical, slow reported
     - 122.0 ps typical, 209.2 ps slow
   * - Skew and insertion
     - 0.458 ns; ``clk`` 4.288 ns, ``hclk`` 4.217 ns at ss
   * - Chains within 10%, flushed
     - 932 to 946 flops (1.5%), ``make scan-shift`` flushes every chain
   * - Static IR drop 3% per rail
     - 0.035% (0.63 mV)
   * - DRC, LVS, antennas
     - clean
   * - Utilization
     - 81.6% of the core with the macros
   * - Power on the workload within 5% of release 1.5's 69.20 mW
     - 69.73 mW, 0.8% more
   * - Global-route overflow no higher than release 1.5's 758 tracks
     - 327 tracks
   * - Placed timing within 5% of 12.152 ns before detailed routing
     - +0.20 ns after detailed placement, +0.67 ns on the global routes
       after repair
   * - Bench on the final netlist, four-state reset, equivalence, IHP
       comparison
     - 24 of 24 gate-level runs; the reset check passes; equivalence
       proved; 12 runs with 214,822 residuals and 471 register reads equal
       to the IHP reference synthesized at 12.152 ns, whose clock gates and
       macros pair 92 of 92 with the strip's netlist

.. list-table:: Cells by cause, release 1.5's block (run 26) and the strip (run 30)
   :header-rows: 1

   * - Cause
     - Block
     - Strip
   * - synthesized, with scan flops
     - 44,049
     - 39,433
   * - spare field
     - 750
     - 1,680
   * - clock tree
     - 842
     - 969
   * - setup buffering and restructuring
     - 11,510
     - 11,644
   * - hold repair
     - 488
     - 512
   * - port buffers, SRAM drivers, ties, antennas, slew repair, lockup
       latch
     - 652
     - 664
   * - removed
     - -4,237
     - -3,535
   * - final, spares apart
     - 53,304
     - 49,687

Synthesis at 12.152 ns gives 4,616 fewer cells than release 1.5's netlist.
The strip's longer wires take about the same setup buffering, its longer
tree 127 more clock buffers, and its field of 56 groups 930 more spares.

Timed at 9.722 ns for information (``make grade-timing`` on run 30's
parasitics), the strip misses by 1.733 ns on 1,032 endpoints: update
-1.733 ns, pilot input -1.615 ns, transform -1.497 ns, lanes -1.456 ns,
history -1.413 ns, spectrum -1.115 ns and residual -0.830 ns. A 10 MHz
strip would need the block's release 1.5 synthesis at 9.722 ns.

Not done or not checked
-----------------------

* ``sdc`` stays open on the SRAMs' early hold-time factor at every level,
  tried again with sign-off 1.6d at all three, so nothing is signed off.
* The placed-cell goal of 42,000 stays open at both layouts (``tb/pending``,
  size-goals), and the strip's global route still overflows by 327 tracks.
* 64 capture registers of the work banks' outer read ports stand beyond the
  spare field's reach, where no group fits.
* The strip's edge-fed static drop was not solved, only estimated.
* The order of review and placement: the plan's trials and the first
  attempt's global route came before the review's findings were in.
