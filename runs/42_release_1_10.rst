Runs 42 and 43: release 1.10, reads ahead of the writes and rst_n into the AHB slave
======================================================================================

Release 1.10 mends two faults of the released RTL, at both history depths
and both speed grades, and lays out the block (with its 9.722 ns grade), the
strip and the short-history derivative anew from the mended RTL. Run 42 is
the trial layouts of the new RTL, which stopped the strip's tree stage and
read the shift mode's hold thin, and the fixes that followed. Run 43 is
``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of the release
commit ``c03e886``.

The two faults
--------------

* While ``tx_valid`` stopped and ``rx_valid`` went on, the window read
  words above the newest transmitted sample. The history compared a read
  with the written count only until that count first wrapped, so after the
  wrap such a word gave the sample sent a whole history earlier. For
  example received sample 1,235, paired with transmitted number 1,244 in
  the stop, left (-732, -2048) at 1,024 words and (-1378, -2048) at 512,
  where zero words give (-982, -2048). A saturating count of the pairing's
  lead over the writes (``pair_lead``, P - W, 12 bits at 1,024 words) now
  decides the read: it follows each pairing step and each write, is set
  where the pairing is fixed to the sample that waits, and a read is zero
  when the lead is D - 1 or more. The written count lost its sticky bit.
* ``rst_n`` reset the ``hclk`` half of the register-set and tap-read
  handshakes through its reset synchronizer, whose assertion is
  asynchronous, while ``sync_busy`` and ``read_done`` feed the AHB slave's
  next state, which only ``hresetn`` resets. A ``COMMIT`` read right after a
  commit read ``BUSY`` 0 as ``rst_n`` asserted, and a ``COMMIT`` write then
  ended OKAY. The ``hclk`` half is now reset by ``hresetn`` alone and
  cleared at ``hclk`` edges while ``clk_running`` (``rst_n`` through a second
  synchronizer) is low. Both acknowledge synchronizers have three stages
  against ``clk_running``'s two, so the ``clk`` half's reset of an
  acknowledge never arrives first and reads as an acknowledge, and
  ``read_arrived`` needs ``clk_running``. The ``clk`` half waits after
  ``rst_n`` until the ``hclk`` half is clear (``rejoined``), since a 40 ns
  reset can end before that half sees it, and the read result is no longer
  reset by ``rst_n``, so that it stays still while the ``hclk`` half may take
  it. The crossing table gives ``rst_n`` into the ``hclk`` half an entry of its
  own.

The mirrored pattern, flops that ``hresetn`` resets through its ``clk``
synchronizer and that feed ``clk`` logic which ``hresetn`` does not reset,
was looked for and left as it is (section What was left).

Run 42: trial layouts
---------------------

The three layouts were built from the mended RTL at eight threads, and the
sign-off command's ``slack``, ``electrical``, ``clocks`` and ``crossings``
checks ran on each.

The strip's tree stage stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   cts: STOP u_transform.u_work1.u_macro/clk1 ends +0.065/+0.014 ns slow/fast
   against its registers, over the late limit of 0.000 ns, no stage of its path
   moved it since its balance, and its gate stands on clknet_leaf_1_clk_tap_work_out

Work 1 is mirrored, so its read port's clock pin is on the south edge, and
its gate stood at (2242, 46) um, 725 um of wire from its leaf buffer at
(1925, 454). The leaf's parent is a ``clkbuf_4``: a climb onto that net
slowed it by the gate's whole wire and gained nothing, so the stage refused
it and stopped. The stage now tries a climb of two stages before a gate
stops: onto the ``clkbuf_16`` above, the pin gained 0.497 ns, and one delay
cell left it at -0.058/-0.047 ns. No other layout's gate takes a two-stage
climb.

The shift mode's hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command read the shift mode's hold at ff at +0.056 ns on the
strip and +0.060 ns on the derivative, on the read result's crossing into
``read_data``, where the routed shift repair, with both corners loaded and
the maximum RC rules, had read +0.101 ns. Release 1.9 noted this gap and
left it. The fast-corner stage now runs twice, functional and then shift,
each in a session of its own with the minimum RC rules. The shift session
started at +0.046 and +0.050 ns and ended at +0.101 ns, and the sign-off
figures became +0.088 and +0.097 ns.

