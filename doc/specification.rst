Echo canceller specification
============================

The echo canceller sits between the receiver's sample path and the modulator
of a DVB-T2 on-channel repeater. It keeps a history of the transmitted samples,
estimates the part of the repeater's own output that couples back into the
receive antenna, and subtracts that estimate from every received sample. The
estimate is a complex FIR over a window of the transmit history. Its
coefficients are tracked from the pilots that the chip's OFDM demodulator finds
in the residual, and each new set is swapped in at an OFDM symbol boundary.

The block runs at 82.29 MHz, nine clocks per sample of the 9.142857 MS/s
stream of an 8 MHz channel, or at 102.857 MHz for the 11.428571 MS/s of a
10 MHz channel (see Speed grades), and is built from the same RTL for sky130 and for IHP SG13G2. This
document describes what you see at the ports and the arithmetic that the
reference model repeats bit for bit. The ports and registers are listed in
the interface description. Integration rules are in the integration notes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Drives
   * - Core clock
     - ``clk``
     - 12.152 ns, or 9.722 ns at the faster speed grade
     - every datapath unit and every SRAM
   * - Fabric clock
     - ``hclk``
     - 20 ns
     - AHB-Lite slave and register file, asynchronous to ``clk``
   * - Scan shift clock
     - ``clk`` and ``hclk``
     - 50 ns
     - mode ``shift`` only, both ports in phase

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are active low and asserted asynchronously.

``rst_n`` is released through a two-stage reset synchronizer. Call E1 the
first rising edge of ``clk`` at which ``rst_n`` is high. Strobes on
``rx_valid``, ``tx_valid`` and transfers on the pilot link that are sampled at
E1 and E1+1 are ignored. A strobe sampled at E1+2 or later is accepted.
``pil_ready`` stays low after reset until both spectra have been cleared
(512 clocks).

``hresetn`` is used directly by the AHB slave, since the fabric releases it on
an ``hclk`` edge. The slave accepts an address phase in the first ``hclk``
cycle after ``hresetn`` rises.

The minimum length of each reset is 40 ns, two periods of the slower clock.
A reset of one domain alone reaches the other domain through a reset
synchronizer. ``hresetn`` clears the ``clk`` half of every handshake as it
asserts. ``rst_n`` reaches the ``hclk`` half through a second synchronizer,
which sets ``COMMIT.CLK_RESET``, and the ``hclk`` half is cleared at the
``hclk`` edge after ``CLK_RESET`` rises and held clear while it is 1, so that
no AHB response changes at the asynchronous assertion. After ``rst_n`` the
``clk`` half takes no request until the ``hclk`` half has been cleared. A
pulse of the minimum length therefore clears both halves of every
handshake.

A reset of one domain alone has these effects:

* ``rst_n`` alone clears the history, coefficients, spectra and the ``clk``
  copy of the register set. While it is asserted, an AHB access to a ``clk``
  domain register (status, taps) ends with an ERROR response, and a tap read
  that was waiting ends with ERROR. Two ``hclk`` cycles after the ``hclk``
  side sees ``rst_n`` released, the last committed register set is sent
  again, so the ``clk`` side returns to the set that software last committed,
  never to values that were written but not committed.
* ``hresetn`` alone returns the register file and its committed copy to
  their reset values. The ``clk`` side drops a set transfer that the reset
  interrupts and keeps its own copy. The canceller goes on with the set it
  had.

``test_mode`` bypasses all three reset synchronizers (``rst_n`` into
``clk``, ``rst_n`` into ``hclk`` and ``hresetn`` into ``clk``). In mode
``shift``, ``test_mode`` and ``scan_en`` are 1, every clock gate is enabled through its
test input and both resets are held inactive.

Sample path
-----------

Received and transmitted samples arrive as 12-bit two's complement I and Q
with a strobe (``rx_valid``, ``tx_valid``) that is high for one clock in every
nine. The residual leaves in the same format with ``res_valid``.

Pairing of samples
~~~~~~~~~~~~~~~~~~

Transmitted samples are numbered from 0, the first one accepted after
``rst_n``, and written into the history, which holds the last 1,024 samples
(512 in the short-history derivative, see History depth). A dropped strobe
(see Schedule errors) takes no number. A history sample with a
negative number reads as zero. So does a sample whose number lies above the
newest transmitted sample, as while the transmitted strobes stop.

For each received sample the block needs the number of the newest transmitted
sample at or before it. The pairing is fixed once and then counted, never
measured again from the clock of arrival. For an accepted ``rx_valid`` strobe
r, let m(r) be the number of the newest transmitted sample accepted at or
before the clock of strobe r (-1 when there is none). A strobe sampled in the
same clock as ``tx_valid`` counts that transmitted sample. The pairing is
fixed at every rephasing strobe (see below), at the first accepted strobe at
or after each off-schedule ``tx_valid`` strobe, and at every accepted strobe
from the first one after ``rst_n`` up to and including the first one with
m(r) >= 0. Every later received sample r+j is then paired with m(r)+j. In a
repeater the transmitted stream starts after the received one, so without the
wait for m(r) >= 0 the count would lead the transmitted samples for good.

The loop delay D (register ``LOOP_DELAY``) is the coupling delay from the
transmit port to the receive port in samples. The estimate for received sample
n with pairing m(n) is

.. math::

   y(n) = \sum_{k=0}^{TAPS-1} w_k \, x(m(n) - D - k)

with coefficients ``w`` and transmit history ``x``, both complex. D is taken
as 4 when the register holds less than 4, and as the history depth less 4
when it holds more than that. The limit is 1,020 samples at a depth of 1,024
and 508 at a depth of 512. The history read and the pilot rotation (see
Rotation and bin) limit D alike.

Residual arithmetic
~~~~~~~~~~~~~~~~~~~

Coefficients are 16-bit two's complement I and Q with 14 fraction bits.
The sum is exact:

.. math::

   a = \sum_k w_k x_k, \qquad e = \mathrm{sat}_{12}(r - ((a + 2^{13}) \gg 14))

where ``>>`` is an arithmetic shift (floor), computed separately on I and Q,
r is the received sample and sat12 clamps to -2048..2047. The complex product
is (wi xi - wq xq) + j (wi xq + wq xi).

The estimate is forced to zero, so that e equals r, in these cases:

* ``CTRL.CANCEL_EN`` is 0 in the active set;
* the received sample is one of the TAPS + 4 accepted strobes that start with
  a strobe at which the pairing is fixed, or with strobe n+4 of the boundary
  at which a change of loop delay, transmit delay or window takes effect.
  Every strobe at which the pairing is fixed starts the count again.

Latency and rate
~~~~~~~~~~~~~~~~

The residual of a received sample leaves exactly four clocks after its
``rx_valid`` strobe: a strobe sampled at edge t gives ``res_valid`` sampled
high at edge t+4. One residual leaves for every accepted strobe, so the
residual rate is the received rate.

Schedule errors
~~~~~~~~~~~~~~~

An accepted ``rx_valid`` strobe that does not come exactly nine clocks after
the previous accepted strobe is a rephasing strobe, except the first one after
``rst_n``. It sets the sticky bit ``STATUS.SCHEDULE_ERROR``, the slot
counter takes its phase, the pairing is fixed again at it, and the next TAPS+4
residuals, starting with its own, are uncancelled. The coefficients are kept.
The residual of every strobe, on schedule or not, leaves four clocks after it.

