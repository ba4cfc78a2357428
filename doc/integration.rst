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

The block has TAPS = 8 x LANES taps. This build has three lanes and 24
taps, so ``INFO`` reads 0xEC04_0318 in releases 1.4 and 1.5, 0xEC03_0318 with ECO 2,
0xEC02_0318 in release 1.3 and with ECO 1, and 0xEC01_0318 in release 1.1.
Release 1.4 carries ECO 2's transmit-schedule check in its RTL, recovers
from a transmitted slip, and is laid out anew on release 1.3's floorplan,
with its field of spare cells for later metal-only changes (the floorplan
guide, section Spare-cell field). Release 1.5 adds the speed grade for
10 MHz channels: its one layout is signed off with ``clk`` at 12.152 ns
(82.29 MHz) and at 9.722 ns (102.857 MHz), so the same database serves both
channel widths. Its database is the one to integrate (section Release 1.5
under Views). The layout figures in these notes are marked with the
sign-off run that gave them. Release 1.1 (run 15, commit
5cd9c9a) keeps release 1.0's outline, pins, grid and keep-out (run 10), and
its clock insertion and SRAM timing are given from run 15. The ports and
the rules do not depend on the number of lanes. Release 1.7 clocks each
used SRAM port through a clock gate of its own and rebuilds the block and
the strip derivative (section Power and the macro clock gates). Its ports,
pins, outlines, function and ``INFO`` are release 1.6's. Release 1.8
adds the short-history derivative, ``echo_canceller_h512``, with a
512-sample history for the cost-down repeater (section Short-history
derivative), and rebuilds the three other levels unchanged but for the
names of the second history bank's cells. Release 1.9 balances the SRAM
clock pins anew in the clock tree stage and rebuilds the block, the strip
and the derivative with it; their ports, pins, outlines, function and
``INFO`` are release 1.8's. Release 1.10 mends the history's reads ahead
of the writes and the path of ``rst_n`` into the AHB slave, and lays the
three out anew; their ports, pins, outlines and ``INFO`` are release 1.9's,
and their clock insertion, SRAM clock pins and SRAM timing are given in
section Release 1.10. Their databases, from run 43, are the ones to
integrate.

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
     - 12.152 ns (82.29 MHz) for 8 MHz channels, 9.722 ns (102.857 MHz)
       for 10 MHz channels
     - nine clocks per sample of the 9.142857 or 11.428571 MS/s stream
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
are active low and asserted asynchronously. Each must be held low for at
least 40 ns, two periods of ``hclk``. A reset of one domain alone reaches
the other domain through a reset synchronizer, and a pulse of that length
clears both halves of every handshake (specification, Clocks and resets).
The AHB slave never sees the asynchronous assertion of ``rst_n``: its
``hclk`` half is cleared from ``COMMIT.CLK_RESET``. You can assert the resets
together or alone, and release them in either order.

At power-up, use this sequence:

#. Hold ``test_mode`` and ``scan_en`` at 0, start ``clk`` and ``hclk``, and
   hold ``rst_n`` and ``hresetn`` low for at least 40 ns.
#. Release ``hresetn`` on an ``hclk`` edge, as the AMBA rule has it. The
   slave uses it directly and accepts an address phase in the first ``hclk``
   cycle after the release.
#. Release ``rst_n``. It passes a two-stage synchronizer on ``clk``, so
   ``clk`` must run for the release to take effect. Call E1 the first rising
   edge of ``clk`` at which ``rst_n`` is high. Strobes and pilot transfers
   sampled at E1 and E1+1 are ignored, and the first one accepted is sampled
   at E1+2. ``pil_ready`` then stays low for 512 clocks while the spectra
   are cleared.
#. Program the registers and commit them (section Programming).
   ``COMMIT.BUSY`` stays 1 while the ``hclk`` side sees the ``clk`` domain in
   reset, so the first commit waits for step 3.

A reset of one domain alone has these effects:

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

Programming
-----------

Software writes a register set in the ``hclk`` domain and then commits it.
The register map and the fields are in the interface description, section
Register map.

#. Write ``LOOP_DELAY``, ``TX_DELAY``, ``WINDOW``, ``STEP``, ``OFDM``,
   ``GAIN`` and ``CTRL``, with the values of the sections below.
#. Read ``COMMIT`` until ``BUSY`` (bit 0) is 0.
#. Write 1 to ``COMMIT``.
#. Read ``COMMIT`` until ``BUSY`` is 0 again if you want to know that the set
   has reached the ``clk`` domain.

The set becomes active at the next boundary strobe (``pil_symbol_start``),
except ``CTRL.CANCEL_EN``, which takes effect at the first ``rx_valid``
strobe after the set arrives. A set that arrives less than 16 clocks before
a boundary strobe, or in its clock, can take effect there or at the next
one.

A change of loop delay, transmit delay or window clears both coefficient
sets, both spectra and the main-path gains, drops a running update and
passes the next TAPS + 4 samples uncancelled (28 in this build).
Convergence then starts again, so change these only when the coupling has
changed.

Set ``CANCEL_EN`` and ``UPDATE_EN`` together. The update corrects the
coefficients by the echo left in the residual, so an update with
cancellation off adds the whole echo again at every symbol.

These accesses end with an ERROR response and change nothing:

* a ``COMMIT`` write while ``BUSY`` is 1,
* a read of ``STATUS`` or ``TAP[t]`` while ``COMMIT.CLK_RESET`` is 1, in the
  window that the interface description gives,
* a transfer other than a word, an address not in the map, a tap index of
  TAPS or more, or a write to a read-only register.

Schedule errors and the block's version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read ``INFO`` once after reset to know which block you drive. Bits 31:24
read 0xEC. The revision in bits 19:16 reads 4 from release 1.4, 3 on a
block with ECO 2, 2 on release 1.3 and 1 on release 1.1. A block of
revision 3 or more checks the transmitted schedule, and one of revision 4
or more also recovers from a transmitted slip. Bits 23:20 give the history
depth as 1,024 >> ``INFO[23:20]``: 0 on every block with 1,024 samples, 1
on the short-history derivative.

``STATUS.SCHEDULE_ERROR`` (bit 0) is sticky. It is set by an ``rx_valid``
or a ``tx_valid`` strobe that is off its nine-clock schedule. The first
strobe of each stream after ``rst_n`` is exempt, and a stream that stops and
starts again sets the bit at its restart. The bit does not say which stream
slipped. A read returns the bit and clears it. A slip at the read's clearing
edge is not lost: it reads 1 at the next read. Poll ``STATUS``, or read it
after every event that can disturb either stream, such as a restart of the
modulator.

A received slip rephases the block and passes TAPS + 4 residuals
uncancelled. From release 1.4 a transmitted slip does the same: the
pairing of the two streams is fixed again at the next received strobe, the
next TAPS + 4 residuals leave uncancelled, and cancellation returns with the
coefficients kept. Every accepted transmitted sample is kept in the history,
so no ``rst_n`` is needed. On a block that reads 0xEC03 a transmitted slip
leaves the pairing as it was and can put the history a sample behind, so
there you must assert ``rst_n`` once your transmit path is back on its
schedule. Firmware written for release 1.3 or ECO 2 reads bit 0 as before
and needs no change to run on release 1.4. Firmware that resets the block
after every transmitted slip can keep doing so, but on 0xEC04 it need not.

Transmit path
~~~~~~~~~~~~~

The block needs two delays of your loop, both in samples.

.. list-table::
   :header-rows: 1

   * - Register
     - Delay
     - Range
   * - ``LOOP_DELAY``
     - transmit port to receive port (the coupling delay D)
     - 4 to 1,020, or 4 to 508 on the short-history derivative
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

OFDM parameters
~~~~~~~~~~~~~~~

``OFDM.FFT_LOG`` is log2 of the FFT size minus 10. ``OFDM.CENTER`` is the
index of the centre carrier, K_max / 2, with K_max from the DVB-T2 standard,
section OFDM parameters. Extended carrier mode exists for 8K, 16K and 32K
only. The extended-mode values have not been checked against a copy of the
standard (see Figures not yet checked).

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
sections on the scattered-pilot and P2-pilot amplitudes. The P2 amplitudes
have not been checked against a copy of the standard (see Figures not yet
checked).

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

Figures not yet checked
~~~~~~~~~~~~~~~~~~~~~~~

No copy of the DVB-T2 standard was at hand when these tables were written,
so these figures are unchecked and must be compared with it before you rely
on them:

* K_max and ``CENTER`` in extended carrier mode (8K, 16K and 32K),
* the P2 pilot amplitudes, sqrt(37) / 5 for 32K SISO and sqrt(31) / 5 for
  every other mode, and the ``GAIN.P2`` values made from them.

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
starts. The update of one class takes

* 512 clocks for the first transform pass, which reads the spectrum,
* 4 x (256 + 12) clocks for the four in-place passes with their drain,
* 48 clocks for the window readout,

about 1,630 clocks. With both classes, group separation, combining and
stepping the RTL took 3,297 clocks at four lanes (not measured again at
three, where the step has eight taps fewer), and the specification allows
3,600; the testbench holds every update to that window.
The set must be ready at the boundary strobe, 36 clocks (four samples)
before symbol m+2 starts. The shortest symbol (1K, guard 1/16, 1,088
samples) lasts 9,792 clocks, so the last pilot of symbol m must be accepted
at most 6,156 clocks after the first sample of symbol m+1 reaches the
receive port. For a symbol of L clocks the limit is L - 3,636 clocks. A set
that misses its boundary is counted in ``STATUS.MISS_COUNT`` and waits for
the next boundary, unless a ``pil_last`` starts another update first, which
discards it. A demodulator that misses this limit at every symbol therefore
gets no new set into use.

