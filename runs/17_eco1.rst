ECO 1: clipped-residual count
=============================

ECO 1 adds ``STATUS.CLIP_COUNT`` (bits 7:1, the residuals that sat12
clamped, saturating at 127, cleared by a ``STATUS`` read and by ``rst_n``)
and changes ``INFO`` bits 31:16 to 0xEC02, as a change on release 1.1's
routed database. The RTL, the bench and the design description are left as
frozen. Their changes are the patches in ``eco/``, which ``make
eco1-sources`` applies to a copy of the sources in ``build/eco1/src``. The
Makefile then runs again in that tree, with the release's final database as
``ECO_START``, and gives four stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``1_synth``
     - the flow's synthesis
     - the patched RTL, the netlist against which sign-off proves the
       layout; and the IHP reference from the same RTL
   * - ``7_1_eco_edit``
     - ``flow/eco1.tcl``
     - the edits below, the new cells on free sites with every start cell
       locked, and a repair of limits on the ECO's own nets
   * - ``7_2_eco_route``
     - ``flow/eco_route.tcl``
     - incremental global and detailed routing of the changed nets,
       antenna repair, limits repaired on the extracted routes
   * - ``6_final``
     - ``flow/eco_finish.tcl``
     - fill, a check that no start cell moved, the final database, DEF and
       netlists

The three layout stages took about 14, 16 and 3 seconds, and the GDS merge
about 18 seconds, on eight threads.

Edits
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - How
   * - clamp of I or Q, into ``error_clip``
     - 1 (``or4_1``)
     - ``scripts/eco1_match.py`` simulates the start netlist's cone of the
       ``error_i`` and ``error_q`` flops, first checking its model on all 12
       bits of each on 8,192 vectors, and finds existing nets that equal
       clamp-high and clamp-low for each lane. Their OR is ``error_clip``'s
       data, so the subtractor is not built twice.
   * - ``error_clip``, ``crossing_clip``, ``clip_count[6:0]``
     - 9 scan flops
     - named as in the resynthesized netlist, clocked from the nets of
       ``error_i[0]``, ``crossing_i[0]`` and ``miss_count[0]`` (the
       existing branches), reset as ``miss_count``
   * - ``crossing_clip`` data, ``clip``, status gate enable
     - 3
     - ``and3b`` of ``error_clip``, ``error_bypass`` and ``cancel_en``;
       ``and2`` of ``crossing_valid`` and ``crossing_clip``; ``or2`` into
       the status clock gate's enable pin
   * - the count's next state
     - 27
     - copied from the resynthesized netlist by ``scripts/eco1_cone.py``,
       its inputs joined to the registers of the same names
   * - ``STATUS`` bits 7:1
     - 7 (``a21o_1``)
     - old data OR (``read_target[6]`` AND ``clip_count[k-1]``) in front of
       each ``read_result[k]``, since the old data is 0 whenever
       ``read_target[6]`` is set
   * - ``INFO`` bits 16 and 17
     - 5
     - a decode of state IDLE, ``local_read`` and word 0 (3 cells), then an
       ``and2b`` and an ``or2`` in front of the ``hrdata[16]`` and
       ``hrdata[17]`` output buffers
   * - scan
     - none
     - each new flop follows the nearest clk flop whose link has no lockup
       latch and is no synchronizer's first stage; chains of 859 to 877
       flops (2.1% apart, 1.5% before)
   * - repairs of the ECO's nets
     - 48 buffers, 1 diode
     - 22 in the edit stage and 26 on the extracted routes, with every
       start cell and untouched net held; 1 antenna diode

No start cell was removed or moved, and none was resized. The only start
cells whose pins changed are the status clock gate (enable), the seven
``read_result`` flops (data), the two ``hrdata`` output buffers, the nine
flops that now follow a new flop in a chain (scan data), and, through the
repairs' buffers, 11 ``RESET_B`` pins of the status registers' reset net
and two loads of ``read_target[6]``. Every pin is listed in the ECO's cell
report, ``build/eco1/reports/eco_cells.txt``.

A metal-only version would have needed spare cells within reach of the
residual stage and the status registers, which the layout does not have:
two plain and seven resettable scan flops, and about 43 gates (the 27 of the
count, seven AND-ORs, the OR4, the AND3B, the AND2, two ORs, the AND2B and
the three of the ``INFO`` decode), besides the buffers that the long wires
from such spares would take.

Sign-off
--------