``tx_valid`` must also be on a nine-clock schedule. An accepted ``tx_valid``
strobe that does not come exactly nine clocks after the previous accepted
``tx_valid`` strobe is off schedule, except the first one after ``rst_n``.
It sets ``STATUS.SCHEDULE_ERROR``, and the pairing is fixed again at the
first accepted ``rx_valid`` strobe at or after it, which also starts the
TAPS+4 uncancelled residuals. The coefficients are kept, and cancellation
returns without ``rst_n``. A stream whose strobes stop and start again is
off schedule at the restart, and this holds for both streams.

Every accepted transmitted sample is written into the history, in order,
whatever its phase. The history's port serves one window read in every
slot, in the history-read clock (phase 2 of the slot, phase 0 being the
clock of the accepted ``rx_valid`` strobe). A sample whose strobe comes in
the read clock waits and is written in the next clock, and a sample whose
strobe comes while another waits is written after it, so one sample waits at
most. A strobe that comes in a read clock while a sample already waits is
dropped: its sample is not written, takes no number and does not count in
the pairing, and every later sample keeps its place. It still counts for the
schedule check. A strobe is dropped only when ``tx_valid`` is high in every
clock from one history read to the next, which no stream near its
nine-clock schedule does. While ``rx_valid`` is stopped, the slots run on at
the phase of the last accepted strobe, and from the release of ``rst_n``
before the first one.

Release 1.3 did not check the transmitted schedule. ECO 2 set the bit as
above but kept release 1.3's pairing and history, so a transmitted strobe in
the history-read clock followed by one a clock later lost the first sample,
and the history stayed a sample behind until ``rst_n``. From release 1.4 the
block recovers, and the revision in ``INFO`` bits 19:16 reads 4.

An off-schedule strobe sampled at a ``clk`` edge sets the bit at the next
edge. One off-schedule strobe of each stream in the same clock sets it once.
``rst_n`` clears it, and a ``STATUS`` read clears it at the read's clearing
edge (see Clipped residuals). A strobe that sets the bit at that clearing
edge wins: the read returns the bit as it stood before the edge, and the bit
stays set for the next read. Before ECO 2 the bit was named
``RX_SCHEDULE_ERROR``, with the same position and rules.

Clipped residuals
~~~~~~~~~~~~~~~~~

The block counts the residuals that sat12 clamps, since a clamped residual is
the first sign that cancellation is lost, for example after the coupling or
the loop delay has changed. ``STATUS.CLIP_COUNT`` (bits 7:1) counts each
residual at which the clamp changed the I or the Q value. A residual with
both values clamped counts once. A residual whose estimate is forced to
zero equals r and never clamps, so nothing is counted while
``CTRL.CANCEL_EN`` is 0 in the active set or during the uncancelled strobes.
A write to ``CTRL`` counts only once it is committed and has taken effect.

A residual is counted at the ``clk`` edge at which it is loaded into
``res_i`` and ``res_q``, which is the edge after which ``res_valid`` is high
with it. The count saturates at 127. ``rst_n`` clears it, and a ``STATUS``
read clears it as it clears ``MISS_COUNT``: the read returns the count as it
stood before its clearing edge in the ``clk`` domain. A residual counted at
that same edge is counted after the clear, so that the next read returns it
and none is lost. The clearing edge is the fifth ``clk`` edge after the
``hclk`` edge that comes one cycle after the edge sampling the read's address
phase, or the sixth when the request's synchronizer settles late.

The count came with ECO 1 and is part of the RTL from release 1.3. Release
1.1 reads 0 in ``CLIP_COUNT`` and revision 1 in ``INFO``, so software can
tell it from a block with the count. ``INFO`` bits 31:24 read 0xEC in every
release. The revision in bits 19:16 reads 2 in release 1.3, 3 with ECO 2,
which checks the transmitted schedule, and 4 from release 1.4, which also
recovers from a transmitted slip. Bits 23:20 read 0 before release 1.8 and
give the history depth from it (see History depth).

History depth
~~~~~~~~~~~~~

The history holds 1,024 transmitted samples at the levels ``echo_canceller``,
``echo_canceller_bw10`` and ``echo_canceller_strip``, and 512 in the
short-history derivative ``echo_canceller_h512`` (see Layouts). The
top-level parameter ``HISTORY_DEPTH`` selects the depth. Its default is the
define ``EC_HISTORY_DEPTH`` when that is given and 1,024 otherwise, because
a testbench of the sign-off command cannot override a parameter. The
derivative's design description sets the define to 512. Any other depth
stops elaboration with an error, since a depth of 768 would otherwise
build one bank with a loop delay limit of 764 (``make depth-check-fault``).

.. list-table::
   :header-rows: 1

   * - Depth (samples)
     - History SRAMs
     - Loop delay D (samples)
     - Loop delay D (us)
     - ``INFO``
   * - 1,024
     - history 0 and 1
     - 4 to 1,020
     - 0.4375 to 111.56
     - 0xEC04_0318
   * - 512
     - history 0
     - 4 to 508
     - 0.4375 to 55.56
     - 0xEC14_0318

The times are at the 9.142857 MS/s of an 8 MHz channel, where a sample
lasts 109.375 ns. The family's cost-down repeater has a loop delay of at
most about 55 us, which the 512-sample history covers.

``INFO`` bits 23:20 hold log2(1,024 / depth), so software reads the depth as
1,024 >> ``INFO[23:20]``. The ``LOOP_DELAY`` register keeps its ten bits at
both depths, and a value above the limit is used as the limit. The history
read and the rotation must take the same limit. If the rotation used a
larger D than the history read, the transformed echo would move out of the
window: at 512 samples, with ``LOOP_DELAY`` 600 and ``TX_DELAY`` 0, it
would land about 92 taps off.

Everything else in the sample path is the same at both depths: the read and
write schedule of the history, the pairing, the dropped strobes and every
latency in clocks. A read of a word above the newest transmitted sample
returns zero at either depth, as section Pairing of samples gives it. The
derivative's one bank wraps every 512 samples, and the read and
the write of a slot share its read/write port in different clocks, as each
bank does at 1,024.

Pilot path
----------

The demodulator delivers pilots in carrier order over ``pil_valid`` and
``pil_ready``. A pilot is accepted in a clock where both are high.
``pil_valid`` may fall, and the pilot change, in any clock before it is
taken. The block
accepts at most one pilot in every two clocks: ``pil_ready`` is never high in
two successive clocks. ``pil_ready`` is also low while ``rst_n`` is asserted,
while the spectra are being cleared, and from the clock after the last pilot of
a symbol (``pil_last``) is accepted until its bin has been written. If that
pilot starts an update, ``pil_ready`` stays low until the transform has read
both spectra, about 2,160 clocks after the acceptance. Every pilot input is
registered beside its pin in every clock, and the block takes an accepted
pilot from these copies one clock later. Each pilot is therefore processed
with the active set of the clock after the one in which it is accepted. A
pilot accepted in the clock at which a new set clears the spectra (see
Register sets), or in the clock before it, is dropped.

