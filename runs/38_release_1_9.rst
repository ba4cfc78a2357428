Runs 38 to 41: release 1.9, SRAM clock pins after the tree
==========================================================

Release 1.9 changes the tree stage, which every layout runs, so that the
SRAM clock pins keep their place against their registers through routing,
and rebuilds the block (with its 9.722 ns grade), the strip and the
short-history derivative with it. Run 38 rebuilt release 1.8's layouts from
``9ffee7e`` for comparison and tried the new stage on all three, and traced
the derivative's skew, tree-stage hold repair and placement restructuring.
Runs 39 to 41 are ``make signoff SIGNOFF_ARGS=--record`` on clean
checkouts; run 41, on the release commit ``f3cae57``, is the release's
sign-off of all four levels.

What changed
------------

* Tree stage (``flow/cts.tcl``): every SRAM clock gate climbs first, round
  after round, each climb kept only when its pin ends less late at ss or
  ff. Buffers left idle go after each round. A net on a gate's path whose
  delay to its other loads the climbs change by more than 0.03 ns is
  mended: a slowed net by sizing its driver or by a copy of the driver on
  the same input for the climbed gates, a net sped up by sizing its driver
  or by delay cells ahead of it. The pins' delay cells go in only after
  that, every pin is timed again, up to four passes, and a pin still late
  stops the stage (findings T1 and T5).
* Window: a late limit of 0 ns at ss and ff, from release 1.8's drift
  (T2), and delay cells only for pins more than 0.30 ns early. A port that
  writes is judged against the registers that launch its data, mask,
  address and chip select, a read-only port against its capture registers
  (T3), and every report gives both sets.
* After routing: ``make macro-clock-arrival`` takes its fast-corner bound
  from each layout's own worst input hold with that port's lateness added
  back, and the release reports accept a miss only with a pending entry of
  the layout's own level (T4). Release 1.8's entry, which named no level,
  is gone.
* The derivative's tree builder no longer waits for a later tree to spare
  hold cells (``CTS_TREE_WAIT = 0`` in ``flow/h512.mk``).
* RTL: the top level stops elaboration on a history depth other than 512
  or 1,024 (``make depth-check-fault``). Nothing else in ``rtl/`` and no
  constraint changed.

Run 38: release 1.8 rebuilt, and the new tree stage tried
---------------------------------------------------------

Release 1.8's three layouts were rebuilt from ``9ffee7e`` at eight
threads. The strip's tree stage gave the record's figures (work 0 ``clk1``
-0.011 ns, work 1 ``clk0`` -0.044 ns and work 1 ``clk1`` -0.037 ns at
their own balance). The new stage was then run on the same placements,
which it does not change. The three layouts were taken to the final
database, and the sign-off command's ``slack`` and ``electrical`` checks
(with ``clocks`` from the second version on), ``make sram-timing`` and
``make macro-clock-arrival`` ran on each with the sign-off parasitics.

.. list-table:: Run 38, each layout with each version of the tree stage, the sign-off command's figures (ns) and the global route's overflow (tracks)
   :header-rows: 1

   * - Layout and tree stage
     - Setup (ss)
     - Hold (ff)
     - Skew
     - Tree-stage hold cells
     - Overflow
     - Latest SRAM pin at ff after routing
   * - block, release 1.8
     - +2.597 (+0.167 at 9.722 ns)
     - +0.080
     - 0.298
     - 85
     - 202
     - +0.019 (bound 0.055)
   * - block, all climbs first (``d0c36c2``)
     - +2.633 (+0.203)
     - +0.075
     - 0.415
     - 84
     - 203
     - -0.026 (own bound 0.032)
   * - block, release 1.9
     - +2.578 (+0.148)
     - +0.096
     - 0.307
     - 84
     - 191
     - -0.046 (own bound 0.031)
   * - strip, release 1.8
     - +0.803
     - +0.096
     - 0.329
     - 258
     - 316
     - +0.115 (bound 0.055)
   * - strip, all climbs first
     - +0.694
     - +0.097
     - not run
     - 212
     - 313
     - -0.005 (own bound 0.240)
   * - strip, no tree waits for a later one
     - +0.659
     - +0.049 (shift)
     - 0.463
     - 199
     - 315
     - not run
   * - strip, release 1.9
     - +0.776
     - +0.089
     - 0.308
     - 211
     - 307
     - -0.051 (own bound 0.012)
   * - derivative, release 1.8
     - +1.010
     - +0.092
     - 0.419
     - 324
     - 73
     - +0.022 (bound 0.055)
   * - derivative, all climbs first
     - +1.043
     - +0.088
     - not run
     - 314
     - 66
     - -0.008 (own bound 0.069)
   * - derivative, no tree waits for a later one
     - +0.971
     - +0.087
     - 0.277
     - 114
     - 57
     - not run
   * - derivative, release 1.9
     - +1.051
     - +0.086
     - 0.268
     - 110
     - 77
     - -0.061 (own bound 0.008)

