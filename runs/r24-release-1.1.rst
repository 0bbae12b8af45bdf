Release 1.1
===========

Run ``r24`` is the release run of 1.1. Commit ``95403a9`` was cloned into an empty folder beside the locked limits, and with an empty ``HOME`` and no build folder

.. code-block:: text

   make -j2 signoff SIGNOFF_FLAGS=--release

built the partition and the 1.0 top from synthesis, patched the routed 1.0 top with the ECO of release 1.1, signed off all three at the release bars, ran the project's own checks on both tops and wrote the hand-off of the patched top with the 1.0 partition. It ended with exit status 0 after 8,977 s. CI (``.ci/run`` on a clean clone of ``03acdcc``) shared the machine for 29 minutes of that time.

.. code-block:: text

   SIGNOFF PASS acq_channel: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS acq_top-eco: 33 passed; not applicable: rebuilt

``lock``, ``goals``, ``faults`` and ``record`` passed in all three; ``record`` compared 17 figures of each with ``runs/signoff.csv`` (the patched top's rows come from its own ``--record`` run in r22). ``frozen`` passed on the patched top against the 1.0 top's database built in the same run: 0 changes to pins, outline and placement, 0 to the clock trees beyond the 13 that ``except`` allows, and every ``except`` name matched a change. ``equiv`` passed on the patched top against the resynthesized patched RTL.

The layouts repeat the earlier runs exactly: the final DEF of the partition has md5 ``ebfdafb8...`` and that of the 1.0 top ``a11fe346...``, as in runs r15 and r21, and that of the patched top ``b69774ae...``, as in run r22. The patched top's GDS differs from r22's by md5 (``50412e8e...`` against ``e2f275f0...``) while its DEF is equal; the GDS writer stamps the time into the file.

The ECO stage
-------------

The stage log of this run, ``build/acq_top_eco/logs/eco.log``:

.. code-block:: text

   eco: new apb_clk leaf beside clkbuf_leaf_21_apb_clk, on clknet_4_7__leaf_apb_clk
   eco: 40 cells added, 111 fill cells removed under them
   eco: 75 nets to route
   eco: routing 75 nets took 310 s
   eco: antenna round 1 for 6 pins
   eco: routing 6 nets took 269 s
   eco: antenna round 2 for 1 pins
   eco: routing 1 nets took 258 s
   eco: 47 cells added with 7 antenna diodes, 125 fill cells removed under them
   eco: 0 router markers, 0 antenna pins

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top (r24)
     - Patched top (r24)
   * - Cells added, as ``signoff`` counts them (antenna diodes aside)
     -
     - 36 (goal at most 60); 47 with the 11 diodes (4 at the capture flops' inputs, 7 from the antenna rounds)
   * - Cells moved, removed or resized (``signoff`` frozen)
     -
     - 0, 0 and 0 (goal: none moved)
   * - Nets routed again (``signoff`` frozen)
     -
     - 182; the stage freed 75, and 7 more in its antenna rounds
   * - Setup, slow corner, through the partition's views
     - +1.055 ns
     - +1.051 ns
   * - Hold, fast corner, through the partition's views
     - +0.065 ns
     - +0.064 ns
   * - Flat setup and hold, ``func`` (``scripts/flat_timing.tcl``)
     - +0.602 ns slow, hold +0.226 ns slow and +0.062 ns fast
     - +0.602 ns slow, hold +0.221 ns slow and +0.045 ns fast
   * - Worst hold on a new path (``signoff`` slack)
     -
     - +0.288 ns slow, ``u_armed_sync.stage1[3]`` to ``armed_sync[3]``
   * - Time of the stage (``build/acq_top_eco/logs/eco.time``)
     -
     - 864 s (1,770 s in r22 under more load)
   * - Power, workload
     - 160.06 mW
     - 160.14 mW
   * - IR drop (VDD)
     - 0.584%
     - 0.580%

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_channel``
     - ``acq_top``
     - ``acq_top-eco``
   * - Setup and hold (``signoff`` slack)
     - +0.131 and +0.034 ns
     - +1.055 and +0.065 ns
     - +1.051 and +0.064 ns
   * - Mutants, default draw, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.72% and 98.71%
     - 98.98% and 98.72%
     - 98.99% and 98.72%
   * - Cells, buffers and ties aside (``signoff`` size, synthesized netlist)
     - 15,916
     - 9,939
     - 9,866
   * - Bench CPU time, all twelve runs (``rtl_simulation_s``)
     - 41.4 s
     - 32.5 s
     - 43.6 s
   * - Clock slew, typical corner
     - 63.3 ps
     - 53.8 ps
     - 56.4 ps

The survivors of the default draws are the ones of runs r21 and r22: at the partition #15 (the root gate's test enable stuck at 1, which ``tests/clock_stop.sh`` sees) and #20 (``index_carry`` never reset), in control #90, #91 and #109; at both tops #4 (the total drop counter's saturation branch, which ``tests/split_counter.sh`` sees) and, in control, #92 (``group_last`` never reset). The patched top's cell count from ``size`` is lower than the 1.0 top's because it counts the netlist synthesized again from the patched RTL, where the mapping differs slightly; the routed database holds the 1.0 cells and 36 more.

The bench's CPU time moves with the machine's load. At the partition and at the patched top it was over the 40 s that the bench is written for (41.4 s and 43.6 s) while the other levels' sign-off and CI ran beside it; ``signoff`` reports it as a note and does not fail on it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 top and partition (``make checks``)
     - Patched top (``make eco-checks``)
   * - Flat timing, both modes and corners
     - PASS: setup +0.602 ns (func, slow), hold +0.226 and +0.062 ns; recovery +1.201 and +5.638 ns, removal +0.966 and +0.325 ns in func
     - PASS: setup +0.602 ns, hold +0.221 and +0.045 ns; recovery +1.037 and +5.582 ns, removal +0.966 and +0.326 ns in func
   * - Insertion and skew, slow
     - PASS: ``ch_clk`` insertion 2.951 ns at most, means within 0.040 ns, skew 0.527 ns at most
     - PASS: 2.951 ns, 0.040 ns, 0.526 ns
   * - Insertion and skew, fast
     - PASS: 1.369 ns at most, means within 0.016 ns
     - PASS: 1.369 ns at most
   * - Top floorplan
     - PASS
     - PASS
   * - Scan shift
     - PASS: partition 2 chains of 1,371; top chains 0 to 7 of 1,547, 8 of 728, 9 of 157
     - PASS: the same chains
   * - Clock stop, RTL and routed netlists
     - ``CLOCK_STOP PASS rtl``, ``CLOCK_STOP PASS netlist``
     - ``CLOCK_STOP PASS rtl``, ``CLOCK_STOP PASS netlist``
   * - Reset release, RTL and routed netlists
     - ``RESET_RELEASE PASS rtl``, ``RESET_RELEASE PASS netlist``
     - ``RESET_RELEASE PASS rtl``, ``RESET_RELEASE PASS netlist``
   * - Four-state reset
     - ``X_AFTER_RESET PASS``
     - ``X_AFTER_RESET PASS``
   * - Drop counter, latency
     - ``SPLIT_COUNTER PASS`` (1,436 checks, 454 cycles saturated); ``LATENCY PASS`` (sample to bin write 6 cycles, limit 9)
     - not run on the patched RTL (the ECO changes neither path)

The hand-off under ``build/handoff/`` holds the patched top and the 1.0 partition, with the insertion delays measured on the patched top (``ch_clk`` 2.951 ns at most at the slow corner, 1.369 ns at the fast).

Not run at the release, as at release 1.0.1: the kit's extra DRC rule sets at the tops (left out above 10,000 cells; run r16 found the 1.0 layout clean and run r23 the patched one), density rules, and the stricter antenna check of the tops' GDS (0 markers on the 1.0 layout in run r11 and on the patched layout in run r25). The register-file test of ``STATUS`` bit 5 (``tests/status_armed.sh``) came after the release commit and did not run in this run; it passed in run r25 and in CI at ``03acdcc``.