Each pilot carries ``pil_i``, ``pil_q`` (12-bit two's complement),
``pil_carrier`` (carrier index k, 0 to 32,767), ``pil_p2`` (1 for a P2 pilot,
0 for a scattered pilot) and ``pil_ref`` (the reference bit of the PRBS that
the demodulator uses for its own channel estimate). ``pil_last`` marks the last
pilot of a symbol.

Reference and boost removal
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With gain g from ``GAIN.P2`` for a P2 pilot and ``GAIN.SCATTERED`` otherwise
(16-bit unsigned, set to round(65536 / boost)):

.. math::

   q = (p \cdot g) \gg 14, \qquad u = \begin{cases} q & \text{pil\_ref} = 0 \\ -q & \text{pil\_ref} = 1 \end{cases}

on I and Q separately, where p is the pilot value. q lies in -8192..8191, so u
needs no saturation. u is the unrotated pilot.

Sign class
~~~~~~~~~~

With ``CTRL.MISO`` at 0 every pilot is in class 0. With MISO on, the class is
bit 0 of floor(k / 3) for a P2 pilot and bit ``OFDM.DX_SHIFT`` of floor(k / 3)
for a scattered pilot, where ``DX_SHIFT`` is log2(Dx / 3) of the pilot
pattern. Class 0 then holds H1 + H2 and class 1 holds H1 - H2.

Main-path gain
~~~~~~~~~~~~~~

For each class c a complex gain G_c tracks the unrotated pilots. Each pilot of
class c updates it as

.. math::

   G_c \leftarrow G_c + ((u - G_c) \gg 5)

on I and Q separately, with 16-bit two's complement G_c. The gain also takes
the main path out of each pilot before its rotation (see Rotation and bin).
G_c is cleared together with the spectra.

Rotation and bin
~~~~~~~~~~~~~~~~

Let N = 1024 << ``OFDM.FFT_LOG`` (``FFT_LOG`` above 5 counts as 5), let
kr = k - ``OFDM.CENTER`` (a signed number) and let T = D + ``TX_DELAY`` be the
total echo delay, with D as limited above. The phase index and bin are

.. math::

   i = ((kr \cdot T) \gg (\log_2 N - 9)) \bmod 512, \qquad
   b = (kr \gg (\log_2 N - 9)) \bmod 512

with arithmetic shifts. With G_c the gain of the pilot's class after this
pilot's own update (see Main-path gain), the main path is taken out as

.. math::

   d = u - G_c

on I and Q separately, with a 17-bit intermediate. With the table
values C(i) = round(16384 cos(2 pi i / 512)) and S(i) = round(16384 sin(2 pi
i / 512)), the rotated pilot v is

.. math::

   v_I = (d_I C - d_Q S) \gg 14, \qquad v_Q = (d_I S + d_Q C) \gg 14

Because u and G_c both lie in -8192..8192, each part of d lies in
-16384..16384, and v fits 16 bits without saturation. The main path is
removed before averaging, so that only the echo error is averaged and
transformed. The rotation takes out the phase slope of an echo at the total
delay T, so that the averaging in a bin keeps it and the transformed response
shows the echo at tap index 0 onwards.

Spectrum averaging
~~~~~~~~~~~~~~~~~~

Each class has a spectrum of 512 complex 16-bit bins in its own SRAM (I in
bits 15:0, Q in bits 31:16). Every accepted pilot updates its class's bin b,
in the order of acceptance, as

.. math::

   X_b \leftarrow \mathrm{sat}_{16}(X_b + ((v - X_b) \gg A))

on I and Q separately, with A = ``STEP.AVERAGE``. Every pilot counts, also
when successive pilots fall into one bin. The spectra are zero after
``rst_n`` and after a change of loop delay, transmit delay or window.

Update
------

After ``pil_last`` is accepted, the block makes an update from both spectra if
``CTRL.UPDATE_EN`` is set in the active set and no update is running. An
update starts two clocks after its ``pil_last`` is accepted. A
``pil_last`` that comes while an update runs starts no update. The update takes
the spectra as they are after the pilot marked ``pil_last``, the gains G_c at
that pilot, the active coefficient set and the active register set at its
start. A shadow set that is ready and not yet swapped in when an update starts
is discarded.

Transform
~~~~~~~~~

For each class the block computes a 512-point inverse transform of the
spectrum, scaled by 1/512, in fixed point. Define the arrays z of 512 complex
16-bit values and the functions

* sat16(v): clamp to -32768..32767;
* mul(a, t, s) for a complex a with wide integer parts, a table index t and a
  shift s: ((a_I C(t) - a_Q S(t)) >> s, (a_I S(t) + a_Q C(t)) >> s), each
  part then sat16.

Pass 0 (radix 2) reads the spectrum X into z. For j = 0 .. 255:

.. math::

   z_j = \mathrm{sat}_{16}((X_j + X_{j+256}) \gg 1), \qquad
   z_{j+256} = \mathrm{mul}(X_j - X_{j+256},\ j,\ 15)

Passes 1 to 4 (radix 4) have spans L = 64, 16, 4, 1 and sub-transform length
M = 4L. For every group base g (a multiple of M within 0..511) and j = 0 ..
L-1, with a_q = z_{g + j + qL}:

.. math::

   \begin{aligned}
   c_0 &= a_0 + a_1 + a_2 + a_3 \\
   c_1 &= a_0 + \mathrm{j}\,a_1 - a_2 - \mathrm{j}\,a_3 \\
   c_2 &= a_0 - a_1 + a_2 - a_3 \\
   c_3 &= a_0 - \mathrm{j}\,a_1 - a_2 + \mathrm{j}\,a_3
   \end{aligned}

computed exactly, where j a = (-a_Q, a_I). Then
z_{g + j + pL} = mul(c_p, (p j (512 / M)) mod 512, 16) for p = 0 .. 3. For
p = 0 the table index is 0, so C = 16384 and S = 0, and the formula still
applies. Each pass reads every z of the previous pass before writing any.

After pass 4, transform output h(t) for t = 0 .. 511 stands in z at the digit
reversed address

.. math::

   \rho(t) = t_0 \cdot 256 + t_1 \cdot 64 + t_2 \cdot 16 + t_3 \cdot 4 + t_4

where t = t_0 + 2 t_1 + 8 t_2 + 32 t_3 + 128 t_4 with t_0 in {0, 1} and
t_1 .. t_4 in 0..3. The update reads h(t) for t = 0 .. TAPS-1 only.

Group separation and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Call h0 and h1 the window taps of class 0 and class 1, and G0, G1 the class
gains. With MISO off there is one group with taps s0 = h0 and gain M0 = G0.
With MISO on there are two groups:

.. math::

   s_0 = (h_0 + h_1) \gg 1, \quad s_1 = (h_0 - h_1) \gg 1, \quad
   M_0 = (G_0 + G_1) \gg 1, \quad M_1 = (G_0 - G_1) \gg 1

Each group's taps are divided by that group's main-path gain, measured before
any rotation, so that the loop converges at any main-path phase. The division
is a multiplication by the conjugate gain and a shift by the size of the
squared magnitude. With P = M_I^2 + M_Q^2, let sh = max(floor(log2 P) - 14, 0)
(sh = 0 when P = 0). For each tap:

.. math::

   n_I = \mathrm{sat}_{16}((s_I M_I + s_Q M_Q) \gg sh), \qquad
   n_Q = \mathrm{sat}_{16}((s_Q M_I - s_I M_Q) \gg sh)

With MISO off, the correction is n = n0. With MISO on, it is the mean of the
two groups' corrections, n = (n0 + n1) >> 1.

Step and window
~~~~~~~~~~~~~~~

For tap t = 0 .. TAPS-1, with window length W = ``WINDOW`` (values above TAPS
count as TAPS) and step shift s = ``STEP.STEP``, the shadow set becomes

.. math::

   w'_t = \begin{cases} \mathrm{sat}_{16}(w_t + (n_t \gg s)) & t < W \\ 0 & t \ge W \end{cases}

where w is the active set at the start of the update.

Timing of the update
~~~~~~~~~~~~~~~~~~~~

The shadow set is ready between 3,000 and 3,600 clocks after the clock in
which the ``pil_last`` pilot was accepted. At four lanes the RTL took 3,297
clocks: 14 until the pilot's bin is written, then 1,637 for the transform of
each class and the rest for the step. The pilot port registers of release
1.5 add one clock to the first part. At three lanes the step has eight
taps fewer; the total was not measured again, and the testbench holds every
update to the window. ``UPDATE_COUNT`` counts finished updates. Both classes
are transformed also with MISO off, so the time does not depend on the
mode.

Symbol boundary and swap
------------------------

The demodulator asserts ``pil_symbol_start`` in the clock of the ``rx_valid``
strobe that comes four samples before the first received sample of a symbol.
Call that strobe n. If a shadow set is ready at the clock of strobe n, it
becomes the active set for received sample n+4 and every later sample, unless
an update starts before that swap, which discards it. Samples up to n+3 use
the old set. No estimate mixes two sets. If an update is running and not ready
at strobe n, ``STATUS.MISS_COUNT`` counts one, and its set waits for the next
boundary, unless a ``pil_last`` starts another update first, which discards
it.

``pil_symbol_start`` is read only in a clock with an accepted ``rx_valid``
strobe.

Register sets
-------------

Software writes the registers in the ``hclk`` domain and then writes
``COMMIT``. The commit copies the register file into a committed snapshot in
the ``hclk`` domain and sends it to the ``clk`` domain by a request and
acknowledge handshake. ``COMMIT.BUSY`` is 1 from the commit until the
acknowledge returns, and also while ``COMMIT.CLK_RESET`` is 1 and while the
set is sent again after ``rst_n``. A commit while ``BUSY`` is 1 ends with an
ERROR response and changes nothing. A new set replaces one that is still
pending.

The set arrives in the ``clk`` domain at most one ``hclk`` cycle and four
``clk`` clocks after the ``hclk`` edge that ends the commit's data phase, or
one clock later when a synchronizer settles late. ``BUSY`` falls three or
four ``hclk`` cycles after the arrival. The ``clk`` side takes no set from a
boundary strobe until the swap that follows it, so a set committed in that
time arrives two clocks after the swap.

The ``clk`` side holds the set that arrived as pending. The pending set becomes
the active set at the next boundary strobe (``pil_symbol_start``), with these
exceptions:

* ``CTRL.CANCEL_EN`` takes effect at the first ``rx_valid`` strobe after the
  set arrives, without waiting for a boundary. When a set becomes active at a
  boundary after a newer set has already arrived, the enable keeps the newer
  set's value.
* A set that arrives less than 16 clocks before a boundary strobe, or in its
  clock, may take effect at that boundary or at the next one.

When the loop delay, transmit delay or window field of the new active set
differs from the old one (the fields as written, before any limit), both coefficient sets and both spectra are cleared, the
class gains are cleared, a running update is dropped, and the TAPS+4 strobes
starting with strobe n+4 are uncancelled. Pilots are held off while the
spectra are cleared.

After the clear, the loop converges from zero coefficients as it does after
``rst_n``. How fast depends on the pilots of the symbols that follow, not on
how the change was made. A P2 symbol writes every bin that its carriers
reach, while a PP1 scattered symbol writes a quarter of them, so the other
bins keep the error of up to three symbols before, and a step that suits P2
symbols overshoots. In the testbench's loop (1K, PP1, 12 P2 symbols in a
frame of 20, ``AVERAGE`` 0, loop delay 5, ``STEP`` 1), the echo suppression
reached 12 dB 4 symbols (19,440 clocks) after a change that took effect at
frame positions 0 to 7, and 10 to 16 symbols (48,600 to 77,760 clocks) after
one at positions 8 to 16. The normalization rounds the division by the
main-path gain to a power of two, so the loop gain can change by a factor of
two with a small change of that gain. With a main-path amplitude of 2,048
after boost removal it halves between loop delays 4 and 5. Choose ``STEP``
for the pilot pattern and the main-path level in use.

