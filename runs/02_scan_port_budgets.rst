Scan port budgets in the functional mode
========================================

The early sign-off of the placed design failed its SDC check in the
functional mode::

   FAIL  sdc          19 of 21 items passed, 51 s
     fail input_delay/func: scan_in[1], scan_in[2], scan_in[3] and 4 more:
       no [[timing.port]] gives input_ns (the SDC has [0, 4.9] ns as written at ss_100C_1v60)
     fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more:
       no [[timing.port]] gives output_ns (the SDC has [0, 4.9] ns as written at ss_100C_1v60)

The functional constraints give the scan ports 4.9 ns, the share of the
period that the shift mode gives them, so that the flow can time and repair
scan paths at the functional clocks. The limits give those ports a budget in
the shift mode only. An earlier trial took the delays off and cut the paths
to ``scan_out`` instead. That left the ports unconstrained, which the check
of constrained ports failed, and the false path matched no path. The sign-off
configuration now gives the scan ports a functional budget of 4.9 ns, which
only adds to the limits, and the constraints keep their delays.

.. list-table::
   :header-rows: 1

   * - Early sign-off check
     - Before
     - After
   * - sdc
     - 19 of 21
     - 21 of 21
   * - constrained
     - 19 of 19
     - 19 of 19
   * - exceptions
     - 3 of 3
     - 3 of 3

The same run of the flow from a fresh clone, with the file list of every
unit, took 1 minute 37 seconds from synthesis to the floorplan check, with
the equivalence proof in 19 seconds. A trial global route of the placed
design had 2,045 gcell edges over the capacity adjusted by 0.2 and none
over the real capacity. Routing itself was not run.
