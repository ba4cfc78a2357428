Echo canceller verification
===========================

The top-level testbench ``tb_echo_canceller`` drives the block as a repeater
would and compares everything it sees with the reference model, bit for bit
and clock for clock where the specification fixes the timing. It was written
from the specification and the interface description, without reading the
RTL units, so a test fails when the RTL and the documents disagree.

How the testbench works
-----------------------

The bench closes the repeater loop around the block. Every transmitted sample
is the expected residual of a received sample, delayed by the modulator delay
(the bench's value of ``TX_DELAY``). Every received sample is a main-path
signal plus the echo of the transmitted stream, which passes through the
bench's echo channel at the coupling delay (the bench's value of
``LOOP_DELAY``). The main-path signal is complex noise, band-limited to
0.4 of the sample rate like an OFDM signal, so that the echo left in the
residual can be measured where the estimator sees it. The gain and phase of
the main path, the MISO second group and the echo taps are set per run.

The demodulator is emulated in the frequency domain. At each symbol start the
bench notes the active coefficients and register set. During the next symbol
it offers that symbol's pilots, whose values are the main-path response times
one plus the residual echo response, with the DVB-T2 reference sign and boost,
quantized to 12 bits. The residual echo is the bench's echo channel minus the
active coefficients, both at their total delay. In MISO the second group is
added or subtracted by the sign class of the carrier. The bench offers P2
pilots on every third carrier and scattered pilots of the pattern in use
(PP1 to PP8), with reference bits from an 11-bit PRBS of its own. A pilot
stays offered until the block takes it.

The scoreboard follows the specification's timing rules:

* Each accepted ``rx_valid`` strobe gives one expected residual, which must
  leave exactly four clocks later. The pairing, the uncancelled strobes and
  the active set are those of the sections Pairing of samples, Residual
  arithmetic and Symbol boundary and swap.
* The model makes an update when ``pil_last`` is taken. The bench never
  places a boundary strobe between 3,000 and 3,600 clocks after that, so a
  set is either ready at a boundary (swapped in from strobe n+4) or counted
  as a miss.
* A commit is kept at least 64 clocks away from every boundary strobe, and
  no pilot is taken within 40 clocks after a boundary that changes the set.
* After a commit that changes ``CTRL.CANCEL_EN``, either behaviour is
  accepted until the strobe after ``COMMIT.BUSY`` clears, but the residuals
  must switch exactly once. ``CANCEL_EN`` stays that of the newest set to
  arrive, also when an older set becomes active at a boundary after it.
* Tap reads are compared with every value the active tap could have had
  while the read was in flight. ``STATUS`` is read only away from boundaries,
  and its update count is checked against the range of updates that can
  have finished.
* ``pil_ready`` must never be high in two successive clocks, and must stay
  low while ``rst_n`` is asserted, for 512 clocks after its release, for
  1,024 clocks after a ``pil_last`` that starts an update and while the
  spectra are cleared after a change of delay or window.
* Every AHB response is checked for its wait states and for the two-cycle
  form of ERROR.

``clk`` runs at the period given by ``+period_ns``: 12.152 ns in every run
of the design description, and 9.722 ns for the faster speed grade. The
bench derives a ratio of the two clocks from the period. It takes the
smallest even number N of steps of ``clk`` / N for which ``hclk``, a whole
number of steps in each half period, lies within 1% of 20 ns and every
``hclk`` edge, on a half step, lies at least 0.15 ns from every ``clk``
edge. The pattern of edges must also not repeat after a multiple of three
``clk`` periods, so that the nine-clock slots meet every ``clk`` edge of the
pattern. At 12.152 ns this gives 46 steps of ``clk`` / 28 (``hclk``
19.964 ns, edges 217 ps apart), and at 9.722 ns 58 steps of ``clk`` / 28
(20.138 ns, edges 174 ps apart). The ``hclk`` phase is drawn per test from
the half steps, and the sweeps that move an event across the ``hclk`` edges
take their steps and passes from the ratio. Both clocks are placed at
absolute times, since 9.722 ns / 28 is no whole number of picoseconds and
edges made by adding half periods would drift. Every run measures how close
the edges come and fails below 0.15 ns. No clock-domain crossing is then
sampled within the 0.1 ns flop delay of the netlist simulations, so the RTL
and the netlists see every crossing at the same edge. The first progress
line of each run gives both periods and the ratio. The inputs follow each
edge of their clock by 10 ps. The resets are copied at 0.25 ns past each
half nanosecond, where no clock edge lies at 12.152 ns. At 9.722 ns a
falling ``clk`` edge falls on that grid every 2,430.5 ns, so the reset
monitor and the model follow the ``rst_n`` that the block sees, not the
bench's own copy.

When a test asserts ``rst_n`` during a run, the bench delays the assertion
until it lies at least 0.3 ns from every edge of ``clk`` and ``hclk``. A
netlist's flops switch 0.1 ns after their edge or their reset, and ``rst_n``
passes two flops before it reaches a register such as ``res_i``, so an
assertion closer to an edge can take effect a cycle apart in the RTL and in
the netlists. A test that asserts a reset a number of ``hclk`` cycles into a
transfer counts from the edge that takes the address phase. The bench finds
that edge from ``hreadyout`` as it stood at the falling edge before, which is
where the bus master samples it.

A run prints progress lines (the echo suppression of every symbol, resets,
switches of mode) and ends with ``BENCH PASS`` only when no check failed
and at least 1,000 checks ran. A watchdog ends every run with
``BENCH FAIL`` when it passes its budget of clocks.

Runs
----

The twelve runs are the entries of ``bench.plusargs`` in ``design.json``,
which is as many as the sign-off command takes. A run may go on with
further tests after the first has passed (``+then=NAME,NAME``), in the order
given, each only when the one before it has passed. Each test gets a bench
object of its own and keeps the clocks of the first.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - Plusargs
   * - 1
     - ``+test=workload``
   * - 2
     - ``+test=reset_clk +then=reset_hclk,commit_reset``
   * - 3
     - ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+12
       +then=tx_slip``
   * - 4
     - ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+15
       +then=tx_stall,tx_stop_wrapped``
   * - 5
     - ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+16
       +then=tx_burst``
   * - 6
     - ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+22
       +then=reset_pilots``
   * - 7
     - ``+test=protocol +then=miso``
   * - 8
     - ``+test=config +then=clip``
   * - 9
     - ``+test=modes +then=tx_schedule``
   * - 10
     - ``+test=swap +then=spectrum``
   * - 11
     - ``+test=rephase +then=history_stall``
   * - 12
     - ``+test=random +seed=3``

With release 1.1's bench, which had neither ``clip`` nor ``history_stall``,
the sign-off command's bench check counted 143 s for all twelve runs in
Verilator, against 95 s before the four ``reset_both`` seeds. Except in the
workload, symbols are shortened to 460 to 2,700 samples, which the block
cannot tell from real ones, so that each run stays short.

.. list-table::
   :header-rows: 1
   :widths: 22 38 30 10

   * - Test
     - Stimulus
     - Checks
     - Covers
   * - ``workload``
     - 1K, guard 1/16 (1,088 samples), 12 P2 and 8 PP1 symbols a frame,
       16 symbols, last pilot taken 6,156 clocks after the symbol start
     - every residual, echo suppression of 20 dB, taps, status, no set
       used later than two symbol starts after its pilots
     - R4, figures
   * - ``reset_clk``
     - ``rst_n`` alone for 40 ns during streaming, a pilot burst, an update
       and a tap read, and held while the bus reads ``COMMIT``, ``STATUS``
       and ``TAP``. Strobes come at E1, E1+1 and E1+2 after every pulse, and a
       set is written but not committed before the last one
     - strobes at E1 and E1+1 ignored, ERROR for the tap read and for reads
       in the first ``hclk`` cycle, ``CLK_RESET``, ``pil_ready`` low for
       512 clocks, the committed set in use afterwards
     - R9, R10, S5
   * - ``reset_hclk``
     - ``hresetn`` alone for 40 ns mid-traffic, writes with address phases
       in the first and second cycle after it, ``hresetn`` swept over every
       cycle of a register-set transfer
     - writes read back, register file at reset values, the canceller keeps
       its set, a cut transfer arrives whole or not at all
     - R9, R10
   * - ``commit_reset``
     - ``rst_n`` alone in each of the three ``hclk`` cycles after a commit,
       for 40 to 85 ns, with ``COMMIT`` read back to back, a ``COMMIT`` write
       or a waiting tap read across it, then in the last cycles of a
       ``STATUS`` read
     - ``BUSY`` and ``CLK_RESET`` at every read, ERROR for the write,
       ERROR or the old tap for the waiting read, the committed set in use
       afterwards, see Reset after a commit
     - R10
   * - ``reset_both``
     - both resets at 40 ns from the random state of a Verilator seed, in
       which the reset synchronizer starts at 0, and again mid-traffic,
       ``rst_n`` and ``hresetn`` each swept over every cycle of a tap read,
       a tap read across ``rst_n`` with ``clk`` stopped
     - reset values, ``pil_ready`` rises after the clear, ERROR or the right
       value for every cut read, clean reads after ``hresetn``
     - R10
   * - ``reset_pilots``
     - ``rst_n`` alone for exactly 40 ns in a pilot burst and a few clocks
       after a burst's ``pil_last``, then ``hresetn`` alone for 40 ns in a
       burst, each with an address phase and a pilot offer in the first
       cycle after it
     - see Resets in pilot traffic
     - R9, R10
   * - ``protocol``
     - byte, halfword and doubleword transfers, unmapped addresses, tap
       index TAPS and above, writes to read-only registers, a commit while
       ``BUSY``, an early strobe, pilots offered back to back and again
       right after ``pil_last``, held while ``pil_ready`` is low
     - ERROR in two cycles with no effect, ``RX_SCHEDULE_ERROR`` set and
       cleared by a read, first commit kept
     - interface description, section AHB-Lite transfers
   * - ``config``
     - loop delay stepped by one with the echo converged, delay and window
       written on either side of a boundary and committed once,
       ``CANCEL_EN`` cleared, set again with ``pil_symbol_start`` stopped,
       ``UPDATE_EN`` off
     - coefficients cleared, TAPS + 4 strobes uncancelled, convergence to the
       shifted echo, the whole set at one boundary, the enable at the next
       strobe, no update with ``UPDATE_EN`` off
     - R11
   * - ``clip``
     - residuals chosen to clamp in I, in Q or in both, against ``STATUS``
       reads, ``CANCEL_EN``, early strobes and ``rst_n``
     - ``CLIP_COUNT`` at every read, see Clip count and history stall
     - E4, C1 to C5
   * - ``miso``
     - MISO with PP2, H1 flat and H2 a pure delay of T + 9 samples, then
       SISO with the main path at 90 and at 180 degrees
     - the model's group 1 taps peak at tap 9 and group 0's do not, the block
       matches the model, 15 dB of suppression at both phases
     - R1, S1
   * - ``modes``
     - one echo through 1K, 8K normal and 8K extended, then 32K with total
       delays of 512 and 1,000 samples
     - the 8K taps within 0.12 of the 1K taps in the band, the first 32K
       update keeps at least 0.4 of the echo at its tap
     - R2, S3
   * - ``swap``
     - an echo on every tap, then a symbol whose last pilot comes 2,200
       clocks before the boundary and a symbol without pilots
     - samples s0-1 to s0+3 of the first swap against the old and the new
       set, ``MISS_COUNT`` of 1, the late set in use one boundary later
     - R3
   * - ``spectrum``
     - a 32K P2 symbol with ``pil_valid`` held high (about 21 pilots in a
       row per bin), then 1K with ``TX_DELAY`` of 400 samples
     - taps after the update equal the model's, convergence with the long
       transmit path
     - R5, S2
   * - ``rephase``
     - one strobe four clocks early at each of the nine transmit phases,
       then ``rst_n`` with each of the nine rx/tx phases
     - the residuals after each early strobe, the first TAPS + 4 of them
       uncancelled, and the steady state,
       ``RX_SCHEDULE_ERROR``, the same first set and suppression within
       1.5 dB at every phase
     - R12, S4
   * - ``history_stall``
     - every history word written, ``rst_n``, then 199 transmitted samples
       dropped so that every read finds its word unwritten
     - every residual until 1,000 samples are written, with such a word read
       as zero
     - section Mutants
   * - ``tx_stall``
     - every history word written, ``rst_n``, the loop converged with
       ``tx_valid`` held off, then the transmitted strobes stopped for the
       loop delay plus 52 samples and restarted
     - every residual through the stop and after it, see Clip count and
       history stall
     - T5
   * - ``tx_stop_wrapped``
     - the loop converged after the history has wrapped, then three stops of
       the transmitted strobes: 100 samples, 100 samples after a burst, and
       twice the history depth plus D + TAPS samples
     - every residual through each stop and after it, see Stops after the
       wrap
     - T5
   * - ``random``
     - random echo, delays, main path, pattern and symbol length, then
       random commits, tap, register and status reads and early strobes
     - every residual and read against the model
     - all of the above together