The new set becomes active, and cleared coefficients take effect, at the
start of the lane schedule for sample n+4, which lies between 10 and 30 clocks
after strobe n. A pilot that is accepted at least 40 clocks after a boundary
strobe is processed with the set that became active there. One that is
accepted before the strobe is processed with the old set.

Tap readback
------------

A read of ``TAP[t]`` returns active coefficient t as it is at the ``clk``
clock in which the read reaches that domain. A read that meets a swap returns
the whole old or the whole new value of that tap. Which one is free.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - sky130 macro
     - Ports used
   * - history 0, 1 (history 0 alone at 512 samples)
     - transmitted samples (I in bits 11:0, Q in 23:12)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - read and write on the read/write port, in different clocks
   * - spectrum 0, 1
     - spectrum of class 0, 1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - read and write on the read/write port
   * - work 0, 1
     - transform banks, word z_a in bank parity(a) at word a >> 1
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - write on the read/write port, read on the read port

The levels with a history of 1,024 samples have six SRAMs, and the
short-history derivative has five (see History depth). The IHP SG13G2
build takes the same parameter, so its netlist at 512 samples also has
five macros. The first history bank is ``u_history.u_sram0.u_macro``. The
second stands in a generate block ``u_sram1`` that holds the wrapper
``u_bank``, so its macro is ``u_history.u_sram1.u_bank.u_macro``. The
generate block keeps the netlist's names in the order of release 1.7, which
the layout's pin and cell placement follow, so release 1.7's netlists and
layouts rebuild unchanged but for these names.

Every macro sits behind a wrapper with one clock of read latency and a capture
register that loads only in the clock after a read. The RTL never reads and
writes one address of one macro in the same clock.

Each used macro clock pin has a clock gate of its own in the wrapper
(``u_clk0_gate``, and ``g_read_port.u_clk1_gate`` on the work banks' read
port), enabled by the port's enable, the inverse of its chip select, with
``scan_en`` as its test enable. The macro sees a rising edge only in the
clocks in which its port is selected, and in every clock in shift. The
tied-off ports (``clk1`` of the history and spectrum macros) stay tied low.
The enables come from registers with asynchronous reset, through the
spectrum's ``memory0_en | xf0_hit`` select, so no macro is clocked while
``rst_n`` is asserted.

Timing
------

The block is timed at ss, 1.60 V and 100 C (``ss_100C_1v60``) with 5%
on-chip variation, and for hold also at ff. The SRAM macros have a typical
view only (``TT_1p8V_25C``), which every corner uses, so the constraints
derate the macros to the corners: their clock-to-output arcs and their setup
times by 2.2 (late), and their clock-to-output arcs and their hold times by
0.55 (early). The section SRAM derate derives the four factors. Every figure
below that rests on the SRAM views is an estimate.

Speed grades
~~~~~~~~~~~~

One layout serves both channel widths. It is closed with ``clk`` at
9.722 ns and signed off twice: as ``echo_canceller`` at 12.152 ns and as
``echo_canceller_bw10`` at 9.722 ns. The functional constraints take the
core period as their only input (``CORE_PERIOD``), and their reset bound and
crossing bounds are one period of the faster grade, 9.722 ns, at both
grades. Every other budget is in nanoseconds and stays the same, so the
internal share of each port shrinks by 2.43 ns at the faster grade. Logic
between registers has 9.37 ns after the uncertainty, and an SRAM read
4.861 ns.

