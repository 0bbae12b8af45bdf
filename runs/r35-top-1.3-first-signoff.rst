First sign-off of the 1.3 top
=============================

Run ``r35`` built the 1.3 top with the flow of commit ``c9f4897``: the floorplan, placement, tree, global and detailed routes of a fourth trial (the flow of commit ``963effe``, whose layer values are set in pairs, with the routing stage's repair at 1.2 ns), then ``make -j2 signoff SIGNOFF_FLAGS=--record`` from the patch onwards, with release 1.0's partition. The partition signed off (SIGNOFF PASS, 30 checks). The top failed four checks.

The stages
----------

At global routing every APB endpoint group had at least +1.175 ns, and on the detailed route's extraction at least +1.351 ns (``prdata`` +1.397, ``apb_pready`` +2.021, ``apb_pslverr`` +2.186, bridges +1.596, register units +1.351 ns). Every other group read through the partitions' views had +1.29 ns or more. The patch's first session found 13 clock delay cell steps (7 cells resized) and nothing else, apart from the clock ports whose antenna diodes the resizer counts as fanout. The second session routed 61 nets: 14 on the resized cells and 47 that the detailed router moved on its own beside them. The second pass found nothing and copied the block.

.. code-block:: text

   patch_find: 0 new cells, 0 removed, 7 resized, 0 moved; 0 new nets, 0 removed; 0 pins reconnected
   patch_apply:   14 on a new, resized or moved cell
   patch_apply:   47 moved by the router beside the new wires
   patch_apply: 61 nets routed with 0 antenna diodes in 0 antenna rounds, 0 router markers, 0 antenna nets, detailed routes of 143 s, 161 s in all
   summary: before 17505 nets, after 17505 nets, only_before 0, only_after 0, connections 0, wiring 57, differing 57
   CHECK_PATCH_NETS PASS

Every APB endpoint group read the same slack on the final database as on the detailed route's extraction, to the picosecond.

What failed
-----------

.. code-block:: text

   FAIL  parasitics   1 of 17485 loaded nets have no or partial parasitics (unrouted or open?): chtrunk_2_2_net
   FAIL  clocks       slew/func/typ_1p20V_25C: 185.7 ps (at most 150), g_channel[1].u_regs.cfg_sweeps[3]$_DFFE_PN0P_/CLK; 1 of 2315 pins over
   FAIL  routing      opens: 1 of 17505 signal nets open: chtrunk_2_2_net (chtrunk_2_3/A on Metal1 at 2594.210 1211.695 um does not reach chtrunk_2_2/X)
   FAIL  lvs          opens: 1 opens: chtrunk_2_2_net is in 2 pieces, the smallest with chtrunk_2_2/X (2589.36, 810.81)

``chtrunk_2_2_net`` is a channel clock trunk with the wiring rule, and one of the 47 nets that the router moved on its own. It came back with its Metal3 segment written as a single point (``PATH Metal3, POINT_EXT 2587200 1211700 200`` and then the next path), so the net was open, without a marker from the router. The patch's second session now looks for a path with one point and no via or patch after it on every net it routed, and routes such nets again, up to three rounds, and fails if one is left. The check finds exactly this net on the patched database and none on the detailed route.

The clock edge at ``g_channel[1].u_regs.cfg_sweeps[3]`` came from the tree: its leaf buffer ``clkbuf_leaf_77_apb_clk`` (``sg13g2_buf_16``) drove it from 734 um away among five flops of channel 2, 276 fF in all. The tree stage already gave flops on branch nets a leaf buffer of their own beyond 150 um; the top now does the same for a leaf sink beyond 400 um (``leaf_sink_distance``). Run r36 takes both changes.

Not checked in this run: flat timing, the clock report and the other own checks (``make signoff`` stops at the failed sign-off); the release run.