The workload run prints the three figures that the limits hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
   * - ``residual_interval_clocks``
     - the longest interval between successive ``res_valid`` strobes after
       the first
   * - ``residual_latency_clocks``
     - the longest time from an accepted ``rx_valid`` strobe to its
       ``res_valid``
   * - ``tap_latency_symbols``
     - the largest count of symbol starts from the symbol whose pilots made a
       set to the symbol in which the block's residuals first match that set
       and differ from the old one

Clip count and history stall
----------------------------

The tests ``clip`` and ``history_stall`` came with ECO 1's bench and are part
of the release bench from release 1.3. Each runs as the second test of a
run, so the bench keeps its twelve runs: ``clip`` after ``config`` in run 8
and ``history_stall`` after ``rephase`` in run 11.

The model keeps, for every residual, whether sat12 changed its I or Q value,
and the clk edge at which the residual is loaded into ``res_i`` and
``res_q``. Every ``STATUS`` read of every run then checks ``CLIP_COUNT``
exactly. The bench counts clk edges from the hclk edge at which the read's
request leaves the bus side, and it accepts only the counts of a clear at
the fifth or the sixth of them, as the specification allows. Clips that the
read leaves are carried to the next read. ``INFO`` is expected as
0xEC04_0318 at a history depth of 1,024 and 0xEC14_0318 at 512, also in the
four-state reset check.

``clip`` adapts once, stops the boundaries so that the set stays fixed, and
chooses each received sample against the model's estimate, so that a
residual clamps in I, in Q or in both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Check
   * - one clip in I only, in Q only and in both
     - each reads back as 1
   * - 140 clips, then 3
     - 127, then 0, then 3
   * - a clipping residual against a ``STATUS`` read started 0 to 18 clocks
       before it, in two sweeps
     - the two reads hold both clips together, and a clip loaded at the
       clearing edge (the fifth clk edge) is counted after the clear
   * - 20 clipping residuals with ``CANCEL_EN`` 0, and 20 in the uncancelled
       strobes after an early strobe
     - none counted, and the next clip counts 1
   * - ``rst_n`` alone in mid-count
     - a ``STATUS`` read in the first hclk cycle after it ends with ERROR, a
       later one returns 0

With ECO 1's bench, the check was seen to fail on copies of the RTL with the
clearing read losing a clip at its edge, a count one clock late or early, no
saturation, a count with ``CANCEL_EN`` 0 or in the uncancelled strobes, I
only, and no clear by ``rst_n``. A count that is early only at some reads
would pass, since per read an early count looks like a clear at the sixth
edge. Outside ``clip`` the runs make no clipping residual, so there the
check only holds the count at 0.

A history word above the newest transmitted sample reads as zero at every
written count (the specification, section Pairing of samples). Such a word
was either not written since ``rst_n`` or still holds a sample of the last
lap. ``history_stall`` checks the residuals while the history reads words that
were not written since ``rst_n``. The section Mutants describes it. From
release 1.4 the transmitted strobes' restart after the gap is off schedule
and fixes the pairing again, so there the reads reach unwritten words only
near the end of the gap, before the first tap set is in use. The test
``tx_stall`` keeps the pairing ahead of the writes over cancelled residuals
instead, within the first writes after ``rst_n``, and ``tx_stop_wrapped``
does so after the history has wrapped. Both run in run 4, after
``reset_both``.

``tx_stall`` writes every history word, asserts ``rst_n`` and holds
``tx_valid`` off until the loop has converged again at loop delay 48, as
``tx_burst`` does. It starts the transmitted stream, requires 10 dB of echo
suppression once the window holds no sample from before the first, and
stops the boundaries so that the set stays fixed. The transmitted strobes
then stop for D + 2 TAPS + 4 samples (100 at loop delay 48), longer than the
loop delay plus the TAPS + 4 uncancelled strobes, and restart on their old
phase. The pairing counts on through the stop, so from about D samples into
it the window reads words ahead of the writes. The stop lies within the
first 1,024 samples written after ``rst_n``, which the bench checks, so every
such word was last written before ``rst_n``.

The model marks each read of a word ahead of the writes when it happens, at
every written count, and reads a marked word as zero. It forgets the marks
when the pairing is fixed again, since the window that they filled serves
only the uncancelled strobes after that. A sample written since is read
again with its own value.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Checks
   * - the stop
     - every residual equal to the model's, no pairing fixed before the
       restart, and more than TAPS + 4 cancelled residuals whose newest
       window word is one not written since ``rst_n``
   * - the restart
     - ``SCHEDULE_ERROR`` set, the TAPS + 4 residuals from the strobe that
       fixes the pairing equal to the received samples, at least 38 of the
       next 40 cancelled with 10 dB of echo suppression, every residual
       equal to the model's, and the taps read back

On the release 1.5 RTL the test passed at both ``clk`` periods, in
Verilator and in the four-state simulator. The stop came at 125 samples
written (126 at 9.722 ns), 52 cancelled residuals read a word not written
since ``rst_n``, and the suppression after the restart was 19.2 dB (18.9 dB).
A zero flag that covers only the next word to be written failed it with 52
failed checks, the first ``residual of sample 4102 (strobe at cycle 36985,
symbol 5) is (257, -81), model (261, -82)``, where ``history_stall`` and
``tx_burst`` passed. That mutant edited the written count's flag, which the
lead count of this release replaces. The section Bench mutants lists the
test's other mutants. On this release's RTL the stop comes at 125 samples
written (126 at 9.722 ns) as before, 52 cancelled residuals read a word not
written since ``rst_n``, and the suppression after the restart is 20.0 dB
(20.3 dB).

Stops after the wrap
~~~~~~~~~~~~~~~~~~~~

Up to release 1.9 the history read a word above the newest write as zero
only until the written count first wrapped, and from then on it read the
sample that the last lap had left there. This release's history keeps the
pairing's lead over the writes in a saturating count (``pair_lead``), which
is set where the pairing is fixed, to the sample still waiting for the port
if there is one. A read is zero whenever the lead is at least D - 1.
``tx_stop_wrapped`` checks the rule after the wrap. It converges the loop
at loop delay 48, requires 6 dB of echo suppression, and checks that more
than the history depth plus D + TAPS samples have been written, so that
every word the stops reach holds a sample of an earlier lap. It then stops
the boundaries, so that the set stays fixed, and stops the transmitted
strobes three times, each time restarting them on their old phase.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Stop
     - Length
     - What it covers
   * - first
     - D + 2 TAPS + 4 samples (100)
     - words that hold the last lap's samples
   * - second, after ``tx_valid`` high in every clock from a history read
       to the next received strobe
     - 100 samples
     - a pairing fixed while the last sample still waits for the port, which
       the lead must count
   * - third
     - twice the depth plus D + TAPS (2,120 samples, 1,096 at 512)
     - reads that stay ahead of the writes for longer than a count of
       twice the depth can hold

