Release 1.0.1
=============

Run ``r21`` is the release run of 1.0.1. Commit ``b66caa1`` was cloned into an empty folder beside the locked limits, and with an empty ``HOME`` and no build folder

.. code-block:: text

   make -j2 signoff SIGNOFF_FLAGS=--release

built both levels from synthesis, signed them off at the release bars, ran the project's own checks and wrote the hand-off. It ended with exit status 0 after 7,411 s. Other jobs shared the machine for most of that time: mutant draws, the ECO of release 1.1 and its sign-off.

.. code-block:: text

   SIGNOFF PASS acq_channel: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, rebuilt

``lock`` passed at both levels with the locked RTL among the locked files (``2 of 2 items passed``). ``goals``, ``faults`` and ``record`` passed, the last against the figures in ``runs/signoff.csv``. The top's ``faults`` check now plants six faults, among them the root gate held open and the channel controller released on the third edge, and the partition's three, among them the drop counter without saturation.

The layouts repeat release 1.0 exactly: the final DEF of the top has md5 ``a11fe346...`` and that of the partition ``ebfdafb8...``, as in runs r10, r11 and r15, and the top's patch stage made the same 226 clock delay resizes. RTL, constraints and flow are unchanged since release 1.0, and the release adds tests and documents only.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both modes and corners (``scripts/flat_timing.tcl``)
     - PASS: setup +0.602 ns (func, slow), hold +0.226 ns (slow) and +0.062 ns (fast); recovery +1.201 and +5.638 ns, removal +0.966 and +0.325 ns in func
   * - Insertion and skew (``scripts/clock_report.tcl``)
     - PASS: ``ch_clk`` insertion 2.951 ns at most (slow), channel means within 0.040 ns, skew 0.527 ns at most
   * - Top floorplan (``scripts/check_top_floorplan.tcl``)
     - PASS
   * - Scan shift of every chain (``tests/scan_shift.sh``)
     - PASS: partition chains of 1,371 flops, top chains 0 to 7 of 1,547, 8 of 728, 9 of 157
   * - Clock stop at the root gates (``tests/clock_stop.sh``), RTL and routed netlists
     - ``CLOCK_STOP PASS rtl``, ``CLOCK_STOP PASS netlist``
   * - Reset release of every synchronizer (``tests/reset_release.sh``), RTL and routed netlists
     - ``RESET_RELEASE PASS rtl``, ``RESET_RELEASE PASS netlist``
   * - Four-state reset (``tests/x_after_reset.sh``), drop counter (``tests/split_counter.sh``), latency (``tests/latency.sh``)
     - PASS, ``SPLIT_COUNTER PASS``, PASS

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r21
   * - Partition setup and hold
     - +0.131 and +0.034 ns
     - +0.131 and +0.034 ns
   * - Top setup and hold
     - +1.055 and +0.065 ns
     - +1.055 and +0.065 ns
   * - Mutants, default draw, partition
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Mutants, default draw, top
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches, partition
     - 98.7% and 98.7%
     - 98.7% and 98.7%
   * - Coverage, lines and branches, top
     - 99.0% and 98.7%
     - 99.0% and 98.7%
   * - Bench CPU time, all twelve runs (``rtl_simulation_s``)
     - not recorded
     - 39.1 s (partition), 35.4 s (top)
   * - Power, workload
     - 160 mW (top), 34 mW (partition)
     - 160.1 mW, 33.9 mW
   * - IR drop
     - 0.16% and 0.58%
     - 0.16% and 0.58%

The default draw at the partition caught one mutant fewer than in release 1.0. Its two survivors over all modules are #15, the root gate's test enable stuck at 1, which only keeps the gated clock running (``tests/clock_stop.sh`` fails on that change: ``channel 0 system reset: gated clock made 135 edges while stopped``), and #20, ``index_carry`` never reset, which was not analysed further. The top's survivor over all modules, #4, inverts the total drop counter's saturation branch, which no run of a few milliseconds reaches, and ``tests/split_counter.sh`` fails on that change. Both draws pass the bar.

The bench's CPU time is the sum of the twelve runs' times and moves with the load on the machine. The partition's figure of 39.1 s was taken while the top's build ran beside it and lies close to the 40 s that the bench is written for. ``signoff`` reports the figure but does not fail on it.

Not run at the release, as at release 1.0: the kit's extra DRC rule sets at the top (left out above 10,000 cells; run r16 found the same layout clean), density rules, and the stricter antenna check of the top's GDS (0 markers on the same layout, run r11).
