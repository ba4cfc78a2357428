First testbench runs on the whole RTL
=====================================

The first runs of the twelve-run testbench on the integrated RTL (commit
``3298f25`` and the following fixes) failed in every run: no update ever
started, ``pil_ready`` rose inside the pilot hold window, and every read of
``STATUS`` and ``TAP[t]`` ended with an ERROR response::

   MISMATCH 201656 ns cycle 16595: pil_ready high inside a hold window 16578..17601
   MISMATCH 1792973 ns cycle 147546: TAP[0] reads 00000000 with ERROR, model ff71_ff46 at the end of the workload
   MISMATCH 1794893 ns cycle 147704: STATUS.UPDATE_COUNT is 0, expected 14..14 at the end of the workload
   BENCH FAIL: 21255 errors

Probes on the simulation showed two symptoms of one cause. At the swap
point the gated load of the active register set read its swap decode as 0,
so only the canceller enable changed and ``UPDATE_EN`` stayed off. In the
AHB slave the remote-read term stayed 0 while the tap term under it was 1,
so the slave answered every ``clk``-domain read with ERROR. The same bench
and RTL, run in the four-state simulator, passed eleven of the twelve runs,
so the RTL and the reference model agreed and the simulation was at fault.

The bench toggled both clocks from its class through the virtual
interface. With the clocks toggled in the interface itself, the symptoms
went away. Two RTL changes that remove the patterns that showed them were
kept: each gated register of the active set only loads, and the slave's
address decode is one combinational block.

.. list-table::
   :header-rows: 1

   * - Runs passing (sign-off bench check)
     - Before
     - After
   * - twelve runs, Verilator
     - 0
     - 12
   * - twelve runs, four-state simulator
     - 11
     - not repeated

Figures of the workload after the fix: ``residual_interval_clocks`` 9,
``residual_latency_clocks`` 4, ``tap_latency_symbols`` 2, and 24.7 dB of
echo suppression at symbol 13.

What is still open:

* The mutant check runs the bench on the RTL as Yosys reads it. There the
  same symptom returns (``clk``-domain reads end with ERROR, 34 to 881
  errors a run), and it goes away when the simulator keeps every signal
  public. The construct that triggers it has not been found, so the mutant
  check stands in ``signoff/pending``.
* From a random start, when ``rst_n`` falls before the reset synchronizer
  has filled with ones, the synchronized reset never has a falling edge, and
  flops behind closed clock gates keep their random state in simulation
  (``reset_both`` with seeds 12, 15 and 16). The committed seed passes. The
  gate-level runs from random starts will meet the same case.

The flow of commit ``f5881b9`` then gave a placed design with 52,941 cells,
setup +0.514 ns in ``func`` and +22.6 ns in ``shift``, and a hold miss of
-0.544 ns in ``func``: the removal check of ``hresetn`` at the AHB slave's
flops, with the 0 ns minimum input delay and no repair of hold before the
clock tree. Hold is repaired after the tree.