``pil_ready`` is also low from the clock after the ``pil_last`` pilot is
accepted until the update has read both spectra, about 2,160 clocks (one
class's whole transform and the other class's first pass). Your demodulator
must hold the next symbol's pilots for that long.

Floorplan and pins
------------------

The block is a 3:2 rectangle of 2,012.70 x 1,341.80 um in run 10, with the
core at least 20 um inside the die on every side. Signals use met1 to met4, and the
power grid is ``vccd1`` and ``vssd1`` on met4 stripes and met5 straps. Every
signal pin is on met2 (north and south edges, 0.14 x 0.485 um) or met3 (west
and east edges, 0.80 x 0.30 um) at the die edge. The table lists the pins
along each edge, west and east edges from south to north and north and south
edges from west to east, with the span of each port's pins in die
coordinates. It is printed by ``scripts/pin_table.py`` from the final DEF of
run 10 (``python3 scripts/pin_table.py build/echo_canceller/results/6_final.def``).
The bits of neighbouring ports are interleaved, so their spans overlap.
On the north edge the pilot link pins lie above the channel between the two
spectrum SRAMs (x = 703.57 to 737.15 um), and ``hclk`` and the AHB-Lite pins
lie only above the channel between the second spectrum SRAM and the work
column (x = 1,420.71 to 1,494.77 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Direction
     - Layer
     - From (um)
     - To (um)
   * - west
     - ``tx_q[11:0]``
     - input
     - met3
     - 444.38
     - 460.02
   * - west
     - ``tx_i[11:0]``
     - input
     - met3
     - 445.06
     - 459.34
   * - west
     - ``tx_valid``
     - input
     - met3
     - 500.14
     - 500.14
   * - west
     - ``rx_valid``
     - input
     - met3
     - 502.86
     - 502.86
   * - west
     - ``rx_q[11:0]``
     - input
     - met3
     - 548.42
     - 585.82
   * - west
     - ``rx_i[11:0]``
     - input
     - met3
     - 590.58
     - 632.74
   * - north
     - ``pil_i[11:0]``
     - input
     - met2
     - 703.57
     - 724.27
   * - north
     - ``pil_q[11:0]``
     - input
     - met2
     - 704.49
     - 710.47
   * - north
     - ``pil_symbol_start``
     - input
     - met2
     - 710.93
     - 710.93
   * - north
     - ``pil_valid``
     - input
     - met2
     - 728.41
     - 728.41
   * - north
     - ``pil_last``
     - input
     - met2
     - 728.87
     - 728.87
   * - north
     - ``pil_ready``
     - output
     - met2
     - 729.33
     - 729.33
   * - north
     - ``pil_carrier[14:0]``
     - input
     - met2
     - 729.79
     - 737.15
   * - north
     - ``pil_p2``
     - input
     - met2
     - 730.71
     - 730.71
   * - north
     - ``pil_ref``
     - input
     - met2
     - 731.17
     - 731.17
   * - north
     - ``haddr[11:0]``
     - input
     - met2
     - 1420.71
     - 1491.09
   * - north
     - ``hclk``
     - input
     - met2
     - 1425.31
     - 1425.31
   * - north
     - ``hrdata[31:0]``
     - output
     - met2
     - 1425.77
     - 1440.03
   * - north
     - ``hreadyout``
     - output
     - met2
     - 1440.49
     - 1440.49
   * - north
     - ``hresetn``
     - input
     - met2
     - 1440.95
     - 1440.95
   * - north
     - ``hresp``
     - output
     - met2
     - 1441.41
     - 1441.41
   * - north
     - ``hsize[2:0]``
     - input
     - met2
     - 1441.87
     - 1491.55
   * - north
     - ``hwdata[31:0]``
     - input
     - met2
     - 1442.33
     - 1456.59
   * - north
     - ``hwrite``
     - input
     - met2
     - 1457.05
     - 1457.05
   * - north
     - ``hsel``
     - input
     - met2
     - 1486.03
     - 1486.03
   * - north
     - ``htrans[1:0]``
     - input
     - met2
     - 1486.95
     - 1494.77
   * - north
     - ``hready``
     - input
     - met2
     - 1487.41
     - 1487.41
   * - east
     - ``res_valid``
     - output
     - met3
     - 347.14
     - 347.14
   * - east
     - ``res_q[11:0]``
     - output
     - met3
     - 347.82
     - 355.30
   * - east
     - ``res_i[11:0]``
     - output
     - met3
     - 355.98
     - 363.46
   * - south
     - ``rst_n``
     - input
     - met2
     - 1420.71
     - 1420.71
   * - south
     - ``scan_en``
     - input
     - met2
     - 1421.17
     - 1421.17
   * - south
     - ``test_mode``
     - input
     - met2
     - 1421.63
     - 1421.63
   * - south
     - ``scan_out[7:0]``
     - output
     - met2
     - 1422.09
     - 1427.15
   * - south
     - ``scan_in[7:0]``
     - input
     - met2
     - 1422.55
     - 1712.35
   * - south
     - ``clk``
     - input
     - met2
     - 1702.69
     - 1702.69

``htrans[0]`` drives nothing inside the block, because the slave decodes
``htrans[1]`` alone, so the pin placer put it at the east end of the AHB-Lite
pins. ``clk`` stands 9.9 um west of the keep-out (floorplan check, run 10),
so the PLL output reaches it by a short route.

Power and the macro clock gates
-------------------------------

Each used SRAM clock pin stands behind a clock gate of its own, enabled by
the port's chip select and opened by ``scan_en``, so the macro sees a clock
edge only in the clocks in which its port is selected, and in every clock
of the shift mode. Nothing changes at the block's ports. The power that the
sign-off command reports for the bench workload holds the limits' stated
SRAM power as a fixed term, which the static drop also uses and which no
design change moves. The rest comes from the Liberty views, and the SRAMs'
views are typical only and not characterized per state, so the saving of
the gates is an estimate (run 33):

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - SRAMs, stated
     - SRAMs, Liberty
     - Standard cells
   * - ``echo_canceller``, 82.29 MHz
     - 55.40 mW
     - 27.00 mW
     - 2.35 mW
     - 26.05 mW
   * - ``echo_canceller_bw10``, 102.857 MHz
     - 69.40 mW
     - 34.00 mW
     - 2.91 mW
     - 32.48 mW
   * - ``echo_canceller_strip``, 82.29 MHz
     - 57.11 mW
     - 27.00 mW
     - 2.35 mW
     - 27.76 mW

Release 1.6 drew 69.20, 86.64 and 69.73 mW, with the SRAMs' Liberty part at
15.50 and 19.35 mW. The specification, section Power, gives the figures by
class and unit.

The gates stand beside the macro pins, and the block's clock tree balances
each macro pin against the registers that capture its read data, or launch
its write data for the work banks' write port. In run 33 the macro pins
arrive within 0.07 ns of those registers at the fast corner on the block
and within 0.14 ns on the strip. At the slow corner the work banks' pins
arrive up to 0.21 ns after their registers on the block and 0.24 ns on the
strip, and the other pins within 0.09 ns. ``make clock-report`` gives every
pin at the slow, typical and fast corners. The macro pins are inside the
block, so your clock tree sees only the insertion delays of section Clock
insertion delay.

Supplies and IR drop
--------------------

The block has one supply, ``vccd1``, and one ground, ``vssd1``, at 1.8 V.
``vccd1`` has 47 pin shapes on met5 and ``vssd1`` has 48. They are the
straps of the block's grid, which run across the whole core from west to
east at a pitch of 27.2 um, with the straps of the two nets interleaved.
This table is printed by the same script from the same DEF (run 10):

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Shapes
     - Width (um)
     - x from (um)
     - x to (um)
     - y from (um)
     - y to (um)
   * - ``vccd1``
     - met5
     - 47
     - 1.60
     - 20.24
     - 1992.26
     - 48.16
     - 1300.96
   * - ``vssd1``
     - met5
     - 48
     - 1.60
     - 20.24
     - 1992.26
     - 34.56
     - 1314.56

The block holds its static IR drop to 3% per rail, with 5 mW for each
512x32 SRAM and 3.5 mW for each 256x32 SRAM. The drop in your grid up to the
block's pins adds to it, so the chip's budget must leave the block its 3%.

The sign-off figure, 0.035% (0.57 mV on ``vccd1`` and 0.63 mV on
``vssd1``) in run 10, takes every met5 pin shape as fed along its whole
length. That run counted 64.9 mW: the standard cells at the typical corner
with the activity of the bench's workload, and each SRAM at its Liberty
power plus its stated power (7.29 mW for each 512x32 and 6.67 mW for each
256x32, 42.5 mW in all).

If your grid meets the block only at its west and east edges, the current
of each strap flows along it from its two ends. ``scripts/ir_edge_feed.tcl``
solves that case on the final layout with the layout tool's power grid
analysis, and the same model fed along all the pin shapes for comparison.
It models exactly this:

* the routed grid of the final layout, with the met1 rails, met4 stripes,
  met5 straps and the vias between them, the sheet resistances of the
  technology LEF and the resistance per cut of the kit's Magic technology
  file at its typical corner (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and
  via4 0.38 ohm),
* every standard cell at its power at ``tt_025C_1v80`` and 1.8 V, in the
  functional mode with the typical extraction of run 10 and the default
  activity of 0.1 toggles a clock at every input, propagated through the
  logic, which gives about 237 mW (the 264 mW of the table less the SRAMs),
* each 512x32 SRAM at 5 mW and each 256x32 SRAM at 3.5 mW, drawn at its own
  supply pins, 27 mW in all,
* for the edge feed, an ideal 1.8 V (or 0 V) source at each end of each
  met5 pin shape (94 on ``vccd1`` and 96 on ``vssd1``), 1.6 um wide, at
  x = 21.04 um and 1,991.46 um, which is where the pin shapes end about
  20 um inside the die edges, with no resistance of your grid behind them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power modelled
     - Fed along all met5 pin shapes
     - Fed at the pin shapes' west and east ends
   * - ``vccd1``
     - 264 mW
     - 2.40 mV (0.133%)
     - 29.22 mV (1.623%)
   * - ``vssd1``
     - 264 mW
     - 2.50 mV (0.139%)
     - 30.64 mV (1.702%)

These figures are from the final layout of run 10. The worst drop of the
edge feed lies in the central band just north of the history SRAMs, at about
1,015 x 480 um, near the middle of the straps. The default activity gives
four times the power of the workload, so the figures are an upper bound.
The drop scales with the current, so at the workload's 64.9 mW the edge feed
would give about a quarter of it, near 0.42% (an estimate, since the share
of the SRAMs differs). Fed at both ends of every strap, the block keeps
within its 3% with room for your grid's own drop up to the edges. Feed both ends: a strap
fed from one end only carries all of its current past the middle.

``make ir-edge-feed`` runs the script on the final layout with the
sign-off command's typical parasitics and ``clk`` at the layout's own
period. On release 1.7's layout (run 33, ``clk`` at 9.722 ns, 367 mW
modelled) the edge feed gives 42.17 mV (2.343%) on ``vccd1`` and
44.02 mV (2.446%) on ``vssd1``, at about 1,040 x 732 um in the central
band, and the feed along the pin shapes 2.40 and 2.50 mV. The figures of
run 10 above were at 12.152 ns, where release 1.5's layout gave 33.79 and
35.16 mV.