Run 17 is ``signoff run signoff/echo_canceller_eco1.toml --record`` on ECO 1
built from ``f9fbd82``. It ended with ``SIGNOFF OPEN``: 29 checks passed, and
the open one is ``sdc``, with the same two tool items as release 1.1 (the
SRAMs' early hold-time factor). ``frozen`` passed on pins, outline and
placement, and ``equiv`` proved the layout equal to the resynthesized
patched RTL. The project's checks on the ECO, ``make eco1-checks``, passed 8
of 8 (the bench in the four-state simulator 12 of 12, floorplan and chains
57 of 57, scan shift, four-state reset, the IHP comparison with 182,577
residuals and 296 register reads equal over 12 runs, the technology map 91
of 91, SRAM timing and the clock report), and ``make check-views`` 53 of 53.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 15)
     - ECO 1 (run 17)
   * - setup, func, ss / tt / ff (ns)
     - +0.434 / +3.649 / +4.201
     - +0.414 / +3.649 / +4.200
   * - hold, func, ss / tt / ff (ns)
     - +0.338 / +0.158 / +0.068
     - +0.338 / +0.158 / +0.067
   * - setup, shift, ss (ns)
     - +21.706
     - +21.706
   * - hold, shift, ff (ns)
     - +0.068
     - +0.067
   * - cells added / removed / resized / moved
     -
     - 100 / 0 / 0 / 0
   * - nets rerouted
     -
     - 611
   * - placed cells
     - 47,234
     - 47,335
   * - cell area (um2)
     - 513,337
     - 514,119
   * - power (mW)
     - 64.93
     - 64.94
   * - clk insertion, ss (ns)
     - 3.606
     - 3.611
   * - clock slew, worst at tt (ps)
     - 110 (``u_miso_split.product_ic[12]``)
     - 132 (``u_regs_sync.clip_count[6]``)
   * - scan chains (flops)
     - 859 to 872
     - 859 to 877

The sign-off count of added cells, 100, is the script's 101 less the antenna
diode. It counts 611 rerouted nets where the script rerouted 149, because
the detailed router also moved wires of neighbouring nets to make room.

The worst setup path is release 1.1's, from ``u_regs_sync.active_rest[86]``
through the ripple of the pilot intake to ``u_pilot_in.taken_delay[11]``,
and it lost 0.020 ns, all before the adders:

.. code-block:: text

   release 1.1   3.9577 ^ u_regs_sync.active_rest[86]$_DFF_PP0_/CLK
   ECO 1         3.9711 ^ u_regs_sync.active_rest[86]$_DFF_PP0_/CLK
   release 1.1   76.2977 fF   5.0537 ^ rebuffer7092/X
   ECO 1         78.4762 fF   5.0742 ^ rebuffer7092/X

The launch clock comes 0.013 ns later, since every net of its branch reads
0.2 to 1.9 fF more, from the new flops' clock pins on the shared upper
branches and from the wires that the router moved beside them, and the net
behind ``rebuffer7092`` carries 2.2 fF more after the router moved its
wires. The worst clock slew is now at the count's flops, 132 ps against the
limit of 150. They stand 85 to 180 um from the status branch's other
flops, because no free gap of 26 sites was nearer, so their clock reaches
them over long stubs. The output path from ``u_ahb_slave.word[2]`` to
``hrdata[9]`` lost 0.099 ns to the load of the ``INFO`` decode, with 2.94 ns
left.

Run 18 is ``make signoff`` on a clean checkout of ``c1697e3``, with an
empty build folder, which rebuilt release 1.1 and then ECO 1 in 54 minutes.
Both sign-off runs ended with ``SIGNOFF OPEN``, 30 checks passed each with
``record`` among them, and ``sdc`` open on the tool rows. The ECO's final DEF
was byte for byte the one of run 17, and its slack lines were equal
(``runs/18_signoff_excerpt.txt``). The bench in the four-state simulator
passed 12 of 12 for each, the release's layout checks 10 with the size goals
open, ECO 1's checks 8 of 8, and both mutant proofs passed.

Not done or not checked
-----------------------

* Hold at the new scan links was left to the routed timing, which found no
  miss (worst hold in the shift mode is the release's ``tx_q[4]`` path);
  no delay cell was needed.
* The count's flops were not given a clock buffer of their own, which would
  cut their slew but move their clock by a buffer's delay against their
  chain neighbours; the slew passes.
* The fall-back copy of ``error_clip``'s 73-cell cone, which the script takes
  if no clamp nets are found, was built once in a scratch run: it was
  equivalent, but its setup slack was -2.307 ns, so it would need timing
  work if the start netlist ever changed.
