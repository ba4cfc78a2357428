Runs 22 and 23: release 1.4
===========================

Release 1.4 brings ECO 2's transmit-schedule check into the RTL and makes
the block recover from a transmitted slip, so that ``INFO`` reads
0xEC04_0318. It was synthesized and laid out anew at 82.29 MHz on release
1.3's outline, pins, macro places, grid and spare-field plan. Run 23,
``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``6ab0ce7``,
ended with ``SIGNOFF OPEN``: 29 checks passed, and ``sdc`` is open on the
two tool rows that release 1.3 already has, so the release is not signed
off. Run 22, the same command on ``a8aa3c5``, failed ``electrical`` and led
to the last flow change. The excerpt is ``runs/23_signoff_excerpt.txt``,
and ``runs/signoff.csv`` holds run 23's figures.

.. image:: layout.png
   :alt: Release 1.4's final layout, drawn by make picture in run 23.

The slip fix
------------

Up to ECO 2, a transmitted strobe in the history-read clock followed by one
a clock later wrote only the second sample, and the history stayed a sample
behind the pairing until ``rst_n`` (design review, T7). Release 1.4 adds a
24-bit holding register in front of the history's write, so that a sample
whose strobe meets the read waits a clock and one that follows it waits
behind it. An off-schedule transmitted strobe, by ECO 2's rule, now also
sets a flag that fixes the pairing again at the next accepted received
strobe (the same clock counts), and that strobe starts the TAPS + 4
uncancelled residuals with the coefficients kept.

While a surviving mutant was worked through, the holding register alone
was found to lose the waiting sample when ``tx_valid`` stays high through a
read, with the pairing still counting it, so the history again stayed
behind (design review, T8). A strobe that meets a read while a sample waits
is therefore dropped: it takes no number, does not count in the pairing and
still counts for ``SCHEDULE_ERROR``. The specification, section Schedule
errors, gives the rules.

The bench
---------

The bench's own changes are additions and the clock ratio:

* ``tx_slip`` (run 3) moves a transmitted strobe a clock early and a clock
  late from each of the nine slot phases and puts two strobes a clock apart
  at each pair of phases. It fails in all 29 cases on the RTL without the
  fix (1,854 failed checks).
* ``tx_burst`` (run 5) holds ``tx_valid`` high for 9 to 30 clocks at loop
  delays 4, 5 and 48, and the model drops strobes by the specification's
  rule. It fails with 1,620 failed checks on the RTL without the drop.
* ``INFO`` is expected as 0xEC04, and the model follows slips and drops.
* ``hclk`` runs at a ratio that the bench derives from the ``clk`` period:
  19.964 ns at 12.152 ns (46 steps of ``clk`` / 28, as before) and 20.138 ns
  at 9.722 ns (58 steps), every edge at least 0.174 ns from a ``clk`` edge,
  placed at absolute times and measured in every run.
* ``make mutants-schedule`` runs twenty mutants of the schedule, slip and
  drop logic, each caught (ten by ``tx_schedule``, five by ``tx_slip``, five
  by ``tx_burst``).

All twelve runs pass at 12.152 and 9.722 ns in the four-state simulator
(``make bench-4state``, with ``BENCH_PERIOD=9.722``) in run 23, and at
12.152 ns in the sign-off command's bench and on both netlists. The
verification notes list every case.

The sign-off command's mutant check left two control mutants, both in
enables of clock gates that open in reset. The pilot gate's is proved
equivalent as before. The history read gate's was caught by
``history_stall`` up to release 1.3, but from release 1.4 the restart after
a transmitted stop re-pairs. ``make mutant-proof-history`` proves that the
received strobe after every window sample that the mutant changes fixes the
pairing, and that the uncancelled residuals then cover every estimate that
reads it is argued (the verification notes, section Mutants). The proof was
added after run 23 and ran on ``5f7712f``, whose RTL is run 23's: PASS at
depth 4, and the control failed from reset as it must.

Layout
------

The first layout of the new RTL, before the drop, timed +0.812 ns of setup
at sign-off with 600 tracks of global-route overflow. With the drop the
next placement drew +0.323 ns, below the floor of +0.40 ns: the flow repairs
setup to a margin of its own slack, which came out 0.13 to 0.17 ns under
sign-off's on both layouts, and the margin was 0.1 ns. At 0.35 ns the same
placement timed +0.643 ns. Hold then read +0.043 ns on the paths from
``tx_i`` into their capture registers against a floor of +0.05 ns, where
the flow, with both corners in one session, read +0.07 ns. A new stage,
``5_5_hold_fast``, repairs hold at the fast corner alone on the minimum RC
rules, as sign-off times it.