The release 1.8 rows are run 36's sign-off figures; the others come from
the sign-off command's ``slack``, ``electrical`` and ``clocks`` checks on
each layout, and the release 1.9 rows are the same layouts as runs 40 and 41.
"Own bound" is the layout's bound at ff from its own worst input hold.

All climbs first
~~~~~~~~~~~~~~~~

With every gate climbing before any delay cell, the strip's shared net
``clknet_1_0__f_clk_tap_work_out`` was slowed by 0.161 ns by its three
climbed gates, and a copy of its driver on the same input took them, which
brought its other loads back to within 0.013 ns. Every pin of every layout
ended early at the tree stage and after routing. On the block, though, the
sign-off skew rose from 0.298 to 0.415 ns (run 39). The earliest registers
were the pilot intake's port registers under the spectrum tap, 0.15 ns
before their region's balance. The buffers that had driven only a climbed
gate were removed after the nets were mended, so the net above them lost
two loads and their wire unseen. The release's tree stage removes idle
buffers after each round, compares each net on a gate's path load by load
with its delays before the climbs, and mends a net sped up as well as one
slowed. Its registers then span 0.166 ns at the tree stage, as in release
1.8.

No tree waits for a later one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder built the derivative's band tree up to 0.654 ns later
than it could (the strip's 0.796 ns) to spare hold cells on paths into a
later tree, and the tree stage then balanced the regions to the band in any
case. Without the wait the derivative's tree-stage hold repair took 114
cells against 314, and its ``clk`` insertion fell by 0.37 ns. The block's
layout is the same either way. On the strip the sign-off command put the
shift mode's hold at ff at +0.049 ns, on ``u_regs_sync.read_result[7]`` to
``read_data[7]``, where the flow's shift repair had read +0.101 ns with
both corners loaded. The strip keeps the wait, and only the derivative sets
``CTS_TREE_WAIT = 0``. The shift mode's hold is repaired at the fast
corner alone only in the functional mode, which this strip trial shows
can leave 0.05 ns unseen; that repair is not added in this release.

The derivative's three figures
------------------------------

Release 1.8 left the derivative's skew, tree-stage hold repair and
placement restructuring untraced. Each was read from run 38's rebuild of
its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cause
     - Judgement
   * - Skew 0.419 ns against the block's 0.298 ns
     - The history 0 gate climbed onto ``clknet_1_0__f_clk_tap_history_out``,
       driven by a ``clkbuf_4`` that also fed six ungated registers
       (``u_history.write_pending``, ``port_write``, ``u_sram0.a_read_q``
       and three transmitted samples), which then ended at 4.64 to 4.66 ns,
       0.35 ns after their region's balance. The earliest registers were
       history 0's read data registers at 4.238 ns. The band alone spans
       0.238 ns.
     - The climbed-gate defect of the strip, not a setting. The release's
       tree stage sizes that driver to ``clkbuf_16``, and the skew is
       0.268 ns.
   * - Tree-stage hold repair, 324 cells against 85
     - 487 ends under the 0.1 ns margin against 133, most of them
       register to register within ``u_miso_split`` (129), within
       ``u_pilot_in`` (87) and from ``u_miso_split`` to ``u_spectrum``
       (86). Their launch and capture clocks part 1.0 to 1.1 ns above the
       registers at ff against 0.45 to 0.69 ns on the block, because the
       tree builder built the band's tree 0.654 ns later than it could, and
       the 0.95 and 1.05 derates on the unshared part are not given back.
     - A tree option fitted to the block, where the wait never engages.
       ``CTS_TREE_WAIT = 0`` on the derivative: 114 cells in the release.
   * - Placement repair restructured 1,533 cells
     - Setup repair at placement rebuilt 926 cones of logic (1,533
       ``remap`` cells, mostly ``u_transform``, ``u_miso_split`` and
       ``u_update``, in place of 1,083 synthesized cells and 535 buffers,
       about 700 um\ :sup:`2` less). The block and the strip try the same
       step and take it back. Placement repair takes no option against
       rebuilding; the tree stage and the routed repairs do.
     - Harmless and not fitted to the block. With rebuilding barred the
       derivative's routed setup fell from +0.84 to +0.74 ns (the flow's
       figure) for 2,570 um\ :sup:`2` more cell area and 90 more hold
       buffers, so it is left as it is.

