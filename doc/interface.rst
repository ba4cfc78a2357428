Echo canceller interface
========================

This page lists every port and register of the echo canceller and says what
happens where two requests meet on one address or resource. The arithmetic
behind the values is in the specification. Every level has the same ports
and registers. The history depth, 1,024 samples or 512 in the short-history
derivative, changes only the value of ``INFO`` and the limit of
``LOOP_DELAY`` (specification, section History depth).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 12.152 ns (8 MHz channels) or 9.722 ns (10 MHz channels)
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 20 ns
   * - ``hresetn``
     - in
     - 1
     - async
     - reset of the ``hclk`` domain, active low, released on an ``hclk`` edge
   * - ``rx_i``, ``rx_q``
     - in
     - 12 each
     - clk
     - received sample, two's complement
   * - ``rx_valid``
     - in
     - 1
     - clk
     - received sample strobe, one clock in nine
   * - ``tx_i``, ``tx_q``
     - in
     - 12 each
     - clk
     - transmitted sample, two's complement
   * - ``tx_valid``
     - in
     - 1
     - clk
     - transmitted sample strobe, one clock in nine
   * - ``res_i``, ``res_q``
     - out
     - 12 each
     - clk
     - residual, valid with ``res_valid``
   * - ``res_valid``
     - out
     - 1
     - clk
     - residual strobe, four clocks after its ``rx_valid``
   * - ``pil_valid``
     - in
     - 1
     - clk
     - pilot offered
   * - ``pil_ready``
     - out
     - 1
     - clk
     - pilot taken when ``pil_valid`` is also high; never high in two successive clocks
   * - ``pil_i``, ``pil_q``
     - in
     - 12 each
     - clk
     - pilot value as demodulated, two's complement
   * - ``pil_carrier``
     - in
     - 15
     - clk
     - carrier index k
   * - ``pil_p2``
     - in
     - 1
     - clk
     - 1 for a P2 pilot, 0 for a scattered pilot
   * - ``pil_ref``
     - in
     - 1
     - clk
     - reference bit of the pilot
   * - ``pil_last``
     - in
     - 1
     - clk
     - last pilot of a symbol
   * - ``pil_symbol_start``
     - in
     - 1
     - clk
     - read with an ``rx_valid`` strobe four samples before a symbol's first sample
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; also forces every clock gate on
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - clk, hclk
     - scan chains, stitched in the layout; ``scan_out`` is low in the RTL

AHB-Lite transfers
------------------

The slave takes word transfers (``hsize`` = 2) only. It registers the address
phase when ``hsel``, ``hready`` and ``htrans[1]`` are high. A transfer to a
register of the ``hclk`` domain completes with no wait state. A read of
``STATUS`` or ``TAP[t]`` inserts wait states (``hreadyout`` low) while the
value is fetched from the ``clk`` domain. An ERROR response takes two cycles
with ``hreadyout`` low in the first, as AMBA defines it.

These transfers end with ERROR and change nothing:

* a transfer with ``hsize`` other than 2;
* an address that the map below does not list, or a tap index of TAPS or more;
* a write to a read-only register;
* a ``COMMIT`` write while ``COMMIT.BUSY`` is 1;
* a read of ``STATUS`` or ``TAP[t]`` while ``COMMIT.CLK_RESET`` is 1: from
  one or two ``hclk`` edges after ``rst_n`` asserts until the fourth ``hclk``
  edge after it is released. A read that is waiting when ``CLK_RESET`` rises
  ends with ERROR within about three ``hclk`` edges.

Register map
------------

