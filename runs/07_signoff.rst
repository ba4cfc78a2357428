Whole sign-off run from a clean checkout
========================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of
``9db62ff`` with an empty build folder, on eight threads, and took about
45 minutes: the flow to GDS, the project's checks of the layout, then the
whole sign-off run (signoff 1.6d). It ended with ``SIGNOFF PASS``, 30 checks
passed, and wrote the figures to ``runs/signoff.csv``. It was repeated the
same way on ``55efb0e``, after the bench's new tests for the surviving
mutants, and gave the same layout and the same recorded figures, with
``SIGNOFF PASS`` again; the mutant check then caught 100% of all mutants and
95% of the control ones (90% and 90% before).
``runs/07_signoff_excerpt.txt`` is an excerpt of its report, written by
``scripts/signoff_excerpt.py``.

The project's own checks all passed first: the bench in the four-state
simulator (12 of 12 runs), placed timing in both modes, equivalence of the
final netlist with the RTL, early sign-off, the floorplan check (56 of 56),
scan shift through all eight chains, the four-state reset check on the RTL
and the final netlist, the IHP comparison (12 runs, 1,369,373 cycles equal),
the technology map (101 pairs) and the clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 2,064.00 x 1,376.00 um (2,840,064 um2), core 2,023.54 x 1,332.80 um
   * - starting utilization
     - 45.25%
   * - placed cells, cell area
     - 56,218 (without fill, taps and decap), 592,826 um2
   * - utilization of the final layout
     - 51.9% of the free core by cells and taps (clock report); 79.0% with
       the macros (sign-off's figure)
   * - worst setup, func
     - +0.884 ns slow, +3.558 ns typical, +4.134 ns fast
   * - worst hold, func and shift
     - +0.599 ns slow, +0.271 ns typical, +0.143 ns fast
   * - worst setup, shift
     - +23.56 ns slow, +23.91 ns typical, +24.00 ns fast
   * - clock tree (slow corner)
     - clk 7,813 registers, mean insertion 4.505 ns, skew 0.343 ns; hclk
       248 registers, 2.271 ns, 0.101 ns
   * - wire
     - 2,336,476 um on met1 to met4, none on met5
   * - DRC, LVS, router, antennas
     - 0 markers (density not run), clean, 0 markers, clean
   * - power, IR drop
     - 70.2 mW (42.5 mW of it the SRAMs' stated power), 0.035% static drop
   * - mutants caught
     - 100% of all, 95% of control (on ``55efb0e``)
   * - global route overflow
     - 66 tracks of the derated capacity, none short of real tracks

Most of these figures are the sign-off command's. The clock tree and the
utilization of the free core come from ``make clock-report`` on the same
layout, which extracts with the kit's maximum RC rules. The figures differ a
little from those of the layouts of run 06, which ran with other stamps in a
kept build folder (clk insertion 3.87 ns there).

What the run leaves unchecked: density rules are off in the command's
default, SRAM timing and power rest on their typical views and stated
power, the IR drop assumes both rails fed at all their met5 pin shapes, and
the ``frozen``, ``rebuilt`` and ``levels`` checks had nothing to judge. The
``record`` check only wrote the figures on this run.
