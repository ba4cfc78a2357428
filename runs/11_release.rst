Release 1.0
===========

Release 1.0 is the three-lane layout of the closure work (the three-lane,
clock tree and closure sign-off run records). The release was planned as one
run, ``make signoff SIGNOFF_ARGS="--release --record"``, but the sign-off
command refuses the two together (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so it took two
runs, each on a clean checkout with an empty build folder, on eight threads
(signoff 1.6d).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
   * - 11
     - ``46c74e3``
     - ``make signoff`` (its project checks passed: bench in the four-state
       simulator 12 of 12, layout checks 10 of 10), then
       ``signoff run signoff/echo_canceller.toml --record`` on the same
       build, 13 minutes
     - ``SIGNOFF PASS``, 30 passed; ``frozen``, ``rebuilt``, ``levels`` and
       ``record`` had nothing to judge. Its figures went into
       ``runs/signoff.csv`` and its excerpt is
       ``runs/11_signoff_excerpt.txt``.
   * - 12
     - ``2735798``, which adds only the recorded figures and the excerpt
     - ``make signoff SIGNOFF_ARGS=--release``
     - ``SIGNOFF PASS``, 31 passed, ``record`` among them; ``frozen``,
       ``rebuilt`` and ``levels`` had nothing to judge. The project checks
       passed first: bench in the four-state simulator 12 of 12, layout
       checks 10 of 10. The whole command took 20 minutes.

Runs 10, 11 and 12 built the same layout from clean checkouts: every
figure that the sign-off command reports was the same in all three.

.. code-block:: text

   bench-4state: 12 passed, 0 failed
   layout-checks: 10 passed, 0 failed
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=38373 die_area_um2=2.7006e+06 setup_slack_ns=0.78996
            hold_slack_ns=0.079105 power_mw=64.926 wire_length_um=1.9895e+06
   SIGNOFF PASS echo_canceller: 31 passed; not applicable: frozen, rebuilt, levels

The release's figures are those of the README's table: setup +0.790 ns
(func, slow), hold +0.079 ns (fast), 46,680 placed cells, die
2,012.70 x 1,341.80 um, power 64.9 mW, IR drop 0.035%, DRC 0, LVS clean.

What the release leaves unchecked or open is in the README's section What
is open: the global route's overflow of its derated capacity, the placed
count above the specification's "about 38,000", the IR drop's feed points,
the SRAMs' typical-only views, and the DVB-T2 figures without a copy of the
standard.
