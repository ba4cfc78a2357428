First full pass to GDS
======================

This run took the placed design of run 05 through the clock tree, routing,
repair of the routed design, fill and the GDS merge, and ran the sign-off
command on each result. Global routing was judged first, then sign-off's
timing, electrical and deck checks. Each problem below was fixed in the
commit named with it and the flow was run again from the stage that
changed. Figures are from the runs named, on eight threads.

Global routing
--------------

The first global route overflowed by about 9,200 tracks. Logic stood in
every channel between the macros and in the pocket west of the keep-out,
which is reached only through the 87 um channel east of history 1. The
update unit had been placed largely in that pocket. A net of 190 um from
the channel to the pocket became a 0.44 pF detour, and setup after repair
at global route was -3.60 ns (0.44 pF at 3.13 ns of slew on one
``inv_2``).

Soft placement blockages over the channels, the strips round the work
column and the pocket moved that logic into the central band
(``3630862``). The work banks were turned so that both read/write faces
look into the channel between them (finding I3 of the design review). The
remaining overflow sat on met2 in the channel east of spectrum 1. That
channel carries the AHB nets and the read data of work 0 and holds almost
no cells, so the met2 room for pin access is now kept only where cells
stand (``b607722``).

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow (tracks)
     - Setup before repair (ns)
   * - plan's floorplan, logic in every channel
     - 9,213
     - not timed
   * - soft blockage over the work strips only
     - 9,279
     - not timed
   * - and the work banks turned
     - 8,583
     - not timed
   * - and blockages over the channels beside the macros
     - 2,689
     - -2.74 (-3.60 after repair)
   * - and the pocket west of the keep-out
     - 1,012
     - -0.22
   * - met2 room 0.25, met4 none
     - 448
     - -0.25
   * - met2 room 0.15
     - 205
     - -0.17
   * - the same, with the plan's bank orientation
     - 255
     - -0.40
   * - met2 room only outside the channels
     - 66
     - -0.43 (+0.39 after repair)

Adding met2 cuts over the channels (region adjustments add to the layer's
cut, they do not replace it) raised the overflow to 2,342, and widening the
east channels' blockages 40 um into the band gave 75 with -0.86 ns; both
were dropped. The last route still overflows by 66 tracks of the derated
capacity at the mouth of the channel east of spectrum 1, with no gcell edge
short of real tracks. The detailed route closes with no violation in about
20 s.

Sign-off on the first layouts
-----------------------------

The first GDS (snapshot 2) failed six checks. Each fix is listed with what it
gained.

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Fix
   * - design
     - the bench wrote the residual stream to a file
     - printed with a prefix instead (``0161fe2``)
   * - gatesim, power, ir
     - every run failed on both netlists from every start: ``COMMIT.BUSY``
       never cleared, bus reads ended with ERROR
     - inputs that class code wrote through the virtual interface left the
       block's combinational logic unsettled in the simulator, so the
       interface now drives the block, 10 ps after each clock edge for
       data and within 0.5 ns for the resets (``0161fe2``, ``244118c``);
       48 of 48 gate-level runs then passed
   * - mutants
     - its run with no mutant on failed (the ``tool:`` row)
     - the same cause; the check now passes both bars and the row is gone
   * - drc
     - 14 markers of ``npc.2``, each an ``and2_0`` beside an ``o21ai``,
       ``buf_1`` or ``clkbuf_1``
     - ``and2_0`` kept out of synthesis and repair (``27a4bfd``)
   * - electrical
     - slew on ``test_mode`` (0.90 ns), on a tie net across unused SRAM
       address pins (0.77 ns) and on SRAM data pins (up to 0.80 ns)
     - repair with ``test_mode`` free, one tie per pin, a 20% slew margin,
       the kit's maximum RC rules for the extraction of the routed design,
       and repair after the shift-mode hold buffers (``27a4bfd``,
       ``7310167``)
   * - slack (shift)
     - hold -0.48 ns from ``u_regs.committed`` to ``u_regs_sync.pending``,
       in phase in the shift mode but asynchronous in the functional one
     - hold repair in the shift mode after the clock tree and on the routed
       design (``9fd18d0``)

Before the last fix the flow's own extraction read 0.667 ns on a 540 um net
where sign-off read 0.852 ns. With the maximum RC rules and the margin, the
timing and electrical checks of snapshot 6 passed: setup +0.913 ns and hold
+0.145 ns over all modes and corners.

What was not checked here
-------------------------

The deck checks, power and IR drop of the last layout are in the record of
the whole sign-off run (run 07). Density rules were not run (the command's
``[decks] density`` is off). SRAM timing rests on their typical views with a
10% derate.