For a stop after the wrap the model can also give the estimate that the
last lap's samples would make, with each marked word holding the newest
sample written to it. The bench counts the cancelled residuals whose
estimate would then differ, so that a stop in which the two rules give the
same residuals fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Checks
   * - each stop
     - every residual equal to the model's, no pairing fixed before the
       restart, more than TAPS + 4 cancelled residuals whose newest window
       word lies above the newest write, and more than half of those with
       an estimate that the last lap would change
   * - each restart
     - as in ``tx_stall``: ``SCHEDULE_ERROR`` set, the TAPS + 4 residuals
       from the strobe that fixes the pairing equal to the received samples,
       at least 38 of the next 40 cancelled with 10 dB of echo suppression,
       every residual equal to the model's, and the taps read back
   * - the burst
     - the bench placed the strobes in every clock from the history read to
       the received strobe
   * - the end
     - ``STATUS`` read, and ``SCHEDULE_ERROR`` 0 with both streams on
       schedule

On this release's RTL the test passes at both ``clk`` periods and both
depths in the four-state simulator. At 12.152 ns the stops come at 2,278,
2,421 and 2,557 samples written, 52, 52 and 2,072 cancelled residuals read
a word above the newest write, every one of them with an estimate that the
last lap would change, and the suppression after the restarts is 15.6,
14.6 and 14.6 dB. At 9.722 ns the stops come at 2,289, 2,443 and 2,589
written, with 16.0, 13.3 and 14.9 dB, and at 512 the third stop has 1,048
such residuals. On release 1.9's RTL run 4 fails in ``tx_stop_wrapped`` with
2,179 failed checks at 12.152 ns and at 9.722 ns, and 1,155 at 512. At
12.152 ns the first is ``residual of sample 2324 (strobe at cycle 21000,
symbol 4) is (118, 159), model (112, 152)``, and the third stop reports
``2072 cancelled residuals read a word above the newest write after the
wrap, 2072 of them would change with the word's last lap, 2072 checks
failed``.

Resets in pilot traffic
-----------------------

The test ``reset_pilots`` runs after ``reset_both`` in run 6. It asserts each
reset alone for exactly the minimum length of 40 ns while pilots are in
flight, and puts a register access and a pilot on the ports in the first
cycle after the release. The bench changes the reset 40 ns apart on the
pins' 0.5 ns grid and releases it 0.3 ns after a rising ``hclk`` edge, so
that an address phase set up at the next falling edge is sampled in the
first ``hclk`` cycle after the reset. From 20 clocks before each reset the
rest of the burst is offered back to back. For ``rst_n`` the bench puts a
pilot on the link during the reset and holds it there, since the reset
empties its queue. A monitor notes whether a pilot is offered at the first
``clk`` edge after the release and follows it until it is taken.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Checks
   * - ``rst_n`` in a burst
     - an address phase in the first ``hclk`` cycle, a ``STATUS`` read there
       that ends with ERROR in two cycles, ``CTRL`` read back, taps 0, the
       pilot offered at E1 taken no sooner than 512 clocks after E1 and
       before the next boundary strobe
   * - ``rst_n`` a few clocks after the ``pil_last`` of a burst, which
       starts an update, while the intake waits for that pilot's bin
     - as above, then the committed set in use and 6 dB of echo suppression
       after five symbols
   * - ``hresetn`` in a burst
     - address phases in the first and second ``hclk`` cycle that write
       registers, which read back with the rest at their reset values, the
       pilot offered in the first ``clk`` cycle taken before the next
       boundary strobe, the set kept, 6 dB two symbols later and ``STATUS``
       read

Every pilot that the block takes goes through the model with the set of
its clock, and the taps of the next updates and every residual are compared
with the model's, so a pilot that the block loses or takes twice around a
reset shows there. On the release 1.5 RTL both pilots after ``rst_n`` are
taken 516 clocks after E1 at both ``clk`` periods, and the one after
``hresetn`` in the same clock (9.722 ns) or one clock later (12.152 ns).
The test was seen to fail on a clear of half the spectrum (``the pilot
offered in the first clk cycle after rst_n in a pilot burst was taken 260
clocks later, before the spectra were cleared``) and on a ``pil_last`` wait
that ``rst_n`` does not clear (``the pilot offered in the first clk cycle
after rst_n after the last pilot of a burst was not taken before the next
boundary strobe``, its only failed check). The section Bench mutants lists
these.

Reset after a commit
--------------------

In this release ``rst_n`` reaches the ``hclk`` half of the register-set and
tap-read handshakes only through the ``clk_running`` synchronizer, which sets
``COMMIT.CLK_RESET`` and clears that half at ``hclk`` edges. The
acknowledge synchronizers have three stages, the ``clk`` half waits after
``rst_n`` until the ``hclk`` half is clear, and ``rst_n`` no longer clears the
read result. The test ``commit_reset`` runs after ``reset_hclk`` in run 2. It
asserts ``rst_n`` alone while a committed set or its acknowledge is crossing,
and reads ``COMMIT`` in every ``hclk`` cycle from the commit until ``BUSY``
has cleared after the resend, then twice more.

The loop runs at loop delay 44. Each trial commits a set whose step differs
from that of the set before, so the update after the trial shows which set
is in use. ``BUSY`` must read 0 before each commit. The bench takes each
response 0.1 ns before the edge that ends its data phase and notes the times
at which the ``rst_n`` pin changes. A read that ends within 0.3 ns of such a
change may count on either side of it. ``rst_n`` asserts in ``hclk`` cycle
0, 1 or 2 after the commit's data phase, at a point of the cycle given as a
fraction of the ``hclk`` period:

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 44

   * - Trial
     - Cycle
     - Point
     - Length (ns)
     - Other transfer
   * - 1
     - 0
     - 0.25
     - 40
     - none
   * - 2
     - 1
     - 0.55
     - 60
     - a ``COMMIT`` write at the first ``hclk`` edge after the assertion
   * - 3
     - 2
     - 0.8
     - 85
     - a ``TAP`` read after the first ``COMMIT`` read, which waits across
       the assertion, and another at the fifth ``hclk`` edge after the
       release
   * - 4
     - 0
     - 0.7
     - 75
     - a ``COMMIT`` write, as in trial 2
   * - 5
     - 1
     - 0.15
     - 65
     - two ``TAP`` reads, as in trial 3
   * - 6
     - 2
     - 0.45
     - 50
     - none

Trials 3 and 5 each read tap 2 once before the commit, so that the result
that ``rst_n`` leaves in place is not zero. Every read of the ``clk``
domain toggles the read request, and an odd count of such reads lies
between the two trials' assertions, so the request stands in a different
state at each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Transfer
     - Checks
   * - the commit
     - OKAY without wait states
   * - every ``COMMIT`` read
     - OKAY with bits 31:2 zero. ``CLK_RESET`` as the interface description
       gives it: 0 until the first ``hclk`` edge after the assertion, either
       value after that edge, 1 from the second edge until the fourth edge
       after the release, and 0 from there. ``BUSY`` 1 in every read until
       at least the third edge after ``CLK_RESET`` reads 0 again, and 0 with
       ``CLK_RESET`` 0 in every read after the first one that shows it
       cleared. ``CLK_RESET`` must read 1 at least once, and
       ``BUSY`` must clear within 120 reads.
   * - the ``COMMIT`` write
     - ERROR in the two-cycle form
   * - the waiting ``TAP`` read
     - ERROR in the two-cycle form, ending by the sixth ``hclk`` edge after
       the assertion, or OKAY with a value that the tap had before the
       assertion
   * - the ``TAP`` read after the release
     - OKAY with a value that the tap can have
   * - after each trial
     - ``STATUS`` read, the model in the committed set, an update in use and
       the taps read back
   * - after the six trials
     - the register file read back

The test then stops the boundaries and reads ``STATUS`` four times, each
after a received strobe four clocks early, which sets ``SCHEDULE_ERROR``.
Each read takes as many wait states as a tap read (8), and ``rst_n`` asserts
3 ns after the 4th, 5th, 6th or 7th ``hclk`` edge after its address phase. A
read that ends OKAY must return the bit set, since the read result is kept
through ``rst_n``.

On this release's RTL the test passes at both ``clk`` periods and both
depths. At 12.152 ns ``BUSY`` reads 1 in 13 of 17, 13 of 17, 6 of 10, 13 of
17, 4 of 8 and 16 of 20 ``COMMIT`` reads of the six trials, and
``CLK_RESET`` in 4, 4, 4, 5, 2 and 5 of them. Both ``COMMIT`` writes end with
ERROR at the third ``hclk`` edge after the assertion, and both waiting tap
reads with ERROR at the fifth. The ``STATUS`` read ends with ERROR when
``rst_n`` asserts after the 4th edge and with OKAY after the 5th to 7th. On
release 1.9's RTL, where ``rst_n`` cleared the ``hclk`` half as it asserted,
the test fails with 8 failed checks at either grade and depth. The first
are ``COMMIT.BUSY reads 0 at hclk edge 1 after rst_n asserted, 0 hclk edges
after CLK_RESET read 0 (rst_n 5.0 ns into hclk cycle 0 after a commit, for
40 ns)`` and ``COMMIT write ending at hclk edge 2 after rst_n asserted was
not answered with ERROR``.

The reset sweep of ``reset_both`` also changes. A tap read that completes
across ``rst_n`` must now return a value that the tap had before the
assertion, no longer also the cleared one, since the read result is no
longer reset by ``rst_n``.

Transmit schedule
-----------------

The transmit-schedule check came with ECO 2 and is part of the RTL from
release 1.4. The model sets the expected ``SCHEDULE_ERROR`` at the clk edge
after any off-schedule accepted strobe of either stream, with the first
strobe of each stream after ``rst_n`` exempt, and every ``STATUS`` read of
every run judges bit 0 against the read's clearing edge as ``CLIP_COUNT``
is judged: a set at that edge is carried to the next read. The test
``tx_schedule`` runs after ``modes`` in run 9.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Check
   * - a transmitted strobe 1, 4 and 8 clocks early, and 1, 4 and 8 clocks
       late
     - each sets ``SCHEDULE_ERROR``; the next read returns 1 and clears it
   * - off-schedule received and transmitted strobes in one clock
     - the bit is set, and one read clears it
   * - a transmitted error 3 to 8 clk edges after a read's request, in two
       sweeps
     - the error at the clearing edge is not lost: the read returns 0 and
       the next read 1
   * - transmitted strobes stopped for 18, 25 and 144 clocks and restarted
     - the restart sets the bit
   * - the first transmitted strobe after ``rst_n`` from 4 clocks before to
       8 clocks after the first received one, and 40 samples late
     - the bit stays 0
   * - both streams on schedule for 29,848 clocks while the echo converges
     - the bit stays 0

