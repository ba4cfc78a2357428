Sign-off of the three-lane closure
==================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of
``4bae4c0`` with an empty build folder, on eight threads (signoff 1.6d),
and took 22 minutes. It was the first whole sign-off of the three-lane
block on the redesigned floorplan (the three-lane run record), with the
clock tree laid out from the floorplan (the clock tree run record), every
clock gate open in reset and the benches of both simulators in agreement.
It ended ``SIGNOFF FAIL`` on one check, ``record``: 30 checks passed, and
``record`` found seven of the recorded figures of run 07, the four-lane
layout, more than 2% away. The layout is the release layout, so the release
run records them. ``frozen``, ``rebuilt`` and ``levels`` had nothing to
judge.

.. code-block:: text

   FAIL  record       12 of 19 items passed
     record cell_area_um2 (fail): 5.1033e+05, recorded as 5.9283e+05
     record die_area_um2 (fail): 2.7006e+06, recorded as 2.8401e+06
     record synth_cells (fail): 38373, recorded as 43157
     record power_mw (fail): 64.926, recorded as 70.182
   SIGNOFF FAIL echo_canceller (not signed off): 30 passed; failed: record

The project's checks passed first: the bench in the four-state simulator
(12 of 12 runs), and all ten layout checks (placed timing per mode,
equivalence of the final netlist with the RTL, early sign-off, the
floorplan check with 56 of 56 items, scan shift through all eight chains,
the four-state reset check on the RTL and the final netlist, the IHP
comparison with 1,607,399 cycles and 177,962 residuals equal, the
comparison of both simulators and both netlists with 82,863 pilots equal in
four views, the technology map with 91 pairs, and the clock report).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07, four lanes
     - Run 10, three lanes
   * - die
     - 2,064.00 x 1,376.00 um (2,840,064 um2)
     - 2,012.70 x 1,341.80 um (2,700,641 um2)
   * - synthesized and placed cells
     - 43,157 and 56,218
     - 38,373 and 46,680
   * - cell area
     - 592,826 um2
     - 510,329 um2
   * - worst setup, func (slow, typical, fast)
     - +0.884, +3.558, +4.134 ns
     - +0.790, +3.640, +4.196 ns
   * - worst hold, func and shift (slow, typical, fast)
     - +0.599, +0.271, +0.143 ns
     - +0.345, +0.157, +0.079 ns
   * - worst setup, shift (slow)
     - +23.56 ns
     - +21.55 ns
   * - clk mean insertion (slow, typical, fast)
     - 4.33 ns at slow
     - 3.765, 2.085, 1.377 ns
   * - clock skew, port skew (sign-off)
     - 0.349, 0.143 ns
     - 0.366, 0.140 ns
   * - scan chains
     - 999 to 1,016 flops
     - 859 to 872 flops (1.5% apart)
   * - power, IR drop
     - 70.2 mW, 0.035%
     - 64.9 mW (42.5 mW of it the SRAMs), 0.035% (0.63 mV)
   * - wire
     - 2,336,476 um
     - 1,989,530 um on met1 to met4
   * - DRC, LVS, router, antennas
     - 0, clean, 0, clean
     - 0 (density rules not run), clean, 0, clean
   * - mutants caught (all, control)
     - 100%, 95%
     - 100%, 90%
   * - global route overflow (derated)
     - 66 tracks
     - 426 tracks, no gcell short of real tracks

The worst hold slack fell from +0.143 to +0.079 ns at the fast corner, at
an input port (``tx_q[7]``), since hold repair now pads only the ends that
miss its 0.1 ns margin in the flow's timing. The worst setup path runs
inside a lane, from a coefficient register through its multiplier.

What the run leaves unchecked: density rules are off in the command's
default, SRAM timing and power rest on their typical views and stated
power, and the IR drop takes both rails as fed at all their met5 pin
shapes (the integration notes give the drop when the block is fed only at
the strap ends).
