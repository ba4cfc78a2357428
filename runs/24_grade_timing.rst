Run 24: release 1.4 at the 10 MHz speed grade
=============================================

The faster speed grade for 10 MHz channels runs ``clk`` at 9.722 ns in place
of 12.152 ns. This run times release 1.4's final layout (sign-off run 23,
commit ``6ab0ce7``) at that period and sorts every failing setup endpoint by
path class. Release 1.4 adds to release 1.3's RTL a 4-bit gap count for the
transmit-schedule check, the re-pairing flag ``tx_slip``, a 24-bit holding
register in front of the history SRAM write and the drop of a transmitted
strobe that meets a history read while a sample waits (``tx_drop``). It was
laid out anew on the same floorplan, with setup repair to 0.35 ns of the
flow's slack (0.1 ns for release 1.3) and a hold repair at the fast corner
alone. Release 1.3's figures come from the same command on its own databases.

How it was run
--------------

``make grade-timing`` times the placed database (``3_3_detail``, ideal
clocks, placement parasitics) and the routed database (``6_final``,
propagated clocks, the sign-off command's slow-corner SPEF in
``GRADE_SPEF``) at ``ss_100C_1v60``, with only the ``create_clock`` line of
``clk`` changed in its copy of the functional constraints. Each stage lists
every failing endpoint with its logic depth, tabulates them by class and
register group and reports the worst path of every port. The run below gave
the same files as run 23's release reports, and ``GRADE_PERIOD=12.152`` the
first two rows of the totals. The listed endpoints matched the timer's count
and TNS. A missing database or SPEF, two ``clk`` clock lines, an
unclassified endpoint, an unparsed figure, a dropped row and a slack of
0.000 each ended the run with a FAIL line.

.. code-block:: text

   make grade-timing BUILD=<own folder> RESULTS=<run 23 build>/results \
     KIT=<run 23 build>/kit GRADE_SPEF=<run 23 sign-off>/parasitics/ss_100C_1v60.spef

Totals
------

=======  ========  ========  ==============  ==============  =================  ==========================
Release  Database  clk (ns)  Setup WNS (ns)  Setup TNS (ns)  Failing endpoints  Hold WNS, slow corner (ns)
=======  ========  ========  ==============  ==============  =================  ==========================
1.4      placed    12.152    +0.635          0               0                  +0.280
1.4      routed    12.152    +0.642          0               0                  +0.393
1.4      placed    9.722     -1.795          -860.116        896                +0.280
1.4      routed    9.722     -1.788          -974.201        925                +0.393
1.3      routed    9.722     -1.640          -814.678        926                +0.331
=======  ========  ========  ==============  ==============  =================  ==========================

Both databases lose exactly the 2.430 ns of the period. The routed worst
path at 12.152 ns is sign-off's (``u_transform.tap_data[0]`` into
``u_update.in_s_i[14]``, +0.643 ns there). Routed, release 1.4 fails at one
endpoint fewer than release 1.3 but with 159.5 ns more TNS and a worst slack
0.148 ns lower. The registers that release 1.4 adds keep at least +2.657 ns
routed, and the drop rule's path from ``write_pending`` to the gate of the
transmit count keeps +5.750 ns. Without ``GRADE_SPEF`` the flow's own
extraction gives -2.002 ns at 972 endpoints, 0.214 ns more pessimistic.

Classes
-------

The first rule that fits an endpoint takes it, in this order: resets,
crossings (different clocks), pilot ports, sample ports, SRAM macro pins,
paths that start or end in a lane, and then the unit of the endpoint. Depth
is maximum and median and counts buffers and inverters. The coefficient bank,
delay line, sample port, SRAM, crossing and reset classes are clean in both
releases. Routed, every failing class misses by more than on release 1.3.