The test prints ``REGREAD`` lines for its 96 reads, so ``make compare-ihp``
compares them. It keeps its one-clock transmit gaps at transmit phase 5,
as with ECO 2.

Transmitted slips
-----------------

From release 1.4 an off-schedule transmitted strobe fixes the pairing again
at the next accepted received strobe, and every accepted transmitted sample
is written into the history (the specification, section Schedule errors).
The model keeps every accepted sample in order and marks an off-schedule
one as a slip, which the next accepted received strobe takes, a transmitted
strobe in the same clock counting first. That strobe fixes the pairing and
starts the TAPS + 4 uncancelled residuals. The test ``tx_slip`` runs after
the first ``reset_both`` in run 3. Where two transmitted samples fall in
one received slot, the test offsets the second by 256, since equal samples
would hide a lost one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Checks
   * - one transmitted strobe a clock early, from each of the nine slot
       phases
     - every case: all 28 residuals from the strobe that fixes the pairing
       equal the received sample, the next 40 are cancelled again with at
       least 10 dB of echo suppression, every residual equals the model's,
       ``SCHEDULE_ERROR`` is set, and the taps read back equal the model's
       after the group
   * - one transmitted strobe a clock late, from each of the nine phases
     - as above
   * - two transmitted strobes a clock apart, at each pair of phases, the
       history-read clock (phase 2) and the clock after it included
     - as above
   * - strobes in the history-read clock and the next two, with the next
       received strobe three clocks later, so that a sample waits across a
       read
     - as above, and the bench checks that it placed the strobes
   * - the whole run
     - the model's coefficients change only at updates, a final tap read,
       and ``SCHEDULE_ERROR`` is 0 at the end

On the RTL without the release's change (ECO 2's sample input and release
1.3's history) ``tx_slip`` fails in all 29 cases, with 1,854 failed checks
at 12.152 ns and 1,886 at 9.722 ns, for example ``a transmitted strobe 1
clock early from transmit phase 5: 0 of the 28 residuals from the strobe
that fixes the pairing equal the received sample``. The slip cases run in
one stream, so on a broken RTL later cases also fail because of earlier
ones. Between strobes the bench holds ``tx_i`` and ``tx_q``, so a history
that wrote the registered sample in a clock without a strobe could still
look right.

Transmitted bursts
~~~~~~~~~~~~~~~~~~

A transmitted strobe is dropped only when ``tx_valid`` is high in every
clock from one history read to the next (the specification, section
Schedule errors). To follow this, the model keeps the slot phase of every
clock, 0 at each accepted received strobe and counting on from there, and
whether a sample waits for the port. A strobe in the read clock (phase 2)
while a sample waits is dropped. It takes no number and is kept out of the
history, but it still sets ``SCHEDULE_ERROR`` and the slip that fixes the
pairing. Before the first received strobe after ``rst_n`` the slot can have
any of the nine phases, so the model follows all nine and fails the run if
they disagree on a drop. The test ``tx_burst`` runs after ``reset_both`` in
run 5.

The test holds ``tx_valid`` high for 9 to 30 clocks with the schedule kept
around the burst, so that the schedule's strobe after it can be the one that
is dropped. Each burst is placed at one slot phase and gives a number of
drops that the bench takes from the rule, and the bench checks the model's
count against it. The bursts run at two transmit phases, 5 and the
history-read clock 2, because at phase 2 a sample waits after every
scheduled strobe. As in ``tx_slip``, a further strobe of one received slot
carries a sample 256 away, so that a history that keeps the wrong one of
two samples differs from the model.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Transmit phase
     - First clock (slot phase)
     - Clocks high
     - Drops
   * - 5
     - 2, 2, 1, 3
     - 9, 10, 18, 30
     - 0, 1, 1, 2
   * - 2
     - 3, 1, 2, 2
     - 9, 10, 18, 30
     - 1, 1, 2, 3

The eight bursts run at three loop delays, each with the echo channel at
the same delay and a set that has converged before them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Checks
   * - loop delay 4, within the first 1,024 samples written after ``rst_n``
       (the first burst at 81, the last at about 750), with every history word
       written before ``rst_n`` and the transmitted stream started only
       after the set has converged again
     - for every burst: the drops, ``SCHEDULE_ERROR`` set, all 28 residuals
       from the strobe that fixes the pairing equal the received sample, at
       least 38 of the next 40 cancelled, at least 10 dB of echo
       suppression over 40 samples, and every residual equal to the
       model's
   * - loop delay 5 (step 1), more than 2,500 samples after ``rst_n``
     - as above
   * - loop delay 48, more than 2,500 samples after ``rst_n``
     - as above
   * - each loop delay
     - the model's coefficients unchanged through the bursts, and the taps
       read back equal the model's
   * - the whole run
     - ``SCHEDULE_ERROR`` 0 at the end

The echo channel sends every strobe that the bench drives, the dropped ones
included. Until the window has passed the dropped samples, the estimate
therefore misses part of the echo, so the suppression is measured from D - 4
samples after the uncancelled ones. Each loop delay after the first is
committed with the boundaries stopped and takes effect after ``rst_n``,
because at a boundary the coefficients converged far more slowly after a
change of delay. At loop delay 5 and step 2 the loop gain came out at about
half that of loop delay 4, so that set takes step 1.

The history words from before ``rst_n`` are not zero, so that a read of a
word not written since then gives a residual that differs from the model,
whether the history reads the word as zero or as the old word. With loop
delay 4, a count that leads the writes by three samples already reads such
words right after the uncancelled residuals.

On the RTL before the release's drop (the history lost the waiting sample
and the count still took it) run 5 fails in ``tx_burst`` from its second
burst on, with 1,620 failed checks at 12.152 ns and 1,650 at 9.722 ns in the
four-state simulator, for example ``residual of sample 4112 (strobe at cycle
37076, symbol 5) is (4, -319), model (-111, -319)``. Within the first 1,024
samples, once three samples are lost, the residuals after the uncancelled
ones equal the received samples, because the history then reads every
window word ahead of its writes as zero.

Schedule-check mutants
~~~~~~~~~~~~~~~~~~~~~~

``make mutants-schedule`` applies each mutant of
``tests/mutants/schedule.tsv`` alone to a copy of the sources
(``scripts/apply_mutant.py``, which fails unless the original text is found
exactly once) and runs the tests named for it in the four-state simulator,
after the unchanged copy has passed them. A mutant counts as caught only
where a run ends on failed checks of the bench, so one that does not
compile or crashes fails the target. The ten mutants of ECO 2's check are
the clear winning over the set, no exemption of the first strobe, a
wrapping count, an early strobe missed, late strobes only, received and
transmitted errors exclusive, no clock-gate enable from the transmitted
error, no clear of the count by ``rst_n``, the set one clock late, and the
transmitted strobe judged against the received phase. Five more take the
release's own logic: the slip flag never set, never cleared, no pairing in
the received clock itself, the holding register unused, and the waiting
sample dropped at a read. Five take the drop: no drop, a dropped strobe
still counted, the dropped strobe's sample held over the waiting one, a drop
at every read with a strobe, and a drop at every strobe while a sample
waits. All twenty are caught, ten by ``tx_schedule``, five by ``tx_slip``
and five by ``tx_burst``. The target was also seen to fail on a mutant that
does not compile and on one that survives.

With ``+residual_log`` the bench also prints a line ``REGREAD`` for every
completed ``STATUS`` and ``INFO`` read, with the clk cycle, the address, the
response and the data. With ``COMPARE_READS=1``,
``make compare-ihp`` also requires these lines to be equal between the
sky130 and IHP netlists.

Bench mutants
~~~~~~~~~~~~~

``tests/mutants/bench.tsv`` holds the mutants of ``tx_stall``,
``tx_stop_wrapped``, ``reset_pilots`` and ``commit_reset``, in the form of
``tests/mutants/schedule.tsv``. Some edit the RTL, and some edit the
bench's own copy, so that the checks of the bench's placement of its
stimulus are seen to fail too. The schedule-check target runs them with the
table and a build folder given on the command line:

