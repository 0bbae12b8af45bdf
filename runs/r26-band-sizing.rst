Band sizing of the 1.2 top
==========================

Run ``r26`` sized the north band of the top after the register file was split by channel (commit ``03788e0``, with the ``MASK_DATA`` change of ``55378f9``). Every trial was judged at placement and global routing, and only the chosen one went on to detailed routing. The partition's views are those of release 1.0. Trials ran with 4 threads, and the detailed route with 8, as ``make`` runs them.

Band height
-----------

The first trials placed the new netlist under bands of 150, 170 and 185 um with the 1.1 placement settings, and routed each placement globally without its clock nets, using the flow's layer derating (Metal2 65%, Metal3 50% and the rest 15% held back). Timing here is from an analysis with ideal clocks and the platform's wire estimate.

.. list-table::
   :header-rows: 1

   * - Band setting
     - Band, die
     - Band utilization
     - Global routing overflow
     - APB loop at placement
   * - 150 um
     - 150.1 um, 8,503,367 um2
     - 32.0%
     - still overflowing after 22 of 50 rounds, stopped
     - -0.493 ns
   * - 170 um
     - 172.8 um, 8,619,852 um2
     - 27.8%
     - 28 after 50 rounds (Metal3 4, Metal4 1, Metal5 21, TopMetal2 2), GRT-0116
     - -0.422 ns
   * - 185 um
     - 187.9 um, 8,697,508 um2
     - 25.5%
     - 0 after 39 rounds
     - -0.285 ns

The congested cells at 170 um lay at x = 900 to 1,000, 2,000 to 2,200 and 3,000 to 3,300 um, where a count of placed nets whose pins span a vertical cut gave its highest values: 555 at x = 2,400 um and 552 at x = 3,300 um at 170 um, 570 at x = 3,300 um at 185 um. Those counts hold the buses between groups (about 258 bits at the arbiter, :doc:`plan` Floorplan) and each group's own wiring to its partition's north pins. One more row than 185 um would put the die over 8,700,000 um2, so 185 um is the setting.

The same trials showed that the channel clock alignment did not finish: with registers split at their widest gap until no group spanned more than 500 um, channels 1 to 3 fell into groups of one to six registers whose branches were still early after 40 rounds (``clock: branches {2 chband_2_0} ... still early after 40 rounds``). Since each channel's registers now sit over its own partition, one group per channel takes them all (span limit 1,300 um), and the tree stage then aligned in 3 rounds with 6 delay buffers.

Placement estimates
-------------------

Placement estimated every signal wire with the platform's single value of 2.07 ohm/um, three times the 0.741 ohm/um that the band's long Metal5 nets extracted to in run r09. On it the loop from ``apb_paddr`` out to channel 3's register unit and back to the ``prdata`` flops read 0.3 to 0.5 ns short, and repair buffered it with ``sg13g2_buf_1`` at 0.9 ns slews. The top's placement now estimates with Metal5's extracted values. The partition keeps the platform's value, so its flow is unchanged.

Routing the 185 um band
-----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - 185 um, placement density 0.55, Metal3 50%
     - placement WNS +0.095 ns, APB loop +0.137 ns (placement estimates); tree stage setup +0.002 ns, hold +0.010 ns; global routing left 1 overflow on Metal5 after 50 rounds, in channel 0's FIFO at (1,080, 1,598) um, GRT-0116
   * - A
     - as a, with routability-driven global placement
     - global routing 0 overflow after 14 rounds (614 s); the clock alignment that follows routes the block again after each round, and those routes overflowed by 1 in five cells of the south strip under partition 1 (x = 2,045 to 2,282 um), where nets from the band had detoured; GRT-0116
   * - B
     - density 0.40, no routability mode
     - still overflowing after 48 of 50 rounds, stopped
   * - C
     - density 0.45 with routability mode
     - stopped before its global route ended, once D and E were running
   * - D
     - A, with 35% of the band's Metal3 held back
     - 0 overflow after 3 rounds (21 s); every alignment route clean; setup +1.191 ns, hold +0.062 ns at the end of the stage; APB loop +3.497 ns; 2,946,679 um of global routes
   * - E
     - A, with 25% of Metal3 held back
     - 0 overflow after 2 rounds (8 s); setup +1.460 ns, hold +0.031 ns; APB loop +3.856 ns; detailed route 752 s, stopped in its third antenna round once D had finished

