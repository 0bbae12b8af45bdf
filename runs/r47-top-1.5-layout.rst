Layout of the 1.5 top
=====================

Run ``r47`` laid the 1.5 top out with the band group rule of run r46, trial 4. Its first pass went to GDS (top DEF md5 ``452c8aa2...``), and a sign-off run of the layout checks then failed one item of ``clocks``: at the typical corner the clock pin of ``g_channel[3].u_fifo.settle_count[1]`` had a 156.47 ps edge against 150 ps, 1 of 2,320 pins.

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 156.47 ps (at most 150), g_channel[3].u_fifo.settle_count[1]$_DFFE_PN1P_/CLK; 1 of 2320 pins over

The flop hung on ``clknet_far_4``, the leaf buffer that the tree stage gives to a branch net's distant flops. It gathered three flops at x = 2,746, 2,841 and 3,901 um and stood at their mean, x = 3,171 um, so the third flop was 730 um from its driver. ``flow/lib/cts.tcl`` now splits a block's distant flops into bunches of at most 300 um span and 8 flops, each with its own buffer, where the block sets ``leaf_bunch_span`` (the top does, the partition doesn't, so its tree is unchanged). The tree then had 7 far-sink leaf buffers against 6, and the top was built again from the tree (top DEF md5 ``9192a602...``), which ``clocks`` passes at every corner.

.. list-table:: APB endpoint groups of the second pass (ns, slow corner, ``scripts/apb_loop.tcl``)
   :header-rows: 1

   * - Group
     - Placement
     - Global routing
     - Detailed route, extracted
   * - ``prdata``
     - +2.050
     - +1.303
     - +1.360
   * - ``apb_pready``
     - +3.069
     - +2.376
     - +2.348
   * - ``apb_pslverr``
     - +3.286
     - +2.564
     - +2.445
   * - bridges
     - +2.918
     - +1.499
     - +2.340
   * - register units
     - +1.728
     - +1.234
     - +1.348

The patch's first pass resized 17 clock delay cells to align the channel branches and 8 cells in all, added none, and routed their 16 nets, the two trunk nets that the router left with a lost segment (``chtrunk_2_0_net``, ``chtrunk_2_2_net``) and the 39 nets whose wires the router moved beside them. Its second pass found nothing to repair. After the patch the flow reads setup WNS +1.351 ns at the slow corner and hold WNS +0.066 ns at the fast corner. The pins and the die are those of the 1.3 top (the floorplan's pin shapes compared one by one).
