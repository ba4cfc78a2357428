Design review
=============

Before design work started, the plan was reviewed by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show with a failing case. Findings R1 to R13 come from that
review. Findings S1 to S5 come from a second review of the revised plan, made
in the same way by reading. Findings I1 to I3 came up while the design was
built, each with the case that shows it. Findings F1 to F8 come from a
review of the three-lane floorplan, by a reviewer who was given only the
requirements and the revised floorplan and clocking sections and who
worked the pin, track and area counts through them. The reviewers also recomputed and found sound the
macro and core area, the height of the central band, the half-period SRAM
read, the four-stage received-to-residual latency, the lane throughput, the
port budgets, the pin and track counts, the bank parity rule, history reads
at the largest delay and the direction of the lockup latch. Rows E1 to E4
come from a review of ECO 1, by a reviewer who was given only the
requirements, the specification's and interface's parts on the change and
its RTL patch, and who ran unit testbenches of the changed modules. Rows C1
to C5 are the cases of ECO 1 where its count meets another event, each with
the run that covers it. Rows P1 to P6 are failing cases of the spare-cell
field, found while it was designed and first laid out, each with its fix
and the run or check that covers it. Rows T1 to T7 are the cases of ECO 2's
transmit-schedule check, each with the test that covers it, and rows G1
to G6 are failing cases met while ECO 2 was laid out on spare cells. Row T8
is a failing case of release 1.4's recovery from a transmitted slip. Rows W1
to W4 come from a review of the plan's speed grade for 10 MHz channels
(``clk`` at 9.722 ns), by a reviewer who had no part in that section and
who worked failing cases against its budgets; their figures were scaled from
typical and fast timing, not timed at the slow corner. Rows V1 to V7 come
from a review of release 1.5's timing plan (the specification, section
Timing, Speed grades) and its pilot intake, by a reviewer who had no part in
them and who worked the schedules, the handshake, reset, the modes and the
constraints through them at both clocks, with unit testbenches of the
pilot path and timing of the first routed layout. Rows X1 to X4 and Y1 to
Y3 come from a review of the strip derivative's floorplan plan (the
floorplan guide, section Strip derivative), by a reviewer who had no part
in it and who worked the arrangement, the channels, the pins, the clock
tree, the power grid and the port timing through it. X1 to X4 were raised
first. The plan's trial placements came before the review, and the
strip's first attempt reached global route while it ran, so Y1 to Y3 were
shown on the strip's floorplan and on that attempt's placement and clock
tree. Rows K1 to K5 come from a review of release 1.7's power recovery
(the specification, sections Memories and Power), by a reviewer who had no
part in it and who read it with the requirements, the RTL, the testbench,
the clock tree script, the run records and the SRAMs' Liberty, hunting
faults in operation, at reset and mode changes and against the budgets.
Rows Z1 to Z3 come from a review of the short-history derivative (the
specification, section History depth, and the floorplan guide, section
Short-history derivative), by a reviewer who had no part in it and who
read it with the requirements, the plan, the released RTL, specification
and flow settings, hunting faults in operation, at limits and mode changes
and against the budgets. Rows T1 to T5 come from a review of the SRAM
clock pins' balancing after the tree (the floorplan guide, section Clock
tree), by a reviewer who had no part in it and who read it with release
1.8's run record, the tree stage script and the after-routing check. The
table keeps
each finding with its fix and the test or run that covers it. Tests are named
by the plusarg of their testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 16 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - MISO with PP2 (Dx 6, Dy 2). Every scattered pilot of one symbol has
       the same parity of k / Dx, so pairing neighbouring pilots gave H1 + H2
       or H1 - H2 as group 0 and about zero as group 1.
     - high
     - Each pilot goes to the sign class that the MISO rule gives it, each
       class has its own spectrum, and the groups are the half-sum and
       half-difference of the class taps (the specification, sections Sign
       class and Group separation and normalization).
     - ``test=miso``
     - passes at ``f5881b9``
   * - R2
     - Carrier 852 falls in bin +213 in 1K and at -199.7 in 32K normal mode,
       and the 8K normal and extended centres differ by 3 bins, which turns
       tap 100 by 211 degrees and makes the update diverge. No register gave
       the FFT size, carrier mode, pilot pattern or boost.
     - high
     - Registers ``OFDM`` and ``GAIN`` hold them and are applied with the
       committed set at a symbol boundary (the specification, sections
       Rotation and bin and Register sets).
     - ``test=modes``
     - passes at ``f5881b9``
   * - R3
     - ``pil_symbol_start`` came with the first sample s0 of symbol m+2. The
       estimates of s0 and s0+1 had already started from the old set, and the
       copy landed one clock into the estimate of s0+2, which then used tap 0
       old and taps 1 to 7 new.
     - high
     - The marker leads the first sample by four strobes, and the swap is
       made at the start of the lane schedule for that sample (the
       specification, section Symbol boundary and swap).
     - ``test=swap``
     - passes at ``f5881b9``
   * - R4
     - Nine radix-2 passes took about 5,450 clocks and left the demodulator
       3,792 clocks in 1K with guard 1/16. A 1K in-place FFT at one butterfly
       per clock needs 5,120 clocks before its first output.
     - high
     - One radix-2 and four radix-4 passes take about 3,400 clocks against
       3,600 allowed, and the demodulator gets 6,156 clocks (the
       specification, sections Transform and Timing of the update, and the
       integration notes, section Demodulator link).
     - ``test=workload`` with the last pilot at the latest time
       (``FIGURE tap_latency_symbols`` at most 2)
     - passes at ``f5881b9``: 2 symbols
   * - R5
     - 32K MISO P2 puts about ten successive pilots in one bin at one pilot
       per clock. Pilot j reads bin b at t and writes at t+3, and pilot j+1
       reads at t+2, so its write erases pilot j.
     - high
     - The pending write is forwarded to the next read of the same bin, and
       every pilot counts (the specification, section Spectrum averaging).
     - ``test=spectrum``
     - passes at ``f5881b9``
   * - R6
     - At ss, a buf_8 driving a bare 6.9 fF address pin gives 44.5 ps against
       the macro limit of 0.04 ns, on about 68 used pins. Repair only adds
       buffers.
     - high
     - Each used address and mask pin gets its own final inverter of the
       strongest class within about 50 um, kept from resizing, and masks are
       tied where writes are full words. A pin still over the limit is listed
       under ``[[timing.macro_pin]]`` with its measured slew.
     - macro pin slew report of the placed and routed design
       (``make sram-slew``)
     - final routes at the slow corner: 67 of the 68 driven pins read 0.064 to 0.076 ns and work 0's ``addr1[0]`` 0.285 ns, so the pins stay listed under ``[[timing.macro_pin]]`` and are held to the SDC's 0.75 ns (run 07)
   * - R7
     - The plan put the read-only port wholly on the top face. In the LEF,
       addr1[2:6] and csb1 lie on the right face, addr1[7:8] on the bottom
       face, and addr0[2:8], csb0, web0 and clk0 on the left face. A macro
       flush with the die margin on such a face cannot be driven within the
       slew limit.
     - high
     - Orientations follow the real faces (history R180 and MX, spectrum MY
       and R0, work MX and R0, the work banks later turned by finding I3). Every face with a used pin has rows at least
       25 um deep beside it, and 30 um of rows lie east of the work column.
     - floorplan check (``make check-floorplan``, in CI), which fails when a
       used pin lies more than 50 um from the nearest row
     - passes at ``f5881b9``
   * - R8
     - A 3:2 core of 2,020 x 1,347 um with a 20 um margin gives a die of
       1.485:1, and only 0.078 mm2 of the keep-out lies in the core. The
       arrangement needs a core about 2,000 um wide, which 45% utilization
       gives only from about 0.48 mm2 of cells.
     - medium
     - The die is 3:2 and the core sits inside it. If the first synthesis
       gives less cell area, another arrangement is chosen before the first
       placement and recorded here.
     - floorplan check (``make check-floorplan``, in CI), which compares the
       die aspect with 1.5 and recomputes the starting utilization
     - passes at ``f5881b9``
   * - R9
     - ``hresetn`` released at E0 through a two-flop synchronizer left the
       slave in reset at E1 and E2 with ``hreadyout`` high, so a write whose
       address phase fell in the first cycle completed OKAY and was lost.
     - high
     - The AHB slave uses ``hresetn`` directly. ``rst_n`` keeps its
       synchronizer, strobes at E1 and E1+1 are ignored and the first is
       accepted at E1+2 (the specification, section Clocks and resets).
     - ``test=reset_hclk``, ``test=reset_clk``
     - passes at ``f5881b9``
   * - R10
     - ``rst_n`` alone left the ``clk`` copy at reset values while the bus
       read back the programmed set. A tap read pending across ``rst_n`` held
       ``hreadyout`` low for the whole reset, and for good if ``clk`` stops.
       ``hresetn`` during a set transfer let ``clk`` capture a half-reset set.
     - high
     - Each reset's assertion reaches the other half of every handshake.
       Reads of the ``clk`` domain end with ERROR at once while ``rst_n`` is
       asserted, the committed set is sent again after ``rst_n``, and the
       ``clk`` side drops a transfer that ``hresetn`` interrupts (the
       specification, section Clocks and resets).
     - ``test=reset_both``, ``test=reset_clk``
     - passes at ``f5881b9``
   * - R11
     - Taps converged at delay 100, and software writes 101. The residual
       echo power becomes 1.62 times the echo's, 2.1 dB worse than no
       cancellation, and recovering 30 dB takes about 107 updates. Delay and
       window written on either side of a boundary applied half a set.
     - high
     - A commit applies the whole set at one boundary. A change of delay,
       transmit delay or window clears the coefficients, spectra and gains,
       drops the update in flight and passes TAPS + 4 samples uncancelled.
       ``CANCEL_EN`` applies at the next strobe (the specification, section
       Register sets).
     - ``test=config``
     - passes at ``f5881b9``
   * - R12
     - Received strobes at clocks 0, 9, 18 and 22. The delay line shifted at
       18 and 22 with no transmitted sample between, held a duplicate, and
       every later sample was paired with x(n - D - 1). Only the strobe at 22
       was flagged.
     - medium
     - Pairing is counted and fixed again at a rephasing strobe, which sets
       ``STATUS.RX_SCHEDULE_ERROR`` and leaves TAPS + 4 residuals
       uncancelled (the specification, sections Pairing of samples and
       Schedule errors).
     - ``test=rephase``
     - passes at ``f5881b9``
   * - R13
     - The sky130 SRAM model drives its read data to X from 1 ns after each
       rising edge, and the IHP model holds it. A register that loads read
       data in any clock but the one after a read gives X in one netlist and
       a value in the other.
     - medium
     - Capture registers load only in the clock after a read (the
       specification, section Memories).
     - comparison of the sky130 and IHP netlists' residual streams, cycle
       for cycle
     - ``make compare-ihp`` passes on the final netlist: all twelve runs give equal streams (1,369,373 cycles, 151,916 residuals)
   * - S1
     - The coefficient update ignored the phase of the main path. At 180
       degrees the error grows by the factor 1 + step x A at every update,
       where A is the main-path amplitude.
     - high
     - Each group's window taps are multiplied by the conjugate of its
       main-path gain, measured from unrotated pilots, and shifted by the
       size of the squared magnitude (the specification, sections Main-path
       gain and Group separation and normalization).
     - ``test=miso``
     - passes at ``f5881b9``
   * - S2
     - One loop delay served both the history (transmit port to receive
       port) and the estimator's window, which also includes the path from
       the residual port to the transmit port. With 20 samples of coupling
       and 60 from the residual port to the transmit port, the window at 20
       never sees the echo at 80.
     - high
     - Register ``TX_DELAY`` holds the second delay, and the estimator
       rotates by the total delay T = D + ``TX_DELAY`` (the specification,
       section Rotation and bin).
     - ``test=spectrum``
     - passes at ``f5881b9``
   * - S3
     - Averaging carriers into 512 bins removes echoes at long delays. In
       32K a bin holds 64 carriers, an echo at 512 samples turns by 2 pi
       across it, and the bin mean keeps 7 to 12% of the echo.
     - high
     - Each pilot is rotated by the phase slope of the total delay T before
       averaging, so the window starts at transform index 0 (the
       specification, section Rotation and bin).
     - ``test=modes``
     - passes at ``f5881b9``
   * - S4
     - Pairing by count from reset made the loop delay depend on the reset
       phase. With received strobes at phase 0 and transmitted strobes at
       phase 4 of nine, it came to 9D + 5 or 9D - 4 clocks.
     - medium
     - Delay 0 is the newest transmitted sample at or before the received
       strobe, fixed at the first strobe after reset that has a transmitted
       sample at or before it and at every rephasing strobe (the
       specification, section Pairing of samples).
     - ``test=rephase``
     - passes at ``f5881b9``
   * - S5
     - After ``rst_n`` alone, values that were written but not committed
       could take effect, because the register file was the only copy in the
       ``hclk`` domain.
     - high
     - A committed snapshot in the ``hclk`` domain, loaded only by a commit,
       is sent first and again after ``rst_n`` (the specification, sections
       Clocks and resets and Register sets).
     - ``test=reset_clk``
     - passes at ``f5881b9``
   * - I1
     - In a repeater the transmitted stream starts after the received one,
       since it is the residual delayed by the modulator. A pairing fixed at
       the first received strobe after reset, with no transmitted sample yet,
       led the history by that gap for good, so every read was that many
       samples off.
     - high
     - The pairing is fixed again at every strobe until one has a
       transmitted sample at or before it, and the bypass count restarts with
       each (the specification, section Pairing of samples).
     - ``test=workload`` and ``test=reset_clk``, whose transmitted stream
       follows the residual
     - passes at ``f5881b9``
   * - I2
     - With three lanes, the lane count whose placed cells come nearest
       38,000, the core at 45% is about 1,976 x 1,303 um. The planned
       arrangement needs 1,996 um of width, the work banks in the central
       band need a band of 517 um where it is 470 um, and a north row with
       one work bank needs 1,991 um.
     - medium
     - Four lanes, the plan's own sizing, which keeps the outline at 45% and
       the arrangement of the plan. The placed count then lies above 38,000.
     - the LANES run record and the floorplan check
     - replaced by three lanes on the redesigned floorplan (F1 to F8 and
       the three-lane run record)
   * - I3
     - In the first global route of the full design, logic stood in every
       channel and in the pocket west of the keep-out, which only the
       channel east of history 1 reaches. The route overflowed by about
       9,200 tracks, and a 190 um net of the update unit became a 0.44 pF
       detour through that channel (setup -3.8 ns after repair).
     - high
     - Soft placement blockages over the channels beside the macros, the
       strips round the work column and the pocket. The work banks turned
       (work 0 in R0, work 1 in MX), so that both read/write faces look into
       the channel between them. Together these cut the overflow to about
       200 tracks, and the turn alone cut it from 255 to 205 and the wire
       demand by 2%. The met2 room for pin access is kept out of the
       channels, which left 66 tracks.
     - the global route of the layout run record and the floorplan check
     - routed with no router violation; 66 tracks of overflow of the
       derated capacity remain, with no gcell short of real tracks (run 06)
   * - F1
     - The floorplan sizes each channel to what its wires need and no more,
       but the only global route figure given for it is an overflow of 254
       tracks, before the gcell rule.
     - high
     - Global route of the final floorplan reported by region and layer.
       The overflow stays at about 300 tracks of the derated capacity in
       every arrangement tried, in the rows of the band just below the
       north channels, with no gcell short of real tracks.
     - the three-lane run record (every attempt at global route)
     - open: 300 tracks of derated overflow; the detailed route ends with
       no violation
   * - F2
     - The channel beside spectrum 1 carries 135 wires (88 AHB ports,
       ``hclk``, 33 read wires of work 0, 9 on its west face, and the clock
       and scan of the 32 capture registers in the north pocket), which
       needs 71.1 um at 1.9 wires a micron. It got the rest, 68.1 um, and
       no check held it.
     - medium
     - ``EAST_CHANNEL_NORTH`` of 72 um, which the floorplan script enforces,
       taken from the north channel (``NORTH_CHANNEL`` 31 um, 32.7 um placed
       against 34.2 um needed by wires). The channel is 75.0 um.
     - ``make floorplan``, which stops on a narrower channel
     - fixed; overflow 304 tracks against 282 before
   * - F3
     - The guide said both read/write faces of the work banks carry 64 data
       pins and that the turn of finding I3 sends half as many data wires
       round the column. The write port's ``dout0`` is unused, so each face
       carries 32, and either orientation sends 32 wires of each bank round
       the column.
     - medium
     - A table of the used pins of each port, and the reason for the turn
       corrected to the overflow that it measured.
     - the floorplan guide, section Macros; the floorplan check
     - fixed
   * - F4
     - 45% starting utilization is met over the whole core, but logic may
       use only the band west of the work column (about 668,600 um2), so
       the 435,119 um2 of cells fill 65% of it before repair.
     - medium
     - The placement density is set to the band's need (0.66, which the
       placer raises to 0.67). Opening the pocket west of the keep-out to
       logic was tried and raised the overflow from 315 to 401 tracks. The
       outline follows the specification's 45%.
     - the three-lane run record
     - accepted: the band is 67% full at placement
   * - F5
     - The SRAM address pins' Liberty limit of 0.04 ns is left out of the
       flow's copy of the view, and the 68 pins are held to the SDC's
       0.75 ns.
     - medium
     - None in the layout: no kit cell meets 0.04 ns at the slow corner.
       Each pin has its own ``buf_16`` beside it and the net is kept from
       repair, and the pins are listed with their figures under the
       sign-off configuration's ``[[timing.macro_pin]]``. SRAM timing at
       that slew rests on typical views and is an estimate.
     - sign-off check ``electrical``
     - accepted, with the figures in the sign-off configuration
   * - F6
     - The clocking section bypasses "both" reset synchronizers under
       ``test_mode``, while three exist. A synchronizer left in a chain
       would pass shift data to the resets.
     - medium
     - None in the design: all three are ``ec_reset_sync`` instances, each
       with its ``test_mode`` bypass. The clocking section lists them.
     - ``make scan-shift`` (every chain flushed whole) and ``make
       reset-4state``
     - no fault in the design; the text is corrected
   * - F7
     - The rule that a macro edge covers at most 0.8 um of its gcell cannot
       hold for the work banks, which carry pins on all four faces
       (479.78 um is 69 gcells and 3.68 um, 397.5 um is 57 gcells and
       4.2 um), and the guide still said that macros stand on the row grid.
     - low
     - The guide states the reached coverage (1.84 um in x, 2.1 um in y,
       for both faces of a bank) and that macros stand on the site grid in
       x and the met3 track grid in y.
     - the floorplan guide, section Macros
     - fixed
   * - F8
     - The read-only port's address pins lie on the lower part of the right
       face (68 to 97 um above the bottom edge), not the upper part, so in
       the work column they lie 68 to 83 um from the channel between the
       banks, and 6 more wires run in that channel (82 wires, 46.5 um).
     - low
     - The guide's pin faces corrected; the channel between the banks keeps
       its 60 um.
     - the floorplan guide, section Macros
     - fixed
   * - E1
     - A ``STATUS`` read cut by ``hresetn`` after its clearing edge in the
       ``clk`` domain never returns, and the counts that it cleared (nine
       clips in the reviewer's case) are lost. ``read_step``, which makes
       the clear, is reset by ``hresetn``, so a reset right at the
       clearing edge can also leave a count partly cleared. The path was
       there before ECO 1 for ``MISS_COUNT``.
     - medium
     - The interface description gives the outcome and tells you to
       assert ``hresetn`` alone only with no ``STATUS`` read in flight. The
       RTL is left as frozen, since a change there would move the reset
       of the handshake.
     - the interface description, table Where requests meet
     - documented, unchanged in release 1.3
   * - E2
     - The integration notes gave ``INFO`` as 0xEC01_0318 only, so software
       written from them would take ECO 1's layout for release 1.1.
     - low
     - Both values are given.
     - the integration notes, Overview, which also gives 0xEC02_0318 for
       release 1.3, whose RTL carries ECO 1's function
     - fixed
   * - E3
     - The specification said that nothing is counted while ``CANCEL_EN``
       is 0, but a written, uncommitted ``CTRL`` of 0 still counts, since
       the count follows the active set.
     - low
     - The section says "in the active set".
     - the specification, section Clipped residuals, which from release
       1.3 describes the release's own RTL
     - fixed
   * - E4
     - The clearing edge of a ``STATUS`` read was not given, so a testbench
       could only check that successive reads add up.
     - low
     - The specification gives the edge (the fifth ``clk`` edge after the
       hclk edge one cycle after the address phase, or the sixth), and the
       bench checks every read against it.
     - ``config +then=clip``, every ``STATUS`` read of every run, in
       ECO 1's bench and in the release bench from release 1.3
     - fixed
   * - C1
     - A clipped residual is loaded at the clearing edge of a ``STATUS``
       read.
     - case
     - The read returns the count without it and the count restarts at 1.
     - ``config +then=clip``, two sweeps of the read over 19 clock offsets
     - covered
   * - C2
     - More than 127 residuals clip between two reads.
     - case
     - The count stays at 127, and the next read returns only later clips.
     - ``config +then=clip`` (140 clips, then 3)
     - covered
   * - C3
     - ``rst_n`` alone is asserted while clips are being counted, and a
       ``STATUS`` read follows in the first hclk cycle after it.
     - case
     - The read ends with ERROR, as for every ``clk`` register while
       ``CLK_RESET`` is 1, and a later read returns 0.
     - ``config +then=clip``
     - covered
   * - C4
     - Residuals that would clip while ``CANCEL_EN`` is 0 in the active set,
       or during the TAPS + 4 uncancelled strobes.
     - case
     - None is counted, since such a residual equals r.
     - ``config +then=clip``
     - covered
   * - C5
     - A residual clips in I only, in Q only, or in both.
     - case
     - Each counts once.
     - ``config +then=clip``
     - covered
   * - P1
     - A spare flop with its clock tied off is hooked up later to a branch
       85 to 180 um away, as ECO 1's count flops were. Their clock slew rose
       from 110 to 132 ps, and a metal-only change cannot add a buffer.
     - high
     - The spare stage puts every spare flop's ``CLK`` on ``clk``, so the
       tree builder balances it like any other sink.
     - floorplan check item ``spare_ties``, which traces ``CLK`` to
       ``clk``; sign-off check ``clocks`` on release 1.3
     - fixed
   * - P2
     - A spare input left open floats and draws crowbar current.
     - high
     - Every input of a spare is on its group's tie.
     - floorplan check item ``spare_ties``; ``make check-spares-fault``,
       in which a cut input fails
     - fixed
   * - P3
     - One tie cell for many inputs gives long met1 and met2 wires, and the
       ``conb_1`` view has no diffusion area for the antenna rule.
     - medium
     - One tie cell for each group, with its nets inside the group's
       square.
     - floorplan check item ``spare_ties`` (length limit); sign-off check
       ``antenna``
     - fixed
   * - P4
     - A group beside an SRAM edge takes the rows of the address drivers
       and capture registers and blocks the pin wires.
     - medium
     - A strip of 25 um is kept clear of spares round every macro and the
       keep-out and inside the core's edge.
     - floorplan check item ``spare_keepout``; ``make check-spares-fault``,
       in which a spare 5 um beside a macro fails
     - fixed
   * - P5
     - The first layout of the field, 42 groups on a lattice laid from the
       core's corner with a free site beside every cell, overflowed by 583
       tracks at global route, against 447 for the same flow without
       spares. Snapping had put four rows of groups in the band, two of them
       at its edges.
     - high
     - The lattice is laid from the band's middle line, which puts three
       rows in it. Groups are packed square, a group in a channel stays
       only where capture registers or the ``hrdata`` buffers need it, and
       the global route is run in full after its repair, since the update
       of the repaired nets had stopped after three passes. A lattice point
       in one of release 1.1's overflow boxes is left out rather than moved
       to the box's edge, where its group stood beside the overflow (491 to
       632 tracks over three seeds).
     - the run record of release 1.3 (443 tracks in run 19, placement seed
       1)
     - fixed; placement seeds 2 and 3 gave 361 and 628 tracks, and the
       flow without spares 245 to 535, so the figure moves with the seed
   * - P6
     - On the first layout, 5 of 84 tie nets had half perimeters of 50.03
       to 50.61 um against the limit of 50 um that then held, because the
       cells were placed by Manhattan distance and so filled a diamond.
     - low
     - Cells are placed by the larger of their x and y distances, into a
       square of 12 um each way.
     - floorplan check item ``spare_ties``
     - fixed
   * - T1
     - A transmitted strobe one clock early (also four and eight) after
       strobes on schedule.
     - high
     - ECO 2: ``tx_gap`` counts the clocks since the last accepted
       transmitted strobe, and any strobe that finds it other than 9 sets
       ``SCHEDULE_ERROR``.
     - ``tx_schedule`` (run 9 of ECO 2's bench), checks ``a transmitted
       strobe 1 clock early did not set SCHEDULE_ERROR`` and ``SCHEDULE_ERROR
       not cleared by the read after ...``
     - fixed in ECO 2
   * - T2
     - A transmitted strobe one clock late (also four and eight).
     - high
     - As T1; the count holds from 10, so a late strobe finds 10.
     - ``tx_schedule``, the same checks for late strobes
     - fixed in ECO 2
   * - T3
     - Off-schedule received and transmitted strobes in one clock.
     - medium
     - Both set the one bit, through one enable of the status clock gate.
     - ``tx_schedule``, check ``received and transmitted strobes off
       schedule in one clock did not set SCHEDULE_ERROR``
     - fixed in ECO 2
   * - T4
     - A transmitted error in the clock of a ``STATUS`` read's clearing
       edge would be lost if the clear won.
     - high
     - The set wins, as for received errors, so the read returns 0 and the
       next read 1.
     - ``tx_schedule``, errors swept from 3 to 8 clk edges after the
       request in two passes, check ``a transmitted error at the clearing
       edge of a read was lost``; every ``STATUS`` read of every run
     - fixed in ECO 2
   * - T5
     - Transmitted strobes stopped and restarted (after 18, 25 and 144
       clocks).
     - medium
     - The restart is off schedule and sets the bit.
     - ``tx_schedule``, check ``transmitted strobes restarted N clocks after
       the last one did not set SCHEDULE_ERROR``
     - fixed in ECO 2
   * - T6
     - The first transmitted strobe after ``rst_n``, at any phase against
       the received stream.
     - high
     - ``tx_gap`` resets to 0, which exempts the strobe.
     - ``tx_schedule``, first strobes from 4 clocks before to 8 after the
       first received strobe and 40 samples late, check ``the first
       transmitted strobe after rst_n, X, set SCHEDULE_ERROR``
     - fixed in ECO 2
   * - T7
     - A transmitted strobe in the history-read clock followed by one a
       clock later writes only the second sample, and the history stays a
       sample behind until ``rst_n``.
     - low
     - ECO 2 only reported it. From release 1.4 a holding register writes
       a sample whose strobe meets the history read a clock later, so no
       accepted sample is lost, and an off-schedule transmitted strobe fixes
       the pairing again at the next received strobe, with TAPS + 4
       uncancelled residuals and the coefficients kept.
     - ``tx_slip`` (run 3): a strobe a clock early and a clock late from
       each of the nine phases, two strobes a clock apart at each pair of
       phases, the read clock included, and a sample that waits across a
       read; checks ``N of the 28 residuals from the strobe that fixes the
       pairing equal the received sample``, ``echo suppression X dB after
       the uncancelled residuals``, every residual against the model and
       the taps read back; ``make mutants-schedule``
     - fixed in release 1.4
   * - T8
     - With the holding register of T7's fix alone, ``tx_valid`` held high
       through a history read lost the waiting sample while the pairing
       still counted it, so the history stayed a sample behind the pairing
       until ``rst_n``. Found while a surviving mutant of the history read
       gate was worked through: with the pairing D - 1 samples ahead, every
       read hit the word about to be written.
     - medium
     - A strobe that meets a history read while a sample waits is dropped:
       it takes no number and does not count in the pairing, and it still
       counts for ``SCHEDULE_ERROR``.
     - ``tx_burst`` (run 5): bursts of 9 to 30 clocks at loop delays 4, 5
       and 48, the drops counted by the model's rule, every residual after
       the uncancelled ones against the model; five drop mutants in
       ``make mutants-schedule``
     - fixed in release 1.4
   * - G1
     - A spare flop's output with the wire to a group 320 um away read a
       slew of 1.69 ns against 0.75 ns.
     - high
     - The count uses groups 9 and 10, 160 um apart, and bits 2 and 3 reach
       the other group through a buffer and an AND-OR of the field.
     - ECO 2's timing stage (``reports/eco_limits.txt``); sign-off check
       ``electrical``
     - fixed
   * - G2
     - The zero test as a 4-input NOR read a slew of 0.83 ns on its
       rising output with two local loads.
     - medium
     - An OR4 and an inverter of the field.
     - as G1
     - fixed
   * - G3
     - Routed incrementally on the routed database, the changed nets moved
       the wires of unchanged nets, a clock net among them, up to met4.
     - high
     - The route runs in a session of its own from the DEF, with every
       other net's wires held as special wires, and its routes are spliced
       into the edited DEF (``flow/eco_metal_route.tcl``,
       ``scripts/def_splice.py``).
     - ``make eco2-masks``; sign-off check ``frozen``
     - fixed
   * - G4
     - A start net that is routed again loses its old wires: nets whose
       old wires used met3 and met4 (the ``INFO`` literals' inverters,
       ``tx_strobe`` and one spare flop's scan link) changed those masks
       although the ECO's own wires kept to met2.
     - high
     - The edit takes only start nets whose wires keep to met2: an
       inverted copy of ``tx_strobe``, reset nets of the tree, spare flops
       whose scan links keep to met2, and the slave's own ``INFO`` decode,
       which ``scripts/eco_match.py`` finds and proves over its eight
       registers.
     - ``make eco2-masks`` (mcon, met1, via and met2 change, 16 masks do
       not)
     - fixed
   * - G5
     - The router's antenna cure at the end of the route added a diode,
       which a metal-only change cannot take.
     - high
     - The route cures antennas with metal bridges alone (the router's
       option, in ``tools/route_hooks.tcl``).
     - sign-off checks ``antenna`` and ``frozen``, goal ``cells_added``
     - fixed
   * - G6
     - ``INFO`` built from the slave's registers in group 20 loaded their
       outputs with 100 um of wire, at a slew of 0.77 ns.
     - medium
     - One multiplexer of group 10 takes the slave's own decode of an
       ``INFO`` read where ``hrdata[16]`` leaves the read multiplexer.
     - as G1
     - fixed
   * - W1
     - ``pil_valid`` reaches the enable of the pilot register's clock gate
       through the accept term, and ``pil_last`` and ``pil_p2`` pass gates
       before their flops. At 9.722 ns the input share is 2.77 ns, and the
       path takes about 2.84 ns at the slow corner.
     - high
     - For the grade: register the pilot fields, ``pil_valid`` and the pin
       value of ``pil_ready`` beside the pins, form the accept a clock
       later, and hold ``pil_ready`` low on the registered ``pil_last``.
     - the speed grade run record (run 24), class pilot input, timed on
       release 1.4's layout at 9.722 ns; in release 1.5 the grade's port
       timing (run 25) and ``make pilot-unit``
     - fixed in release 1.5
   * - W2
     - The testbench ran ``hclk`` at 46/28 of the ``clk`` period, so at
       9.722 ns it ran at 15.97 ns, and the bench and power checks of the
       grade would fail.
     - high
     - The bench derives a ratio that keeps ``hclk`` within 1% of 20 ns at
       either period, with every ``hclk`` edge at least 0.15 ns from every
       ``clk`` edge, and the sweeps that rest on the ratio derive it.
     - all twelve runs at 12.152 and 9.722 ns (``make bench-4state`` and
       ``make bench-4state BENCH_PERIOD=9.722``), and the clock line of each
       run's log
     - fixed in release 1.4
   * - W3
     - The lane schedule has one free clock, so a product stage must move
       the shift and the first tap, and a second stage needs the history
       read a clock earlier; there is no room for a third.
     - medium
     - For the grade: the stages as the finding gives them. Release 1.5
       takes the first, a product stage with the shift at phase 5 and the
       first tap at phase 6; synthesis at the grade's clock closes the rest
       of the class, so the second stage is not needed.
     - the speed grade run record (run 24), class lane multiply-accumulate;
       the locked bench at both clocks, and the class table of run 25
     - fixed in release 1.5
   * - W4
     - The grade's RTL, taken from the sources, would drop ECO 2, which
       existed only as patches on release 1.3's layout.
     - high
     - ECO 2's RTL, bench and run list are folded into the sources, and its
       patches and configuration leave the tree. Commit ``5f0dc57``
       rebuilds release 1.3 and ECO 2.
     - ``tx_schedule`` in the bench, ``make signoff`` of release 1.4
     - fixed in release 1.4
   * - V1
     - The pilot port registers were not beside their pins. On the first
       routed layout they stood 452 to 592 um from the pins at the foot of
       the north channel, placed by timing alone, and the hold repair had
       put a delay cell in front of 15 of the 46. The worst,
       ``pil_i[10]``, kept +0.69 ns of the 2.77 ns share.
     - medium
     - Fix the registers at the channel foot in the layout. Four trials
       fixed them and each was dropped: inside the channel beside the pins
       they stood 570 to 640 um from the spare field (reach 320 um), and
       on the band's clock tree the channel had 170 tracks for 175 nets;
       packed at the foot the global route overflowed by 1,108 tracks, and
       spread there by 1,197 with setup at -0.74 ns. The registers are left
       to the placer, and the specification says so.
     - the grade's port timing in each run record (run 25)
     - open, the registers are not fixed
   * - V2
     - The plan gave synthesis as the cause and fix of the arithmetic
       classes, but synthesis at 9.722 ns still misses by 0.32 ns by its
       own estimate, and -2.38 ns before repair; the layout's repair
       closes the rest. The plan's cell counts were taken at the scan
       stage (38,450 and 43,914), the synthesis log gives 38,456 and
       43,920.
     - low
     - The plan says that closure rests on the layout's repair and which
       stage each count is from.
     - the synthesis log (run 25)
     - fixed
   * - V3
     - The integration notes gave the clock table at 12.152 ns only, the
       ``rst_n`` bound as one period of 12.152 ns and every ``scan_in``
       port on ``clk``.
     - low
     - Both grades in the clock and port tables, the bound of 9.722 ns and
       ``scan_in[0]`` on ``hclk``.
     - the integration notes of release 1.5
     - fixed
   * - V4
     - The SRAM sections gave figures at 12.152 ns only. At 9.722 ns the
       half-period read loses 1.215 ns and its factor at zero slack falls
       to about 10.
     - low
     - Give both grades from ``make sram-timing``, which times both periods.
     - ``make sram-timing`` on the release layout (run 25)
     - fixed
   * - V5
     - The plan said only pilots accepted in the clock of a clearing set
       change or the clock before are dropped. Every pilot still in the
       pipeline at the clear is lost, up to 12 clocks before it (11 in
       release 1.4); what the block keeps is the same, since the clear
       zeroes the spectra and gains.
     - low
     - Say that every pilot in flight is lost and that those accepted up to
       the clearing clock leave no trace.
     - ``make pilot-unit``, its clear cases
     - fixed
   * - V6
     - The new handshake had no test of its own: the locked bench never
       offers a pilot within 44 clocks after or 8 clocks before a
       boundary, and the four-state reset check ties every pilot input low
       and runs at 12.152 ns only.
     - low
     - A unit testbench of the pilot path at both clocks, with set changes
       and clears around an acceptance, and a reset check with pilots
       active.
     - ``make pilot-unit`` and ``make pilot-unit-fault``; the reset check
       with pilots active was run by the reviewer on the RTL and the first
       netlist at both clocks and is not part of the project
     - fixed, the reset check with pilots open
   * - V7
     - The plan cited a run 25 that had no record, and wrote hold at the
       fast corner and in the shift mode down nowhere.
     - low
     - Write run 25's record, with the class tables, the ports and hold in
       both modes.
     - the release 1.5 run record
     - fixed
   * - X1
     - The floorplan check held every layout to the block's targets: the
       3:2 die of 2,012.70 x 1,341.80 um, the keep-out in the southeast
       corner, the sample and residual pins on the west and east edges and
       ``clk`` on the south edge. The strip's outline, keep-out corner and
       pin edges differ from all of them.
     - high
     - A targets file for each layout, named after its sign-off level and
       passed to the check in ``FLOORPLAN_TARGETS``. The check stops when
       the file is missing, lacks a target or holds another command.
     - ``make check-floorplan`` on both layouts in CI;
       ``make check-floorplan-targets-fault``, which passes only when the
       check fails against the other layout's targets (14 items on the
       strip's placed design, ``pins_rx_*`` and ``die_outline`` among
       them); the sign-off fault ``block_targets_on_strip``
     - fixed
   * - X2
     - The AHB-Lite channel between spectrum 1 and work 0 was given 68 um
       for 135 wires (the 88 AHB-Lite ports, work 0's west face of 9 and
       38 wires of its read port when it leaves to the west), which need
       71.1 um at 1.9 wires per micron.
     - medium
     - ``NORTH_ROW`` gives the channel 72 um, which the gcell steps widen
       to 75.0 um.
     - ``make floorplan`` of the strip, whose log gives work 0's west face
       75.0 um of rows
     - fixed
   * - X3
     - The plan said that no other arrangement fits the rows. Arrangement
       B, with both work banks in the north row and spectrum 1 at the east
       end of the south row, fits too.
     - medium
     - The plan compares B with A and its variants A2 to A4, and chooses
       A4 on the band's tracks (2,608 tracks of overflow on average
       against 4,184 for B).
     - the trial placements and global routes of A, A2, A3, A4 and B at
       three seeds (the floorplan guide, section Strip derivative, Trial
       routes)
     - fixed
   * - X4
     - The plan overstated the cell area, and its average density over the
       free core hid the band's west end, where the lanes, the coefficient
       bank and the delay line stand.
     - medium
     - Cell area by unit from the strip's own netlist (450,069 um2 with
       scan flops) and trial A's placement (516,447 um2), and the density
       of every region of A, B and A4 (band west 62.8%, 64.6% and 64.7%).
     - the trial placements, seed 1, after detailed placement (the
       floorplan guide, section Strip derivative, Cell area by unit and
       Regions)
     - fixed
   * - Y1
     - The strip's targets file holds ``macro_channel`` at 34.0 um, the
       pilot channel's setting of arrangement A, but A4's south row has
       channels of 32.7 um between the history SRAMs (28 um set) and
       26.7 um before work 1 (25 um set). ``make check-floorplan`` on A4's
       placed design fails ``macro_channel`` twice and ``macro_channels``
       (narrowest 26.7 um against 34.0 um), 62 passed and 3 failed, so the
       strip's part of CI and its layout checks fail. The floorplan guide
       also counts the narrowest channel among the block's failures against
       the strip's targets, which holds only while the target stays above
       the block's 32.7 um.
     - high
     - ``macro_channel`` of 25.0 um, the faces rule's width that A4 sets
       before work 1, and the narrowest channel taken out of the guide's
       list of the block's failures.
     - ``make check-floorplan`` on the strip, which passes 63 of 63 on
       A4's placed design with 25.0 um
     - fixed in ``fc97555``
   * - Y2
     - The clock section puts ``clk`` at about 3.95 ns at sign-off, scaled
       from trial A, whose regions spanned both history SRAMs with the
       mouth and the whole east end. A4 with a box for each macro gives
       a mean insertion of 4.823 ns at the tree stage (4.693 to 4.944 ns,
       skew 0.251 ns, worst pin slew 153.9 ps) against run 26's 3.878 ns,
       about 4.86 ns at sign-off by the same scaling. The registers' centre
       moves west to x 892, y 521, so the trunk is 1,720 um, not 1,550 um,
       and the band's tree also takes the west mouth (about 1,380
       registers) and the pocket under the keep-out (about 510). Its median
       register stands 749 um from the tap against 442 um in the block,
       1,666 registers stand beyond 1,000 um against 81, and the farthest,
       a transform register about 30 um from the ``clk`` pin, 1,729 um away.
       ``hclk`` then takes 2.57 ns of delay cells at its root against
       1.67 ns. The chip balances its tree to the published insertion, so
       a figure 0.9 ns short puts the strip's registers 0.9 ns behind the
       chip's launching flops at ss, on the inputs' hold side.
     - medium
     - Give the strip's clock figures from A4's tree, and its own insertion
       delay to the chip in the integration notes (section Clock insertion
       delay). To shorten the band's tree, make the pocket under the
       keep-out a region of its own, tapped at the root buffer beside the
       ``clk`` pin with delay cells to the mean, and compare the insertion
       at the tree stage.
     - ``make clock-report`` on the strip at the tree stage and on the
       final layout; the release 1.6 run record, which gives the tree of
       the first attempt and of the band cut into four parts
       (``CTS_BAND_PARTS``), each tapped at its own centre, 4.22 ns at the
       tree stage; the integration notes give the strip's own insertion
     - fixed; the tree was cut by parts of the band rather than by the
       pocket alone, since the band's tree set the insertion
   * - Y3
     - The plan does not say that the spare field leaves 64 registers out
       of reach. The 32 capture registers of each work bank's outer read
       port, in the 26.8 um of rows north of work 0 and the 31.3 um south
       of work 1, stand about 290 to 517 um from the nearest group against
       the reach of 281 um. A group needs 74 um between a macro and the
       core's edge (its 24 um square and two strips of 25 um), so none fits
       there. The floorplan check passes ``spare_reach`` only because
       ``SPARE_UNSERVED`` allows 64, where the block's field reaches every
       capture register.
     - low
     - The plan's spare section names the 64 registers, their distances
       and the reason, and says that a metal-only change at them times the
       spare's detour against the path's own slack, as at the faster grade.
     - floorplan check item ``spare_reach`` (64 SRAM capture registers
       beyond against 64 allowed, no other register); the floorplan guide,
       section Strip derivative, Spare-cell field
     - fixed
   * - K1
     - The power goals would pass with a macro clock gate left always on.
       The shares read from the RTL (work ``clk0`` about 26%, ``clk1``
       about 21%, spectrum about 8%) give a saving of about 13.0 mW, 3.8 to
       4.7 mW under goals of 60.0, 75.0 and 60.5 mW, while a gate whose
       enable stays high adds only 2.0 mW on a 512x32 pin and 1.25 mW on a
       256x32 pin, and the bench cannot see the extra edges.
     - medium
     - A project check counts, on the workload's activity of the final
       netlist, each macro clock pin's rising edges in clocks where its port
       is not selected and fails on any. The goals are 58.0, 72.5 and
       58.5 mW, which one open 512x32 gate also fails.
     - ``make macro-clock`` at every level, and its fault
       ``tied_macro_clock_enable`` (the verification guide, section Macro
       clock activity); the goals on ``power_mw`` in each level's sign-off
       configuration
     - fixed
   * - K2
     - The Liberty gives each macro clock pin the same energy in every
       ``csb`` and ``web`` state, so the macros were not characterized per
       state, and the sign-off adds the limits' stated macro power (27.0 mW,
       34.0 mW at 9.722 ns), which the gates do not move. A saving stated as
       a chip figure rests on that view.
     - medium
     - The saving and the goals are called estimates from the typical-only
       view, and the stated part is kept apart as a fixed term.
     - the specification, section Power, and the release 1.7 run record,
       which give each level's power as stated macro, Liberty macro and
       standard-cell parts
     - fixed
   * - K3
     - The clock tree script gave each SRAM clock pin a buffer found among
       the loads of the ``clk`` port net. Behind the new gates it finds no
       macro there, adds no buffer and says nothing. The gate's clock input
       is balanced as a register, and the macro pin arrives later by the
       gate's delay (0.23 to 0.34 ns at ss, 0.07 to 0.10 ns at ff), which
       the macro inputs' hold at ff (+0.126 ns, goal +0.05 ns) may not
       spare.
     - medium
     - The script finds each used macro clock pin's gate, stops if a pin is
       not behind one, stands the gate where the pin buffer stood, and
       after the trees are built moves the gate's clock input up its branch
       and adds delay cells until the macro pin itself meets the mean
       arrival of the registers that capture its read data (or, for the
       write port, launch its write data).
     - the tree stage's log and ``make clock-report`` (each macro pin
       against its port's registers at the slow, typical and fast
       corners); ``make sram-timing`` at both periods on the final layouts
       (the release 1.7 run record)
     - fixed
   * - K4
     - The four-state reset check starts ``rst_n`` low without a falling
       edge, so the reset synchronizer and every macro clock enable stay
       unknown until the first rising edge of ``clk`` at 6.076 ns, and each
       macro clock is unknown for one clock whatever the enable's logic.
     - low
     - The enables come from registers with an asynchronous reset, 0 during
       reset in silicon. The one unknown pulse in simulation is named as
       harmless, since the macro neither writes nor reads with an unknown
       select, and the locked check is not changed.
     - ``make reset-4state`` on the final netlists; the verification guide,
       section Reset from a random start
     - fixed
   * - K5
     - The macros' leakage was counted among the standard cells: the total
       less the macro power is 26.697 mW, exactly registers, logic and clock
       network, while the 0.090 mW of leakage is the six macros' own.
     - low
     - The leakage is listed with the macros, beside their clock pins.
     - ``make power-tables``, which fails unless the classes add up to the
       reported total; the specification, section Power
     - fixed
   * - Z1
     - The loop delay is limited in the pilot intake as well as in the
       history. With the limit moved for the history alone, ``LOOP_DELAY``
       600 and ``TX_DELAY`` 0 read the history at D = 508 while the
       rotation uses T = 600, so the transformed echo lands about 92 taps
       off and the 24-tap window misses it.
     - high
     - The limit, depth minus 4, is derived from the history depth at the
       top level and passed to both units, and the model takes it from the
       depth.
     - the bench at a depth of 512 writes ``LOOP_DELAY`` 600 (with
       ``TX_DELAY`` 14, since the bench's loop needs a transmitted stream)
       and runs it through an update with the taps checked where they land
       (``+test=config``); mutants with the intake's or the history's limit
       left at 1,020 fail it (``tests/mutants/h512.tsv``); the verification
       guide, section Short-history derivative
     - fixed
   * - Z2
     - Against the block's measured 55.40 mW, one 512x32 macro's stated
       5.0 mW gives about 50.4 mW, but the strip's standard cells drew
       1.71 mW more than the block's on the same RTL, so a goal of 52.0 mW
       fails on a layout only as different as the strip was.
     - medium
     - The goal is 52.8 mW in the level's own configuration, and the macro
       clock check, which fails on any unselected edge, catches an open
       gate.
     - sign-off power on the workload at ``echo_canceller_h512`` and the
       power by part in the release 1.8 run record; ``make macro-clock`` on
       the final netlist (7 pins) with its fault
     - fixed
   * - Z3
     - In the first arrangement the spectra share no span, so no estimator
       stands between them, and the lanes, coefficient bank, delay line,
       history control and sample intake (about 0.19 mm\ :sup:`2`) face
       history 0 in a west band of about 683 x 393 um that also holds
       spectrum 0's capture registers, about 72% before the tree and
       spares.
     - medium
     - C1's estimator stands on the diagonal, a new C2 puts spectrum 1
       under spectrum 0 and the history in the centre, the old C2 becomes
       C3, the control, and each region's density is estimated from
       release 1.7's placed unit areas with the capture registers included.
     - the floorplan guide's density table and the three arrangements'
       trial global routes (section Short-history derivative); the
       placer spread every trial to 46 to 55% by column, and C3, the
       control, overflowed least and was laid out
     - fixed
   * - T1
     - On the strip, work 0 ``clk1``, work 1 ``clk0`` and work 1 ``clk1``
       each gained about one gate delay (0.23 to 0.34 ns at ss) by climbing
       one buffer. Driven from a new buffer at the higher net's driver, each
       path would keep one buffer stage and more wire, so the pin stays 0.2
       to 0.3 ns late, and the next climb moves the gate back onto the same
       net.
     - high
     - Every gate climbs first, each climb kept only when its pin ends less
       late, and the delay cells go in once no climb helps. A shared net
       that the climbed gates slow by more than 0.03 ns has its driver sized
       or a copy of the driver, beside it on the same input, takes the
       climbed gates, which keeps the stage count of the climb.
     - the strip's tree stage log and ``reports/cts_macro_pins.txt`` in
       run 41, each pin at its own balance and after the last pass, with
       ``clknet_1_0__f_clk_tap_work_out`` split for its three climbed
       gates; run 39 found that the nets the gates leave must be mended
       too (release 1.9 run record)
     - fixed
   * - T2
     - From the tree stage's end to the sign-off parasitics the strip's work
       bank pins moved +0.048, +0.048, +0.037 and +0.123 ns at ss, and a
       pin's ss to ff ratio was 2.33 and 2.45. A pin left at +0.075 ns at
       the tree stage that moves as work 1 ``clk1`` did ends near +0.085 ns
       at ff, against 0.055 ns.
     - high
     - The SRAM clock pins have a one-sided window of their own, timed at
       ss and ff at the tree stage, whose late limit of 0 ns leaves room for
       the largest drift measured (the floorplan guide, section Clock tree).
     - ``make macro-clock-arrival`` at ss, tt and ff with the sign-off
       parasitics on each rebuilt layout (run 41)
     - fixed
   * - T3
     - The stage judged every port that reads against its capture
       registers, while the worst macro-input holds on record (block history
       0 ``din0[8]``, derivative spectrum 1 ``din0[9]``) are on ports that
       also write, whose data is launched from the band's tree.
     - medium
     - A port that writes is judged against the registers that launch its
       data, mask, address and chip select, a read-only port against its
       capture registers, the pin and the registers at the same corner.
     - the tree stage log, ``make clock-report`` and ``make
       macro-clock-arrival``, which give each pin against both register
       sets (run 41)
     - fixed
   * - T4
     - The release reports accepted a failing ``make macro-clock-arrival``
       whenever ``tb/pending`` held a line starting with
       ``macro-clock-arrival``, and that line described release 1.7's
       strip, so a miss at any rebuilt layout would have passed as listed.
     - medium
     - The entry goes with the rebuilt layouts. A miss is accepted only
       with an entry ``macro-clock-arrival/LEVEL`` of the layout's own first
       level, and each layout's bound at ff comes from its own worst input
       hold.
     - ``make macro-clock-arrival-listed-fault`` in the release reports of
       each layout (run 41): a miss with only another level's entry fails
     - fixed
   * - T5
     - The stage's tolerance of ``CTS_MAX_SKEW`` / 3 (0.05 ns) also balances
       the regions and brings ``hclk``'s root to ``clk``, so raising it
       for the pins would move ``hclk``, and a two-sided check at 0.05 ns
       would stop on pins that are only early, since the smallest delay
       step is 0.12 to 0.16 ns at ss.
     - medium
     - The pins have their own one-sided settings (``CTS_MACRO_LATE``,
       ``CTS_MACRO_EARLY``), and the region and ``hclk`` tolerance stays.
     - ``make tree-window-fault``: with a late limit of -1 ns the stage
       stops on the late pins and writes no database
     - fixed