.. code-block:: sh

   make mutants-schedule MUTANT_TABLE=tests/mutants/bench.tsv \
     MUTANT_BUILD=$BUILD/mutants_bench

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Mutant
     - Edit
     - Failed check of the test
   * - ``lead_not_set_at_pair_start``
     - the lead over the writes not set where the pairing is fixed
     - 463 failed checks, the first ``residual of sample 2326 (strobe at
       cycle 21021, symbol 4) is (-53, -40), model (-54, -38)``
   * - ``waiting_sample_not_counted``
     - the lead set to 0 where the pairing is fixed, without the waiting
       sample
     - 22 failed checks from the second stop, the first ``residual of sample
       2564 (strobe at cycle 23163, symbol 4) is (222, 120), model (216,
       123)``
   * - ``ahead_one_late``
     - a read taken as ahead of the writes from a lead one larger
     - 46 failed checks, the first ``residual of sample 2327 (strobe at
       cycle 21030, symbol 4) is (16, -114), model (15, -113)``
   * - ``ahead_one_early``
     - a read taken as ahead from a lead one smaller
     - 57 failed checks, the first in sample 2326
   * - ``lead_not_saturated``
     - the lead without its upper saturation, so that it wraps
     - 72 failed checks from the third stop, the first ``residual of sample
       4800 (strobe at cycle 43287, symbol 4) is (70, -335), model (68,
       -338)``
   * - ``ahead_only_below_zero``
     - a read taken as ahead only while the lead is negative
     - 2,178 failed checks, the first in sample 2327
   * - ``lead_steps_swapped``
     - the lead counting down at received strobes and up at writes
     - 2,124 failed checks, the first in sample 2327
   * - ``lead_gate_without_rx``
     - the lead's clock gate not enabled by received strobes
     - 2,178 failed checks, the first in sample 2327
   * - ``restart_error_not_enabled``
     - no status gate enable from a transmitted error, the edit of
       ``no_gate_enable_from_tx``
     - ``the restart after the stop did not set SCHEDULE_ERROR``
   * - ``stall_without_update``
     - ``tx_stall`` with ``UPDATE_EN`` 0
     - ``taps 1.000 off the echo after rst_n, before the transmitted
       stream`` and ``echo suppression 0.0 dB with the transmitted stream
       started after rst_n, below 10.0 dB``
   * - ``stall_past_first_writes``
     - a stop of 1,100 samples
     - ``the bench placed a stop of 1100 samples at 125 written, where the
       reads reach words written since rst_n``
   * - ``stall_cut_short``
     - the restart 60 samples early
     - ``the model fixed the pairing during the stop`` and ``only 0
       cancelled residuals read a word above the newest write before the
       restart``
   * - ``clear_half``
     - the spectra cleared in 256 clocks
     - ``the pilot offered in the first clk cycle after rst_n in a pilot
       burst was taken 260 clocks later, before the spectra were cleared``
   * - ``last_wait_kept_in_reset``
     - the intake's ``pil_last`` wait without its reset
     - ``the pilot offered in the first clk cycle after rst_n after the last
       pilot of a burst was not taken before the next boundary strobe``
   * - ``probe_not_offered``
     - no pilot put on the link during ``rst_n``
     - ``the bench offered no pilot in the first clk cycle after rst_n in a
       pilot burst``
   * - ``release_before_hclk_edge``
     - each reset released 0.6 ns before a rising ``hclk`` edge
     - ``the bench placed no address phase in the first hclk cycle after
       rst_n in a pilot burst``, and after ``hresetn``
   * - ``set_half_kept_in_reset``
     - the set handshake's ``hclk`` half not cleared while ``clk_running``
       is 0
     - 9 failed checks, the first ``COMMIT.BUSY reads 0 at hclk edge 7
       after rst_n was released, 1 hclk edges after CLK_RESET read 0 (rst_n
       5.0 ns into hclk cycle 0 after a commit, for 40 ns)``
   * - ``read_half_kept_in_reset``
     - the read handshake's ``hclk`` half not cleared while ``clk_running``
       is 0
     - ``TAP read after CLK_RESET cleared returned 027e02f9 with hresp 0, at
       hclk edge 7 after rst_n was released (rst_n 16.0 ns into hclk cycle 2
       after a commit, for 85 ns, a TAP read waiting)``, its only failed
       check
   * - ``result_cleared_by_rst_n``
     - the read result and its gate's enable reset by ``rst_n``, as in
       release 1.9 (two edits)
     - ``STATUS read that ended as rst_n asserted reads 00000000, without
       SCHEDULE_ERROR``, 2 failed checks
   * - ``busy_dropped_in_reset``
     - ``BUSY`` without the term ``!clk_running``
     - 21 failed checks, the first ``COMMIT.BUSY reads 0 at hclk edge 2
       after rst_n was released, 0 hclk edges after CLK_RESET read 0 (rst_n
       5.0 ns into hclk cycle 0 after a commit, for 40 ns)``
   * - ``resend_not_busy``
     - ``BUSY`` without the resend after ``rst_n``
     - 6 failed checks, the first ``COMMIT.BUSY reads 0 at hclk edge 5 after
       rst_n was released, 0 hclk edges after CLK_RESET read 0`` in the same
       trial

The eight mutants of the lead count are caught by ``tx_stop_wrapped``, the
five of the register synchronizer by ``commit_reset``. All 21 are caught in
the four-state simulator at 12.152 ns, after the unchanged copy has passed
the four tests. ``unwritten_next_only``, a zero flag that covered only the
next word to be written, has left the table, since the written count's flag
that it edited is gone.

Building the testbench
----------------------

The bench consists of ``tb/ec_model_pkg.sv``, ``tb/ec_demod_pkg.sv`` and
``tb/tb_echo_canceller.sv``, compiled after the RTL. To run it on its own,
add the kit's SRAM models and ``tb/sky130_clock_gate_model.sv``, which is a
simulation model of ``sky130_fd_sc_hd__sdlclkp_4`` for this build only. The
sign-off run brings the kit's own cell models, so the clock gate model is not
listed in ``design.json``. For example:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module tb_echo_canceller \
     $SRAM/sky130_sram_2kbyte_1rw1r_32x512_8.v \
     $SRAM/sky130_sram_1kbyte_1rw1r_32x256_8.v \
     tb/sky130_clock_gate_model.sv <RTL files> \
     tb/ec_model_pkg.sv tb/ec_demod_pkg.sv tb/tb_echo_canceller.sv
   obj_dir/Vtb_echo_canceller +test=workload +period_ns=12.152

The kit's SRAM models print every access. Use a copy with ``VERBOSE`` set to
0 when you run the bench by hand, because the printing takes most of the
run time.

Limits of the bench
-------------------

The demodulator emulation uses one plus the residual echo response in place
of the closed-loop response, and it does not model noise, Doppler or timing
errors of a real demodulator. Because the normalization shifts by whole
powers of two, the loop gain of an update lies anywhere between one and two
times its nominal value, depending on the main-path gain and on the total
delay. Each converging run therefore uses a delay, main-path gain and step
that were seen to converge within its length, and its suppression limit has
some margin below what the reference model reaches.

The clocks are toggled in the interface and not from the bench class, and
the block's inputs are driven from the interface too. The class writes its
values through the virtual interface, and the interface copies them to the
block 10 ps after each edge of their clock (every 0.5 ns, off the clock
edges, for ``rst_n`` and ``hresetn``, which the bench changes between
edges). With class code writing the block's pins directly, the simulator
left the block's combinational logic unsettled after those writes. The RTL
happened to pass that way, but on netlists and on the RTL as synthesis reads
it, bus reads ended with ERROR and commits never finished. The copies cost
the sign-off bench check about 60 s (95 s for the twelve runs against 29 s).

Reads of words above the newest write reach cancelled residuals only while
the transmitted strobes stop, since the strobe that ends a stop is off
schedule and fixes the pairing again. ``tx_stall`` covers one stop of 100
samples within the first writes after ``rst_n``, and ``tx_stop_wrapped``
three stops after the wrap, all at loop delay 48. The read-gate mutant that
``history_stall`` caught up to release 1.3 passes ``tx_stall``, as the proof
of the section Mutants predicts, and is settled by that proof.

The lead count saturates at both ends, but only the upper saturation can
matter. The lead goes negative only while ``rx_valid`` is stopped, and the
received strobe that ends such a stop fixes the pairing and sets the lead
again, so no test reaches the lower limit and the table has no mutant of it.

Some mutants of the register synchronizer survive ``commit_reset``:

* A mutant that takes either acknowledge synchronizer back to two stages
  survives, and so does one that drops ``clk_running`` from
  ``read_arrived``. In zero-delay RTL simulation either protection alone
  keeps the cleared acknowledge from reading as one, so a mutant that
  removes only one of them is not seen.
* ``rejoined`` forced to 1, or ``hclk_cleared`` held at 1, survives. With an
  ``rst_n`` of 40 ns the ``clk`` half restarts before the ``hclk`` half is
  cleared only when the release falls within about 0.2 ns of a ``clk``
  edge, and the bench never places a release there.
* ``read_half_kept_in_reset`` is caught by only one of the two tap-read
  trials. Which one depends on how many reads of the ``clk`` domain came
  before, since each read toggles the read request.

With a random start of the four-state simulator's own, which no run uses,
``reset_both`` still failed at its first clock edge. Where the reset
synchronizer starts at 0 there, ``res_valid`` keeps its start value until
the first ``clk`` edge of the reset, and the bench reads it at that edge.
Silicon clears it by the level of ``rst_n``.

Reset from a random start
-------------------------

Where a simulation starts with the ``rst_n`` synchronizer already at 0,
``rst_n_clk`` never falls. Flops with an asynchronous reset then take their
reset only at a clock edge, and a flop behind a closed clock gate gets none
and keeps its random state. Verilator's random starts show this
(``+verilator+rand+reset+2``): of seeds 1 to 40, 20 failed ``reset_both``,
with random ``TAP`` reads, ``pil_ready`` high during the spectrum clear, and
random ``STATUS`` counts. The four-state simulator starts from X, where the
first reset is a falling edge, and passed every run.

No flop behind a clock gate needs its clock during reset, so this is a fault
of the simulation and not of silicon. Of the 50 clock gates written in the
RTL (a gate in a generate loop counted once), 19 drive flops with a reset,
and every one of those resets is asynchronous. The flops behind the other 31
have no reset and are loaded before they are read. No gated flop has a
synchronous reset, and none holds a value that reset relies on. The clear of
the spectra starts from the asynchronously reset ``cleared`` flag after the
release, when the clock runs.

To make the simulation agree with silicon, every clock gate opens while its
domain's reset is asserted (``enable | ~rst_n``). The flops behind it then
take their reset at the next clock edge in any simulation, and in silicon
the flops without a reset load during reset. The gates of the coefficient
bank, the history, the pilot intake, the update sequencer and the SRAM
wrappers (both kits alike) do so. The gates of the spectrum, the register
synchronizer, the register file, the residual, the sample intake, the MISO
split and the transform are still to follow, so the four seeds stay on the
sign-off's pending list. The delay line's gates drive no flop with a reset.
The table gives the failing Verilator seeds out of 1 to 40.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_both`` failing
   * - before the change
     - 20 of 40 (2 to 4, 9, 11, 12, 14 to 18, 22, 25, 27, 32, 34 to 36, 38, 40)
   * - with the five units above
     - 18 of 40 (9 and 32 pass, whose only fault was the coefficient bank)
   * - with every gate opened, in a copy of the RTL
     - none

The macro clock gates (specification, section Memories) take their enables
from registers with an asynchronous reset, so in silicon every macro clock
is held low while ``rst_n`` is asserted. The four-state reset check starts
``rst_n`` low without a falling edge, so the reset synchronizer and the
enables stay unknown until the first rising edge of ``clk`` at 6.076 ns, and
each macro clock is unknown for that first clock. The macro neither writes
nor reads with an unknown chip select, and the check does not look at the
macro clocks, so this pulse is harmless, and the locked check is run
unchanged.

Agreement of the simulators
---------------------------

