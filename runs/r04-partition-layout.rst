Partition clock tree, routing and GDS
=====================================

Run ``r04`` took the partition from synthesis to GDS and views with ``make NUM_THREADS=8 acq_channel-views acq_channel-gds`` at commit ``9ded77b`` (27 minutes in two parts, detailed routing on 8 threads). Setup is at the slow corner and hold at the fast corner, both with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router markers
     - Instances
   * - clock tree, before repair
     - -0.817 / -24.6
     - -0.233
     -
     -
     - 21,989
   * - clock tree, repaired
     - -0.108 / -0.165
     - +0.015
     -
     -
     - 22,115
   * - global route, before repair
     - -0.510 / -25.6
     - -0.340
     - 0
     -
     - 22,115
   * - global route, repaired and filled
     - -0.162 / -4.65
     - +0.061
     - 0
     -
     - 23,046
   * - detailed route
     -
     -
     -
     - 0
     -
   * - final, extracted
     - +0.131 / 0
     - +0.034
     -
     - 0
     - 23,058

The tree puts a buffer beside the root gate and gives each SRAM a buffer of its own. Insertion at the slow corner runs from 1.82 to 2.77 ns, and the SRAM clock pins (2.204 ns at the latest) are clocked no later than the 144 flops that capture their read data (2.247 ns at the earliest). Global routing used 41% of Metal2, 34% of Metal3, 21% of Metal4 and 6.5% of Metal5.

The first detailed route stopped with one antenna net left after one repair round.

.. code-block:: text

   route: 0 router markers, 1 antenna nets
   Error: route.tcl, 228 route: 0 router markers and 1 antenna nets left

A net rerouted by the repair broke the rule again. The repair now repeats up to three rounds, and the second run cleared it in the third (8, 1 and 1 nets). An earlier trial of the same scripts ended with three pins over the slew limit and one over the capacitance limit at the slow corner, on nets between banks that the global route had estimated up to 1.7 times too light. The search for long nets that get a driving buffer was tightened from 1.5 ns and 0.2 pF to 1.2 ns and 0.16 pF, which gave 252 such buffers in this run.