==================================  =========  ==========  =======  =========  ==========  =======  =========  ==========
\                                   Release 1.4, placed             Release 1.4, routed             Release 1.3, routed
----------------------------------  ------------------------------  ------------------------------  ---------------------
Class                               Endpoints  Worst (ns)  Depth    Endpoints  Worst (ns)  Depth    Endpoints  Worst (ns)
==================================  =========  ==========  =======  =========  ==========  =======  =========  ==========
lane multiply-accumulate            181        -1.790      35 / 26  186        -1.786      34 / 27  192        -1.640
history                             5          -1.456      21 / 20  5          -1.582      21 / 20  5          -1.486
spectrum read-modify-write          28         -1.520      32 / 28  30         -1.393      32 / 29  27         -1.293
transform butterflies and twiddles  329        -1.795      35 / 24  342        -1.694      33 / 25  351        -1.448
update and stepping                 186        -1.633      35 / 22  193        -1.788      35 / 23  181        -1.557
pilot input                         154        -1.768      40 / 26  156        -1.693      39 / 26  145        -1.598
residual                            13         -0.794      19 / 19  13         -1.187      18 / 18  25         -1.083
==================================  =========  ==========  =======  =========  ==========  =======  =========  ==========

This is the worst register group of each failing class on the routed
layout, with the period at which it would pass:

==================================  ===================================  =========  ==========  =========================  =====
From                                To                                   Endpoints  Worst (ns)  Period at zero slack (ns)  Depth
==================================  ===================================  =========  ==========  =========================  =====
``u_transform.tap_data[*]``         ``u_update.in_s_i[*]``               8          -1.788      11.510                     19
``g_lane[*].u_lane.coeff_q[*]``     ``g_lane[*].u_lane.product_i[*]``    28         -1.786      11.508                     33
``u_transform.g_mul[*].in_sin[*]``  ``u_transform.g_mul[*].prod_is[*]``  42         -1.694      11.416                     28
``u_pilot_in.taken_center[*]``      ``u_pilot_in.scaled_relative[*]``    4          -1.693      11.415                     17
``u_regs_sync.active_rest[*]``      ``u_history.read_zero``              1          -1.582      11.304                     21
``u_spectrum.u_sram0.a_rdata[*]``   ``u_spectrum.memory1_wdata[*]``      15         -1.393      11.115                     32
``u_residual.estimate_i[*]``        ``u_residual.error_i[*]``            11         -1.187      10.909                     18
==================================  ===================================  =========  ==========  =========================  =====

Review findings
---------------

Finding W1 of the design review, on the pilot inputs, holds that they cannot
meet their 2.772 ns share of the period (9.722 ns less the 6.6 ns budget and
0.35 ns of uncertainty). On release 1.4 the table bears it out for the accept
term and for ``pil_p2``, on the routed layout only.

======================  ==================================  ===============  ===============  ===============  ============
Port                    Routed worst end                    1.4 placed (ns)  1.4 routed (ns)  1.3 routed (ns)  Routed depth
======================  ==================================  ===============  ===============  ===============  ============
``pil_valid``           ``u_pilot_in.u_taken_gate`` enable  +0.883           -0.348           -0.215           4
``pil_p2``              ``u_pilot_in.taken_gain[*]``        +0.469           -0.111           +0.116           4
``pil_last``            ``u_pilot_in.last_wait``            +0.946           +0.504           +0.307           3
``pil_ready`` (output)  from ``u_pilot_in.pil_ready``       +0.827           +0.313           +0.312           3
======================  ==================================  ===============  ===============  ===============  ============