PLL keep-out
------------

A 300 x 300 um square at the southeast corner of the die is reserved for the
chip's sampling PLL, from x = 1,712.70 um to the east edge and from the
south edge to y = 300 um in run 10. The block places no cells, macros or
rows in it, and routing obstructions on met1 to met3 keep its wires out on
those layers. The PLL may therefore use met1 to met3 inside the square, and you
may route to it there.

Only the block's own grid crosses the square. ``scripts/keepout_wires.py``
reads the final DEF and counts every wire that enters it. In run 10 no
signal wire enters it on any layer, and the grid crosses it with 21 met4
stripes (10 of ``vccd1``, 11 of ``vssd1``) and 20 met5 straps (10 of each),
all 1.6 um wide. The PLL must tolerate these supply wires above it. met4 is
not obstructed over the square, so the router could take a signal across it
there in a later layout. Run the script on every final layout to see that
none does.

Clock insertion delay
---------------------

The block's clock trees are built inside it from the ``clk`` and ``hclk``
pins. Your clock tree must balance its sinks against the block's registers,
not against its clock pins, so treat each clock pin as a sink with the
insertion delay below. The figure is the mean arrival at the block's
registers, midway between the early and the late arrival, from the pin's
edge, with parasitics extracted at each corner's RC rules. It is the sign-off
command's figure of run 33 (release 1.7), and the port budgets count from
it. The trees do not depend on the speed grade, so the figures hold at both
clock periods. Delay cells at the root of the ``hclk`` tree bring its mean
arrival close to that of ``clk``, because the shift mode clocks both in
phase.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk`` (7,173 registers, 75 spare flops among them)
     - 3.896 ns
     - 2.159 ns
     - 1.430 ns
   * - ``hclk`` (248 registers)
     - 3.839 ns
     - 2.182 ns
     - 1.447 ns

Release 1.6 rebuilt release 1.5's layout, whose figures (run 26) were
3.910, 2.164 and 1.432 ns for ``clk`` and 3.912, 2.167 and 1.430 ns for
``hclk``. Release 1.7's clock skew is 0.298 ns by the sign-off command,
against 0.394 ns.

``make clock-report REPORT_STAGE=6_final`` gives the spread of the late
arrival around that mean. On run 26's layout, with the maximum RC rules at
both corners, ``clk`` arrives at its registers from 3.908 to 4.289 ns at the
slow corner (skew 0.381 ns) and from 1.519 to 1.730 ns at the fast corner
(skew 0.211 ns), and ``hclk`` from 3.999 to 4.122 ns (0.123 ns) and from
1.529 to 1.576 ns (0.047 ns). On release 1.7's layout (run 33), ``clk``
arrives from 3.927 to 4.225 ns at the slow corner (skew 0.298 ns) and from
1.515 to 1.706 ns at the fast corner (0.191 ns), and ``hclk`` from 3.968 to
4.088 ns and from 1.574 to 1.632 ns. The registers on ``clk`` port paths lie within
0.166 ns of the mean at the slow corner. The pilot link's port registers
stand at the foot of the channel between the spectrum SRAMs, 450 to 600 um
of wire from their pins, wherever the placer puts them.

Release 1.4's figures (run 23) were 4.035, 2.228 and 1.474 ns for ``clk``
and 3.795, 2.165 and 1.445 ns for ``hclk``. Its ``clk`` tree was 0.36 ns
longer than release 1.3's at the slow corner, because the tree builder
balances the band to its latest gated branch, the transform's datapath gate
with 789 registers, whose gated tree had grown by 0.2 ns, and its ``hclk``
arrived 0.24 ns before ``clk``, because its one root net ran along the die's
north edge and down the pilot channel over little else and came out faster
than estimated. Release 1.5's trees are 0.13 ns shorter and arrive together
(0.002 ns apart). Balance your ``hclk`` tree to the block's own ``hclk``
figure, not to that of ``clk``. Release 1.3's figures (run 19) were 3.679,
2.039 and 1.351 ns for ``clk`` and 3.628, 2.014 and 1.336 ns for ``hclk``,
and release 1.1's (run 15) 3.606, 1.995 and 1.322 ns and 3.558, 1.972 and
1.303 ns.

The insertion grows 2.7 times from ff to ss. Balance your tree at ss, where
the setup budgets are tight. A tree of the same kit's buffers scales in about
the same ratio. Whatever difference remains at ff falls on the ports' hold
side, where an input may change at the mean arrival but not before it.

Port timing
-----------

The block is timed at ss, 1.60 V and 100 C with on-chip variation, and for
hold also at ff. The external delays below are the share of the clock period
that your logic outside the block may take. They count from the mean
arrival of the clock at the block's registers (section Clock insertion
delay). An input delay is the time from that edge to the input at the pin.
An output delay is the time that your logic needs from the pin to its own
register. The minimum external delay is 0 at every port, so an input may
change at the clock edge but not before it.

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
   * - ``test_mode``, ``scan_en``, ``scan_in[7:1]``, ``scan_out``
     - ``clk``
     - 4.9 ns
     - 4.9 ns
   * - ``scan_in[0]``, whose chain starts on the ``hclk`` flops
     - ``hclk``
     - 4.9 ns
     -
   * - every port in scan shift
     - ``clk``, ``hclk``
     - 20 ns
     - 20 ns

The budgets are the same in nanoseconds at both speed grades, so at
9.722 ns your side keeps the same share and the block's side has 2.43 ns
less. ``rst_n`` has no clocked budget. Its path from the pin to the reset
synchronizers is bounded to one core period of the faster grade, 9.722 ns,
at both grades, and it has no hold check. The crossings between ``clk`` and
``hclk`` are bounded the same way. ``hresetn`` reaches the ``clk`` side only through a reset
synchronizer, and that path is bounded to 20 ns from the pin.

Every input is assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and every
output to see 20 fF. The clock uncertainty is 0.35 ns on ``clk`` and 0.6 ns
on ``hclk`` for setup and 50 ps for hold. The pilot link gets the largest
share of the core period because the demodulator sits across the die.

Scan
----

Every flop of the block is in one of eight scan chains, from ``scan_in[7:0]``
to ``scan_out[7:0]``. The chains are stitched in the layout, and
``scan_out`` is tied low in the RTL, so only the netlist of the layout shifts.
In run 26 (release 1.5) the chains hold 927 to 929 flops (0.2% apart,
7,421 in all). Chain 0 begins with the 248 ``hclk`` flops and then passes
to ``clk`` flops through one lockup latch (``scan_lockup_0``, a ``dlxtn``
that is open while ``hclk`` is low). Its input is therefore sampled on
``hclk``, and its functional-mode budget counts from ``hclk`` (section Port
timing), while the other chains and every chain's output are on ``clk``.

To shift, you set ``test_mode`` and ``scan_en`` to 1, hold ``rst_n`` and
``hresetn`` high and drive ``clk`` and ``hclk`` in phase at up to 20 MHz.
``scan_en`` forces every clock gate on, and ``test_mode`` bypasses both
reset synchronizers. In functional mode both pins must be held at 0. The
shift mode is the only test mode that the constraints time. A capture cycle
(``test_mode`` at 1, ``scan_en`` at 0) is not constrained, and in it the paths
between ``clk`` and ``hclk``, which the functional mode treats as
asynchronous, have no hold check.

SRAM timing
-----------

The SRAMs have a typical view only, which every corner uses, so every path
through an SRAM is an estimate. The block was timed with the SRAMs derated to
the corners, in both modes:

.. list-table::
   :header-rows: 1

   * - Factor
     - Value
     - Reason
   * - Clock-to-output, late
     - 2.2
     - The cells are 1.82 times slower at ``ss_100C_1v60`` than at
       ``tt_025C_1v80``, and IHP's SRAMs slow down 1.17 to 1.20 times more
       than IHP's cells.
   * - Clock-to-output, early
     - 0.55
     - The cells take 0.64 of their typical delay at ``ff_n40C_1v95``, and
       IHP's SRAMs speed up 0.87 to 0.89 times further.
   * - Setup time, late
     - 2.2
     - The cells' setup times grow 2.10 times at the slow corner.
   * - Hold time, early
     - 0.55
     - The macros' hold time is negative, so a smaller factor is the harder
       check, and the cells' hold times shrink to 0.57 to 0.65 at the fast
       corner.