.. list-table:: Run 42, sign-off command's figures on the trial layouts (ns)
   :header-rows: 1

   * - Layout
     - Setup at ss
     - Hold at ff before, after the shift repair
     - Overflow (tracks, ``make size-goals``), release 1.9
   * - block
     - +2.607 (``clk``), +1.658 (``hresetn``'s bound to ``clk``); +0.177 at
       9.722 ns
     - +0.092, +0.092
     - 194, 191
   * - strip
     - +0.679
     - +0.056, +0.088
     - 659, 307
   * - derivative
     - +0.883
     - +0.060, +0.097
     - 101, 77

The block's worst setup figure at 12.152 ns is now ``hresetn``'s 20 ns
bound to its ``clk`` synchronizer, since ``hresetn`` now resets the ``hclk``
half directly and its path to that synchronizer passes twelve buffers.

The strip's global route
~~~~~~~~~~~~~~~~~~~~~~~~

The strip's overflow rose from 307 to 659 tracks (``make size-goals``,
the congestion report's sum), with its detailed route clean. 249 congested gcells stand in one column at x = 400 to 520 um over
the band's height, against 2 in release 1.9 (rebuilt from ``7698566`` for
the comparison). The cells in that column are the same in number and unit,
but lanes 1 and 2 changed places at the band's west end, and 85 clock nets
cross x = 460 um there against 42, 30 of them the roots of the coefficient
bank's gated trees, whose registers now spread over 200 to 530 um. No
attempt was made at the placement; the figure is listed in ``size-goals``.

The history gate proof
~~~~~~~~~~~~~~~~~~~~~~

The proof's invariants followed the new count, and the prove task passed
by k-induction at depth 4 at both depths. Its reach task, which must find a
trace from reset, ran PDR for more than 20 minutes without an answer on the
new counter. The reach and control tasks now run bounded model checking to
200 steps with an edge of ``clk`` at every step after the release and the
shortest loop delay: the reach trace ends at step 69 and the control's at
step 75, in 57 s at 1,024 and 35 s at 512.

The simulators parted
~~~~~~~~~~~~~~~~~~~~~

With the new handshake timing, ``make compare-sims`` failed on 5 of 12
runs. In the ``rst_n`` sweeps the two-state simulator took the bench's wait
for an address phase one or two ``hclk`` edges early, because at the edge
it gave ``hreadyout`` after the edge; the bench now reads it mid-cycle. And
an ``rst_n`` asserted within 0.2 ns of a falling ``clk`` edge reached
``res_i`` in the RTL before the residual log read it and in the netlists
after; the bench now keeps the assertion 0.3 ns from every clock edge. The
strip's 12 runs then agreed in all four views.

Run 43: sign-off
----------------

