Recorded sign-off of the 1.3 top
================================

Run ``r38`` patched run r36's routed top again with the flow of commit ``84bb946``, whose patch counts slew and capacitance only, and ran ``make -j2 signoff SIGNOFF_FLAGS=--record``. The routed top (``route.odb``) is run r36's, which the flow of that commit repeats, so this is the layout that ``make`` builds from the commit. Both levels signed off, and ``signoff`` wrote their figures to ``runs/signoff.csv`` for the release run to compare.

.. code-block:: text

   patch_find: before: 0 limit violations, hold WNS 0.240 ns slow and 0.049 ns fast, setup WNS 1.413 ns slow
   patch_find: 0 new cells, 0 removed, 7 resized, 0 moved; 0 new nets, 0 removed; 0 pins reconnected
   patch_apply: round 1 routes 1 nets with a lost segment again: chtrunk_2_2_net
   patch_apply: 63 nets routed with 0 antenna diodes in 0 antenna rounds, 0 router markers, 0 antenna nets, detailed routes of 126, 92 s, 242 s in all
   SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, record
   summary: before 17517 nets, after 17517 nets, only_before 0, only_after 0, connections 0, wiring 61, differing 61
   CHECK_PATCH_NETS PASS

The patch only resized seven clock delay cells, so it routed their 14 nets, the trunk net that the router left with a lost segment a second time, and 48 nets that the router moved beside them. The DEF comparison finds 61 nets that differ from the detailed route, every one on the patch's list.

.. list-table:: APB endpoint groups (ns, slow corner, ``scripts/apb_loop.tcl``)
   :header-rows: 1

   * - Group
     - Placement
     - Global routing
     - Detailed route, extracted
     - Final
     - Move in the patch
   * - ``prdata``
     - +1.651
     - +1.149
     - +1.413
     - +1.412
     - -0.001
   * - ``apb_pready``
     - +2.447
     - +1.487
     - +1.494
     - +1.493
     - -0.001
   * - ``apb_pslverr``
     - +2.621
     - +1.666
     - +1.636
     - +1.635
     - -0.001
   * - bridges
     - +1.846
     - +1.275
     - +1.469
     - +1.469
     - 0.000
   * - register units
     - +1.544
     - +1.108
     - +1.414
     - +1.413
     - -0.001

Every group meets its targets (1.5 ns at placement, 1.0 ns at global routing and at sign-off) and moves by no more than 0.001 ns in the patch (target 0.05 ns). ``signoff`` reads the top's setup at +1.412 ns at the slow corner (goal at least 0.5 ns) and hold at +0.048 ns at the fast corner.