Release 1.4's layout, timed at 9.722 ns, failed at 925 endpoints in seven
classes (run 24). Both of its databases lost exactly the 2.43 ns of the
period, and the worst path of every class lay between 10.9 and 11.5 ns.
Synthesis builds each path for the clock of its constraints and gives the
rest back as area. Release 1.4 was synthesized for 12.152 ns, which its
netlist met with 0.05 ns to spare by the synthesis estimate, so its adders
and products were just fast enough for the slower clock. That cause is
common to the arithmetic classes, and the first fix is a flow setting:
synthesis and layout run at 9.722 ns (``CORE_PERIOD`` in the flow
settings). Synthesis alone does not close the grade. Its estimate still
misses 9.722 ns by 0.32 ns, with -2.38 ns before any repair on its fan-out
wire model, and the layout's repair closes the rest.

Two changes follow from the layout. The lane multiply takes a second
register stage, because the lane class stayed the one most at the mercy of
placement: in one trial the placer stretched lane 1 between its operand
registers beside the coefficient bank and its products, and its product
path missed by 2.39 ns where the other lanes kept +0.04 ns or more. The
pilot inputs get port registers, because the handshake itself stood
between the pins and the first register.

.. list-table:: Path classes at 9.722 ns, slow corner, worst slack in ns
   :header-rows: 1

   * - Class
     - Release 1.4, routed (run 24)
     - Cause
     - Fix
     - Expected
     - Release 1.5, placed / routed (run 25)
   * - Lane multiply-accumulate
     - -1.786 (186 endpoints)
     - the complex product, accumulate and lane sum built for 12.152 ns;
       the product the most sensitive path to placement
     - synthesis at 9.722 ns, and the four partial products registered
       before their sum
     - the 2.43 ns that synthesis gave to area back, and the product
       split over two clocks
     - +0.390 / +0.444
   * - Update and stepping
     - -1.788 (193)
     - the update's multipliers built for 12.152 ns
     - synthesis at 9.722 ns
     - the 2.43 ns back, less the wire of a wider netlist
     - +0.385 / +0.505
   * - Transform butterflies and twiddles
     - -1.694 (342)
     - twiddle products and their sums built for 12.152 ns
     - synthesis at 9.722 ns
     - as above
     - +0.410 / +0.514
   * - Pilot input
     - -1.693 (156)
     - ``pil_valid`` through the accept term into a clock-gate enable
       whose clock pin stood 1.38 ns ahead of the tree's mean; the MISO
       split's products built for 12.152 ns
     - a register for each pilot pin with no logic in front, the accept
       formed a clock later from the copies, and synthesis at 9.722 ns
     - the port paths keep the 2.77 ns share less the wire from the pins
     - +0.425 / +0.244, the worst routed path ``pil_carrier`` into its port register (+1.822 placed)
   * - History read decode
     - -1.582 (5)
     - eight full adders from ``active_rest`` into ``read_zero``
     - synthesis at 9.722 ns
     - the 2.43 ns back
     - +0.676 / +0.693
   * - Spectrum read-modify-write
     - -1.393 (30)
     - the averaging adder after the SRAM read
     - synthesis at 9.722 ns
     - as above
     - over +1.0 / +0.775
   * - Residual
     - -1.187 (13)
     - the lane sum's three-way add and the rounding subtraction; the
       latency of four clocks leaves no room for a stage
     - synthesis at 9.722 ns
     - as above
     - +0.640 / +0.778
   * - Reset and crossing bounds
     - untimed at 9.722 ns; ``scan_in[0]`` into ``u_regs.committed[78]``
       would miss by 1.03
     - the bounds were one period of 12.152 ns, and ``scan_in[0]`` was
       timed from ``clk``'s mean arrival into the ``hclk`` flops at the
       head of chain 0, a crossing
     - bounds of 9.722 ns at both grades; ``scan_in[0]`` timed against
       ``hclk``, the clock of the flops that it reaches
     - the bounds met, with ``scan_in[0]`` inside the ``hclk`` period
     - over +1.0 / over +1.0, with ``rst_n`` at +8.142 and ``scan_in`` at +1.586
   * - Hold at the fast corner, shift mode
     - not timed
     - repaired by the flow in both modes, and at the fast corner alone on
       the routed layout
     - the same stages at 9.722 ns
     - +0.05 or more in both modes
     - +0.097 in ``func`` and +0.069 in ``shift`` at the fast corner, by the sign-off command (run 26)

The placed figures of run 25 are timed with ideal clocks and the placement
estimate, the routed ones with the propagated tree and the sign-off
command's slow-corner parasitics. The cost of the grade is area: synthesis
at 9.722 ns gives 44,055 cells against release 1.4's 38,456 (387 more of
them registers, for the lane stage and the pilot ports), and the layout
places 53,304 against 48,185.

The lane stage registers the four 16 x 12 products of a tap and adds them
a clock later. The window shift moves from phase 6 of the slot to phase 5,
which was the one free clock, and the first tap from phase 7 to phase 6.
The swap point stays in the shift clock, now phase 5, so the last tap of
sample n+3 is still read before it and the first of n+4 after it. The last
tap is read at phase 4 and reaches the lane sum at phase 8, where the
estimate loads as before, so the residual latency of four clocks, the
history read at phase 2 and the update's schedule do not change. A second
stage would need the history read at phase 1, and the grade does not need
it.

The pilot port registers take one clock of the update's 3,600: the RTL
takes a pilot one clock after the pins accept it, with the active set of
that clock, and a ``pil_last`` so taken holds ``pil_ready`` low from the
next clock. The clock between already has ``pil_ready`` low, since it is
never high in two successive clocks. Acceptances keep their distance of an
even number of clocks, on which the spectrum's read-modify-write relies.
Every pilot still in flight when a new set clears the spectra is lost, as
in release 1.4, and one accepted in the clock of the clear or in the clock
before it leaves no trace: it reaches no bin and starts no update.

The pilot pins lie on the north edge, at the head of the channel between the
spectrum SRAMs, and the placer puts their registers at the foot of that
channel, 450 to 600 um of wire from the pins. Four trials fixed them
instead. Inside the channel, beside the pins, they stood 570 to 640 um from
the nearest group of the spare-cell field, against its reach of 320 um, and
on the band's clock tree the channel had 170 tracks for 175 nets. Packed at
the channel's foot, the global route overflowed by 1,108 tracks round
them, and spread over 30 rows there by 1,197, with setup at -0.74 ns. The
registers are therefore left to the placer, and their slack is given for
each layout in its run record.

The clock tree is part of the budget. Port budgets count from the mean
arrival at the registers, so the insertion delay cancels for every port
register near that mean, and a register away from it loses or gains its
distance. The macro regions' trees are balanced to that mean at the slow
corner only, so a port register on one of them can arrive late at the fast
corner and take a hold delay cell: in the trial with the pilot registers
inside the channel, on the spectrum's tree, they came 0.14 ns late there,
and a delay cell took 1.29 ns of setup from ``pil_i[10]`` at the slow
corner. In release 1.4 the ``clk`` insertion grew 0.36 ns to 4.035 ns at
the slow corner. Of that, 0.31 ns came from the tree stage: the builder
balances the band to its latest gated branch, the transform's datapath gate
with 789 registers, whose gated tree grew from 1.21 ns to 1.43 ns when its
first net grew from 32 um to 282 um. The routes added the rest. ``hclk``
arrived 0.24 ns before ``clk`` there because its one root net ran along the
die's north edge and down the pilot channel, over little else, and came out
0.051 ns faster than estimated. Neither figure moves a timed path by
itself, since each port counts from its own clock's mean arrival and the
crossings are bounded without clock latency. Release 1.5's figures are in
the integration notes.

SRAM read path
~~~~~~~~~~~~~~