The specification derives the factors in its section Timing. The critical
paths are the reads, which have half a period, 6.076 ns, from the falling
edge at the SRAM clock pin to the capture register. With the factors above
the worst read path has +4.318 ns of slack at the slow corner, and the
paths into the macros' input pins have +8.125 ns or more. At the fast corner
the worst hold on an input pin is +0.116 ns, and the reads hold by more than
6 ns (run 13, ``make sram-timing`` with the sign-off command's parasitics).
The reads reach zero slack only at a late factor of 12.9, so they hold
unless the SRAMs slow down about six times more than the cells do. On
release 1.4's layout (run 23, whose ``make release-reports`` runs
``make sram-timing`` on the run's parasitics) the worst read has +4.350 ns
(``u_work1`` port 1) and reaches zero at a factor of 13.2, the input pins
have +8.177 ns or more, and at the fast corner the worst hold on an input
pin is +0.125 ns, with the reads holding by more than 6 ns. No early
factor from 0 up breaks a hold check. On release 1.5's layout (run 26's
parasitics, ``make sram-timing``, which times both clock periods) the read
has half of either period: at 12.152 ns the worst read has +4.472 ns
(``u_history.u_sram1``) and reaches zero at a factor of 13.3, and at
9.722 ns it has +3.257 ns and reaches zero at 10.3, still about five times
the slow-corner factor. The input pins have +8.263 ns or more at 12.152 ns
and +5.833 ns or more at 9.722 ns. Hold does not depend on the period: the
worst input pin holds by +0.126 ns at the fast corner and the reads by more
than 4.9 ns at 9.722 ns, down to an early factor of 0. The macros' older TT 100 C view, which
would give 5.9 ns and break the reads, is judged in the specification not to
be a characterization. If the kit later brings corner views of the macros,
time the block again with them in place of the derates.