Run 22 used that stage and failed ``electrical``: 20 pins over their slew
limit at the slow corner, the worst ``u_pilot_in.taken_i[9]`` at 1.44 ns,
because the repair had taken the port buffer ``input8584`` from buf_4 to
buf_1 with the slow corner unloaded. Every cell is now kept from resizing in
that stage, which inserted 11 hold buffers instead, and run 23 passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3 (run 21)
     - Release 1.4 (run 23)
   * - Setup, ``func``, slow corner, at least +0.40 ns
     - +0.791 ns
     - +0.643 ns
   * - Hold, ``func`` and ``shift``, fast corner, at least +0.05 ns
     - +0.073 ns
     - +0.086 ns
   * - Clock-pin slew at most 150 ps at typical, slow reported
     - 124.4 / 194.0 ps
     - 116.6 / 179.2 ps
   * - Scan chains within 10%
     - 868 to 883 flops
     - 870 to 889 flops (2.2%), flushed by ``make scan-shift``
   * - Global-route overflow no worse than 443 tracks
     - 443 tracks
     - 424 tracks
   * - Power on the bench workload
     - 65.84 mW
     - 66.62 mW
   * - Static drop, worst rail
     - 0.035%
     - 0.035% (0.63 mV)
   * - Placed functional cells (goal 42,000)
     - 47,409
     - 48,185
   * - ``clk`` insertion at the slow corner (sign-off)
     - 3.679 ns
     - 4.035 ns

The worst setup path moved from a lane's multiplier
(``g_lane[2].u_lane.coeff_q[14]`` to ``product_i[18]``) to the update's
input from the transform, ``u_transform.tap_data[0]`` to
``u_update.in_s_i[14]``. The worst hold path is now ``tx_q[0]`` into
``u_sample_in.tx_sample_q[0]`` (release 1.3: ``pil_q[11]`` into
``u_pilot_in.taken_q[11]``). Recovery and removal have +3.598 and +0.298 ns.

The power rose by 0.78 mW. The clock network takes 0.51 mW of it (6.45
against 5.94 mW, with 829 tree cells against 837 and 29 more registers,
the holding register, the gap count and the slip flag), the combinational
logic 0.39 mW (11.63 against 11.24 mW, with 776 more placed cells) and the
registers 0.12 mW less. The macros' stated 42.50 mW did not change. The
power was not split further. ``make cell-account`` on the final database
counts 2,861 cells of setup buffering at the tree and global-route stages,
which repair to the wider margin, against 1,732 in release 1.3, while the
resize stage's restructuring, 1,544 cells in release 1.3, added none.

The overflow moved: 37 tracks in the coefficient bank's column (126 in
release 1.3), 120 under the north channels (82), 105 at the band's east end
(167) and 162 elsewhere, most of it in the strip at x 700 to 800 um under
the channel between the spectrum SRAMs (101 tracks in its top 100 um box).
As in release 1.3 the figure is one draw of a placement whose overflow moves
by over 100 tracks between seeds.

Other figures of run 23: equivalence proved register by register with
``scan_en`` at 0; DRC, LVS, antennas and the router's checker clean; the IHP
reference equal to the sky130 netlist in all twelve runs (1,857,929 cycles,
205,741 residuals and 461 register reads); both simulators and both
netlists equal in pilot counts and streams; the technology map 92 pairs
(86 clock gates, one more for the holding register); mutants 100% and 90%;
lines 99.67% and branches 99.26% covered. ``make sram-timing`` on the
sign-off parasitics gives the worst read +4.350 ns (``u_work1`` port 1),
zero at a late factor of 13.17, the worst input pin +8.177 ns, and at the
fast corner every path holds down to a factor of 0 (+0.084 ns).

Not done or not checked
-----------------------

* ``sdc`` stays open on the SRAMs' early hold-time factor in each mode, the
  tool rows of ``signoff/pending``, so release 1.4 is not signed off, and
  the size goals (placed cells and overflow) stay open there.
* The ``clk`` insertion grew by 0.36 ns at the slow corner, and ``hclk``
  arrives 0.24 ns before ``clk`` (3.795 against 4.035 ns), where release
  1.3 had them 0.05 ns apart. The tree's own figures after the clock stage
  still had them within 0.011 ns, so the gap comes from the routes. The
  checks pass and the integration notes give the figures, but the cause was
  not traced.
* The proof of the read-gate mutant argues, and does not prove, that the
  uncancelled residuals cover the estimates, and models neither the lanes
  nor ``test_mode``.
* ``history_stall`` no longer lags the pairing behind the writes for long,
  and no other test does.
* The slip and burst cases each run in one stream, so on a broken RTL later
  cases also fail because of earlier ones.
* The setup margin was chosen from two layouts' offsets between the flow's
  slack and sign-off's.
