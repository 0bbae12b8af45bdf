Repeated wires on the 1.3 top
=============================

Run ``r33`` built the 1.3 top three times from the floorplan to the detailed route, outside ``make`` in build folders of their own, each judged at placement, global routing and on the detailed route's extraction with ``scripts/apb_loop.tcl``. The partition is release 1.0's. Each trial kept the previous one's changes:

1. The floorplan puts every partition on the top's tracks (29.76 um channels, a 30.72 um west margin, the row 20.16 um above the core's edge). The estimates take the layer values that run r31's extraction gives (Metal3 1.112 ohm/um and 0.187 fF/um, Metal5 0.878 ohm/um and 0.211 fF/um), placement repeats every wire over 800 um with ``sg13g2_buf_8`` while every other buffer is barred, and it repairs setup with 2 ns in hand.
2. The global routing stage no longer puts a second buffer beside a driver that is already a ``sg13g2_buf_8`` or ``sg13g2_buf_16``. An 800 um repeated wire carries about 0.18 pF, over that step's 0.16 pF threshold, so trial 1 had 859 such buffers, and its worst unit path passed through nine repeater and buffer pairs a few um apart, about 1.5 ns.
3. Placement repairs without ``sg13g2_buf_1`` and ``sg13g2_buf_2``, which trial 2 had left on 650 um nets of the loop (``place5948``, 0.48 ns), and the routing stage repairs setup to 2.3 ns, because the global routes read the loop 1.3 ns better than the detailed route's extraction in trial 2.

.. list-table:: Worst slack of each APB endpoint group (ns, slow corner): placement / global routing / detailed route extracted
   :header-rows: 1

   * - Group
     - Release 1.2 (r32)
     - Trial 1
     - Trial 2
     - Trial 3
   * - ``prdata``
     - +0.086 / +3.829 / +0.299
     - +1.863 / +1.557 / +0.278
     - +1.863 / +2.318 / +1.102
     - +1.651 / +2.521 / +1.267
   * - ``apb_pready``
     - +1.450 / +3.956 / +0.219
     - +2.398 / +2.212 / +0.931
     - +2.398 / +2.539 / +1.496
     - +2.447 / +2.992 / +1.761
   * - ``apb_pslverr``
     - +1.615 / +3.901 / +0.629
     - +2.572 / +2.341 / +1.147
     - +2.572 / +2.667 / +1.692
     - +2.621 / +3.220 / +1.933
   * - bridges
     - +0.802 / +4.622 / +0.979
     - +1.847 / +1.340 / -0.034
     - +1.847 / +2.363 / +1.041
     - +1.846 / +2.557 / +1.297
   * - register units
     - +1.174 / +3.982 / +0.468
     - +1.955 / +1.253 / -0.215
     - +1.955 / +2.094 / +0.806
     - +1.544 / +2.632 / +1.173

Trial 3 meets the loop's targets at every stage read so far (1.5 ns at placement, 1.0 ns at global routing and on the extraction). On its extraction the worst path of every other group, read through the partitions' views, has +1.69 ns (``ch_clk1``, a FIFO word) or more. The global routes still read the loop 1.3 to 1.5 ns better than its extraction. The cause was found after run r34: the flow set the layer values one at a time, and each such ``set_layer_rc`` call zeroes the value it is not given, so Metal3, Metal5 and TopMetal2 had no resistance and Metal2 no capacitance at global routing. Read again with both values set, trial 3's global routes give ``prdata`` +0.917 ns, bridges +0.890 and units +1.022 ns, under the extraction by 0.15 to 0.4 ns. Trial 3's routing-stage margin of 2.3 ns therefore rests on the zeroed values, and run r35 replaces it.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
     - Trial 3
   * - ``sg13g2_buf_8`` after placement
     - 1,441
     - 1,441
     - 1,451
   * - Buffers beside drivers at global routing
     - 859
     - 352
     - 336
   * - Instances and area at global routing (with the partitions)
     - 18,411, 7,741,842 um2
     - 17,895, 7,729,834 um2
     - 17,923, 7,731,069 um2
   * - Detailed route (8 threads)
     - 416 s
     - 354 s
     - 360 s

Release 1.2's detailed route took 825 s on the same thread count. The trials ran while other jobs shared the machine, so the times are not compared further. The worst path of trial 3's register units at placement (+1.544 ns) is 0.4 ns under trial 2's, the cost of barring the two small buffers there; global routing's repair then took it to +2.632 ns. ``check_top_floorplan.tcl`` passes on trial 3's placement, with every partition's origin on the 0.48 x 0.42 um tracks, and fails on the 1.2 layout, whose partitions sit 0.24 and 0.16 um off them.

Not checked in this run: the patch stage, the final database and sign-off, flat timing, clock insertion and skew after routing, and the release 1.2 partition's layout repeat (it was not rebuilt).