An SRAM gives its read data after the falling edge of its clock, and the
capture register samples it at the next rising edge. The read therefore has
half a period, 6.076 ns (4.861 ns at the faster grade), from the SRAM clock
pin to the capture register,
less the register's setup time and the clock uncertainty. The hold check of
the same path lies half a period before the launch, so it holds with more
than 6 ns to spare whatever the early factor. In the typical view the
clock-to-output arc is 0.35 to 0.40 ns at the loads of the release layout.

SRAM derate
~~~~~~~~~~~

The kit's older 32x256 1RW1R macro, ``sram_1rw1r_32_256_8_sky130``, is the
only sky130 SRAM with views at more than one corner. Its clock-to-output
delay at the smallest load is:

.. list-table::
   :header-rows: 1

   * - View
     - Delay (ns)
     - Against TT 1.8 V 25 C
   * - TT 1.8 V 25 C
     - 0.449
     - 1.000
   * - SS 1.8 V 25 C
     - 0.494
     - 1.100
   * - FF 1.8 V 25 C
     - 0.404
     - 0.900
   * - TT 1.7 V 25 C
     - 0.476
     - 1.060
   * - TT 1.9 V 25 C
     - 0.426
     - 0.949
   * - TT 1.8 V 0 C
     - 0.343
     - 0.764
   * - TT 1.8 V 100 C
     - 5.919
     - 13.183

Its SS and FF views cover the process corner alone, at 1.8 V and 25 C, while
the cells' slow corner also lowers the supply to 1.60 V and raises the
temperature to 100 C, and their fast corner raises the supply to 1.95 V and
lowers the temperature to -40 C. The macro's setup and hold tables are the
same in all seven views, so they say nothing about the corners. The factors
are therefore taken from the cells, and scaled by how IHP SG13G2's SRAMs,
which have views at every corner, move against IHP's own cells. An SRAM's
decoders, word-line drivers, sense amplifiers and output drivers are built
from the same devices as the cells, so its delay is expected to follow
theirs.

The ratios against ``tt_025C_1v80`` of the 2,404 delay arcs of
``sky130_fd_sc_hd`` at 0.1 ns input slew and 5 fF, and of its setup and
hold times at 0.1 ns on both pins, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Delay, median (10% to 90%)
     - Setup time, median (10% to 90%)
     - Hold time, median (10% to 90%)
   * - ``ss_100C_1v60``
     - 1.815 (1.544 to 2.081)
     - 2.102 (1.183 to 2.268)
     - 2.017 (1.699 to 2.278)
   * - ``tt_100C_1v80``
     - 0.995 (0.917 to 1.079)
     - 0.953 (0.903 to 1.092)
     - 1.014 (0.923 to 1.125)
   * - ``ff_n40C_1v95``
     - 0.641 (0.525 to 0.737)
     - 0.592 (0.302 to 0.705)
     - 0.650 (0.574 to 0.902)

Process and supply make the corners, and the temperature alone adds almost
nothing. IHP's two-port SRAMs against ``typ_1p20V_25C``, beside IHP's cells
(median delay ratio 1.434 slow, 0.708 fast), give:

.. list-table::
   :header-rows: 1

   * - IHP SRAM
     - Read, slow
     - Read, fast
     - Positive setup times, slow
     - Hold times, fast
   * - 512x32
     - 1.68
     - 0.61
     - 1.25 to 1.57
     - 0.59 to 0.71
   * - 256x32
     - 1.72
     - 0.63
     - 1.25 to 1.57
     - 0.65 to 0.77

IHP's SRAMs read 1.17 to 1.20 times further from typical than IHP's cells at
the slow corner, and 0.87 to 0.89 times at the fast one. The four factors of
the constraints follow:

.. list-table::
   :header-rows: 1

   * - Factor
     - Value
     - Derivation
   * - Clock-to-output, late
     - 2.2
     - the cells' 1.815 times IHP's 1.17 to 1.20 gives 2.13 to 2.18
   * - Clock-to-output, early
     - 0.55
     - the cells' 0.641 times IHP's 0.87 to 0.89 gives 0.56 to 0.57
   * - Setup time, late
     - 2.2
     - above the cells' median of 2.10 and IHP's positive setup times
       (1.25 to 1.57), and equal to the arcs' factor
   * - Hold time, early
     - 0.55
     - the macros' hold times are negative (-0.056 ns), so the smallest
       factor is the hardest check; below the cells' lowest tenth at ff
       (0.574) and IHP's hold ratios at fast (0.59 to 0.77)

The late factors make the setup checks at the slow corner, and the early
factors the hold checks at the fast corner. Each factor also applies at the
other corners, where it only adds margin. The macros' setup time of
0.103 ns becomes 0.227 ns, and their hold time of -0.056 ns becomes
-0.031 ns. The timer warns of a derate over 2.0, and applies it.

The macro's TT 100 C view gives 5.919 ns, 13.2 times its TT 25 C value, and
it is not used. It does not describe the temperature. Every clock-to-output
delay, output slew, minimum pulse width and minimum period in it is the
TT 25 C value times 13.2, within the rounding of the file, and the energy of
its clock pins is divided by 13.2. Its setup and hold tables, pin capacitances and leakage are those of
the TT 25 C file, and the leakage is the same in all seven views, although
leakage grows many times from 25 C to 100 C. The cells' median delay changes
by 0.5% between ``tt_025C_1v80`` and ``tt_100C_1v80``, and the macro's own 0 C
view is 24% faster than its 25 C view, which is also far from the cells. The
view reads as one failed measurement carried through the file. If it were
true, the SRAM arc would grow to about 5.3 ns in the layout and the worst
read path would miss by 0.11 ns (run 13), so the half-period read would
break.

Margins of the SRAM paths
~~~~~~~~~~~~~~~~~~~~~~~~~

``make sram-timing`` times the final layout with the propagated clock tree
and the functional constraints, at ``ss_100C_1v60`` for setup and at
``ff_n40C_1v95`` for hold, with parasitics extracted with the kit's RC
rules or read from the sign-off command's extraction (``SRAM_SPEF_SLOW``,
``SRAM_SPEF_FAST``). It times the worst path out of every read port to each
capture register, and into every SRAM input pin (address, data, write mask,
write enable and chip select). It then puts each path's slack at a second
factor on both SRAM derates of its side, solves for the factor that takes the
path to zero slack, and times the block again at the smallest such factor.
It stops if the constraints' factors differ from those that it is given.
``make sram-corners`` prints the ratios of the tables above.

The worst path of each port in run 13, with the sign-off command's
parasitics, are below. These are estimates that rest on a typical-only
model.

.. list-table:: Setup at ``ss_100C_1v60``, factors 2.2
   :header-rows: 1

   * - Port
     - Read slack (ns)
     - Factor at zero
     - Input slack (ns)
     - Worst input pin
     - Factor at zero
   * - ``u_history.u_sram0`` port 0
     - +4.359
     - 13.16
     - +9.716
     - ``din0[5]``
     - 96.5
   * - ``u_history.u_sram1`` port 0
     - +4.318
     - 12.91
     - +8.125
     - ``din0[18]``
     - 81.1
   * - ``u_spectrum.u_sram0`` port 0
     - +4.454
     - 13.39
     - +8.151
     - ``csb0``
     - 81.3
   * - ``u_spectrum.u_sram1`` port 0
     - +4.438
     - 13.30
     - +8.412
     - ``csb0``
     - 83.9
   * - ``u_transform.u_work0`` port 0
     - no read
     -
     - +9.646
     - ``addr0[3]``
     - 95.9
   * - ``u_transform.u_work0`` port 1
     - +4.394
     - 14.64
     - +8.810
     - ``addr1[0]``
     - 87.7
   * - ``u_transform.u_work1`` port 0
     - no read
     -
     - +9.687
     - ``addr0[2]``
     - 96.3
   * - ``u_transform.u_work1`` port 1
     - +4.362
     - 14.48
     - +9.702
     - ``addr1[1]``
     - 96.4