Offsets are byte addresses in ``haddr``. Fields not listed read as 0 and
ignore writes. Every register of the ``hclk`` domain resets to 0 with
``hresetn`` unless stated.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``INFO``
     - RO
     - 7:0 TAPS, 15:8 LANES, 19:16 revision (4 from release 1.4, 3 with ECO 2, 2 in release 1.3, 1 in release 1.1), 23:20 HISTORY_CODE (log2(1,024 / history depth), 0 before release 1.8), 31:24 0xEC. Reads 0xEC04_0318 at 1,024 samples and 0xEC14_0318 at 512, so the depth is 1,024 >> HISTORY_CODE.
   * - 0x004
     - ``CTRL``
     - RW
     - 0 CANCEL_EN, 1 UPDATE_EN, 2 MISO
   * - 0x008
     - ``LOOP_DELAY``
     - RW
     - 9:0 coupling delay D in samples. In use D is limited to 4 .. depth - 4, which is 4..1,020 at a history of 1,024 samples and 4..508 at 512. A value outside is used as the nearer limit.
   * - 0x00C
     - ``TX_DELAY``
     - RW
     - 10:0 delay from residual output to transmit port in samples
   * - 0x010
     - ``WINDOW``
     - RW
     - 6:0 window length W in taps (above TAPS counts as TAPS), reset value TAPS
   * - 0x014
     - ``STEP``
     - RW
     - 3:0 STEP (update shift s), 11:8 AVERAGE (spectrum shift A)
   * - 0x018
     - ``OFDM``
     - RW
     - 2:0 FFT_LOG (log2 N - 10), 5:4 DX_SHIFT (log2 (Dx / 3)), 30:16 CENTER (carrier index of the centre carrier)
   * - 0x01C
     - ``GAIN``
     - RW
     - 15:0 SCATTERED, 31:16 P2 (round(65536 / boost))
   * - 0x020
     - ``COMMIT``
     - W: bit 0; R: status
     - write 1 to bit 0 to commit; read: 0 BUSY, 1 CLK_RESET (the ``clk`` domain is in reset as the ``hclk`` side sees it)
   * - 0x024
     - ``STATUS``
     - RO, ``clk`` domain
     - 0 SCHEDULE_ERROR (sticky: an off-schedule ``rx_valid`` or ``tx_valid`` strobe; ``tx_valid`` from ECO 2, and named RX_SCHEDULE_ERROR before it), 7:1 CLIP_COUNT (saturates at 127, reads 0 in release 1.1), 15:8 MISS_COUNT (saturates at 255), 31:16 UPDATE_COUNT (wraps). A read clears SCHEDULE_ERROR, CLIP_COUNT and MISS_COUNT.
   * - 0x200 + 4t
     - ``TAP[t]``
     - RO, ``clk`` domain
     - 15:0 I, 31:16 Q of active coefficient t, for t = 0 .. TAPS-1

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - spectrum bin
     - two pilots of one class in one bin, back to back
     - both count, in the order of acceptance; the second reads the first's result
   * - spectrum SRAM
     - pilot update and transform read
     - never together: after an accepted ``pil_last`` that starts an update, ``pil_ready`` is low until the transform has read both spectra
   * - spectrum SRAM
     - pilot update and clearing
     - never together: ``pil_ready`` is low while the spectra are cleared
   * - history SRAM
     - transmit write and window read
     - in different clocks of a slot; a read never returns a word written in the same clock
   * - history SRAM
     - a ``tx_valid`` strobe in the history-read clock, or in the clock after one that waits
     - the sample waits in a holding register and is written in the next clock without a read, in order; one sample waits at most
   * - history SRAM
     - a ``tx_valid`` strobe in the history-read clock while a sample already waits (``tx_valid`` high in every clock since the last read)
     - the strobe is dropped: its sample is not written, takes no number and does not count in the pairing; it still counts for ``SCHEDULE_ERROR``
   * - pairing
     - an off-schedule ``tx_valid`` strobe
     - the pairing is fixed again at the first accepted ``rx_valid`` strobe at or after it, which starts TAPS + 4 uncancelled residuals; the coefficients are kept
   * - work SRAMs
     - transform write and read
     - one read and one write per bank and clock, never to one address
   * - shadow set
     - update write and swap
     - the swap takes only a ready set; a ready set not yet swapped when a new update starts is discarded
   * - active set
     - swap and tap readback
     - the read returns the whole old or whole new tap; the order is free
   * - active set
     - swap and a running update
     - no swap happens during an update, so the update's base set does not change
   * - register set
     - commit and ``hresetn``
     - an interrupted transfer is dropped by the ``clk`` side, which keeps its set
   * - register set
     - commit and ``rst_n``
     - the ``clk`` side restarts from reset values and receives the last committed set again
   * - register set
     - commit while ``BUSY``
     - ERROR response, no effect
   * - ``STATUS.CLIP_COUNT``
     - a clamped residual and the clearing edge of a ``STATUS`` read in one ``clk`` clock
     - the read returns the count without that residual, and the count starts again at 1
   * - ``STATUS.MISS_COUNT``
     - a missed set and the clearing edge of a ``STATUS`` read in one ``clk`` clock
     - the read returns the count without that miss, and the count starts again at 1
   * - ``STATUS.SCHEDULE_ERROR``
     - an off-schedule strobe that sets the bit at the clearing edge of a ``STATUS`` read
     - the read returns the bit as it stood before the edge, and the bit stays 1
   * - ``STATUS.SCHEDULE_ERROR``
     - off-schedule ``rx_valid`` and ``tx_valid`` strobes in one ``clk`` clock
     - the bit is set once; the next read returns 1 and clears it
   * - tap read
     - read and ``rst_n``
     - ERROR, at once if ``COMMIT.CLK_RESET`` is already 1, else when it rises
   * - ``STATUS`` counts
     - read and ``hresetn``
     - the transfer is lost; if ``hresetn`` reaches the ``clk`` side after the read's clearing edge, the counts that the read cleared are lost with it, so assert ``hresetn`` alone only with no ``STATUS`` read in flight
   * - tap read
     - read and ``hresetn``
     - the transfer is lost with the rest of the AHB state; the ``clk`` side drops its half
