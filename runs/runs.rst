Runs
====

Each row is one run of the flow on the full RTL. Up to run 05, slack is at
the slow corner (ss, 1.60 V, 100 C) with ideal clocks and parasitics
estimated from the placement, an estimate ahead of the clock tree. From run
06 on it is the sign-off command's, on the extracted layout, over every mode
and corner. Area is the area of all cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`01_first_placement` (before)
     - detailed placement
     - -1.11
     - -28.77
     - not checked
     - placement 0.099
     - not run
     - 2,093,783
   * - :doc:`01_first_placement` (after)
     - detailed placement
     - +0.32
     - 0.00
     - not checked
     - placement 0.099
     - not run
     - 2,096,980
   * - :doc:`02_scan_port_budgets`
     - detailed placement
     - +0.53
     - 0.00
     - not checked
     - placement 0.099, trial global route within the real capacity
     - not run
     - 2,096,502
   * - :doc:`03_capture_registers`
     - detailed placement
     - +0.51
     - 0.00
     - not checked
     - placement 0.099
     - not run
     - 2,091,090
   * - :doc:`04_lanes` (LANES 4, commit ``3298f25``)
     - detailed placement
     - +0.449 (func), +21.6 (shift)
     - 0.00
     - +0.149 (ideal clocks)
     - placement 0.099
     - not run
     - 2,096,735
   * - :doc:`05_bench_on_rtl` (commit ``f5881b9``)
     - detailed placement
     - +0.514 (func), +22.6 (shift)
     - 0.00
     - -0.544 (func, ``hresetn`` removal, ideal clocks)
     - placement 0.099
     - not run
     - 2,091,285
   * - :doc:`06_first_full_pass` (snapshot 8, commit ``a64b54d``)
     - GDS
     - +0.913 (sign-off, snapshot 6)
     - 0.00
     - +0.145 (sign-off)
     - global route 66 tracks
     - 0 (snapshot 3)
     - not recorded
   * - :doc:`07_signoff` (clean checkouts of ``9db62ff`` and ``55efb0e``)
     - sign-off, ``SIGNOFF PASS``
     - +0.884 (func, slow), +23.56 (shift)
     - 0.00
     - +0.143 (fast)
     - global route 66 tracks
     - 0
     - 2,112,405 (without taps)
   * - :doc:`08_clock_tree` (before, stock tree on ``44b8db7``)
     - GDS, sign-off slack and clocks only
     - +0.450 (func, ss)
     - 0.00
     - +0.061 (ff)
     - global route 386 tracks
     - 0 (router check)
     - 2,048,526
   * - :doc:`08_clock_tree` (after, designed tree, ``9f0533f``)
     - GDS, sign-off slack and clocks only
     - +0.790 (func, ss)
     - 0.00
     - +0.083 (ff)
     - global route 426 tracks
     - 0 (router check)
     - 2,045,491
   * - :doc:`09_three_lanes` (attempt 1, plan's port edges, ``4f2f0be``)
     - global route
     - -0.71 (flow, slow)
     - -19.31
     - +0.04 (flow, before repair)
     - global route 1,220 tracks, 530 gcell edges short of real tracks
     - not run
     - 2,051,294
   * - :doc:`09_three_lanes` (attempt 9, macro edges on the gcells)
     - GDS, sign-off slack and clocks only
     - +0.670 (func, ss)
     - 0.00
     - +0.060 (ff)
     - global route 282 tracks
     - 0 (router check)
     - not recorded
   * - :doc:`10_closure_signoff` (clean checkout of ``4bae4c0``)
     - sign-off, ``SIGNOFF FAIL`` on ``record`` alone (30 passed)
     - +0.790 (func, slow), +21.55 (shift)
     - 0.00
     - +0.079 (fast)
     - global route 426 tracks
     - 0
     - 2,029,908 (cells and macros)
   * - :doc:`11_release` (run 11, ``--record`` on ``46c74e3``)
     - sign-off, ``SIGNOFF PASS`` (30 passed)
     - +0.790 (func, slow), +21.55 (shift)
     - 0.00
     - +0.079 (fast)
     - global route 426 tracks
     - 0
     - 2,029,908 (cells and macros)
   * - :doc:`11_release` (run 12, ``--release`` on ``2735798``)
     - release, ``SIGNOFF PASS`` (31 passed)
     - +0.790 (func, slow), +21.55 (shift)
     - 0.00
     - +0.079 (fast)
     - global route 426 tracks
     - 0
     - 2,029,908 (cells and macros)
   * - :doc:`13_sram_derate` (run 13, subset on ``22f154e``)
     - sign-off subset, ``SIGNOFF PARTIAL`` (5 passed)
     - +0.434 (func, slow)
     - 0.00
     - +0.068 (fast)
     - global route 547 tracks
     - not run
     - 2,032,916 (cells and macros)
   * - :doc:`13_sram_derate` (run 14, ``--record`` on ``f0df2ee``)
     - sign-off, ``SIGNOFF FAIL`` on ``sdc`` alone (29 passed)
     - +0.434 (func, slow), +21.71 (shift)
     - 0.00
     - +0.068 (fast)
     - global route 547 tracks
     - 0
     - 2,032,916 (cells and macros)
   * - :doc:`13_sram_derate` (run 15, release 1.1 on ``5cd9c9a``)
     - sign-off, ``SIGNOFF OPEN`` (30 passed, ``sdc`` open on tool rows)
     - +0.434 (func, slow), +21.71 (shift)
     - 0.00
     - +0.068 (fast)
     - global route 547 tracks
     - 0
     - 2,032,916 (cells and macros)
   * - :doc:`16_buffer_recovery` (run 16, attempt D, subset)
     - sign-off subset, ``SIGNOFF PARTIAL`` (7 passed); not taken
     - +0.317 (func, slow)
     - 0.00
     - +0.002 (fast)
     - global route 477 tracks
     - not run
     - 2,034,408 (cells and macros)
   * - :doc:`17_eco1` (run 17, ECO 1, ``--record`` on ``f9fbd82``)
     - ECO sign-off, ``SIGNOFF OPEN`` (29 passed, ``sdc`` open on tool rows)
     - +0.414 (func, slow), +21.71 (shift)
     - 0.00
     - +0.067 (fast)
     - release 1.1's routes, 611 nets rerouted
     - 0
     - 2,033,698 (cells and macros)
   * - :doc:`17_eco1` (run 18, ``make signoff`` on ``c1697e3``, release 1.1 and ECO 1)
     - sign-off of both, ``SIGNOFF OPEN`` (30 passed each, ``record`` among
       them, ``sdc`` open on tool rows)
     - +0.434 (release), +0.414 (ECO 1) (func, slow)
     - 0.00
     - +0.068, +0.067 (fast)
     - global route 547 tracks (release); 611 nets rerouted (ECO 1)
     - 0
     - 2,032,916 and 2,033,698 (cells and macros)
   * - :doc:`19_release_1_3` (run 19, release 1.3, ``--record`` on ``d7da79d``)
     - sign-off, ``SIGNOFF OPEN`` (29 passed, ``sdc`` open on tool rows)
     - +0.791 (func, slow), +22.50 (shift)
     - 0.00
     - +0.073 (fast)
     - global route 443 tracks
     - 0
     - 2,038,537 (cells and macros)
   * - :doc:`19_release_1_3` (run 20, ``make signoff`` on a clean checkout of ``44d211e``)
     - sign-off, ``SIGNOFF OPEN`` (30 passed, ``record`` among them, ``sdc``
       open on tool rows)
     - +0.791 (func, slow), +22.50 (shift)
     - 0.00
     - +0.073 (fast)
     - global route 443 tracks
     - 0
     - 2,038,537 (cells and macros)
   * - :doc:`21_eco2` (run 21, ``make signoff --record`` on a clean checkout of ``cdcb3f2``, release 1.3 and ECO 2)
     - sign-off of both, ``SIGNOFF OPEN`` (28 passed for the release, 29 for
       ECO 2, ``sdc`` open on tool rows)
     - +0.791 (release), +0.784 (ECO 2) (func, slow)
     - 0.00
     - +0.073, +0.074 (fast)
     - release 1.3's routes; 39 nets rerouted on met1 and met2 (ECO 2)
     - 0
     - 2,038,537 (cells and macros, both)
   * - :doc:`22_release_1_4` (run 22, ``make signoff --record`` on a clean checkout of ``a8aa3c5``, release 1.4)
     - sign-off, ``SIGNOFF FAIL`` (28 passed, ``electrical`` failed on 20
       pins over the slew limit, ``sdc`` open on tool rows)
     - +0.643 (func, slow)
     - 0.00
     - +0.085 (fast)
     - global route 424 tracks
     - 0
     - 2,043,107 (cells and macros)
   * - :doc:`22_release_1_4` (run 23, ``make signoff --record`` on a clean checkout of ``6ab0ce7``, release 1.4)
     - sign-off, ``SIGNOFF OPEN`` (29 passed, ``sdc`` open on tool rows)
     - +0.643 (func, slow), +22.58 (shift)
     - 0.00
     - +0.086 (fast)
     - global route 424 tracks
     - 0
     - 2,043,171 (cells and macros)
   * - :doc:`24_grade_timing` (run 24, run 23's databases timed with ``clk`` at 9.722 ns)
     - timing only
     - see the record
     - see the record
     - see the record
     - run 23's routes
     - run 23's
     - run 23's

   * - :doc:`25_release_1_5` (run 25, thirteen trial layouts of release 1.5 at 9.722 ns)
     - global route, and for three of them sign-off ``slack``
     - see the record; +0.244 at 9.722 ns for the one taken
     - see the record
     - see the record
     - 74 to 1,197 tracks
     - see the record
     - see the record
   * - :doc:`25_release_1_5` (run 26, ``make signoff --record`` on a clean checkout of ``d726dac``, release 1.5, both levels)
     - sign-off, ``SIGNOFF OPEN`` at both levels (29 passed each, ``sdc``
       open on tool rows)
     - +2.674 at 12.152 ns, +0.244 at 9.722 ns (func, slow), +22.30 (shift)
     - 0.00
     - +0.069 (fast)
     - global route 758 tracks
     - 0
     - 2,078,809 (cells and macros)
   * - :doc:`25_release_1_5` (run 27, ``make views check-views`` on run 26's layout at ``d2c38a7``)
     - the hand-off views of both grades, 79 of 79 comparisons
     - run 26's
     - run 26's
     - run 26's
     - run 26's
     - run 26's
     - run 26's
   * - :doc:`28_release_1_6` (run 28, seventeen trial layouts of the strip's arrangements A, A2 to A4 and B)
     - global route with the routes held to their tracks
     - +0.49 to +0.76 for A4 after repair on the global routes
     - see the record
     - see the record
     - 2,348 to 5,342 tracks
     - not routed
     - see the floorplan guide
   * - :doc:`28_release_1_6` (run 29, the strip's attempt 1)
     - sign-off, 29 checks passed, ``record`` not yet written
     - +0.668 (func, slow)
     - 0.00
     - +0.083 (fast)
     - global route 353 tracks
     - 0
     - 2,081,241 (cells and macros)
   * - :doc:`28_release_1_6` (run 29, the strip's attempt 2)
     - sign-off, 29 checks passed, ``record`` not yet written
     - +0.699 (func, slow)
     - 0.00
     - +0.089 (fast)
     - global route 327 tracks
     - 0
     - 2,081,005 (cells and macros)
   * - :doc:`28_release_1_6` (run 30, ``make signoff --record`` on a clean checkout of ``50ae002``, release 1.6, all three levels)
     - sign-off, ``SIGNOFF OPEN`` at each level (29 passed each, ``sdc``
       open on tool rows)
     - block: +2.674 at 12.152 ns, +0.244 at 9.722 ns; strip: +0.699 (func,
       slow)
     - 0.00
     - block +0.069, strip +0.089 (fast)
     - global route: block 758, strip 327 tracks
     - 0
     - block run 26's; strip 2,081,005 (cells and macros)
   * - :doc:`28_release_1_6` (run 31, ``make views check-views`` of both layouts at ``5bb1ebe``, with the DEF view)
     - the hand-off views, 80 of 80 (block) and 59 of 59 (strip)
     - run 30's
     - run 30's
     - run 30's
     - run 30's
     - run 30's
     - run 30's
   * - :doc:`32_release_1_7` (run 32, the block's attempt B5, at 9.722 ns)
     - sign-off of timing alone
     - +0.167 (func, slow)
     - 0.00
     - +0.080 (fast)
     - global route 165 tracks before its repair
     - not run
     - run 33's
   * - :doc:`32_release_1_7` (run 32, the strip's attempt S6)
     - sign-off of timing alone
     - +0.803 (func, slow)
     - 0.00
     - +0.096 (fast)
     - global route 343 tracks before its repair
     - not run
     - run 33's
   * - :doc:`32_release_1_7` (run 33, ``make signoff --record`` on a clean checkout of ``c30af84``, release 1.7, all three levels)
     - sign-off, ``SIGNOFF OPEN`` at each level (29 passed each, ``sdc``
       open on tool rows)
     - block: +2.597 at 12.152 ns, +0.167 at 9.722 ns; strip: +0.803 (func,
       slow)
     - 0.00
     - block +0.080, strip +0.096 (fast)
     - global route: block 202, strip 316 tracks
     - 0
     - block 2,067,195; strip 2,074,467 (cells and macros)
   * - :doc:`34_release_1_8` (run 34, the block and the strip rebuilt from release 1.8's sources)
     - ``6_final``, compared with release 1.7's
     - equal to run 33's
     - 0.00
     - equal to run 33's
     - equal to run 33's
     - 0
     - equal to run 33's
   * - :doc:`34_release_1_8` (run 35, the derivative's trials C1, C2, C3 at four threads)
     - global route
     - +0.572, +0.714, +0.768 (func, slow, placed)
     - 0.00
     - not checked
     - 498, 967, 268 tracks after repair
     - not run
     - 2.44 mm2 die each
   * - :doc:`34_release_1_8` (run 35, the derivative's attempts A1, A2, A3)
     - sign-off of the layout checks alone
     - +0.627, +0.844, +1.010 (func, slow)
     - 0.00
     - +0.070, +0.084, +0.092 (fast)
     - 268, 305, 73 tracks after repair
     - 0 (A1 and A3 by the sign-off command, A2 by the router)
     - 2,441,116 die
   * - :doc:`34_release_1_8` (run 36, ``make signoff --record`` on a clean checkout of ``536384b``, release 1.8, all four levels)
     - sign-off, ``SIGNOFF OPEN`` at each level (29 passed each, ``sdc``
       open on tool rows)
     - block: +2.597 at 12.152 ns, +0.167 at 9.722 ns; strip: +0.803;
       derivative: +1.010 (func, slow)
     - 0.00
     - block +0.080, strip +0.096, derivative +0.092 (fast)
     - global route: block 202, strip 316, derivative 73 tracks
     - 0
     - block 2,067,195; strip 2,074,467; derivative 1,777,453 (cells and macros)
   * - :doc:`34_release_1_8` (run 37, the six mutant proof targets on a clean checkout of ``a3b85bd``)
     - proofs, 6 of 6 pass at both history depths
     - run 36's
     - run 36's
     - run 36's
     - run 36's
     - run 36's
     - run 36's
   * - :doc:`38_release_1_9` (run 38, release 1.8 rebuilt from ``9ffee7e``, and three versions of the new tree stage on each layout)
     - sign-off's slack, electrical and clock checks on each trial layout
     - block: +2.633, +2.578 (+0.203, +0.148 at 9.722 ns); strip: +0.694,
       +0.659, +0.776; derivative: +1.043, +0.971, +1.051 (func, slow)
     - 0.00
     - block +0.075, +0.096; strip +0.097, +0.049 (shift), +0.089;
       derivative +0.088, +0.087, +0.086 (fast)
     - block 203, 191; strip 313, 315, 307; derivative 66, 57, 77 tracks
     - 0
     - release 1.8's
   * - :doc:`38_release_1_9` (run 39, ``make signoff --record`` on a clean checkout of ``4264307``, stopped after the block's levels)
     - sign-off of the block's two levels, ``SIGNOFF OPEN`` on the ``sdc`` tool rows
     - +2.633 at 12.152 ns, +0.203 at 9.722 ns
     - 0.00
     - +0.075 (fast), clock skew 0.415 ns
     - 203 tracks
     - 0
     - not recorded
   * - :doc:`38_release_1_9` (run 40, ``make signoff --record`` on a clean checkout of ``1657e1c``)
     - ``SIGNOFF OPEN`` at each level on the ``sdc`` tool rows; make exited
       2 on the tree stage fault's crash at the derivative
     - run 41's
     - run 41's
     - run 41's
     - run 41's
     - run 41's
     - run 41's
   * - :doc:`38_release_1_9` (run 41, ``make signoff --record`` on a clean checkout of ``f3cae57``, release 1.9, all four levels)
     - sign-off, ``SIGNOFF OPEN`` at each level (29 passed each, ``sdc``
       open on tool rows); make exited 0 in 102 min 27 s
     - block: +2.578 at 12.152 ns, +0.148 at 9.722 ns; strip: +0.776;
       derivative: +1.051 (func, slow)
     - 0.00
     - block +0.096, strip +0.089, derivative +0.086 (fast)
     - global route: block 191, strip 307, derivative 77 tracks
     - 0
     - block 2,068,563; strip 2,077,057; derivative 1,774,940 (cells and macros)
   * - :doc:`42_release_1_10` (run 42, trial layouts of the mended RTL, the strip's tree stage stop and the shift mode's hold at ff)
     - sign-off's slack, electrical, clock and crossing checks on each trial layout
     - block: +1.658 (+2.607 on ``clk``; +0.177 at 9.722 ns); strip: +0.679;
       derivative: +0.883 (func, slow)
     - 0.00
     - strip +0.056 then +0.088, derivative +0.060 then +0.097, block +0.092
       (shift, fast)
     - run 43's
     - 0
     - run 43's
   * - :doc:`42_release_1_10` (run 43, ``make signoff --record`` on a clean checkout of ``c03e886``, release 1.10, all four levels)
     - sign-off, ``SIGNOFF OPEN`` at each level (29 passed each, ``sdc``
       open on tool rows); make exited 0 in 101 min 1 s
     - block: +1.658 at 12.152 ns, +0.177 at 9.722 ns; strip: +0.679;
       derivative: +0.883 (func, slow)
     - 0.00
     - block +0.092, strip +0.088, derivative +0.096 (fast)
     - global route: block 194, strip 659, derivative 101 tracks
     - 0
     - block 2,068,196; strip 2,071,638; derivative 1,772,208 (cells and macros)