.. list-table:: Hold at ``ff_n40C_1v95``, factors 0.55
   :header-rows: 1

   * - Port
     - Read slack (ns)
     - Input slack (ns)
     - Worst input pin
   * - ``u_history.u_sram0`` port 0
     - +6.271
     - +0.116
     - ``din0[23]``
   * - ``u_history.u_sram1`` port 0
     - +6.259
     - +0.168
     - ``csb0``
   * - ``u_spectrum.u_sram0`` port 0
     - +6.202
     - +0.123
     - ``din0[1]``
   * - ``u_spectrum.u_sram1`` port 0
     - +6.205
     - +0.119
     - ``din0[6]``
   * - ``u_transform.u_work0`` port 0
     - no read
     - +0.148
     - ``din0[6]``
   * - ``u_transform.u_work0`` port 1
     - +6.235
     - +0.253
     - ``addr1[4]``
   * - ``u_transform.u_work1`` port 0
     - no read
     - +0.166
     - ``din0[20]``
   * - ``u_transform.u_work1`` port 1
     - +6.293
     - +0.219
     - ``csb1``

The reads reach zero slack at a factor of 12.9 (``u_history.u_sram1``, timed
again there at 0.000 ns), about six times the slow-corner factor. The paths
into the macros hold their setup up to a factor of 81 on the 0.103 ns setup
time. No hold check reaches zero for any early factor from 0 up: with a hold
time of 0 the worst input path still has +0.085 ns. The read paths have
+4.753 ns at the old factor of 1.10, +4.471 ns at the cells' 1.82 and
-0.108 ns at the 13.18 of the TT 100 C view. Only a characterization of the
two macros at the corners would turn these estimates into measurements.

At the faster grade the read has 4.861 ns, half of 9.722 ns. On release
1.5's layout with run 26's parasitics, ``make sram-timing``, which times
both periods, gives the worst read +4.472 ns at 12.152 ns, reaching zero at
a factor of 13.3, and +3.257 ns at 9.722 ns, reaching zero at 10.3, about
five times the slow-corner factor. The input pins keep +5.833 ns or more at
9.722 ns. The hold checks do not depend on the period: the worst input pin
holds by +0.126 ns at the fast corner, and the reads by more than 4.9 ns at
9.722 ns, down to a factor of 0.

Layouts
-------

The RTL is laid out three times, and each layout is signed off on its own.
The block is the hand-off for the current repeater chip, at 12.152 ns
(``echo_canceller``) and 9.722 ns (``echo_canceller_bw10``). The strip
derivative fills the compact repeater's slot along the south edge of that
chip's die, next to the converters, with the sampling PLL at the slot's
northeast corner, and signs off at 12.152 ns only
(``echo_canceller_strip``). The short-history derivative is the block's
design with a history of 512 samples (see History depth) in a smaller
outline of its own, and signs off at 12.152 ns only
(``echo_canceller_h512``). All of them have the same ports, budgets,
clocks and registers, and the same function but for the history depth.
The slot sets the strip's own targets, the derivative's netlist sets its
outline, and the block's targets do not change.

.. list-table::
   :header-rows: 1

   * - Target
     - Block
     - Strip derivative
     - Short-history derivative
   * - Die
     - 3:2, 2,012.70 x 1,341.80 um
     - 2:1 within 1%, 2,322.0 x 1,161.0 um, inside the block's die area
       goal of 2,673,000 to 2,705,000 um\ :sup:`2`
     - 3:2, 1,913.55 x 1,275.70 um (2,441,116 um\ :sup:`2`), core margin
       20 um
   * - PLL keep-out, 300 x 300 um, no cells, macros or met1 to met3
     - southeast corner
     - northeast corner
     - southeast corner
   * - ``rx_*``, ``tx_*``
     - west edge
     - south edge
     - west edge, between history 0 and work 0
   * - ``res_*``
     - east edge
     - south edge
     - east edge, between the keep-out and spectrum 0
   * - ``pil_*``, ``hclk`` and the AHB-Lite ports
     - north edge
     - north edge, clear of the keep-out
     - north edge, between work 1 and spectrum 0, with ``pil_*`` in the
       west 80 um of that gap
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - south edge, ``clk`` within 50 um west of the keep-out
     - east edge, ``clk`` within 50 um south of the keep-out
     - south edge, between spectrum 1 and the keep-out, ``clk`` 10 um west
       of the keep-out
   * - ``clk`` in ``func``
     - 12.152 ns and 9.722 ns
     - 12.152 ns
     - 12.152 ns

The short-history derivative's die is sized for its own synthesized
netlist, 450,621 um\ :sup:`2` of cells with scan flops, at 45.0% starting
utilization beside the five macros (1,235,041 um\ :sup:`2`) and the
keep-out's share of the core. As in the block, signals are routed on met1
to met4 and the power grid uses met4 and met5. Its clocks, uncertainties,
modes, port budgets, drivers and loads are the block's, with ``hclk`` at
20 ns and both clocks at 50 ns in ``shift``. The macros are placed in two
rows along the south and north edges:

.. list-table:: Macros of the short-history derivative
   :header-rows: 1

   * - Macro
     - Instance
     - Lower-left corner (um)
     - Orientation
   * - history 0
     - ``u_history.u_sram0.u_macro``
     - 21.62, 26.14
     - R180
   * - spectrum 1
     - ``u_spectrum.u_sram1.u_macro``
     - 744.28, 26.14
     - MX
   * - work 0
     - ``u_transform.u_work0.u_macro``
     - 46.46, 826.20
     - MY
   * - work 1
     - ``u_transform.u_work1.u_macro``
     - 591.56, 826.20
     - MY
   * - spectrum 0
     - ``u_spectrum.u_sram0.u_macro``
     - 1,206.58, 834.36
     - R0

