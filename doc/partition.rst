Partition interface
===================

The channel partition ``acq_channel`` is hardened once and placed four times. Its ports are synchronous to ``ch_clk`` unless the table says otherwise. The partition's root clock gate sits just inside its ``ch_clk`` pin, and every register and SRAM of the partition is clocked behind it.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ch_clk``
     - in
     - 1
     - Ungated channel clock. The root gate inside passes it while ``clk_en`` is 1, or always while ``test_mode`` is 1.
   * - ``smp_data``, ``smp_valid``
     - in
     - ``8*LANES``, 1
     - Sample port, registered at the pins.
   * - ``rst_n``
     - in
     - 1
     - Channel reset from the top's reset synchronizer. Asserted asynchronously, released on ``ch_clk``.
   * - ``clk_en``
     - in
     - 1
     - Root gate enable. It is held high while a restart holds the reset.
   * - ``stop_req``
     - in
     - 1
     - Level. Once it is seen, the partition closes its sample port, cuts an open packet, and drains. It stays high until the next reset.
   * - ``idle``
     - out
     - 1
     - Registered. High once ``stop_req`` has been seen and the pipeline, the bank queues, the bank writes and the staging queue are all empty. It stays high until the next reset.
   * - ``cfg_load``
     - in
     - 1
     - One-cycle pulse from the bridge. The partition captures the ``cfg_*`` bus in this cycle, and in the first cycle after each reset release.
   * - ``cfg_level_low``, ``cfg_level_high``
     - in
     - 8, 8
     - Trigger levels. Held data from the apb domain.
   * - ``cfg_falling``
     - in
     - 1
     - Falling slope.
   * - ``cfg_source``, ``cfg_source_channel``
     - in
     - 2, 2
     - Trigger source and source channel, as in ``TRIGGER``. Every source but 0 takes triggers from ``trig_in`` rather than the channel's own levels. Both fields are compared so that a change restarts the acquisition.
   * - ``cfg_decimation``
     - in
     - 16
     - ``D`` minus 1. A value of 0 is taken as 1.
   * - ``cfg_sweeps``
     - in
     - 16
     - Sweeps per tile minus 1.
   * - ``cfg_mask_enable``, ``cfg_mask_half``
     - in
     - 1, 1
     - Mask test enable and the committed mask half.
   * - ``mask_write``
     - in
     - 1
     - One-cycle pulse. The mask SRAM writes ``mask_data`` at ``mask_addr``.
   * - ``mask_addr``, ``mask_data``
     - in
     - 8, 16
     - Bit 7 of the address is the half, bits 6:0 the column. Held while ``mask_write`` is high.
   * - ``stat_half``
     - out
     - 1
     - Mask half in use.
   * - ``stat_armed``
     - out
     - 1
     - The channel is armed and waits for a trigger.
   * - ``stat_drops``
     - out
     - 32
     - Hits dropped since the reset release, stopping at the largest value.
   * - ``stat_lost_packets``
     - out
     - 16
     - Min/max packets dropped whole since the reset release, stopping at the largest value.
   * - ``trig_in``
     - in
     - 1
     - One-cycle pulse: a routed trigger event. It is held while the channel is armed until the next valid cycle, and dropped otherwise.
   * - ``trig_out``
     - out
     - 1
     - Registered one-cycle pulse: a sweep has started.
   * - ``rd_valid``
     - out
     - 1
     - A beat is written into the tile FIFO in this cycle. It is raised for a beat without ``rd_last`` only while ``rd_spare`` is 1, and for a beat with ``rd_last`` only while ``rd_ready`` is 1.
   * - ``rd_data``, ``rd_last``, ``rd_user``
     - out
     - 64, 1, 2
     - The beat. ``rd_user`` is the stream's ``axis_tuser``.
   * - ``rd_ready``
     - in
     - 1
     - The tile FIFO has at least one free slot.
   * - ``rd_spare``
     - in
     - 1
     - The tile FIFO has at least two free slots.
   * - ``rd_abandon``
     - in
     - 1
     - Level. High while the FIFO's write side sees the disp reset and for 8 cycles after. While it is high the partition writes nothing, empties its staging queue, forgets the packet open on the stream without a cut beat, and discards the rest of the packet open at its staging input.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls. Static in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains, stitched by the flow. ``scan_out`` is tied low in the RTL.

A configuration capture that changes any field other than ``cfg_mask_half``, and the first capture after a reset release, start the acquisition afresh: an open packet is cut, the banks are cleared, and the channel arms. A capture that changes only ``cfg_mask_half`` makes a swap pending, which is applied the next time the channel arms.
