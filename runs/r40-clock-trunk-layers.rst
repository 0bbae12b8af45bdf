Clock trunk layers and wiring rule
==================================

Run ``r40`` read what the global router's clock layer range applies to on this top, measured the channel clock trunks on extraction, and built the top twice more from the clock tree, once with a layer range for the clock nets and once without the trunks' wiring rule. Both builds used copies of the flow outside the repository; nothing in the flow changed.

What the clock layer range reaches
----------------------------------

``set_routing_layers -clock`` fixes the layers of every clock net that is not a leaf net, that is a net of sig type CLOCK none of whose pins is a register clock pin or a pad. On the routed 1.2 top all 574 clock nets carry CLOCK, the 20 trunk-rule nets among them. The partition's ``ch_clk`` pin counts as a register clock pin, so the nets into the partitions are leaf nets. About 253 nets are not: each channel's port net, four trunk hops, the fork, base, band and delay-chain nets and 11 to 15 nets inside its band tree (28 to 30 a channel), and 68 nets of ``disp_clk`` and 67 of ``apb_clk``. The range cannot be aimed at the trunks alone.

The trunks on extraction
------------------------

On the routed 1.2 top each 400 um trunk hop on Metal2 extracts to about 260 ohm and 37 fF (41 fF at the slow corner) and costs 8.7 ps of wire, and a trunk buffer 0.12 ns. The trunk wires add up to 68 to 76 ps, 2.3 to 2.6% of the channels' insertion (2.92 to 3.07 ns). The largest insertion comes from the partition branch, whose only wire is about 2 ps, and the band branch already waits behind 6 to 8 delay cells (0.7 to 0.8 ns) that the alignment adds.

Clock nets on Metal5 to TopMetal2
---------------------------------

With ``-clock Metal5-TopMetal2`` on the first 1.3 trial's tree, the first global route took 1,581 s (32 s with the full range), with 19 extra congestion rounds and no overflow at the end, and printed ``GRT-0273 Disabled NDR (to reduce congestion)`` for all 16 trunk nets. The stage routes the block again in every alignment round, so it was stopped after 47 minutes. Rerouting only the trunk nets from the finished global route put the channel hops on TopMetal1 (1.3 ps a hop instead of 8.3) and the port nets on Metal5, which made the partition pin 43 ps later. The trunks stay on the router's own layers.

The wiring rule
---------------

The trunks were routed in detail and extracted with and without their double-width rule, from the tree of the fourth 1.3 trial (the routed top with the rule is that trial's).

.. list-table:: ch_clk0 at the slow corner, extracted, with the rule / without it
   :header-rows: 1

   * - Figure
     - With the rule
     - Without
   * - Four trunk hops, wire delay
     - 33.6 ps
     - 33.8 ps
   * - Port to the last trunk buffer
     - 0.879 ns
     - 0.868 ns
   * - Delay cells before the band tree
     - 4
     - 3
   * - Band registers early of the partition's (middle of each range)
     - 0.137 ns
     - 0.264 ns
   * - Skew with the partition's registers
     - 0.508 ns
     - 0.539 ns

The other channels move the same way (channel skew up to 0.563 ns without the rule), and the worst hold at the fast corner was +0.043 ns with the rule and -0.004 ns without it (``u_ch0/smp_data[2]`` and ``u_ch3/smp_data[2]``). The wires are 0.40 and 0.20 um wide in the two databases, but the kit's extraction rules have one width per layer, so each hop extracts to the same 260 ohm and 37 fF. The global routes' estimate does see the width (8.2 ps a hop with the rule, 15.7 ps without), and the alignment, which works on those estimates, adds one more delay cell per channel with the rule. That cell is what the layout with the rule gains. The rule stays in release 1.3; dropping it needs the alignment's estimate of the trunks to follow the extraction first.

Not checked: sign-off timing and the typical corner of either build, an extraction that models wire width, and alignment rounds on the Metal5 to TopMetal2 layers.