The floorplan guide derives the layouts, and the floorplan check holds each
to its targets (``signoff/*.targets.tcl``).

Power
-----

Power is the sign-off command's figure for the bench workload (147,941
clocks of ``clk`` at 12.152 ns) at the typical corner, with the routed
parasitics of that corner and the toggle rate of every pin from the
workload's simulation of the final netlist. The command takes the power of
every cell, the SRAMs included, from its Liberty view, and adds for each
SRAM the stated power of the limits, which the static drop also uses:
5.0 mW for a 512x32 and 3.5 mW for a 256x32 at 82.29 MHz, 27.00 mW in all,
and 34.00 mW at 102.857 MHz. No design change moves that stated part.

The SRAMs' Liberty views put all their internal power on the clock pins,
13.81 pJ at each edge of a 512x32's pin and 9.59 pJ of a 256x32's, the same
whatever ``csb`` and ``web`` are. An ungated clock pin therefore draws
2.27 mW (512x32) or 1.58 mW (256x32) at 82.29 MHz whether or not its port is
selected. The macro clock gates (section Memories) remove the edges in the
clocks in which a port is not selected. The macros were not characterized
per state, so every figure of that saving is an estimate from the
typical-only view, not a chip figure.

Release 1.6
~~~~~~~~~~~

The standard cells fall into three classes. Registers are every flop, latch
and spare flop. The clock network is every cell on the way from ``clk`` or
``hclk`` to a clock pin, the clock gates included. Logic is every other
cell, the repair and hold buffers, ties and antenna diodes included. In the
block these classes hold exactly the cells of the sign-off's sequential,
clock and combinational groups.

.. list-table:: Power on the workload by class, mW (run 30, release 1.6)
   :header-rows: 1

   * - Class
     - ``echo_canceller``, 82.29 MHz
     - ``echo_canceller_bw10``, 102.857 MHz
     - ``echo_canceller_strip``, 82.29 MHz
   * - Registers
     - 8.06
     - 10.06
     - 8.34
   * - Logic
     - 12.16
     - 15.20
     - 11.35
   * - Clock network
     - 6.47
     - 8.02
     - 7.54
   * - SRAM clock pins (Liberty)
     - 15.40
     - 19.25
     - 15.40
   * - SRAM outputs (Liberty)
     - 0.01
     - 0.01
     - 0.01
   * - SRAM leakage (Liberty)
     - 0.09
     - 0.09
     - 0.09
   * - SRAM stated power (limits)
     - 27.00
     - 34.00
     - 27.00
   * - Total, as reported
     - 69.20
     - 86.64
     - 69.73

The classes add up to the reported total within 0.000001 mW at all three
levels. The standard cells leak 0.2 uW in all at the typical corner, so the
leakage is the SRAMs'.

.. list-table:: Power by unit at ``echo_canceller``, mW (run 30, release 1.6)
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
     - Clock network
     - SRAMs, Liberty and stated
     - Total
   * - ``u_transform``
     - 1.10
     - 1.83
     - 1.02
     - 13.34
     - 17.29
   * - ``u_history``
     - 0.14
     - 0.07
     - 0.08
     - 14.58
     - 14.87
   * - ``u_spectrum``
     - 0.10
     - 0.06
     - 0.12
     - 14.58
     - 14.86
   * - three lanes
     - 4.53
     - 8.77
     - 0.26
     -
     - 13.56
   * - ``u_update``
     - 0.56
     - 0.02
     - 0.48
     -
     - 1.06
   * - ten other units
     - 1.37
     - 0.44
     - 0.87
     -
     - 2.67
   * - clock tree and logic shared by units
     -
     - 0.88
     - 3.57
     -
     - 4.46
   * - spare field
     - 0.28
     - 0.00
     - 0.07
     -
     - 0.34
   * - output ports
     -
     - 0.09
     -
     -
     - 0.09

A cell belongs to the unit that begins its instance name. A cell that
synthesis or the layout named afresh goes to the unit of all the cells that
it drives, or to the shared row if they lie in several units.
``scripts/power_table.py`` writes these tables, with the full unit rows,
from the sign-off's per-instance power, the netlist, the limits, the
Liberty views and the activity (``make power-tables``). It fails unless the
classes add up to the reported total within 0.01 mW and every cell has a
class.

On the workload the ports are selected in these shares of the clocks, which
the macro clock check counts (section Verification of the verification
guide) against the shares read from the RTL:

.. list-table:: Selected clocks of each macro port on the workload
   :header-rows: 1

   * - Macro port
     - Selected clocks
     - Share
     - Share read from the RTL
   * - history 0 ``clk0``
     - 16,472
     - 11.1%
     - about 11%
   * - history 1 ``clk0``
     - 16,393
     - 11.1%
     - about 11%
   * - spectrum 0 ``clk0``
     - 15,318
     - 10.4%
     - about 8%
   * - spectrum 1 ``clk0``
     - 8,192
     - 5.5%
     - about 8%
   * - work 0 and 1 ``clk0``
     - 35,840 each
     - 24.2%
     - about 26%
   * - work 0 and 1 ``clk1``
     - 29,008 each
     - 19.6%
     - about 21%

The two spectra together take the 16% read from the RTL, but the workload
does not split them evenly. The work banks' shares lie about 7% under the
RTL's.

Release 1.7
~~~~~~~~~~~

With the macro clock gates, each macro clock pin draws its energy only in
its selected clocks. The power goals are set about 1.8 mW above the
estimates from the RTL's shares, so that one 512x32 gate left open also
fails them, and each level's sign-off configuration holds its own.

.. list-table:: Power on the workload by part, mW (run 33, release 1.7)
   :header-rows: 1

   * - Part
     - ``echo_canceller``
     - ``echo_canceller_bw10``
     - ``echo_canceller_strip``
   * - SRAM stated power (limits)
     - 27.00
     - 34.00
     - 27.00
   * - SRAM clock pins (Liberty)
     - 2.25
     - 2.81
     - 2.25
   * - SRAM outputs and leakage (Liberty)
     - 0.10
     - 0.10
     - 0.10
   * - Standard cells
     - 26.05
     - 32.48
     - 27.76
   * - Total, as reported
     - 55.40
     - 69.40
     - 57.11
   * - Estimate from the RTL's shares
     - about 56.2
     - about 70.3
     - about 56.7
   * - Goal
     - at most 58.0
     - at most 72.5
     - at most 58.5

Causes in the standard cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the block's 7,422 registers, 6,128 stand behind one of the 86 clock gates
and 1,294 are clocked from the tree at every edge, drawing 6.03 of the
8.06 mW of the registers. These are the findings, each with its fix or the
reason for none.

* The lanes' 882 registers are on the tree, and they are busy: their
  outputs change in about 40% of the clocks. No gate would save power.
* The coefficient bank's ``base_tap`` and ``readback_tap`` (64 registers,
  0.21 mW) mostly reload their own value. A gate that opens in the clock
  after their index or the active set changes would save about 0.2 mW. It
  was not made in this release.
* The 75 spare flops (168 in the strip, 0.28 and 0.62 mW) are on the tree
  by design, so that a metal change needs no clock buffer (Floorplan
  guide), and stay.
* The pilot and sample port registers (87, about 0.30 mW) load at every
  clock. A gate opened by the port's strobe would put the strobe into a
  gate enable, the path that failed at the faster grade in release 1.4, so
  they stay on the tree.
* The clock gates stand at the leaves. The 244 tree cells above them toggle
  at every edge and draw 4.76 of the clock network's 6.47 mW, while the
  gates pass 3.4% of the edges on average. The branches that feed only the
  coefficient bank's 27 gates draw 0.15 mW, which one bank-level gate would
  remove. It was not made in this release.
* The band's tree has full leaves (13.4 registers a leaf against 8.4 in
  release 1.4). The tree builder aims at a slew of 162.8 ps at the
  registers, but it holds that aim only when it is given as an option, and
  the flow gives none. Its leaves took release 1.5's 381 extra registers
  without new leaves, and their worst slow-corner slew rose to 185.9 ps at
  the tree stage. The full leaves cost no power: with the aim given, the
  band gets 172 leaves of 7.2 registers, and the clock network draws the
  same 16.4 mW (slow corner, default activity), while lower aims cost up
  to 23% more. Their cost is slew at the slow corner, where no limit binds
  (the typical-corner goal of 150 ps is met), so there is no fix for power.
* In the lanes' shift phase the operand registers still load tap 0, and
  the multipliers compute a product that the accumulator drops. Decoding
  the tap select as 7 in that phase would keep the operands still, an
  estimated 0.4 to 0.8 mW. The operand path is the block's critical path at
  9.722 ns, so the change was left for a release that can time it.
* The residual's sum of the three lane sums toggles at every clock and is
  used in one of nine (0.21 mW of logic). Holding its inputs would take a
  copy of 192 accumulator bits, so it stays.

The activity gives a toggle rate for each pin over the whole workload, and
the simulation has no delays, so glitches are not counted and the savings
above are estimates.
