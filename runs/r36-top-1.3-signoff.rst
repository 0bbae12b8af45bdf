Second sign-off of the 1.3 top
==============================

Run ``r36`` rebuilt the 1.3 top from the clock tree with the flow of commit ``6f849e9``, which gives a far leaf sink a leaf buffer of its own and makes the patch route again any net that comes back with a lost segment, and ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` with release 1.0's partition. Both levels signed off (SIGNOFF PASS, 30 checks for the partition and 31 for the top), and every own check passed, but the patch took 0.37 ns from the APB loop.

.. code-block:: text

   cts: 6 leaf buffers for distant flops
   patch_find: before: 4 limit violations, hold WNS 0.240 ns slow and 0.049 ns fast, setup WNS 1.413 ns slow
   patch_find: after repair, unrouted: 3 limit violations, hold WNS 0.240 ns slow and 0.049 ns fast, setup WNS 1.024 ns slow
   patch_find: 1 new cells, 0 removed, 7 resized, 0 moved; 1 new nets, 0 removed; 10 pins reconnected
   patch_apply: round 1 routes 1 nets with a lost segment again: chtrunk_2_2_net
   SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, record

The four limit violations were the clock ports ``ch_clk1`` to ``ch_clk3`` and the repeater ``max_length7823``, each with nine or ten loads of which one or two are antenna diodes. The resizer counts a diode as fanout, and sign-off does not. Its fanout repair split the repeater's net with a ``sg13g2_buf_2`` (``fanout9409``), which put that weak buffer on the loop, and setup fell from +1.413 to +1.024 ns before any routing. The repair of setup to 1.0 ns then had nothing to do. The patch now counts slew and capacitance only, since the routing stage adds no load to a net but diodes (run r38).

.. list-table:: APB endpoint groups (ns, slow corner)
   :header-rows: 1

   * - Group
     - Placement
     - Global routing
     - Detailed route, extracted
     - Final
   * - ``prdata``
     - +1.651
     - +1.149
     - +1.413
     - +1.082
   * - ``apb_pready``
     - +2.447
     - +1.487
     - +1.494
     - +1.491
   * - ``apb_pslverr``
     - +2.621
     - +1.666
     - +1.636
     - +1.633
   * - bridges
     - +1.846
     - +1.275
     - +1.469
     - +1.467
   * - register units
     - +1.544
     - +1.108
     - +1.414
     - +1.043

The clock edge that run r35 failed on is gone (``clocks`` 40 of 40, clock slew 92.6 ps at most), and ``chtrunk_2_2_net``, which the router again left with a lost segment, was routed a second time and is closed. The patch routed 66 nets, and the DEF comparison found 64 that differ from the detailed route, each on the patch's list.

Other figures of this layout: die 8,697,508 um2, cell area 325,545 um2, wire length 2,573,837 um, power 153.27 mW, IR drop 0.51% of VDD (``signoff``); flat timing in ``func`` +0.602 ns setup (slow) and +0.211 / +0.050 ns hold (slow / fast), top registers +1.043 ns, across partition boundaries +1.522 ns setup and +0.221 / +0.057 ns hold; in ``shift`` top registers +2.005 ns; ``ch_clk`` insertion at most 2.897 ns (slow) and 1.352 ns (fast), channel means within 0.015 ns, skew 0.508 ns in each channel, ``disp_clk`` 1.738 ns with 0.295 ns skew, ``apb_clk`` skew 0.479 ns (slow). These were not kept, since run r38 patches the same routed top again.
