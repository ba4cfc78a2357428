Echo canceller integration notes
================================

The echo canceller takes the received samples from the receiver's sample
path and the transmitted samples from the modulator, and returns the received
stream with the repeater's own feedback removed. That residual feeds your
OFDM demodulator and, through the modulator path, the transmitter. The
demodulator sends back the pilots that it finds in the residual, and the
block tracks the feedback from them. Software programs the block over
AHB-Lite with the OFDM parameters of the received signal and the two delays
of your loop.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - Core clock
     - ``clk``
     - 12.152 ns (82.29 MHz)
     - nine clocks per sample of the 9.142857 MS/s stream
   * - Fabric clock
     - ``hclk``
     - 20 ns (50 MHz)
     - asynchronous to ``clk``
   * - Scan shift
     - ``clk`` and ``hclk``
     - 50 ns (20 MHz)
     - both ports driven in phase by the tester

You must drive ``clk`` from the sampling clock, because the sample strobes
(``rx_valid``, ``tx_valid``) come once every nine ``clk`` cycles and the
block counts samples by them. The received and transmitted strobes can have
any phase against each other. Every crossing between ``clk`` and ``hclk`` is
synchronized inside the block, so the two clocks need no phase relation.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are active low and asserted asynchronously, and each must be held low for at
least 40 ns. You can assert them together or alone.

``hresetn`` must be released on an ``hclk`` edge, as the AMBA rule has it.
The slave accepts an address phase in the first ``hclk`` cycle after the
release.

``rst_n`` is released through a two-stage synchronizer. Call E1 the first
rising edge of ``clk`` at which ``rst_n`` is high. Strobes and pilot
transfers sampled at E1 and E1+1 are ignored, and the first one accepted is
sampled at E1+2. ``pil_ready`` then stays low for 512 clocks while the
spectra are cleared.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the history, coefficients, spectra and the ``clk`` copy of the
       register set. Reads of ``STATUS`` and ``TAP[t]`` end with ERROR while
       it is asserted. After the release the last committed set is sent
       again, so the canceller returns to that set and never to values that
       were written but not committed.
   * - ``hresetn`` alone
     - Returns the register file and its committed copy to reset values. The
       canceller goes on with the set it had, so the registers no longer
       show the running set until you write and commit it again.
   * - both
     - Everything returns to reset values. Cancellation and update are off
       until you commit a set.

``COMMIT.CLK_RESET`` reads 1 while the ``hclk`` side sees the ``clk`` domain
in reset. The details of each case are in the specification, section Clocks
and resets.

Demodulator link
----------------

Your demodulator delivers the P2 and scattered pilots of every symbol in
carrier order over ``pil_valid`` and ``pil_ready``. Each pilot carries its
value as demodulated (``pil_i``, ``pil_q``), its carrier index k counted
from carrier 0 of the symbol (``pil_carrier``), its class (``pil_p2`` is 1
for a P2 pilot) and the reference bit that the demodulator uses for its own
channel estimate (``pil_ref``). ``pil_last`` marks the last pilot of the
symbol.

``pil_ready`` is never high in two successive clocks, so the block takes at
most one pilot every other clock.

You assert ``pil_symbol_start`` on the ``rx_valid`` strobe four samples
ahead of the first received sample of every symbol. The block reads it only
with an accepted strobe. A new coefficient set takes effect at the first
sample of the symbol, so the four samples of lead are needed to start that
sample's estimate from the new set.

The taps made from the pilots of symbol m must be in use when symbol m+2
starts. The update budget per class is

* 512 clocks for the first transform pass, which reads the spectrum,
* 4 x (256 + 12) clocks for the four in-place passes with their drain,
* 48 clocks for the window readout,

which comes to about 1,630 clocks. Both classes, group separation,
combining and stepping take about 3,400 clocks, and the specification
allows 3,600. The set must be ready at the boundary strobe, 36 clocks (four
samples) before symbol m+2 starts. The shortest symbol (1K, guard 1/16,
1,088 samples) lasts 9,792 clocks, so the last pilot of symbol m must be
accepted at most 6,156 clocks after the first sample of symbol m+1 reaches
the receive port. For a symbol of L
clocks the limit is L - 3,636 clocks. A set that misses its boundary is
counted in ``STATUS.MISS_COUNT`` and waits for the next one.