The accept term (``pil_valid`` and ``pil_ready``) enables the clock gate of
the taken register. The enable was checked on its own with ``report_checks
-from [get_ports pil_valid] -to`` the gate's ``GATE`` pin and ``-format
full_clock_expanded``, on both databases loaded as ``grade_timing.tcl``
loads them. The budget counts from the register nearest the tree's mean
arrival (``u_coeff_bank.g_active[2].taps[45]`` at 4.237 ns), while the
gate's clock pin sits at 2.856 ns. This takes 1.381 ns of the share before
any logic (1.392 ns on release 1.3). The port and four cells take 1.462 ns
and the gate's setup 0.276 ns, so the path needs 3.119 ns::

   0.004    4.237 ^ u_coeff_bank.g_active[2].taps[45]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   6.600   10.837 ^ input external delay
   0.131   12.299 ^ _35689_/Y (sky130_fd_sc_hd__nand2_1)
   0.000   12.578 ^ u_pilot_in.u_taken_gate.u_cell/CLK (sky130_fd_sc_hd__sdlclkp_4)
  -0.350   12.228   clock uncertainty
  -0.276   11.951   library setup time
          -0.348   slack (VIOLATED)

The ``pil_ready`` register reaches the same enable with +6.296 ns, and with
ideal clocks the ``pil_valid`` side keeps +1.344 ns. ``pil_p2`` fails at 7
of the 16 bits of ``taken_gain``, with 2.163 ns from the port through four
cells (1.770 ns through five on release 1.3) into flops clocked behind the
same gate at 3.801 ns. The class's other 148 endpoints miss by up to 1.693 ns.

Finding W3 of the design review holds that the lane schedule has one free
clock, so a product stage must move the shift and the first tap, and a
second stage needs the history read a clock earlier.

==========================  =========  ==========  =========  ==========  =========================  =========  ==========
\                           Release 1.4, placed    Release 1.4, routed                               Release 1.3, routed
--------------------------  ---------------------  ------------------------------------------------  ---------------------
Lane paths                  Endpoints  Worst (ns)  Endpoints  Worst (ns)  Period at zero slack (ns)  Endpoints  Worst (ns)
==========================  =========  ==========  =========  ==========  =========================  =========  ==========
multiply                    116        -1.790      119        -1.786      11.508                     119        -1.640
accumulate                  48         -1.734      48         -1.643      11.365                     44         -1.327
lane sum into the estimate  17         -1.543      19         -1.593      11.315                     17         -1.295
tap select decode           0          +0.922      0          +0.547      9.175                      12         -0.392
==========================  =========  ==========  =========  ==========  =========================  =========  ==========

The multiply needs a stage. Its worst routed path takes 10.445 ns from the
clock pin of ``g_lane[2].u_lane.coeff_q[7]`` to the product register, and
it needs 11.508 ns of period routed and 11.512 ns placed (11.362 ns and
11.246 ns on release 1.3). The accumulate (``product``, ``product_first``
and ``lane_sum`` into ``lane_sum``) misses by 1.643 ns and the lane sum into
the estimate by 1.593 ns, so a stage in the multiply alone will not close
the lane class. The tap select decode (``u_sample_in.rx_strobe`` to the
lanes' ``sample`` operands) failed on release 1.3 and passes here.

The findings name none of the other failing classes. The update holds the
layout's worst path, and its multipliers miss by up to 1.647 ns. The
transform's twiddle multipliers miss by up to 1.694 ns and their output sums
by 1.641 ns. The history read decode, from ``active_rest[87]`` through eight
full adders into ``u_history.read_zero``, ranks 26th of the 84 register
groups, and repair added 2 of the 21 cells on its path. Of the routed
endpoints, 29 start at ``u_regs_sync.active_rest``, which loads only when a
register set becomes active (35 from it and ``pending`` on release 1.3).

Limits
------

* The ``rst_n`` and ``clk``/``hclk`` max-delay bounds keep their 12.152 ns
  values, and the reset and crossing classes are empty against these. The
  narrowest path under them, ``scan_in[0]`` into ``u_regs.committed[78]``,
  keeps +1.402 ns and would miss by 1.028 ns at a 9.722 ns bound.
* Hold at the fast corner and the shift mode were not checked.
* A class follows the ends of a path and the rule order, not the logic
  between, so register-set paths count in the units they reach.
* The SPEF leaves 946 drivers without parasitics, none of which has a load.