Each bench run must take the same pilots and give the same residual stream
in Verilator, in the four-state simulator, and on the sky130 and IHP
netlists. Seven causes made them differ, all in the bench:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Cause
     - What it did
     - Fix
   * - Verilator 5.046's variable lifetime optimization (off with
       ``-fno-life``) drops an assignment to a local variable made in a
       branch ahead of a function call in the same branch
     - the set-change flag of a boundary read 0, so after a change of set
       the bench still offered the old symbol's pilots in Verilator alone
       (``config``: 6,905 pilots against 6,549)
     - the flag is taken ahead of the branches
   * - a ``timescale`` directive does not set the time unit of
       declarations outside a module
     - the four-state simulator took the bench class at a precision of
       1 ns and waited 1 ns for each ``#0.5`` (``random`` started a
       clock later)
     - ``timeunit`` and ``timeprecision`` in the bench file
   * - a ``clk`` edge less than 0.1 ns before an ``hclk`` edge
     - the netlists' flop delay moved a crossing by one ``hclk`` cycle, and
       a tap read took 8 wait states on the netlists and 7 on the RTL
     - ``hclk`` edges kept 217 ps from every ``clk`` edge, see How the
       testbench works
   * - the main-path noise drawn from the test's random source
     - draws of two processes could interleave in either order
     - a random source of its own
   * - a ``CANCEL_EN`` change required in any residual of its window
     - on the netlists, ``random`` failed on a strobe one clock after the
       commit, before the set could arrive
     - only strobes after ``COMMIT.BUSY`` clears must show it
   * - ``hreadyout`` sampled at the ``hclk`` edge that takes an address
       phase, to start an ``rst_n`` sweep
     - Verilator gave the value after the edge, so the sweeps of
       ``reset_both`` and ``commit_reset`` started one or two ``hclk`` edges
       earlier there than in the four-state simulator
     - ``hreadyout`` read at the falling edge before, as the bus master
       reads it (the task ``wait_address_taken``)
   * - ``rst_n`` asserted within 0.2 ns of a ``clk`` edge
     - the assertion passes two flops to reach ``res_i``, and the
       netlists' flops switch 0.1 ns after their edge or reset, so in the
       ``reset_both`` sweep the RTL and the netlists took an assertion in
       different cycles
     - the assertion kept 0.3 ns from every edge of both clocks, see How
       the testbench works

``make compare-sims`` checks this. The rule is in ``tools/sim_compare.mk``
and the comparison in ``scripts/compare_runs.py``. Every run of the design
description runs in four views: the RTL in Verilator, built as the sign-off
command builds it, the RTL in the four-state simulator, and the final
sky130 netlist and the IHP reference netlist in the four-state simulator,
with the netlist models of ``compare-ihp``. Each view must pass its own
checks, print the same summary line (checks, errors, pilots, updates,
cycles) for every test of the run, and give the same residual stream, line
for line. ``SIMS_TESTS`` takes some runs by their first test, and
``SIMS_NETLIST`` and ``SIMS_REFERENCE`` other netlists. With three jobs the
48 simulations take about 2 minutes (99 s in run 19), and the whole target
2.5 to 4 minutes.

.. list-table::
   :header-rows: 1

   * - RTL and netlists
     - Result
   * - three lanes, committed RTL, final sky130 netlist
     - 8 of 12 runs equal in all four views; the four ``reset_both`` seeds
       fail in Verilator, see Reset from a random start
   * - three lanes, every gate opened in reset (a copy of the RTL),
       synthesized netlists of that RTL
     - 12 of 12 runs, 82,863 pilots and 1,607,399 cycles equal
   * - four lanes, every gate opened in reset (a copy of the RTL), with
       the final sky130 netlist and the IHP netlist of the RTL before the
       change
     - 12 of 12 runs, 84,361 pilots and 1,623,639 cycles equal
   * - release 1.3, three lanes with the clip count, final sky130 netlist
       and IHP netlist of the same RTL (run 19)
     - 12 of 12 runs, 84,437 pilots and 1,649,104 cycles equal in all four
       views
   * - this release's RTL and tests, before the last two fixes of the table
       above
     - 7 of 12 runs equal, the ``rst_n`` sweeps of ``reset_both`` and
       ``commit_reset`` differ
   * - this release's RTL and tests with both fixes, the strip
       derivative's final sky130 netlist and the IHP netlist
     - 12 of 12 runs, 99,849 pilots and 2,062,132 cycles equal in all four
       views

The check was seen to fail on two bad inputs. With the bench's old boundary
code it gave ``pilots 6907 against 6551, updates 25 against 23`` in
``config``, where both simulators had passed their own checks. With one
residual bit of the IHP netlist inverted (``invert_ihp_residual_bit.py``),
the IHP view failed its own checks in every run.

Mutants
-------

The sign-off command's mutant check draws 50 mutants of the RTL as
synthesis reads it. Four of its first survivors got tests of their own in
``reset_hclk`` and ``miso``:

* while ``hresetn`` is asserted, ``hreadyout`` must be 1, ``hresp`` OKAY and
  ``hrdata`` 0 at every falling hclk edge, and ``hresetn`` is also asserted
  in the data phase of a register read (a lost reset of the slave's local
  read flag)
* two commits in a row are each cut by ``hresetn`` in the clk cycle after
  the clk side has loaded the set and before it marks it arrived, and the
  block must keep its own set at the next boundaries (the arrival flag
  inverted)
* with ``clk`` stopped five clocks before a strobe, ``hresetn`` pulses and
  a ``CANCEL_EN`` change is committed; after the restart it must first apply
  at the strobe 14 clocks later (a lost reset of the first stage of the
  ``hresetn`` synchronizer in clk)
* ``miso`` ends with three 32K MISO symbols of PP4 with ``AVERAGE`` 1, where
  class-1 pilots of one bin follow each other every second clock through the
  spectrum's forwarded word (the test pin of that spectrum port's capture
  gate stuck at 1)

One survivor is equivalent. With ``config_clear`` stuck at 1 in the enable
of the last shadow tap (TAPS - 1), that tap loads the shadow data in every
clock. Shadow taps reach the outputs only at a swap, which needs a ready
set, and a set becomes ready only by the write of the last tap itself. The
shadow data changes only while a new set is built, which starts by clearing
ready. So at every swap, the last shadow tap holds the value that the design
without the mutant wrote, and no input sequence shows the mutant at a port.

Two control mutants survive in release 1.1's run and in ECO 1's first
runs, both in the enable of a clock gate that opens in reset:

* With the enable of ``u_pilot_in.u_indexed_gate`` stuck at 1, the stage 4
  registers of the pilot intake reload in every clock. They then differ
  from the design's only while their stage holds no pilot, and the next
  stage samples them only with a valid pilot, so nothing that leaves the
  pilot path changes. ``make mutant-proof`` proves this by k-induction at
  depth 4: a miter of the pilot path (``ec_pilot_in``, ``ec_miso_split``
  and ``ec_spectrum``, joined as at the top level) keeps the two copies'
  registers, SRAM pins and outputs equal, and each stage's payload equal
  while its valid bit is set. It assumes ``scan_en`` low, the SRAMs' read
  data shared between the copies and cut multipliers that give equal
  products for equal operands. ``make mutant-proof-control`` must see the
  same proof fail with ``pilot_phase`` inverted in the mutant, and does at
  step 1. The mutant is equivalent, so it has no test.
* With ``rst_n`` in place of ``~rst_n`` in the enable of
  ``u_history.u_read_gate``, the zero and bank flags of a history read
  reload in every clock, and a read of a word not yet written loses its
  zero flag when a transmitted sample lands between the read and the
  shift into the delay line. Up to release 1.3 the test ``history_stall``
  caught it. The test fills every history word, resets the ``clk`` domain,
  drops 199 transmitted samples so that every read finds its word
  unwritten, and checks the residuals until 1,000 samples are written. The
  model reads such a word as zero, and the mutant failed with 146
  mismatched residuals. The test was added to ECO 1's bench, since release
  1.1's bench was frozen, and ECO 1's mutant runs from then on caught the
  mutant. From release 1.3 it is part of the release bench (run 11,
  ``+test=rephase +then=history_stall``), so the release's own mutant run
  includes it.

  From release 1.4 the test no longer catches the mutant. On the release
  1.4 RTL the mutant passes all twelve runs at both clk periods,
  ``history_stall`` and ``tx_burst`` included, and at 12.152 ns its
  residual streams equal the design's in every run. A read finds its word unwritten only
  while the pairing leads the writes, which needs a stop of the
  transmitted strobes. The strobe that ends the stop is off schedule and
  fixes the pairing at the next received strobe, so the lead that
  ``history_stall`` relied on now ends there, together with the chance of a
  wrong read. The mutant also passes ``tx_stall``, which keeps the lead for
  100 samples: no transmitted sample lands while the reads find unwritten
  words, and the one that ends the stop fixes the pairing.

  ``make mutant-proof-history`` proves by k-induction at depth 4 that the
  received strobe after every window sample that the mutant shifts in
  differently from the design is a ``pair_start``. In its model one ``ec_sample_in`` drives the
  history and a mutant copy, the copies share their SRAM read data, and
  their other registers, SRAM pins and ``tx_drop`` must stay equal. The
  proof assumes ``scan_en`` low, ``rst_n`` asserted at the start and
  released only after a rising ``clk`` edge, as the reset synchronizer
  does, and a loop delay that changes only in reset or in the clock after
  a shift, where the active set loads at the swap point. ``clk`` itself
  may toggle at any step. The invariants bound the pairing's lead over the
  writes while the transmitted strobes keep their schedule (at most the
  waiting sample, less one for a sample taken since the received strobe),
  so that the read is then never ahead of the writes. A second task finds a
  trace from reset in which such a sample does reach a strobe, so the check
  is not vacuous. That these
  samples reach no cancelled residual is argued from the residual stage
  and not proved. The ``pair_start`` starts TAPS + 4 = 28 uncancelled
  residuals, its own included, and a sample shifted in before strobe r + 1
  is read only for the estimates of strobes r + 2 to r + 25, since the
  window after a shift feeds the estimate two strobes ahead. Every later
  strobe at which the pairing is fixed, such as an off-schedule one,
  starts the count again. ``make mutant-proof-history-control`` must see
  the check fail when ``pair_start`` loses its ``tx_slip`` term. The reach
  and control tasks search from reset by bounded model checking up to 200
  steps, with an edge of ``clk`` at every step after the release and the
  shortest loop delay, which keeps the traces short enough to find: the
  reach trace ends at step 69 and the control's at step 75. The two targets
  take about a minute. The mutant is equivalent, so it has no test.

  With ``HISTORY_DEPTH=512`` the same targets build the pair at the
  derivative's depth, in a folder of their own, and the invariants follow
  the depth. The transmitted count's low bits equal the written count plus
  the waiting sample at either depth. At 512 the prove task passes at depth
  4, the reach trace ends at step 69 and the control's at step 75, in about
  35 seconds.