``pil_ready`` is also low from the clock after the ``pil_last`` pilot is
accepted until the update has read both spectra. With the budget above that
is about 2,150 clocks (one class's whole transform and the other class's
first pass), and your demodulator must hold the next symbol's pilots for that
long.

Transmit path
-------------

The block needs two delays of your loop, both in samples.

.. list-table::
   :header-rows: 1

   * - Register
     - Delay
     - Range
   * - ``LOOP_DELAY``
     - transmit port to receive port (the coupling delay D)
     - 4 to 1,020
   * - ``TX_DELAY``
     - residual port to transmit port (the modulator path)
     - 0 to 2,047

The cancellation FIR reads the history at D, and its window covers the
echoes from D to D + ``WINDOW`` - 1. Set D at or just below the shortest
echo delay. The estimator sees the echo at the total delay T = D +
``TX_DELAY`` and rotates every pilot by it. ``TX_DELAY`` must therefore be
exact, because an error of one sample shifts the estimated taps against the
FIR taps by one.

The update assumes unity gain from the residual port to the transmit port.
A gain other than one scales every correction by that gain, and the step
(``STEP.STEP``) absorbs it. Choose the step for the gain of your modulator
path.

Programming
-----------

Software writes a register set in the ``hclk`` domain and then commits it.
The register map is in the interface description, section Register map.

#. Write ``LOOP_DELAY``, ``TX_DELAY``, ``WINDOW``, ``STEP``, ``OFDM``,
   ``GAIN`` and ``CTRL``.
#. Read ``COMMIT`` until ``BUSY`` (bit 0) is 0.
#. Write 1 to ``COMMIT``.

``BUSY`` stays 1 until the set has reached the ``clk`` domain. The set
becomes active at the next boundary strobe (``pil_symbol_start``), except
``CTRL.CANCEL_EN``, which takes effect at the first ``rx_valid`` strobe
after the set arrives. A set that arrives less than 16 clocks before a
boundary strobe can take effect there or at the next one.

A change of loop delay, transmit delay or window clears both coefficient
sets, both spectra and the main-path gains, drops a running update and
passes the next TAPS + 4 samples uncancelled. Convergence then starts
again, so change these only when the coupling has changed.

Set ``CANCEL_EN`` and ``UPDATE_EN`` together. The update corrects the
coefficients by the echo left in the residual, so an update with
cancellation off adds the whole echo again at every symbol.

These accesses end with an ERROR response and change nothing:

* a ``COMMIT`` write while ``BUSY`` is 1,
* a read of ``STATUS`` or ``TAP[t]`` while the ``clk`` domain is in reset,
  or in the two ``hclk`` cycles after the ``hclk`` side sees its release,
* a transfer other than a word, an address not in the map, a tap index of
  TAPS or more, or a write to a read-only register.

OFDM parameters
~~~~~~~~~~~~~~~

``OFDM.FFT_LOG`` is log2 of the FFT size minus 10. ``OFDM.CENTER`` is the
index of the centre carrier, K_max / 2, with K_max from the DVB-T2 standard,
section OFDM parameters. Extended carrier mode exists for 8K, 16K and 32K
only.

.. list-table::
   :header-rows: 1

   * - FFT size
     - ``FFT_LOG``
     - K_max, normal
     - ``CENTER``, normal
     - K_max, extended
     - ``CENTER``, extended
   * - 1K
     - 0
     - 852
     - 426
     -
     -
   * - 2K
     - 1
     - 1,704
     - 852
     -
     -
   * - 4K
     - 2
     - 3,408
     - 1,704
     -
     -
   * - 8K
     - 3
     - 6,816
     - 3,408
     - 6,912
     - 3,456
   * - 16K
     - 4
     - 13,632
     - 6,816
     - 13,920
     - 6,960
   * - 32K
     - 5
     - 27,264
     - 13,632
     - 27,840
     - 13,920

``OFDM.DX_SHIFT`` is log2(Dx / 3) for the scattered pilot pattern in use.
The block needs it only with ``CTRL.MISO`` set, to find the sign class of a
scattered pilot.

.. list-table::
   :header-rows: 1

   * - Pilot pattern
     - PP1
     - PP2
     - PP3
     - PP4
     - PP5
     - PP6
     - PP7
     - PP8
   * - Dx
     - 3
     - 6
     - 6
     - 12
     - 12
     - 24
     - 24
     - 6
   * - ``DX_SHIFT``
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
     - 1