Run 43, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``c03e886``, took 101 min 1 s and exited 0: every part of ``make signoff``
ended without error, the six mutant proofs and ``make depth-check-fault``
among them. Each of the four levels ended ``SIGNOFF OPEN``, with 29 checks
passed and ``sdc`` open on the SRAM early-factor tool rows alone, tried
again at each level. Each layout's project checks passed but for the listed
``size-goals`` (and the block's ``spare-field-grade``), ``make compare-sims``
among them with all 12 runs equal in the four views, and its release
reports passed.

.. list-table:: Run 43, the sign-off command's figures (release 1.9's run 41 in brackets)
   :header-rows: 1

   * - Figure
     - ``echo_canceller``
     - ``echo_canceller_bw10``
     - ``echo_canceller_strip``
     - ``echo_canceller_h512``
   * - Power (mW), goal
     - 55.26 (55.48), 58.0
     - 69.21 (69.49), 72.5
     - 57.97 (57.23), 58.5
     - 50.91 (50.79), 52.8
   * - Setup at ss in ``func`` (ns)
     - +1.658 (+2.578); +2.607 on ``clk``
     - +0.177 (+0.148)
     - +0.679 (+0.776)
     - +0.883 (+1.051)
   * - Hold at ff, ``func`` and ``shift`` (ns)
     - +0.092, +0.092 (+0.096, +0.096)
     - +0.092, +0.092
     - +0.088, +0.088 (+0.089, +0.089)
     - +0.096, +0.096 (+0.093, +0.086)
   * - Clock-pin slew at tt (ps), skew (ns)
     - 130.8, 0.435 (122.1, 0.307)
     - 130.8, 0.435
     - 148.1, 0.395 (125.9, 0.308)
     - 116.1, 0.357 (105.3, 0.268)
   * - ``clk`` and ``hclk`` insertion at ss (ns)
     - 4.315, 4.216 (3.963, 3.806)
     - 4.315, 4.216
     - 4.389, 4.311 (4.320, 4.026)
     - 4.447, 4.292 (3.914, 3.867)
   * - Power by part (mW): SRAMs, clock, registers, logic
     - 29.35, 6.38, 8.07, 11.45
     - 36.91, 7.92, 10.07, 14.31
     - 29.35, 8.84, 8.27, 11.51
     - 24.33, 7.33, 8.28, 10.97
   * - Cells synthesized; placed, spares apart
     - 45,914; 54,249 (43,534; 52,113)
     - the same layout
     - 39,431; 49,482 (39,265; 48,968)
     - 39,657; 48,709 (39,522; 48,511)
   * - Global-route overflow (tracks)
     - 194 (191)
     - the same layout
     - 659 (307)
     - 101 (77)
   * - IR drop; fed at the straps' ends
     - 0.025%; 2.46 and 2.58% at 9.722 ns
     - 0.032%
     - 0.025%; 1.88 and 1.95%
     - 0.026%; 1.49 and 1.45%

The clock trees came out later than release 1.9's on all three layouts, by
0.352 ns on the block, 0.069 ns on the strip and 0.533 ns on the
derivative, and with more skew. On the block the tree builder's band tree
ended 0.37 ns later already at the tree stage (mean 4.309 ns against
3.939 ns), its registers spread over 0.276 ns against 0.164 ns, the latest
of them in the transform at the band's east end. Synthesis mapped 627 full
adders fewer and 2,380 more cells in all for 0.25% more area, so the
placement moved too. Every clock check passes, the strip's clock-pin slew
at tt by 1.9 ps; the cause in the tree builder was not traced further.

The SRAM clock pins stay within their bounds. The strip's work 0 read port
ends 0.028 ns after its capture registers at ss, and the derivative's pins
end up to 0.046 ns late at ss (spectrum 1) and 0.019 ns at ff (work 0
``clk0``, bound 0.066 ns), against the tree stage's window of 0 ns: its
drift to the sign-off parasitics, which release 1.9 measured at 0.123 ns
on the strip, now shows on the derivative. The worst input hold into an
SRAM at ff is +0.097 ns there (work 0 ``din0[31]``).

What was left
-------------

* The mirrored crossing. ``hresetn`` resets the ``clk`` half of the
  handshakes (``arriving``, ``read_step`` and their synchronizers) through its
  ``clk`` reset synchronizer, and those flops feed ``pending_arrived``,
  ``valid_tag``, ``cancel_due``, the pending set's clock gate and the status
  counters, which ``hresetn`` does not reset. The set's path tolerates an
  assertion at that edge, since the set was taken a clock before and a
  tag marks which load was made valid, so every resolution either keeps a
  whole set or drops it, as the specification allows. The status counters'
  clear can resolve apart, which the interface description's rule for
  ``STATUS`` reads and ``hresetn`` already asks software to avoid. Mending it
  synchronously would delay every set's arrival by two clocks and the
  status clear by one, which the documented timing does not allow.
* The revision in ``INFO`` bits 19:16 still reads 4.
* In zero-delay simulation the three-stage acknowledge synchronizers and
  ``clk_running`` in ``read_arrived`` mask each other, so a mutant of either
  alone survives the bench, and ``rejoined`` matters only for a release
  within about 0.2 ns of a ``clk`` edge, which the bench never places (Echo
  canceller verification).