The derating of half of Metal3 was set for the partition, whose cells fill 56% of its core and whose Metal2 and Metal3 carry most of the pin access. The band is a quarter full, so its Metal3 keeps 65% of its tracks. Global routing of trial D used Metal3 to 48.7% and Metal5 to 45.6% of what it offered.

.. list-table::
   :header-rows: 1

   * - Layer
     - A, resource
     - A, usage
     - D, resource
     - D, usage
   * - Metal2
     - 111,227
     - 40.9%
     - 111,227
     - 34.2%
   * - Metal3
     - 200,812
     - 59.2%
     - 267,475
     - 48.7%
   * - Metal4
     - 278,146
     - 15.2%
     - 278,146
     - 7.6%
   * - Metal5
     - 337,087
     - 50.8%
     - 337,087
     - 45.6%
   * - TopMetal2
     - 22,022
     - 39.7%
     - 22,022
     - 42.8%

Trial D went on to detailed routing with 8 threads: 9,065 violations after the first pass and 0 after the last, 698 s, then two antenna rounds for 26 and 2 nets, and ``route.odb`` with 0 router markers and 0 antenna nets. Its placement, tree and routes are the top's build from here, and ``flow/acq_top/setup.tcl`` holds its settings.

APB read loop
-------------

``scripts/apb_loop.tcl`` reports the loop's worst path on a stage's database. At global routing it reads the constraints again on propagated clocks, so that the APB budgets count from the register clock pin nearest the mean arrival, as the constraints define them.

::

    apb_loop: place, placement estimates: worst slack 0.144 ns to apb_prdata[20]$_DFFE_PN0P_/D, reaching x 3888 um
    apb_loop: grt, global routes: worst slack 3.497 ns to apb_prdata[3]$_DFFE_PN0P_/D, reaching x 4341 um

At global routing the loop's data path takes 6.37 ns from the input's 9 ns budget (``apb_paddr[2]`` out to x = 4,341 um and back to ``apb_prdata[3]``), against the 7 to 7.5 ns expected. The placement figure is lower because placement's repair drives the long nets with small buffers and the clocks are still ideal.

Trial D on extracted parasitics
-------------------------------

The patch stage extracted trial D's routes and found setup short at the slow corner, where the routing stage had read +1.191 ns:

::

    patch: before: 8 limit violations, hold WNS 0.304 ns slow and 0.072 ns fast, setup WNS -1.028 ns slow

An analysis of the extracted routes, with the constraints read again on the built tree, gave four endpoints under zero:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
   * - ``apb_paddr[7]`` to ``g_channel[3].u_bridge.operation[0]``
     - -1.030 ns
     - The start of a bridge access was refused in ``apb_regs`` from the closing, closed and swap state that came back from the units, so the path went from the west pins to channel 3's unit and back twice (x = 3,873, 565, 3,885, 167 and 3,885 um).
   * - the same to ``operation[1]`` and ``operation[2]``
     - -0.928 and -0.940 ns
     - as above
   * - ``g_channel[3].u_reset.released`` to ``u_ch3/rst_n``
     - -0.515 ns
     - Channel 3's reset bypass gate had been grouped with the west end, where its test and reset inputs come from, so the reset went from x = 3,908 to 171 um and back to the partition's pin at 4,590 um.

Two faults of the flow hid them until extraction. The routing stage read the constraints before the tree was built, so the APB inputs counted from time 0 and not from the register clock pin nearest ``apb_clk``'s mean arrival, 2.7 ns into its tree across the band; its repair saw those paths 2.7 ns long. The grouping skipped nets of more than 16 pins, so the bypass gate, whose output drives channel 3's flops and partition 3's reset pin, went by its input nets to the west end. The patch stage then stopped on one overflow, because it routed with the flow's fixed derating and not the band's (``GRT-0116``).

Commit ``b74811a`` decides each bridge start in its own register unit, weights every net's vote by its size and counts the partitions' pins, reads the constraints again on the built tree in the routing, patch and final stages of the top, and routes the patch with the band's derating. It also repairs, before the tree, a flop net that the port buffers took to nine loads. Run r27 lays out the top again from that commit.

Not run
-------

Trial C never finished its global route, and trial E's detailed route was stopped before its last antenna round. No trial other than D was routed in detail. A congestion picture was not drawn.