As an example, 8K normal carrier mode with PP7 gives ``OFDM`` = 0x0D50_0033.

Pilot gains
~~~~~~~~~~~

``GAIN.P2`` and ``GAIN.SCATTERED`` take out the pilot boost. Each is
round(65536 / A), with A the pilot amplitude from the DVB-T2 standard,
sections on the scattered-pilot and P2-pilot amplitudes.

.. list-table::
   :header-rows: 1

   * - Pilots
     - Amplitude A
     - Gain
   * - scattered, PP1 and PP2
     - 4/3
     - 49,152 (0xC000)
   * - scattered, PP3 and PP4
     - 7/4
     - 37,449 (0x9249)
   * - scattered, PP5 to PP8
     - 7/3
     - 28,087 (0x6DB7)
   * - P2, 32K SISO
     - sqrt(37) / 5
     - 53,870 (0xD26E)
   * - P2, every other mode
     - sqrt(31) / 5
     - 58,853 (0xE5E5)

Port timing
-----------

The block is timed at ss, 1.60 V and 100 C with on-chip variation, and for
hold also at ff. The external delays below are the share of the clock period
that your logic outside the block may take. They count from the mean
arrival of the clock at the block's registers, so your clock tree must be
balanced to those registers and not to the clock pin. An input delay is the time from that edge to the
input at the pin. An output delay is the time that your logic needs from the
pin to its own register. The minimum external delay is 0 at every port, so
an input may change at the clock edge but not before it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - received samples (``rx_i``, ``rx_q``, ``rx_valid``)
     - ``clk``
     - 4.3 ns
     -
   * - transmitted samples (``tx_i``, ``tx_q``, ``tx_valid``)
     - ``clk``
     - 5.5 ns
     -
   * - residual (``res_i``, ``res_q``, ``res_valid``)
     - ``clk``
     -
     - 4.9 ns
   * - pilot link (``pil_*``)
     - ``clk``
     - 6.6 ns
     - 6.6 ns
   * - AHB-Lite and ``hresetn``
     - ``hclk``
     - 10 ns
     - 10 ns
   * - every port in scan shift
     - ``clk``, ``hclk``
     - 20 ns
     - 20 ns

Every input is assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and every
output to see 20 fF. The clock uncertainty is 0.35 ns on ``clk`` and 0.6 ns
on ``hclk`` for setup and 50 ps for hold. The pilot link gets the largest
share of the core period because the demodulator sits across the die.

Scan
----

Every flop of the block is in one of eight scan chains, from ``scan_in[7:0]``
to ``scan_out[7:0]``, whose lengths are within 10% of each other. The chains
are stitched in the layout, and ``scan_out`` is tied low in the RTL. A chain
that passes from ``hclk`` flops to ``clk`` flops has a lockup latch there.

To shift, you set ``test_mode`` and ``scan_en`` to 1, hold ``rst_n`` and
``hresetn`` high and drive ``clk`` and ``hclk`` in phase at up to 20 MHz.
``scan_en`` forces every clock gate on, and ``test_mode`` bypasses both
reset synchronizers. In functional mode both pins must be held at 0.

Floorplan
---------

The block is a 3:2 rectangle, planned at about 2,070 x 1,380 um. The final
size follows from the synthesized cell area. Signals use met1 to met4, and
the power grid is ``vccd1`` and ``vssd1`` on met4 stripes and met5 straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - received and transmitted samples
   * - east
     - residual, between the keep-out and the lower work SRAM
   * - north
     - pilot link in the gap between the two spectrum SRAMs, and AHB-Lite
       with ``hclk`` further east
   * - south
     - ``clk`` just west of the keep-out, with ``rst_n``, ``test_mode``,
       ``scan_en`` and the scan pins beside it

A 300 x 300 um keep-out at the southeast corner of the block is reserved for
the chip's sampling PLL. The block places no cells or macros in it and
routes nothing on met1 to met3 across it. The clock pin sits next to it on
the south edge, so the PLL output reaches ``clk`` by a short route.

The block holds its static IR drop to 3% per rail, with 5 mW for each
512x32 SRAM and 3.5 mW for each 256x32 SRAM. The drop in your grid up to the
block adds to it, so the chip's budget must leave the block its 3%.