Macro clock activity
--------------------

Every used SRAM port is clocked through a clock gate of its own
(``u_clk0_gate``, and ``g_read_port.u_clk1_gate`` on the work banks' read
port), enabled by the port's enable, so that the macro sees a rising edge
only in the clocks in which its chip select is asserted. A gate left open
costs about 2 mW, and no functional test sees it, because the macro ignores
an edge while it is not selected. ``make macro-clock`` checks the gates on
the activity of the workload.

The rule is in ``tools/macro_clock.mk``. The workload run of the design
description (``+test=workload``) runs on the final netlist
(``MACRO_CLOCK_NETLIST``), in the simulator with the netlist models of
``compare-ihp``, once at the clk period of each level of the
layout. A dump module, ``tests/power/macro_clock_dump.sv``, is compiled as
a second top and writes the ``clk`` port and the eight pins below, each
with its chip select, to a VCD of about 6 MB. The bench files are not
changed. ``scripts/macro_clock_check.py`` reads the file and counts, at
every pin, the rising edges and those at which the chip select was 1 or
unknown. The chip select is taken as it stood before the edge's time step,
which is the value that the macro samples. A chip select that moves in the
edge's own time step counts as unknown. The check fails on an edge while
the port is not selected or its select is unknown, on a clock edge to or
from an unknown value, on a pin with no rising edge, on a pin that is not
in the file, and on a file that it cannot read or parse. The dump module
prints the time at which the run ended, and a file whose last time lies a
clock or more before it is taken as cut and fails as well. The table of
each level goes to ``$(REPORTS)/macro_clock.txt``. The check is one of the
layout checks, so ``make signoff`` runs it for every level. Each
simulation of 147,941 clocks takes 4 to 9 s at two threads, and the target
takes 12 to 24 s for the block's two levels.

.. list-table:: Workload at 12.152 ns on the synthesized netlist
   :header-rows: 1

   * - Pin
     - Rising edges
     - Selected clocks
   * - ``u_history.u_sram0.u_macro/clk0``
     - 16,472
     - 11.13%
   * - ``u_history.u_sram1.u_bank.u_macro/clk0``
     - 16,393
     - 11.08%
   * - ``u_spectrum.u_sram0.u_macro/clk0``
     - 15,318
     - 10.35%
   * - ``u_spectrum.u_sram1.u_macro/clk0``
     - 8,192
     - 5.54%
   * - ``u_transform.u_work0.u_macro/clk0`` and ``u_work1``
     - 35,840
     - 24.23%
   * - ``u_transform.u_work0.u_macro/clk1`` and ``u_work1``
     - 29,008
     - 19.61%

Every edge came with its port selected. At 9.722 ns the run has 148,034
clocks and the counts differ by at most 17 edges. The history and spectrum
macros' ``clk1`` pins are tied low and are not checked.

On release 1.6's final netlist, which has no macro clock gates, the check
fails at all eight pins. Each pin rises in every one of the 147,941 clocks,
and the selected clocks are the same as above (131,469 edges while not
selected at ``u_history.u_sram0``). ``make macro-clock-fault`` ties the
``GATE`` pin of ``u_history.u_sram0.u_clk0_gate.u_cell`` high in a copy of
the netlist (``tie_macro_clock_enable.py``). It passes only when the
workload still passes and the check fails on
``u_history.u_sram0.u_macro/clk0`` alone, for edges while not selected. On
the synthesized netlist it fails there with 131,469 such edges, and the
other seven pins pass.

