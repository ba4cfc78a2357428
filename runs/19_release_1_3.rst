Run 19: release 1.3
===================

Release 1.3 lays out the RTL with ECO 1's clipped-residual count folded in,
on release 1.1's outline, pins, macro places and grid, and adds a spare-cell
field so that the next late change can be made in metal only (Floorplan
and placement, section Spare-cell field). Run 19 is ``make signoff
SIGNOFF_ARGS=--record`` on ``d7da79d``. The sign-off run ended with
``SIGNOFF OPEN``: 29 checks passed, and ``sdc`` is open on the same two tool
rows as release 1.1 (the SRAMs' early hold-time factor), which were tried
again here with the same result. Of the project's layout checks, 9 passed,
the size goals are open as listed, and the clock report stopped on a
variable clash in its new slew lines, fixed in ``77ea590`` and run again on
the same database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (run 15)
     - ECO 1 (run 17)
     - Release 1.3 (run 19)
   * - Setup, ``func``, slow corner
     - at least +0.40 ns
     - +0.434 ns
     - +0.414 ns
     - +0.791 ns
   * - Hold, ``func`` and ``shift``, fast corner
     - at least +0.05 ns
     - +0.068 ns
     - +0.067 ns
     - +0.073 ns
   * - Worst clock-pin slew
     - at most 150 ps at the typical corner
     - 110 ps
     - 132 ps
     - 124.4 ps typical (sign-off ``clocks``), 194.0 ps slow (``make
       clock-report``); spare flops 86.2 and 167.7 ps
   * - Scan chains
     - eight, within 10%
     - 859 to 872
     - 859 to 877
     - 868 to 883 (1.7%), 75 spare flops among them
   * - Derated global-route overflow
     - no worse than release 1.1
     - 547 tracks
     - release 1.1's routes
     - 443 tracks
   * - Power, bench workload, typical corner
     - reported, with the spares' share
     - 64.93 mW
     - 64.94 mW
     - 65.84 mW, of which the spares 0.276 mW (0.42%)
   * - Placed functional cells
     - at most 42,000 (size goals, open)
     - 47,234
     - 47,334
     - 47,409, and 750 spare cells apart

The spares' power is the sum of the spare instances in the sign-off power
run's instance table, and all of it is the 75 flops' clock power, since
every other spare input is tied. The clock buffers' share of driving those
75 of the 7,006 clock pins is not split out. The hold minimum is the input
``pil_q[11]`` into ``u_pilot_in.taken_q[11]`` at the fast corner in both
modes. The worst setup path is now in a lane's multiplier,
``g_lane[2].u_lane.coeff_q[14]`` to ``product_i[18]``. Release 1.1's worst,
a ripple of full adders in the pilot intake at +0.434 ns, no longer limits.

The function checks on the folded RTL all passed: the bench 12 of 12 in
both simulators (``make bench-4state``; sign-off ``bench``, 16 items) and
on the final netlist (``gatesim``, 24 items), the four-state reset check and
the scan-shift flush, mutants at 100% (30 of 30) and 95% of control (19 of 20) with
``history_stall`` in the release bench, ``make mutant-proof`` and its
control, coverage from the RTL (lines 99.7%, branches 99.2%) with the release's
exclusions, ``equiv`` and
``rtl``. The IHP reference from the folded RTL matched in all 12 runs,
182,577 residuals and 296 register reads equal, and the technology map
paired all 91 macros and clock gates.

The field, derived and built
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived (``make spare-field``)
     - Built
   * - Reach
     - 320 um
     - every one of 6,930 registers within 305.6 um of a group
       (``u_transform.wr_addr0[2]``, the farthest)
   * - Pitch
     - at most 160 um
     - 160 um, rows at y 509.5, 669.5 and 829.5 um
   * - Groups
     - at least 38 over the free core
     - 25: 22 in the band, 3 in the channels
   * - Cells
     - 1,140, 2.4% of release 1.1's placed cells
     - 750 with 25 ties, 1.6% of the functional cells
   * - Tie nets
     - inside the group's square, 48 um half perimeter
     - 33.4 um at most
   * - ECO 1 served
     - every cell on a spare of its type within the reach
     - 52 of 52, worst 274.3 um (``eco1_status_bit_5``)

The built field holds fewer groups than the derivation's count because the
count spreads the groups over the whole free core, while the lattice points
in the macros' strips find no place and are left out, as are the five in
the boxes of release 1.1's overflow. The channels keep three groups, for
the work banks' capture registers and the ``hrdata`` buffers. The capacity
is tightest for ``a21o``: eight are within reach of the seven ``STATUS``
bits that ECO 1 took.

Overflow and its fix
--------------------

The first field had 42 groups on a lattice laid from the core's corner,
each lattice point moved to the nearest allowed place, and every cell with
a free site at each side. Its global route overflowed by 583 tracks,
against 447 for the same flow without spares. The lattice put four rows of
groups in the band, two of them at its edges, and the spare nets themselves
were in only 3 of the 439 congested gcell edges. The update of the
repaired nets at global route also stopped after three passes in that run,
where the run without spares took fifty (the router's own log lines are
not kept here).

The changes, each judged at global route over placement seeds 1 to 3:

.. list-table::
   :header-rows: 1

   * - Field
     - Overflow, seeds 1, 2, 3 (tracks)
   * - none (tie cells only)
     - 535, 245, 513
   * - 30 groups from the band's middle line, moved to the avoided boxes'
       edges
     - 632, 491, 575
   * - the same without avoided boxes
     - 456, 362, 435
   * - the same with the lattice points in the avoided boxes left out
       (release 1.3)
     - 443, 361, 628

All four rows have the full global route after the repair. Moved to the
edges of the avoided boxes, groups stood beside the coefficient bank's
column at x 400 to 600 um, where most of the overflow is horizontal, and
that field was the only one above the spare-free flow on every seed.
Leaving those points out keeps the field away from release 1.1's overflow
band as planned. The release's seed 1 gives 443 tracks, in the coefficient
bank's column (111 tracks in three 100 um boxes), at the band's north edge
under the north channels (157 in three) and at its east end (27). Note that the figure moves by over 100 tracks between seeds with
any field, so one draw shows no more than that the planned field is no
worse than the spare-free flow on average.

Unchecked and weak points
-------------------------

* The reach counts the wire from a spare to the register but not the wire
  from the path into the spare, which only the 20% allowance covers.
* ``make spare-serve`` places each ECO cell at the mean of its anchors and
  does not count the wires between ECO cells.
* The slew at the clock pins has no limit at the slow corner, where it is
  reported only.
* The DEF carries no dont_touch, so the floorplan check cannot see that
  the gates and ties keep it. ``make cell-account`` on run 19's database
  gives the spare field 750 cells at ``2_4_spares`` and 47,409 functional
  and 750 spare cells at ``6_final``, so no stage removed or added a spare.
* The seed 3 draw of the release's field overflowed by 628 tracks.

Rebuilt from a clean checkout
-----------------------------

Run 20 is ``make signoff`` on a clean checkout of ``44d211e`` with an empty
home folder. It took 24 minutes 10 seconds and exited 0: the project's
layout checks passed 10 with the size goals open as listed, and the
sign-off run ended with ``SIGNOFF OPEN``, 30 checks passed with ``record``
among them and ``sdc`` open on the same two tool rows. Its final DEF is
byte for byte run 19's.

Reports
-------

The sign-off excerpts are ``runs/19_signoff_excerpt.txt`` and
``runs/20_signoff_excerpt.txt``. The layout
picture (``runs/layout.png``) marks the spare cells.