With the macro clock gates of release 1.7 (run 33's parasitics), the worst
read has +4.432 ns at 12.152 ns and +3.217 ns at 9.722 ns (``u_work0``
port 1), reaching zero at factors of 14.8 and 11.3, the input pins have
+8.396 ns or more at 12.152 ns and +5.966 ns or more at 9.722 ns, and the
worst input pin holds by +0.098 ns at the fast corner (``u_history.u_sram0``
``din0[8]``), against release 1.6's +3.257 ns and +0.126 ns. Every path
still holds down to an early factor of 0.

Release 1.10
------------

Release 1.10 mends two faults of the RTL (the specification, sections
Pairing of samples and Clocks and resets), so each layout is new from its
synthesis on, while its die, pins, macro places and supply straps are
release 1.9's. Software sees two changes: a history word above the newest
transmitted sample reads as zero at every count, and ``COMMIT.BUSY`` stays 1
through an ``rst_n`` that asserts right after a commit. ``BUSY`` now falls
three or four ``hclk`` cycles after the set arrives, one cycle later than in
release 1.9, and a tap or ``STATUS`` read ends one ``hclk`` cycle later, since
its acknowledge passes the same three-stage synchronizer. The
figures below are the sign-off command's and the project's checks' in run
43, with the sign-off parasitics of each corner.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Skew at ss
   * - block (both grades)
     - ``clk``
     - 4.315 ns
     - 2.390 ns
     - 1.583 ns
     - 0.435 ns
   * -
     - ``hclk``
     - 4.216 ns
     - 2.375 ns
     - 1.577 ns
     -
   * - strip
     - ``clk``
     - 4.389 ns
     - 2.427 ns
     - 1.594 ns
     - 0.395 ns
   * -
     - ``hclk``
     - 4.311 ns
     - 2.429 ns
     - 1.607 ns
     -
   * - derivative
     - ``clk``
     - 4.447 ns
     - 2.457 ns
     - 1.624 ns
     - 0.357 ns
   * -
     - ``hclk``
     - 4.292 ns
     - 2.461 ns
     - 1.644 ns
     -

Against release 1.9, ``clk`` arrives 0.352 ns later on the block, 0.069 ns
later on the strip and 0.533 ns later on the derivative. On the block the tree
builder built the band's tree 0.37 ns later at the tree stage, with its
registers spread over 0.276 ns against 0.164 ns, the latest of them in the
transform at the band's east end.

SRAM clock pins
~~~~~~~~~~~~~~~

The table gives each layout's latest pin against the mean of the registers
that it is judged against (``make macro-clock-arrival``), and the layout's
own bound at ff.

.. list-table::
   :header-rows: 1

   * - Layout
     - ss (bound 3.25 ns)
     - tt
     - ff
     - ff bound, writing and read-only ports
   * - block
     - -0.127 ns (spectrum 1)
     - -0.075 ns
     - -0.060 ns (spectrum 1)
     - 0.015 and 0.273 ns
   * - strip
     - +0.028 ns (work 0 ``clk1``)
     - -0.010 ns
     - -0.039 ns (work 0 ``clk0``)
     - 0.025 and 0.154 ns
   * - derivative
     - +0.046 ns (spectrum 1)
     - +0.042 ns
     - +0.019 ns (work 0 ``clk0``)
     - 0.066 and 0.155 ns

The strip's work 0 read port ends 0.028 ns after its capture registers at
ss, which costs its reads that much of their half period. The derivative's
pins end up to 0.046 ns after their registers at ss and 0.019 ns at ff,
within their bounds, which takes that much from their inputs' hold.

SRAM timing
~~~~~~~~~~~

``make sram-timing`` with the sign-off parasitics, with the factors of
section SRAM timing:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst read at ss
     - Worst input setup at ss
     - Worst input hold at ff
   * - block, 12.152 ns
     - +4.319 ns (history 0)
     - +7.446 ns
     - +0.125 ns (spectrum 1 ``din0[24]``)
   * - block, 9.722 ns
     - +3.104 ns (history 0)
     - +5.016 ns
     - +0.125 ns
   * - strip
     - +4.534 ns (spectrum 0)
     - +8.053 ns
     - +0.129 ns (spectrum 1 ``din0[19]``)
   * - derivative
     - +4.368 ns (spectrum 1)
     - +8.010 ns
     - +0.097 ns (work 0 ``din0[31]``)

Every path holds down to an early factor of 0.

Release 1.9
-----------

Release 1.9 changes only how the clock tree stage balances the SRAM clock
pins (the floorplan guide, section Clock tree), so each layout's clock
tree, hold buffers and routes are new, while its die, pins, macro places
and supply straps are release 1.8's. The figures below are the sign-off
command's and the project's checks' in run 41, with the sign-off
parasitics of each corner.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The figure is the mean arrival at the block's registers from the pin's
edge, as in section Clock insertion delay.

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Skew at ss
   * - block (both grades)
     - ``clk``
     - 3.963 ns
     - 2.199 ns
     - 1.455 ns
     - 0.307 ns
   * -
     - ``hclk``
     - 3.806 ns
     - 2.161 ns
     - 1.436 ns
     -
   * - strip
     - ``clk``
     - 4.320 ns
     - 2.391 ns
     - 1.569 ns
     - 0.308 ns
   * -
     - ``hclk``
     - 4.026 ns
     - 2.278 ns
     - 1.519 ns
     -
   * - derivative
     - ``clk``
     - 3.914 ns
     - 2.167 ns
     - 1.440 ns
     - 0.268 ns
   * -
     - ``hclk``
     - 3.867 ns
     - 2.181 ns
     - 1.454 ns
     -

Against release 1.8, ``clk`` arrives 0.067 ns later on the block, 0.020 ns
later on the strip and 0.371 ns earlier on the derivative, whose tree
builder no longer builds a tree later than it could to spare hold cells.
The skew was 0.298, 0.329 and 0.419 ns.

SRAM clock pins
~~~~~~~~~~~~~~~

Each used SRAM clock pin ends before the mean of the registers that it is
judged against at every corner (``make macro-clock-arrival``): for a port
that writes, the registers that launch its data, mask, address and chip
select; for a read-only port, those that capture its read data. The table
gives the latest pin of each layout and corner. At ff the bound is the
layout's own: the worst input hold of its ports of that kind, with that
port's lateness added back, less +0.05 ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - ss (bound 3.25 ns)
     - tt
     - ff
     - ff bound, writing and read-only ports
   * - block
     - -0.134 ns (history 0)
     - -0.062 ns
     - -0.046 ns (history 0)
     - 0.031 and 0.259 ns
   * - strip
     - -0.058 ns (work 0 ``clk1``)
     - -0.030 ns
     - -0.051 ns (work 1 ``clk0``)
     - 0.012 and 0.244 ns
   * - derivative
     - -0.156 ns (history 0)
     - -0.091 ns
     - -0.061 ns (history 0)
     - 0.008 and 0.156 ns

The early pins give the macro inputs more hold and cost the reads a little
of their half period.

SRAM timing
~~~~~~~~~~~

``make sram-timing`` with the sign-off parasitics, with the factors of
section SRAM timing:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst read at ss
     - Worst input setup at ss
     - Worst input hold at ff
   * - block, 12.152 ns
     - +4.462 ns (history 1)
     - +8.123 ns
     - +0.127 ns (history 0 ``din0[8]``)
   * - block, 9.722 ns
     - +3.247 ns (history 1)
     - +5.693 ns
     - +0.127 ns
   * - strip
     - +4.805 ns (work 0 port 1)
     - +7.504 ns
     - +0.162 ns (history 0 ``din0[23]``)
   * - derivative
     - +4.661 ns (history 0)
     - +7.749 ns
     - +0.149 ns (work 0 ``din0[18]``)

Every path holds down to an early factor of 0.

Strip derivative
----------------

The strip derivative (level ``echo_canceller_strip``, release 1.6) is the
same design laid out for the compact repeater's slot along the south edge of
that chip's die, with its PLL at the slot's northeast corner. Its ports,
registers, budgets, clocks and function are the block's, so every section
above holds for it except where this one gives its own figures. It signs
off with ``clk`` at 12.152 ns only. Its database and views are built in
``build/echo_canceller_strip`` by ``make VARIANT=strip``, and the figures
below are from run 30 (``make signoff`` on a clean checkout of
``50ae002``).

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The die is 2,322.0 x 1,161.0 um (2:1), with the core at least 20 um inside
it. Signals use met1 to met4, and the pins lie on met2 (north and south
edges) and met3 (east edge) at the die edge, with the block's pin shapes.
The west edge has no pins. The sample and residual ports enter at the west
end of the south edge, above the rows west of the history SRAMs, the pilot
link above the channel between the spectrum SRAMs (x = 704.72 to
744.28 um), ``hclk`` and the AHB-Lite ports above the channel between
spectrum 1 and work 0 (x = 1,427.38 to 1,502.36 um), and the core clock,
reset, test and scan ports on the east edge just south of the keep-out,
``clk`` 9.8 um below it at y = 851.02 um. The table is printed by
``scripts/pin_table.py`` from the final DEF of run 30; west and east edges
run from south to north and north and south edges from west to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Direction
     - Layer
     - From (um)
     - To (um)
   * - north
     - ``pil_ref``
     - input
     - met2
     - 704.95
     - 704.95
   * - north
     - ``pil_symbol_start``
     - input
     - met2
     - 705.41
     - 705.41
   * - north
     - ``pil_carrier[14:0]``
     - input
     - met2
     - 711.85
     - 729.79
   * - north
     - ``pil_valid``
     - input
     - met2
     - 720.13
     - 720.13
   * - north
     - ``pil_q[11:0]``
     - input
     - met2
     - 726.57
     - 744.05
   * - north
     - ``pil_ready``
     - output
     - met2
     - 732.55
     - 732.55
   * - north
     - ``pil_i[11:0]``
     - input
     - met2
     - 733.01
     - 739.91
   * - north
     - ``pil_p2``
     - input
     - met2
     - 733.93
     - 733.93
   * - north
     - ``pil_last``
     - input
     - met2
     - 734.39
     - 734.39
   * - north
     - ``haddr[11:0]``
     - input
     - met2
     - 1427.61
     - 1497.99
   * - north
     - ``hclk``
     - input
     - met2
     - 1432.21
     - 1432.21
   * - north
     - ``hrdata[31:0]``
     - output
     - met2
     - 1432.67
     - 1446.93
   * - north
     - ``hreadyout``
     - output
     - met2
     - 1447.39
     - 1447.39
   * - north
     - ``hresetn``
     - input
     - met2
     - 1447.85
     - 1447.85
   * - north
     - ``hresp``
     - output
     - met2
     - 1448.31
     - 1448.31
   * - north
     - ``hsize[2:0]``
     - input
     - met2
     - 1448.77
     - 1498.45
   * - north
     - ``hwdata[31:0]``
     - input
     - met2
     - 1449.23
     - 1463.49
   * - north
     - ``hwrite``
     - input
     - met2
     - 1463.95
     - 1463.95
   * - north
     - ``hsel``
     - input
     - met2
     - 1492.93
     - 1492.93
   * - north
     - ``hready``
     - input
     - met2
     - 1493.39
     - 1493.39
   * - north
     - ``htrans[1:0]``
     - input
     - met2
     - 1494.31
     - 1501.67
   * - east
     - ``rst_n``
     - input
     - met3
     - 711.62
     - 711.62
   * - east
     - ``scan_en``
     - input
     - met3
     - 712.30
     - 712.30
   * - east
     - ``test_mode``
     - input
     - met3
     - 712.98
     - 712.98
   * - east
     - ``scan_out[7:0]``
     - output
     - met3
     - 713.66
     - 719.78
   * - east
     - ``scan_in[7:0]``
     - input
     - met3
     - 831.98
     - 840.82
   * - east
     - ``clk``
     - input
     - met3
     - 851.02
     - 851.02
   * - south
     - ``rx_q[11:0]``
     - input
     - met2
     - 93.15
     - 117.99
   * - south
     - ``rx_i[11:0]``
     - input
     - met2
     - 115.69
     - 163.07
   * - south
     - ``res_q[11:0]``
     - output
     - met2
     - 133.17
     - 157.55
   * - south
     - ``res_i[11:0]``
     - output
     - met2
     - 162.15
     - 196.19
   * - south
     - ``res_valid``
     - output
     - met2
     - 343.39
     - 343.39
   * - south
     - ``tx_i[11:0]``
     - input
     - met2
     - 354.43
     - 365.93
   * - south
     - ``tx_q[11:0]``
     - input
     - met2
     - 354.89
     - 361.33
   * - south
     - ``tx_valid``
     - input
     - met2
     - 356.27
     - 356.27
   * - south
     - ``rx_valid``
     - input
     - met2
     - 366.39
     - 366.39

The supplies are the block's grid, with straps that run across the whole
core from west to east at a pitch of 27.2 um:

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Shapes
     - Width (um)
     - x from (um)
     - x to (um)
     - y from (um)
     - y to (um)
   * - ``vccd1``
     - met5
     - 41
     - 1.60
     - 20.24
     - 2301.84
     - 48.16
     - 1137.76
   * - ``vssd1``
     - met5
     - 41
     - 1.60
     - 20.24
     - 2301.84
     - 34.56
     - 1124.16

PLL keep-out
~~~~~~~~~~~~

The keep-out is the 300 x 300 um square at the northeast corner, from
x = 2,022.00 um to the east edge and from y = 861.00 um to the north edge,
with the block's rules: no cells, macros or rows, and routing obstructions
on met1 to met3. ``scripts/keepout_wires.py --corner northeast`` on run 30's
final DEF finds no signal wire in it and 21 met4 stripes and 21 met5 straps
of the grid across it (11 and 10 of each net), all 1.6 um wide.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the east end, and its farthest registers stand about
2,300 um west of the pin, so the strip's trees are longer than the
block's. Balance your tree against these figures, not the block's. They
are the sign-off command's mean arrivals at the registers in run 33
(release 1.7):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk`` (7,266 registers, 168 spare flops among them)
     - 4.300 ns
     - 2.380 ns
     - 1.561 ns
   * - ``hclk`` (248 registers)
     - 4.034 ns
     - 2.286 ns
     - 1.524 ns

The clock skew is 0.329 ns by the sign-off command, and ``make
clock-report`` gives ``clk`` arriving from 4.307 to 4.634 ns at the slow
corner with the maximum RC rules (skew 0.327 ns). The worst clock-pin slew
is 120.1 ps at the typical corner and 196.4 ps at the slow corner. The
strip's ``hclk`` arrives 0.266 ns before its ``clk`` at the slow corner,
where release 1.6's arrived 0.071 ns before, so balance your ``hclk`` tree
to the strip's own ``hclk`` figure. The ``clk`` port registers lie within
0.125 ns of the mean at the slow corner. Release 1.6's figures (run 30) were
4.288, 2.372 and 1.559 ns for ``clk`` and 4.217, 2.376 and 1.572 ns for
``hclk``, with a skew of 0.458 ns.

Port timing
~~~~~~~~~~~

The budgets of section Port timing hold unchanged. On the views of run 30
(``scripts/port_timing.py``), the worst figures by interface are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Figure, corner
     - Block, release 1.5
     - Strip
   * - received samples
     - input setup, slow
     -
     - -2.094 ns (``rx_q[8]``)
   * - transmitted samples
     - input setup, slow
     -
     - -2.009 ns (``tx_valid``)
   * - residual
     - clock to output, late, slow
     - 7.247 ns
     - 5.597 ns (``res_q[0]``)
   * - pilot link
     - input setup, slow
     - -1.523 ns
     - -1.704 ns (``pil_carrier[0]``)
   * - pilot link
     - clock to output, late, slow
     - 5.792 ns
     - 5.896 ns (``pil_ready``)
   * - AHB-Lite
     - clock to output, late, slow
     - 9.697 ns
     - 10.086 ns (``hrdata[10]``)
   * - AHB-Lite and ``hresetn``
     - input setup, slow
     - 0.851 ns
     - 1.339 ns (``hresetn``)
   * - received and transmitted samples
     - input hold, fast
     - 1.131 and 1.150 ns
     - 1.176 and 1.280 ns

The residual leaves 1.65 ns earlier than the block's, since its output
registers stand beside their pins in the strip. Every port meets its budget
at the slow corner, and the worst input hold at the fast corner is
+0.089 ns (``pil_carrier[6]``).

Power, IR drop and SRAM timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip draws 57.11 mW on the bench workload at 82.29 MHz in release 1.7
(run 33; release 1.6: 69.73 mW), of which the SRAMs draw 29.35 mW (2.35 mW
by their Liberty views and the limits' stated 27.00 mW) and the clock
network 7.78 mW. The static drop is 0.025% of the supply.

``make VARIANT=strip ir-edge-feed`` solves the edge-fed case of section
Supplies and IR drop on the strip's final layout, with ``clk`` at 12.152 ns
(304 mW modelled) and a source at both ends of each of the 41 met5 pin
shapes of each net, at x = 21.04 um and 2,301.04 um. It gives 33.41 mV
(1.856%) on ``vccd1`` and 34.55 mV (1.919%) on ``vssd1``, at about
1,260 x 510 um in the band between the macro rows, and the feed along the
pin shapes 2.40 and 2.50 mV (run 33). That is about the block's drop at the
same clock, not the 1.34 times that the floorplan guide estimated from the
straps' length and number. Feed both ends of every strap.

``make sram-timing`` with run 33's parasitics gives the worst read
+4.463 ns, reaching zero at a factor of 13.4 (``u_spectrum.u_sram0``), and
the input pins +7.821 ns or more at the slow corner, and the worst input
pin holds by +0.111 ns at the fast corner. The constraints' factor of 2.2
helps none of the 434 paths against a factor of 1. Release 1.6's figures
(run 30) were +4.444 ns and +7.973 ns.

Views
~~~~~

``make VARIANT=strip views`` writes the strip's views with the block's
file names into ``build/echo_canceller_strip/views``, with one functional
constraints view and one set of timing models, ``echo_canceller_strip_func.sdc``
and ``echo_canceller_strip_slow.lib``, ``_typical.lib`` and ``_fast.lib``,
each written in a session of its own corner, and the final DEF.
``make VARIANT=strip check-views`` passed 58 of 58 comparisons in run 30,
and 59 of 59 with the DEF view in run 31.

Timed at the faster grade's 9.722 ns for information (``make VARIANT=strip
grade-timing`` on run 30's parasitics), the strip misses by 1.733 ns at the
slow corner on 1,032 endpoints, in the update, transform, lanes and pilot
input classes, because it is synthesized at 12.152 ns. A strip for 10 MHz
channels would take the block's release 1.5 flow (synthesis at 9.722 ns) in
this outline.

Short-history derivative
------------------------

The short-history derivative (level ``echo_canceller_h512``, release 1.8)
is the block's design with a transmit history of 512 samples and one
history SRAM, for the cost-down repeater, whose loop delay is at most about
55 us. Its ports, registers, budgets, clocks, modes and function are the
block's, and every section above holds for it except where this one gives
its own figures. ``INFO`` reads 0xEC14_0318, and ``LOOP_DELAY`` takes 4 to
508 samples (0.44 to 55.56 us at 9.142857 MS/s); a larger value is used as
508. It signs off with ``clk`` at 12.152 ns only. Its database and views
are built in ``build/echo_canceller_h512`` by ``make VARIANT=h512``, and
the figures below are from run 36 unless marked.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The die is 1,913.55 x 1,275.70 um (3:2), with the core at least 20 um
inside it, the keep-out in the southeast corner, signals on met1 to met4
and the grid on met4 and met5, as on the block. The pins lie on met3 (west
and east edges) and met2 (north and south edges) at the die edge, with the
block's pin shapes.

.. list-table:: SRAMs of the derivative (lower-left corner)
   :header-rows: 1

   * - SRAM
     - Instance
     - Place (um)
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

The sample ports enter on the west edge between history 0 and work 0, the
residual leaves on the east edge between the keep-out and spectrum 0, the
pilot link and the AHB-Lite ports enter on the north edge in the gap
between work 1 and spectrum 0, and ``clk`` enters on the south edge at
x = 1,603.33 um, 10 um west of the keep-out, with the reset, test and scan
ports west of it. The table is printed by ``scripts/pin_table.py`` from the
final DEF; west and east edges run from south to north and north and south
edges from west to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Direction
     - Layer
     - From (um)
     - To (um)
   * - west
     - ``tx_i[11:0]``
     - input
     - met3
     - 448.46
     - 467.50
   * - west
     - ``tx_q[11:0]``
     - input
     - met3
     - 449.14
     - 469.54
   * - west
     - ``rx_i[11:0]``
     - input
     - met3
     - 455.94
     - 499.46
   * - west
     - ``tx_valid``
     - input
     - met3
     - 483.14
     - 483.14
   * - west
     - ``rx_q[11:0]``
     - input
     - met3
     - 512.38
     - 541.62
   * - west
     - ``rx_valid``
     - input
     - met3
     - 700.74
     - 700.74
   * - north
     - ``pil_symbol_start``
     - input
     - met2
     - 1118.03
     - 1118.03
   * - north
     - ``pil_valid``
     - input
     - met2
     - 1131.37
     - 1131.37
   * - north
     - ``pil_ref``
     - input
     - met2
     - 1131.83
     - 1131.83
   * - north
     - ``pil_ready``
     - output
     - met2
     - 1132.29
     - 1132.29
   * - north
     - ``pil_q[11:0]``
     - input
     - met2
     - 1132.75
     - 1137.81
   * - north
     - ``pil_p2``
     - input
     - met2
     - 1138.27
     - 1138.27
   * - north
     - ``pil_last``
     - input
     - met2
     - 1138.73
     - 1138.73
   * - north
     - ``pil_i[11:0]``
     - input
     - met2
     - 1139.19
     - 1144.25
   * - north
     - ``pil_carrier[14:0]``
     - input
     - met2
     - 1144.71
     - 1151.15
   * - north
     - ``haddr[11:0]``
     - input
     - met2
     - 1156.67
     - 1170.93
   * - north
     - ``htrans[1:0]``
     - input
     - met2
     - 1157.13
     - 1163.11
   * - north
     - ``hsize[2:0]``
     - input
     - met2
     - 1157.59
     - 1160.35
   * - north
     - ``hresetn``
     - input
     - met2
     - 1158.51
     - 1158.51
   * - north
     - ``hsel``
     - input
     - met2
     - 1161.73
     - 1161.73
   * - north
     - ``hready``
     - input
     - met2
     - 1162.65
     - 1162.65
   * - north
     - ``hwrite``
     - input
     - met2
     - 1164.49
     - 1164.49
   * - north
     - ``hreadyout``
     - output
     - met2
     - 1168.63
     - 1168.63
   * - north
     - ``hresp``
     - output
     - met2
     - 1171.85
     - 1171.85
   * - north
     - ``hwdata[31:0]``
     - input
     - met2
     - 1175.99
     - 1193.47
   * - north
     - ``hclk``
     - input
     - met2
     - 1176.91
     - 1176.91
   * - north
     - ``hrdata[31:0]``
     - output
     - met2
     - 1188.87
     - 1206.35
   * - east
     - ``res_i[11:0]``
     - output
     - met3
     - 452.54
     - 487.90
   * - east
     - ``res_q[11:0]``
     - output
     - met3
     - 494.02
     - 523.94
   * - east
     - ``res_valid``
     - output
     - met3
     - 538.22
     - 538.22
   * - south
     - ``rst_n``
     - input
     - met2
     - 1427.61
     - 1427.61
   * - south
     - ``test_mode``
     - input
     - met2
     - 1428.07
     - 1428.07
   * - south
     - ``scan_en``
     - input
     - met2
     - 1428.53
     - 1428.53
   * - south
     - ``scan_in[7:0]``
     - input
     - met2
     - 1428.99
     - 1593.21
   * - south
     - ``scan_out[7:0]``
     - output
     - met2
     - 1489.71
     - 1498.91
   * - south
     - ``clk``
     - input
     - met2
     - 1603.33
     - 1603.33

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Shapes
     - Width (um)
     - x from (um)
     - x to (um)
     - y from (um)
     - y to (um)
   * - ``vccd1``
     - met5
     - 45
     - 1.60
     - 20.24
     - 1893.70
     - 48.16
     - 1246.56
   * - ``vssd1``
     - met5
     - 45
     - 1.60
     - 20.24
     - 1893.36
     - 34.56
     - 1232.96

PLL keep-out
~~~~~~~~~~~~

The keep-out is the 300 x 300 um square from x = 1,613.55 um to the east
edge and from the south edge to y = 300.00 um, with no cells, macros or
rows and routing obstructions on met1 to met3. ``scripts/keepout_wires.py``
on the final DEF finds the grid's 21 met4 stripes and 20 met5 straps across
it and, unlike the block, seven signal nets routed across it on met4, which
the keep-out's rule allows. If your PLL needs met4 clear as well, ask for a
met4 obstruction there, which moves those nets round the square.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Balance your tree against the derivative's own figures, the sign-off
command's mean arrivals at the registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - 4.285 ns
     - 2.372 ns
     - 1.575 ns
   * - ``hclk``
     - 4.169 ns
     - 2.338 ns
     - 1.555 ns

The clock skew is 0.419 ns by the sign-off command, and ``make
clock-report`` gives ``clk`` arriving from 4.238 to 4.664 ns at the slow
corner with the maximum RC rules (7,211 registers, skew 0.426 ns). The
worst clock-pin slew is 104.4 ps at the typical corner and 168.9 ps at the
slow corner. ``hclk`` arrives 0.116 ns before ``clk`` at the slow corner.
Every used SRAM clock pin ends within 0.095 ns of its port's registers at
the slow corner and 0.022 ns at the fast corner (``make
macro-clock-arrival``).

Power, IR drop and SRAM timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative draws 51.03 mW on the bench workload at 82.29 MHz, against
the level's goal of 52.8 mW and the plan's estimate of 50.4 mW. The five
SRAMs take the limits' stated 22.00 mW and 2.33 mW by their Liberty views
(2.25 mW at their clock pins, the history's one pin 0.52 mW of it), and
the standard cells 26.70 mW: registers 8.15, logic 11.08 and the clock
network 7.47 mW. The block's standard cells draw 26.05 mW, so the new
layout costs 0.65 mW there. All of it rests on the SRAMs' typical-only
views and is an estimate. The static drop is 0.026% of the supply with the
supplies fed along their met5 pin shapes.

``make VARIANT=h512 ir-edge-feed`` solves the edge-fed case of section
Supplies and IR drop on the final layout, with ``clk`` at 12.152 ns
(317 mW modelled) and a source at both ends of each of the 45 met5 pin
shapes of each net. It gives 27.95 mV (1.553%) on ``vccd1`` and 27.47 mV
(1.526%) on ``vssd1``, in the band at about x 900 um, y 580 um, against
2.52 and 2.50 mV fed along the pin shapes. Feed both ends of every strap.

``make sram-timing`` with the sign-off parasitics gives the worst SRAM read
at the slow corner +6.114 ns (work 1's read port) and the worst input pin
hold at the fast corner +0.110 ns (spectrum 1, ``din0[9]``).

Port timing
~~~~~~~~~~~

The budgets of section Port timing hold unchanged. On the derivative's
views (``scripts/port_timing.py``), the worst figures by interface are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Figure, corner
     - Worst
   * - received samples
     - input setup, slow; input hold, fast
     - -1.677 ns (``rx_i[5]``); 1.164 ns
   * - transmitted samples
     - input setup, slow; input hold, fast
     - -2.008 ns (``tx_i[5]``); 1.304 ns
   * - residual
     - clock to output, late, slow; early, fast
     - 5.772 ns (``res_i[1]``); 1.706 ns
   * - pilot link
     - input setup, slow; input hold, fast
     - -2.294 ns (``pil_i[10]``); 1.311 ns
   * - pilot link
     - clock to output, late, slow
     - 6.234 ns (``pil_ready``)
   * - AHB-Lite and ``hresetn``
     - input setup, slow; clock to output, late, slow
     - 0.410 ns (``hresetn``); 8.783 ns (``hrdata[17]``)

Every port meets its budget at the slow corner (the sign-off command's
port checks in run 36).

Views
~~~~~

``make VARIANT=h512 views`` writes the derivative's views with the block's
file names into ``build/echo_canceller_h512/views``, with one functional
constraints view and one set of timing models,
``echo_canceller_h512_func.sdc`` and ``echo_canceller_h512_slow.lib``,
``_typical.lib`` and ``_fast.lib``, each written in a session of its own
corner, and the final DEF. ``make VARIANT=h512 check-views`` passed 59 of
59 comparisons in run 36.

Views
-----

``make views`` writes the views of the final layout that you need to place
the block in your chip, and ``make check-views`` reads each of them back
against the final database. They are written into ``views/`` of the build
folder (``build/echo_canceller/views`` by default) and are not committed,
so you build them from the release that you integrate.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``echo_canceller.gds``
     - The merged layout that sign-off reads, with the layouts of the cells
       and SRAMs. The top cell is ``echo_canceller``, with the die's lower
       left corner at the origin.
   * - DEF
     - ``echo_canceller.def``
     - The final layout's DEF, with every cell, wire and pin, as the GDS
       was streamed from it.
   * - LEF
     - ``echo_canceller.lef``
     - An abstract of the block (``CLASS BLOCK``): the die size, every
       signal port as a pin on the die edge where it lies, the supplies
       ``vccd1`` and ``vssd1`` as straps on met5, and obstructions over the
       whole die on met1 to met4.
   * - Liberty
     - ``echo_canceller_slow.lib``, ``echo_canceller_typical.lib``,
       ``echo_canceller_fast.lib``; ``echo_canceller_bw10_slow.lib``,
       ``echo_canceller_bw10_typical.lib``, ``echo_canceller_bw10_fast.lib``
     - A timing model of the block in the functional mode at each corner,
       made from the final layout with its extracted parasitics, for the
       core clock at 12.152 ns and at 9.722 ns. The cell is
       ``echo_canceller`` in both, and each is written in a session of its
       own corner.
   * - Netlist
     - ``echo_canceller.v``, ``echo_canceller_power.v``
     - The final netlist, without and with the supply connections.
   * - SPEF
     - ``echo_canceller_slow.spef``, ``echo_canceller_typical.spef``,
       ``echo_canceller_fast.spef``
     - The extracted parasitics of the routed block at each corner.
   * - SDC
     - ``echo_canceller_func.sdc``, ``echo_canceller_bw10_func.sdc``,
       ``echo_canceller_shift.sdc``
     - The constraints of the functional mode at each core clock and of the
       scan shift mode, with every value resolved.

Release 1.3's views come from ``make views``, as release 1.1's do. ECO 1's
views are built from commit 4102eac, where ``make eco1`` writes them into
``build/eco1/views`` and reads them back. ECO 1 keeps release 1.1's die,
pins, supply straps and every placed cell, so its LEF and pin positions are
those of release 1.1. Its timing models differ from release 1.1's on the AHB
outputs. The clock-to-output of ``hrdata[16]`` and ``hrdata[17]`` grows by
up to 0.68 ns at the slow corner and 0.20 ns at the fast one, through the
gates that change their ``INFO`` bits, and that of the other ``hrdata`` bits
and ``hreadyout`` by up to 0.11 and 0.03 ns, from the decode's load on the
slave's registers. Its clk insertion at the slow corner is 3.611 ns
(run 17) against 3.606 ns.

Release 1.10
~~~~~~~~~~~~

Release 1.10's views come from ``make views`` on a checkout of commit
c03e886, for the block in ``build/echo_canceller/views`` (both grades), for
the strip in ``build/echo_canceller_strip/views`` and for the derivative in
``build/echo_canceller_h512/views``. In run 43, ``make check-views`` read
them back 80 of 80 (block), 59 of 59 (strip) and 59 of 59 (derivative).
Die, pins and supply straps are release 1.9's, so the LEF pin positions
are too, but all three layouts are new. Release 1.9's views rebuild from
commit f3cae57.

Release 1.9
~~~~~~~~~~~

Release 1.9's views come from ``make views`` on a checkout of commit
f3cae57, for the block in ``build/echo_canceller/views`` (both grades), for
the strip in ``build/echo_canceller_strip/views`` and for the derivative in
``build/echo_canceller_h512/views``. In run 41, ``make check-views`` read
them back 80 of 80 (block), 59 of 59 (strip) and 59 of 59 (derivative).
Die, pins and supply straps are release 1.8's, so the LEF pin positions
are too, but all three layouts are new. Release 1.8's
views rebuild from commit 9ffee7e.

Release 1.7
~~~~~~~~~~~

Release 1.7's views come from ``make views`` on a checkout of commit
c30af84, for the block in ``build/echo_canceller/views`` (both grades) and
for the strip in ``build/echo_canceller_strip/views``. In run 33, ``make
check-views`` read them back 80 of 80 (block) and 59 of 59 (strip). Die,
pins and supply straps are release 1.6's, so the LEF pin positions are
too, but both layouts are new. Release 1.6's views rebuild from commit
50ae002.

Release 1.5
~~~~~~~~~~~

Release 1.5's views come from ``make views`` and serve both channel widths:
the netlists, abstract, GDS, parasitics and shift constraints are shared,
and each speed grade has its own timing models and functional constraints.
The die, pins, macro places and supply straps are release 1.4's, so its LEF
pin positions are too, but the layout is new. ``make check-views`` passed
79 of 79 comparisons on run 26's layout (run 27). The SDC views are
resolved by an open timer from the netlist and parasitics views, as your
timer reads them: resolved by the layout tool, they counted the port
budgets from another register within picoseconds of the mean arrival and
timed 5.0 ps apart at the typical corner. ``scripts/port_timing.py`` gives
the models by interface. The figures count from the clock pins, with the
insertion delay, and they are the same at both grades, since each port's
budget is in nanoseconds:

.. list-table::
   :header-rows: 1

   * - Interface
     - Figure, corner
     - Release 1.4
     - Release 1.5
   * - residual
     - clock to output, late, slow
     - 7.619 ns
     - 7.247 ns (``res_q[2]``)
   * - pilot link
     - input setup, slow
     - -1.405 ns
     - -1.523 ns (``pil_i[0]``)
   * - pilot link
     - clock to output, late, slow
     - 6.334 ns
     - 5.792 ns (``pil_ready``)
   * - AHB-Lite
     - clock to output, late, slow
     - 10.692 ns
     - 9.697 ns (``hrdata[0]``)
   * - AHB-Lite and ``hresetn``
     - input setup, slow
     - 1.699 ns
     - 0.851 ns (``hresetn``)
   * - received and transmitted samples
     - input hold, fast
     - 1.189 and 1.229 ns
     - 1.131 and 1.150 ns

In the sign-off runs every port meets its budget at both grades. The worst
input is ``pil_carrier[7]``, with +0.244 ns at 9.722 ns and +2.674 ns at
12.152 ns at the slow corner, and the worst input hold is +0.069 ns at the
fast corner in the shift mode. The pilot link's budgets count from the
registers that the pins feed directly, which the layout leaves at the foot
of the north channel; hold repair has put delay cells in front of some of
them.

The block draws 69.20 mW on the bench workload at 82.29 MHz (release 1.4:
66.62 mW) and 86.64 mW at 102.857 MHz, of which the SRAMs draw 42.50 and
53.35 mW (their Liberty views 15.50 and 19.35 mW, the limits' stated power
27.00 and 34.00 mW). The static drop is 0.035% and 0.044% of the supply.

No register stage that release 1.5 adds is visible at the ports. The pins
accept a pilot as before, but the block takes it a clock later, with the
active set of that clock, so the update's 3,000 to 3,600 clocks after a
``pil_last`` include one more clock, and a pilot accepted in the clock of a
clearing set change or in the clock before it is dropped. The lanes' second
product stage uses the slot's free clock, so the residual still leaves four
clocks after its received sample.

Release 1.4
~~~~~~~~~~~

Release 1.4's views come from ``make views``, which ``make signoff`` runs
with ``make check-views`` after the sign-off command (53 of 53 comparisons
passed in run 23). The die, pins and supply straps are release 1.3's, so
its LEF pin positions are too, but the layout is new, and every timing
figure moved. ``scripts/port_timing.py`` compares the models of run 23 with
ECO 2's (run 21) by interface:

.. list-table::
   :header-rows: 1

   * - Interface
     - Figure, corner
     - ECO 2
     - Release 1.4
   * - residual
     - clock to output, late, slow
     - 7.150 ns
     - 7.619 ns (``res_i[3]``)
   * - pilot link
     - input setup, slow
     - -1.071 ns
     - -1.405 ns (``pil_valid``)
   * - pilot link
     - clock to output, late, slow
     - 6.026 ns
     - 6.334 ns (``pil_ready``)
   * - AHB-Lite
     - clock to output, late, slow
     - 10.198 ns
     - 10.692 ns (``hrdata[21]``)
   * - AHB-Lite and ``hresetn``
     - input setup, slow
     - 2.548 ns
     - 1.699 ns (``hresetn``)
   * - received and transmitted samples
     - input hold, fast
     - 1.105 and 1.158 ns
     - 1.189 and 1.229 ns

The figures count from the clock pins, with the insertion delay, so most of
the growth in the late clock-to-output figures is the 0.36 ns longer
``clk`` tree and the longer ``hclk`` tree (section Clock insertion delay).
In the sign-off run every port meets its budget: the worst output path is
``hrdata[21]`` with +2.704 ns at the slow corner, and the worst input hold
is ``tx_q[0]`` with +0.086 ns at the fast corner.

ECO 2
~~~~~

At commit ``5f0dc57``, ``make eco2`` writes ECO 2's views into
``build/eco2/views`` and reads them back. ECO 2 keeps release 1.3's die, pins, supply straps and every placed
cell, and changes only mcon, met1, via and met2 (the ECO 2 run record), so
its LEF and pin positions are release 1.3's. Its clock insertion at the
slow corner is 3.681 ns for ``clk`` and 3.629 ns for ``hclk`` (run 21),
against 3.679 and 3.628 ns, and the budgets stand as they are.

Its timing models differ from release 1.3's only on the AHB read data and
two scan ports. ``make eco2-port-timing`` at that commit compares the models' figures, from
the view checks of both builds (run 21):

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Release 1.3
     - ECO 2
   * - ``hrdata[16]``
     - clock to output, late, slow corner
     - 9.039 ns
     - 10.051 ns
   * - ``hrdata[16]``
     - clock to output, early, fast corner
     - 2.095 ns
     - 2.331 ns
   * - ``hrdata[17]``, ``[26]``, ``[27]``, ``[29]`` to ``[31]``, ``[9]``
     - clock to output, late, slow corner
     - 8.698 to 9.541 ns
     - 9.344 to 10.198 ns (up 0.60 to 0.73 ns)
   * - the same bits
     - clock to output, late, fast corner
     - 2.966 to 3.229 ns
     - 3.105 to 3.369 ns
   * - ``scan_out[5]``, ``scan_in[6]``
     - late and early times, slow corner
     -
     - 13 to 15 ps later

The figures count from the ``hclk`` pin, with the insertion delay. ``INFO``
now goes through a multiplexer in front of ``hrdata[16]``, whose select
loads the slave's decode of an ``INFO`` read, and that decode also sets the
other bits of ``INFO``. In the sign-off run the worst output path is still
``pil_ready`` (+2.950 ns at the slow corner), so every ``hrdata`` path keeps
more than that against its 10 ns budget. Every other port's figures moved
by less than 10 ps.

``make eco2-sram-timing`` at that commit times ECO 2's SRAM paths with the sign-off
command's parasitics of run 21. The worst read has +4.411 ns of slack at
the slow corner (``u_work1`` port 1) and reaches zero at a late factor of
13.3, the worst input pin +7.682 ns, and at the fast corner the worst hold
on an input pin is +0.130 ns and the reads hold by more than 6 ns. No
early factor from 0 up breaks a hold check. None of ECO 2's changed nets
joins an SRAM. Against release 1.1's figures above (run 13), the reads gained
0.093 ns and the input pins lost 0.443 ns at the slow corner, from release
1.3's own layout, and the margins stand.

Each corner takes the kit's cell library and extraction rules below. The
SRAMs have a typical view only, which every corner uses with the derates
that the constraints put on them (section SRAM timing).

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Extraction rules
   * - slow
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
   * - typical
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
   * - fast
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The signal pins lie on met2 at the north and south edges and on met3 at the
east and west edges. In the GDS each pin shape is on its metal's pin
datatype (16, for example 69/16 for met2) and carries the port's name as a
label on datatype 5. The supply straps are pins on met5 (72/16), and each
supply has one label, on one of its straps.

Every pin shape is also drawn on its metal (datatype 20), out to the die
edge, so your wire connects wherever it meets the pin. ``make check-views``
fails on a pin shape that is not drawn in full.

The obstructions cover met1 to met4 over the whole die, so your router
reaches each signal pin from outside the die edge, on the pin's own layer.
met5 is left open for your power grid, which joins the block's straps there.

Timing models
~~~~~~~~~~~~~

Each Liberty file holds one cell, ``echo_canceller``, with these arcs:

* setup and hold from each input to the clock that captures it (``clk`` or
  ``hclk``),
* a late and an early clock-to-output arc for each output, from the clock
  that launches it,
* the minimum period, the minimum pulse width and the insertion delay at
  ``clk`` and ``hclk``.

The early arc of an output stands in the timing group with
``sdf_cond : "1'b1"``, beside the late one. A timer that reads both takes
the smaller for hold and the larger for setup. An input that reaches no
register has no arc, and neither have ``test_mode`` and ``scan_en``, which
the functional mode holds at 0. The model leaves out the path bounds that
the constraints set with ``set_max_delay`` (on ``rst_n``, on ``hresetn``
into ``clk`` and on the crossings between the clocks). ``rst_n`` and
``hresetn`` therefore have plain setup arcs against both clocks, and you
give them your own bounds. ``rst_n`` has no hold arc, because the
constraints take the hold check off it.

The models were written from the functional constraints without port
drivers, so each arc starts at the port itself and you give the drivers in
your own constraints. The setup and hold arcs already include the block's
derates. The clock-to-output arcs do not, so you must apply the same global
derates to the model's cell delays in your timing:

.. code-block:: tcl

   set_timing_derate -early 0.95
   set_timing_derate -late 1.05

Write these without ``-cell_check``, so that they do not apply to the setup
and hold arcs a second time.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

``echo_canceller.v`` is the netlist of the final layout, as the equivalence
check and the gate-level simulations read it. It includes the fill and tap cells, which have no timing view, so
your timer treats them as black boxes. ``echo_canceller_power.v`` adds
``vccd1`` and ``vssd1`` as ports and connects every cell's supply pins, for
LVS of your chip.

The SPEF files use the block's own names (``NAME_SCOPE LOCAL``). To time
the block flat inside your design, read the netlist and each corner's file
under your instance, for example
``read_spef -path u_echo_canceller -corner slow echo_canceller_slow.spef``.
Every net with a load is annotated. Only outputs that drive nothing, such
as unused SRAM data outputs, have no entry. The input port ``htrans[0]``
drives nothing either, since the slave reads ``htrans[1]`` alone: the
views' extraction writes an entry for it that holds only its pin's
0.1 fF, while the sign-off command's extraction writes none, so the
sign-off parasitics leave one driver more without an entry than the views
check counts (946 against 945 in release 1.4, 953 against 952 in release
1.3). Nothing is timed through it.

Constraints
~~~~~~~~~~~

The block's constraints set the port budgets from the mean clock arrival at
the registers, which procedures of the sign-off command compute when the
constraints are read. In the views the timer has written that out. Each port
delay names the clock pin of one register as ``-reference_pin``, the
register nearest the mean arrival at all three corners, so the files source
nothing. Because they name leaf pins inside the block, you read them where
the block's netlist is loaded, for example when you time the block alone or
flat in your design. Sign-off resolves the reference register at each
corner on its own and may take another register as near the mean, so its
slack at one corner can differ from that of these files by the difference
between the two registers' arrivals.

The port drivers name ``sky130_fd_sc_hd__buf_4`` without a library, so each
corner takes the driver from its own library.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` runs after ``make views``. It prints a PASS or FAIL line
for each comparison below and ends with the counts. Any mismatch, or a view
that it cannot read, fails it.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Read in
     - Tolerance
   * - LEF and GDS: pin names, layers, edges and shapes, die size, and the
       die of the database
     - KLayout
     - 0.005 um
   * - LEF: supply pins on met5 only, obstructions over the die on met1 to
       met4 only
     - Python
     - 0.005 um
   * - Netlists: the instances are the database's components, and the
       supply netlist adds only the two supply ports
     - Python
     - exact
   * - Liberty at each corner: setup and hold at every input, late and
       early clock-to-output at every output, against the flat netlist with
       that corner's SPEF
     - OpenSTA
     - 10 ps plus 1% of the figure
   * - SPEF at each corner: every net with a load annotated, no net that the
       netlist lacks, every net routed in the database present, and the
       capacitance rising from the fast to the slow corner
     - OpenSTA, Python
     - exact
   * - SDC of each mode: the worst slack of each path group at each corner
       and the ``check_setup`` findings, against the mode's own
       constraints, with all three corners loaded
     - OpenSTA
     - 1 ps

For the timing models both sides are timed in OpenSTA under the same plain
constraints: the functional mode's clocks, case analysis, loads and false
paths from ports, without port drivers or clock uncertainty. Each input is
launched and each output captured at time 0 on one clock at a time, with
the paths between the clocks cut. The netlist takes all the derates of the
functional mode, and the model only the global ones.

To see the check fail, shift one setup arc in a copy of a timing model and
check that copy::

   tests/faults/shift_setup_arc.py build/echo_canceller/views/echo_canceller_slow.lib build/echo_canceller/views_work/bad_slow.lib
   make check-views CHECK_LIB_SLOW=build/echo_canceller/views_work/bad_slow.lib
