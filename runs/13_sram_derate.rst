Release 1.1: SRAM factors
=========================

Release 1.0 timed the SRAMs with a derate of 1.10 late and 0.90 early on
their clock-to-output arcs and none on their setup and hold times, although
the specification's own derivation put the slow corner at about 1.8 to 2.2.
Release 1.1 times them with the factors that the specification derives in
its section Timing (SRAM derate), in both modes:

.. list-table::
   :header-rows: 1

   * - Factor
     - Release 1.0
     - Release 1.1
   * - Clock-to-output, late
     - 1.10
     - 2.2
   * - Clock-to-output, early
     - 0.90
     - 0.55
   * - Setup time, late
     - none
     - 2.2
   * - Hold time, early
     - none
     - 0.55

The IHP reference synthesis now takes no SRAM factor, since it reads the IHP
SRAMs' slow views. The die is taken from the RTL freeze's committed outline
(2,012.70 x 1,341.80 um) rather than sized from the netlist, and the
floorplan check holds it and the frozen netlist's 45.41% start.

Runs
----

Each run started from a clean checkout with an empty build folder, on eight
threads (signoff 1.6d).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
   * - 13
     - ``22f154e``, working build
     - ``signoff run --only corners,parasitics,slack,clocks,electrical``
     - ``SIGNOFF PARTIAL``, 5 of 5 passed; setup +0.434 ns, hold
       +0.068 ns. Its parasitics fed ``make sram-timing`` for the
       specification's tables.
   * - 14
     - ``f0df2ee``
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF FAIL`` on ``sdc`` alone (29 passed), and the layout checks'
       early run failed on the same items; the figures were recorded
       (``runs/14_signoff_excerpt.txt``).
   * - 15
     - ``5cd9c9a``, which adds the two tool rows, the recorded figures and
       the SRAM check that stands in
     - ``make signoff``, 24 minutes
     - ``SIGNOFF OPEN``, 30 passed, ``record`` among them, open: ``sdc``.
       Bench in the four-state simulator 12 of 12, layout checks 10 of 10
       (``runs/15_signoff_excerpt.txt``).

Runs 13, 14 and 15 built the same layout: every figure that sign-off reports
was equal in all three.

The constraint check
--------------------

Run 14 failed on two items of the check ``sdc``::

   fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check,
     sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 45%

The check reads an early factor under 1 on a hold time as making the check
easier, which holds for a positive hold time. The two macros' hold times are
negative (-0.056 ns in every pin's table), and the factor of 0.55 makes them
-0.031 ns, so the check is harder by 0.025 ns: the worst SRAM input pin's
hold slack at the fast corner is +0.116 ns with the factor, and +0.084 ns
with a hold time of 0 (``make sram-timing``, run 13's parasitics). A
factor of 1 or more, which the check would pass, would make the hold check
easier or leave it as the typical view has it. The two items, and their
counterparts in the early run, are listed in ``signoff/pending`` as tool
rows, and release 1.1 was run without ``--release``. ``make sram-timing``
stands in: it times every SRAM path at a factor of 1 as well and fails if the
constraints' factor helps any of them. It passed on all 434 paths at both
corners, and failed on all 176 read paths with the early factors set to 1.5
in a copy of the constraints.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - Release 1.1 (run 15)
   * - Worst SRAM read, setup, slow
     - +4.750 ns
     - +4.316 ns
   * - Worst path into an SRAM input, setup, slow
     - +8.278 ns (spectrum 0 ``csb0``)
     - +7.996 ns (history 1 ``din0[18]``)
   * - Worst path into an SRAM input, hold, fast
     - +0.143 ns (history 0 ``din0[23]``)
     - +0.115 ns (spectrum 1 ``din0[6]``)
   * - Worst SRAM read, hold, fast
     - +6.326 ns
     - +6.212 ns
   * - Setup, func, slow / typical / fast
     - +0.790 / +3.640 / +4.196 ns
     - +0.434 / +3.650 / +4.201 ns
   * - Hold, func, slow / typical / fast
     - +0.345 / +0.157 / +0.079 ns
     - +0.341 / +0.158 / +0.068 ns
   * - Setup, shift, slow / typical / fast
     - +21.55 / +23.02 / +23.62 ns
     - +21.71 / +23.09 / +23.57 ns
   * - Recovery (slow), removal (fast)
     - +4.819, +0.182 ns
     - +4.265, +0.138 ns
   * - Synthesized, placed cells
     - 38,373, 46,680
     - 38,373, 47,234
   * - Cell area
     - 510,329 um2
     - 513,337 um2
   * - Power at the workload
     - 64.93 mW
     - 64.93 mW
   * - clk mean insertion (slow), skew
     - 3.765 ns, 0.366 ns
     - 3.606 ns, 0.348 ns
   * - Global route over derated capacity
     - 426 tracks
     - 547 tracks
   * - Wire length
     - 1.990 m
     - 2.003 m

The SRAM rows come from ``make sram-timing`` on each release's final layout
with the kit's RC rules (release 1.0 rebuilt from ``e3fdd77``, with its own
constraints); the rest are sign-off figures. The new factors change the
constraints that synthesis and every layout stage read, so the layout moved:
the worst setup path is now a ripple of nine full adders in the pilot intake
(``u_regs_sync.active_rest[86]`` to ``u_pilot_in.taken_delay[11]``) at
+0.434 ns, no SRAM path. Every SRAM path keeps more than 4.3 ns of setup
slack, and the reads reach zero only at a late factor of 12.9.

Not checked here: a slow-corner characterization of the macros, which the
factors stand in for, and the effect of the new factors on the flow's repair
beyond the figures above.