A mutant that holds a macro clock enable high changes only the macro's
pins in clocks in which the macro is not selected, where the macro does
nothing, so the bench cannot tell it from the design. The sign-off
command's mutant check sets such a survivor aside as changing only a RAM's
pins while idle, rather than proving it equivalent. Its draws of this
release hit no macro clock enable that way (the one drawn mutant of a
macro clock, the work bank's read clock inverted, was caught). The macro
clock check is the test that catches such a mutant, as its fault shows.

Other benches
-------------

Three more benches run on the final netlist, in the four-state simulator
with the kit's cell models, and ``make compare-sims`` runs the testbench in
four views (see Agreement of the simulators). The rules are in
``tools/gate_sim.mk``, ``tools/reference_sim.mk`` and
``tools/sim_compare.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Bench
     - What it checks
   * - ``make scan-shift``
     - ``tb/tb_scan_shift.sv``
     - With ``test_mode`` and ``scan_en`` high and both clocks in phase, a
       pattern longer than twice each chain is shifted through all eight
       chains. Each chain's length must equal the count that the floorplan
       check traced, the pattern must come out whole with no unknown bit,
       and the chains must lie within 10% of each other.
   * - ``make reset-4state``
     - ``tb/tb_reset_check.sv``
     - From an unknown start, both resets are released and the bench reads
       registers and sends samples. ``res_valid``, ``pil_ready``,
       ``hreadyout`` and ``hresp`` must be known in every clock, and
       ``res_i``, ``res_q`` and ``hrdata`` whenever they are valid. It runs
       on the RTL and on the netlist. ``scan_out`` is left out, because in
       the functional mode it shows a chain's last flop.
   * - ``make compare-ihp``
     - ``tb/tb_echo_canceller.sv`` with ``+residual_log``
     - Every run of the testbench on the final sky130 netlist and on the
       IHP SG13G2 reference netlist. The residual streams (cycle, ``rst_n``,
       ``res_valid``, ``res_i``, ``res_q`` in every clock after the first
       reset) must be equal line for line, and each simulation must pass
       its own checks.
   * - ``make compare-sims``
     - ``tb/tb_echo_canceller.sv`` with ``+residual_log``
     - Every run on the RTL in Verilator and in the four-state simulator and
       on both netlists. The summary of each test and the residual streams
       must be equal in all four, and each simulation must pass its own
       checks.

Each was seen to fail on a bad input made by a script in ``tests/faults``:
a cut scan connection (``cut_scan_chain.tcl``), a flop whose reset is tied
off (``untie_spectrum_reset.tcl``) and an inverted residual bit in the IHP
netlist (``invert_ihp_residual_bit.py``, which also fails
``compare-sims``).

Pilot intake unit bench
~~~~~~~~~~~~~~~~~~~~~~~

The testbench never offers a pilot close to a set change or a clearing set
change, where the intake takes a pilot from its port registers a clock after
the pins accept it. ``tests/pilot/tb_pilot_unit.sv`` covers these cases. It
joins ``ec_pilot_in``, ``ec_miso_split`` and ``ec_spectrum`` as the top level
does, and drives ``active`` and ``config_clear`` itself. A model of the
update's arm, start and hold terms drives ``hold_pilots``. It ends the hold
100 clocks after the start, in place of the transform's read of both
spectra, to keep the cases short.

In every clock the bench checks ``pil_ready`` against the rules of the
section Pilot path. It must never be high in two successive clocks, and it
must be low while ``rst_n`` is asserted, while the spectra are cleared, from
the clock after a ``pil_last`` acceptance up to and including the clock in
which the spectrum SRAM takes that pilot's bin, and in the clock after
``hold_pilots``. Where pilots are offered through a clear of
the spectra, after a reset or a clearing set change, the first acceptance
must come no sooner than 512 clocks after the clear starts, which is E1
after a reset and the clock of ``config_clear`` after a set change. The
bench allows 1,024 clocks for it, since no rule gives a time. Acceptances
must lie an even number of clocks apart, and no bin read may share a clock
with a bin write. Every pilot that
leaves the intake is compared with the values that the section gives for the
active set of the clock after its acceptance, and every bin write with the
bin and sign class of the next pilot in order. The bench also watches the
write pins of both spectrum SRAMs and pairs each write there with the next
accepted pilot, which must reach its own bin in the SRAM of its class. A
write that the pins were loaded with while the spectra were cleared, or in
the clock of ``config_clear``, belongs to the clear and is not paired, and
the wait for a ``pil_last`` pilot that a clear has lost ends with the clear.
``last_accepted`` must come two clocks after each taken ``pil_last``, and
``last_done`` after the write of its bin. An output, write or ``last_done``
with no pilot to match fails the run.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Case
     - Stimulus
     - Checks
   * - Reset
     - ``rst_n`` with every pilot pin unknown, and ``pil_valid`` unknown for
       3 clocks after the release
     - no unknown handshake output, the first acceptance 512 to 1,024
       clocks after E1
   * - Long stretch
     - ``pil_valid`` held high for 4,000 clocks
     - at most one acceptance in every two clocks (2,000), all written
   * - Last pilot
     - ``pil_valid`` held high through a ``pil_last``, with ``UPDATE_EN`` 0
       and 1
     - the next acceptance after the write of the ``pil_last`` pilot's bin
       and, with ``UPDATE_EN`` 1, after the end of the hold, within 300
       clocks; exactly one update with ``UPDATE_EN`` 1
   * - Set change
     - for an acceptance in clock a, a set that differs in every field the
       intake takes, from clock a, a+1 or a+2, in clock a+1 alone (with a
       third set after it) and in clock a alone
     - the pilot carries the set of clock a+1
   * - Clearing set change
     - ``config_clear`` in clock a-1 to a+3 of an acceptance in clock a,
       and in clock a to a+2 of a ``pil_last`` acceptance, with
       ``UPDATE_EN`` 1
     - a pilot accepted in the clock of ``config_clear`` or in the clock
       before it never leaves the intake and raises no ``last_accepted``
       and no update, nothing accepted earlier is written after the clear,
       and the first acceptance after it 512 to 1,024 clocks after
       ``config_clear``
   * - Reset in mid-clock
     - ``rst_n`` asserted a quarter period after a falling edge, with
       ``pil_ready`` high and pilots in flight
     - ``pil_ready`` low 0.1 ns later, nothing from before the reset written
       after it, the first acceptance 512 to 1,024 clocks after E1

In release 1.5, two of these checks held the intake to its own timing.
The first acceptance after a reset or a clear had to come within 4 clocks
after the spectrum's ``clearing`` fell, and the next one after a
``pil_last`` within 4 clocks after ``last_done``, or within 8 after the
hold. The specification gives a rule for each instead: ``pil_ready`` stays
low until both spectra are cleared, which takes 512 clocks, and from the
clock after the ``pil_last`` acceptance until its bin is written, or until
the transform has read both spectra when it starts an update. The bench
now checks those rules, with bounds of 1,024 and 300 clocks that only
catch an intake that stops taking pilots. With the spectra cleared in 256
clocks, the old checks passed, since ``clearing`` fell early too, and the
new ones fail. On the release 1.5 RTL the first acceptance comes 516 clocks
after E1 and 514 or 515 after ``config_clear``, and the one after a
``pil_last`` 5 clocks after its bin write, or 2 after the hold.

You run the bench with ``make pilot-unit``, which simulates it at clk
periods of 9.722 ns and 12.152 ns (``+period_ns``) in ``$(BUILD)/pilot_unit``.
The target passes only when the simulator exits 0 and both logs end with
``PILOT UNIT PASS``. Each run takes under a second for 9,958 clocks and
89,248 checks, and shows the first three failed checks of each kind, and
past 200 failed checks the first of each kind.
``make pilot-unit-fault`` builds a copy of the intake without the term
``~(taken & port_last)`` in the ``pil_ready`` update, so that ``pil_ready``
can rise in the second clock after a ``pil_last`` acceptance.
It passes only when both runs end on failed checks, and they do, with 5
failed checks each, the first being ``pil_ready high after the pil_last
accepted in clock 4573, before its bin was written``.

``make pilot-unit-mutants`` runs the bench at both periods on each mutant
of ``tests/mutants/pilot_unit.tsv``, applied alone to a copy of the RTL by
``scripts/apply_mutant.py``. Every run must end on failed checks. A mutant
that holds ``pil_ready`` low leaves the later cases to the watchdog, whose
verdict still counts the failed checks.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Mutant
     - Edit
     - First failed check of the rule
   * - ``clear_half``
     - the spectra cleared in 256 clocks
     - ``reset: pilot accepted 260 clocks after the start of the clear in
       clock 7, before both spectra were cleared``, and the same after
       every ``config_clear``
   * - ``clear_never_ends``
     - the clear never ends
     - ``reset: no pilot accepted within 1024 clocks of the start of the
       clear in clock 7``
   * - ``ready_without_last_wait``
     - ``pil_ready`` without the ``pil_last`` wait
     - ``pil_ready high after the pil_last accepted in clock 4573, before
       its bin was written``, in clock 4577
   * - ``ready_without_hold``
     - ``pil_ready`` without ``hold_pilots``
     - ``pil_ready high in the clock after hold_pilots``, in clock 4655
   * - ``last_wait_until_clear``
     - the ``pil_last`` wait ended only by ``config_clear``
     - ``no pilot accepted within 300 clocks after the pil_last accepted in
       clock 4573``
   * - ``last_done_before_store``
     - ``last_done`` raised from the spectrum's wait stage, two clocks
       early, and ``pil_ready`` released in the clock of ``last_done``
     - ``pil_ready high after the pil_last accepted in clock 4573, before
       its bin was written``, in clock 4587, the only failed check
   * - ``ready_every_clock``
     - a slot in every clock
     - ``4000 pilots accepted in 4000 clocks, more than one in every two
       clocks allows (2000)``, together with ``pil_ready high in two
       successive clocks``

All seven are caught in both runs. ``last_done_before_store`` is a
two-line mutant: no single-line change was found that lets ``pil_ready``
rise in only the clock in which the SRAM takes the bin, which only the
SRAM-side check covers. The specification gives no lower bound on
acceptances, so the long stretch does not catch an intake that offers
fewer slots: one with a slot in every fourth clock passes the whole bench
with 1,000 acceptances in the stretch, where the exact count of release 1.6
failed it. The rules are in ``tools/pilot_unit.mk``.

Short-history derivative
------------------------

The model and the bench take the history depth from the define
``EC_HISTORY_DEPTH`` (1,024 when it is not given), the same define that
sets the RTL's ``HISTORY_DEPTH``. The derivative's design description,
``design_h512.json``, gives 512, so the sign-off command builds the RTL and
the bench at 512 for ``echo_canceller_h512``, and ``make bench-4state
HISTORY_DEPTH=512`` does the same in the four-state simulator. The model
limits the loop delay to the depth minus 4. ``make depth-check-fault``
elaborates the RTL in the simulator at 1,024, 512 and 768 and passes only
when the first two elaborate and 768 stops with the top level's error
naming the depth. CI and ``make signoff`` run it.

At 1,024 release 1.8 kept every run's checks and counts of release 1.7: the
residual stream and the ``INFO`` and ``STATUS`` reads (``+residual_log``)
of every run are the same before and after the change. At 512 the twelve
runs keep every loop delay inside 4 to 508. ``modes`` splits its total delay
of 1,000 samples into a loop delay of 508 and a transmit delay of 492, and
``tx_burst`` resets between its passes, since its eight bursts of first
writes (about 750 samples) no longer fit in the history. The new checks run
at 512 only:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Mutant that fails it (``tests/mutants/h512.tsv``)
   * - a loop delay of 508 run to convergence (21.4 dB)
     - ``config``
     - the limit one short, depth minus 5: 3,246 residuals differ
   * - ``LOOP_DELAY`` 600 with ``TX_DELAY`` 14, clamped in the history and
       the rotation, run through an update: the taps peak at tap 2 with
       0.28 of the echo, and ``LOOP_DELAY`` reads back 600
     - ``config``
     - the pilot intake's limit left at 1,020 (the taps peak at tap 21), the
       history's limit left at 1,020 (2,199 residuals differ), the limit
       one long (peak at tap 1)
   * - 72 cancelled residuals that read words across the history's wrap at
       512 samples
     - ``tx_stall``
     - none in the table now. The written count without its sticky bit
       failed it with 69 of the 72 differing, until the lead count replaced
       that bit.
   * - reads of words not yet written since reset, at a second stop at 402
       written (52 reads of unwritten words)
     - ``tx_stall``
     - none in the table now. The written count sticky at 256, and a read
       of the next word only taken as unwritten, failed it until the lead
       count replaced the written count's flag.
   * - reads of words above the newest write after the wrap, in three
       stops, the last of 1,096 samples (1,048 such reads)
     - ``tx_stop_wrapped``
     - each of the eight mutants of the lead count of the section Bench
       mutants, with 24 to 1,155 failed checks
   * - ``INFO`` reads 0xEC14_0318
     - ``protocol`` and the reset check
     - the depth code left at 0

``make mutants-schedule HISTORY_DEPTH=512 MUTANT_TABLE=tests/mutants/h512.tsv``
catches all thirteen, and the twenty schedule-check mutants are caught at
both depths. The pilot intake's unit bench takes its limit from the depth and
passes at both (89,248 checks a run); at 512 it also catches the intake's
limit left at 1,020. ``make macro-clock`` checks seven pins at 512, where
history 1 is absent.

The checks of each run, counted by the bench in the four-state simulator
at 12.152 ns, are these (the tests of a run apart):

.. list-table::
   :header-rows: 1

   * - Run
     - 1,024
     - 512
   * - 1 ``workload``
     - 32,969 (147,972 clocks)
     - the same
   * - 2 ``reset_clk``, ``reset_hclk``, ``commit_reset``
     - 21,732, 17,825 and 15,826
     - the same
   * - 3 ``reset_both``, ``tx_slip``
     - 17,659 and 10,842
     - the same
   * - 4 ``reset_both``, ``tx_stall``, ``tx_stop_wrapped``
     - 17,659, 8,707 (38,528 clocks) and 10,310 (45,177 clocks)
     - 17,659, 9,827 (43,056 clocks) and 8,259 (35,948 clocks)
   * - 5 ``reset_both``, ``tx_burst``
     - 17,659 and 25,527 (110,678 clocks)
     - 17,659 and 32,655 (142,239 clocks)
   * - 6 ``reset_both``, ``reset_pilots``
     - 17,659 and 9,943
     - the same
   * - 7 ``protocol``, ``miso``
     - 11,387 and 26,092
     - the same
   * - 8 ``config``, ``clip``
     - 34,205 and 5,538 (151,928 clocks)
     - 51,750 and 5,538 (229,714 clocks)
   * - 9 ``modes``, ``tx_schedule``
     - 44,411 and 13,128
     - the same counts, another residual stream
   * - 10 ``swap``, ``spectrum``
     - 11,171 and 26,302
     - the same
   * - 11 ``rephase``, ``history_stall``
     - 35,850 and 4,694
     - the same
   * - 12 ``random``
     - 37,376
     - the same

Releases 1.7 to 1.9 counted fewer checks in every run, for example 32,963 in
the workload (147,941 clocks) and 17,189 in each ``reset_both``. Release
1.9's bench counts the same as this release's bench on this release's RTL,
and also on release 1.9's RTL with only this release's register
synchronizer, so the change comes from the synchronizer's timing and not
from the bench.

The limits of these checks are these. ``TX_DELAY`` is 14 in the clamped
case and not 0, because the bench's loop returns the residual of a sample
not yet received when the modulator delay is 0, so the transmitted stream
would be zeros; the echo still lands 92 taps from the window. The wrap is
counted at a loop delay of 48 only, and the unwritten-word rule is checked
from 402 to 502 written, not up to 511. The stops after the wrap also run
at a loop delay of 48 only. At 1,024 a loop delay of 1,020 and a clamped
1,023 are covered only by the pilot unit bench. In the sign-off command's
bench check of this release, run beside other simulations, the twelve runs
took 148 s together at 1,024 and 150 s at 512, against the command's aim
of 40 s.