Runs 39 to 41: sign-off
-----------------------

Run 39 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``4264307``. It was stopped after the block's two levels, which ended
``SIGNOFF OPEN`` on the ``sdc`` tool rows alone, because the block's clock
skew had risen to 0.415 ns (section All climbs first). Run 40 was the same
on ``1657e1c``, with nets left by the gates mended too. Every level ended
``SIGNOFF OPEN`` on the tool rows, but ``make signoff`` exited 2:
``make tree-window-fault`` crashed on the derivative, whose gates, with a
late limit of -1 ns, climbed onto a copy of a tap, which the stage did not
count as a root, and on through the region's delay cells, until a second
copy of one driver took the first one's name. ``f3cae57`` counts a copy
of a tap or the root as a root and names a second copy apart; the fault
then stopped as it should on all three layouts, and each layout's tree
stage gave the same ``4_1_cts`` DEF as before. Run 41 is ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of ``f3cae57``, the release.

Run 41 took 102 min 27 s and exited 0: every part of ``make signoff``
ended without error, the six mutant proofs and ``make depth-check-fault``
among them. Each of the four levels ended ``SIGNOFF OPEN``, with 29 checks
passed and ``sdc`` open on the SRAM early-factor tool rows alone, tried
again at each level. Each layout's project checks passed but for the
listed ``size-goals`` (and the block's ``spare-field-grade``), with ``make
tree-window-fault`` among them, and its release reports passed, with ``make
macro-clock-arrival`` at all three corners and its listed fault. Run 41's
final DEFs equal run 40's, and its figures differ from run 40's only in
the bench's simulation time.

.. list-table:: Run 41, the sign-off command's figures
   :header-rows: 1

   * - Figure
     - ``echo_canceller``
     - ``echo_canceller_bw10``
     - ``echo_canceller_strip``
     - ``echo_canceller_h512``
   * - Power (mW), goal
     - 55.48, 58.0
     - 69.49, 72.5
     - 57.23, 58.5
     - 50.79, 52.8
   * - Setup at ss in ``func`` (ns)
     - +2.578
     - +0.148
     - +0.776
     - +1.051
   * - Hold at ff, ``func`` and ``shift`` (ns)
     - +0.096, +0.096
     - +0.096, +0.096
     - +0.089, +0.089
     - +0.093, +0.086
   * - Clock-pin slew at tt (ps), skew (ns)
     - 122.1, 0.307
     - 122.1, 0.307
     - 125.9, 0.308
     - 105.3, 0.268
   * - ``clk`` and ``hclk`` insertion at ss (ns)
     - 3.963, 3.806
     - 3.963, 3.806
     - 4.320, 4.026
     - 3.914, 3.867
   * - Power by part (mW): SRAMs, clock, registers, logic
     - 29.35, 6.54, 8.04, 11.55
     - 36.91, 8.12, 10.03, 14.44
     - 29.35, 7.74, 8.35, 11.80
     - 24.33, 7.27, 8.15, 11.03
   * - IR drop; fed at the straps' ends
     - 0.025%; 2.35 and 2.45% at 9.722 ns
     - 0.032%
     - 0.025%; 1.84 and 1.91%
     - 0.026%; 1.57 and 1.54%

SRAM clock pins from the tree stage to sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pin's lateness against its judged registers (ns), at the tree
stage's end with the flow's placement parasitics (slow/fast, from
``reports/cts_macro_pins.txt``) and after routing with the sign-off
parasitics (``make macro-clock-arrival``). Every pin ends early at every
corner.

.. list-table::
   :header-rows: 1

   * - Layout
     - Pin
     - Judged by
     - Tree stage (ss/ff)
     - ss
     - tt
     - ff
   * - block
     - history 0 ``clk0``
     - launch
     - -0.012/-0.033
     - -0.134
     - -0.062
     - -0.046
   * -
     - history 1 ``clk0``
     - launch
     - -0.024/-0.037
     - -0.152
     - -0.072
     - -0.053
   * -
     - spectrum 0 ``clk0``
     - launch
     - -0.161/-0.065
     - -0.247
     - -0.117
     - -0.080
   * -
     - spectrum 1 ``clk0``
     - launch
     - -0.261/-0.106
     - -0.340
     - -0.169
     - -0.113
   * -
     - work 0 ``clk0``
     - launch
     - -0.154/-0.105
     - -0.281
     - -0.201
     - -0.149
   * -
     - work 0 ``clk1``
     - capture
     - -0.157/-0.065
     - -0.160
     - -0.107
     - -0.088
   * -
     - work 1 ``clk0``
     - launch
     - -0.153/-0.105
     - -0.268
     - -0.193
     - -0.144
   * -
     - work 1 ``clk1``
     - capture
     - -0.159/-0.061
     - -0.175
     - -0.109
     - -0.072
   * - strip
     - history 0 ``clk0``
     - launch
     - -0.186/-0.099
     - -0.284
     - -0.155
     - -0.100
   * -
     - history 1 ``clk0``
     - launch
     - -0.202/-0.092
     - -0.305
     - -0.150
     - -0.092
   * -
     - spectrum 0 ``clk0``
     - launch
     - -0.242/-0.105
     - -0.363
     - -0.177
     - -0.111
   * -
     - spectrum 1 ``clk0``
     - launch
     - -0.256/-0.097
     - -0.374
     - -0.167
     - -0.100
   * -
     - work 0 ``clk0``
     - launch
     - -0.197/-0.009
     - -0.194
     - -0.085
     - -0.053
   * -
     - work 0 ``clk1``
     - capture
     - -0.108/-0.018
     - -0.058
     - -0.030
     - -0.022
   * -
     - work 1 ``clk0``
     - launch
     - -0.181/-0.009
     - -0.181
     - -0.080
     - -0.051
   * -
     - work 1 ``clk1``
     - capture
     - -0.226/-0.101
     - -0.131
     - -0.090
     - -0.066
   * - derivative
     - history 0 ``clk0``
     - launch
     - -0.070/-0.062
     - -0.156
     - -0.091
     - -0.061
   * -
     - spectrum 0 ``clk0``
     - launch
     - -0.244/-0.113
     - -0.223
     - -0.116
     - -0.086
   * -
     - spectrum 1 ``clk0``
     - launch
     - -0.205/-0.089
     - -0.203
     - -0.101
     - -0.076
   * -
     - work 0 ``clk0``
     - launch
     - -0.104/-0.072
     - -0.205
     - -0.115
     - -0.091
   * -
     - work 0 ``clk1``
     - capture
     - -0.198/-0.081
     - -0.310
     - -0.195
     - -0.140
   * -
     - work 1 ``clk0``
     - launch
     - -0.104/-0.071
     - -0.201
     - -0.111
     - -0.088
   * -
     - work 1 ``clk1``
     - capture
     - -0.167/-0.073
     - -0.280
     - -0.179
     - -0.129

The largest move from the tree stage to the sign-off parasitics was
+0.095 ns at ss and +0.035 ns at ff (the strip's work 1 ``clk1``), inside
release 1.8's +0.123 ns on which the late limit was set. Most pins moved
earlier. The fast corner's bound of each layout comes from its own worst
input hold: 0.031, 0.012 and 0.008 ns for ports that write and 0.259,
0.244 and 0.156 ns for read-only ports, on the block, the strip and the
derivative. The writing ports' bounds are smaller than release 1.7's
0.055 ns because their pins are early: the worst hold, with that early
pin's lateness added back, is less than it was with a late pin.

What failed or went unchecked
-----------------------------

* The derivative's global route overflows by 77 tracks against release
  1.8's 73. The overflow lies at one or two tracks a gcell over the band's
  centre, and the three tree stages of this release gave 66, 57 and 77
  tracks on the same placement; no attempt was made at the placement
  itself. Detailed routing is clean. It is listed under ``size-goals``.
* The block's overflow is 191 tracks against 202, and the strip's 307
  against 316.
* The shift mode's hold is repaired at the fast corner alone only in the
  functional mode; the strip trial without the tree wait shows that this
  can leave 0.05 ns unseen. Not changed.
* The late limit is set from the drift measured on release 1.8's strip,
  the only layout measured at both stages; its bound at ff, 0.055 ns, was
  release 1.7's block's.
* ``CTS_SHARED_SLOWDOWN`` (0.03 ns) and ``CTS_MACRO_EARLY`` (0.30 ns) were
  not varied.
* Sign-off's own figures were not taken for the trials marked "not run".
