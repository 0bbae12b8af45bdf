Interface
=========

Celestar-ACQ takes four channels of 8-bit samples, each from its own ADC deserializer, and returns min/max records and density tiles on one 64-bit AXI4-Stream. You configure it over APB. This page gives every port, register and packet, and the outcome wherever two requests can meet on one address or resource. Numbers that a testbench needs are given here once.

``LANES`` is 8, so a channel takes 8 samples per ``ch_clk`` cycle (940 MS/s). Sample ``i`` of a cycle is lane ``i``, and lane 0 is the oldest.

Ports of ``acq_top``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``ch_clk0`` .. ``ch_clk3``
     - in
     - 1
     - own
     - south
     - Channel clock, 117.5 MHz, forwarded by the deserializer. It may stop while its channel is stopped.
   * - ``smpK_data``
     - in
     - ``8*LANES``
     - ``ch_clkK``
     - south
     - Samples of channel K, lane ``i`` in bits ``8i+7:8i``.
   * - ``smpK_valid``
     - in
     - 1
     - ``ch_clkK``
     - south
     - The cycle carries samples.
   * - ``disp_clk``
     - in
     - 1
     - own
     - north
     - Stream clock, 100 MHz.
   * - ``disp_rst_n``
     - in
     - 1
     - async
     - north
     - Stream reset, asserted low.
   * - ``axis_tdata``
     - out
     - 64
     - ``disp_clk``
     - north
     - Beat data.
   * - ``axis_tvalid``, ``axis_tready``
     - out, in
     - 1
     - ``disp_clk``
     - north
     - AXI4-Stream handshake.
   * - ``axis_tlast``
     - out
     - 1
     - ``disp_clk``
     - north
     - Last beat of a packet.
   * - ``axis_tid``
     - out
     - 2
     - ``disp_clk``
     - north
     - Channel number.
   * - ``axis_tuser``
     - out
     - 2
     - ``disp_clk``
     - north
     - Bit 0 is the packet type (0 min/max sweep, 1 tile). Bit 1 marks a cut packet, on its last beat only.
   * - ``apb_clk``
     - in
     - 1
     - own
     - west
     - APB clock, 50 MHz.
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - west
     - System reset, asserted low.
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - west
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - west
     - APB4 control.
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - ``apb_clk``
     - west
     - Write data and byte strobes.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - west
     - Read data.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - west
     - Completion and error.
   * - ``trig_in_req``, ``trig_in_ack``
     - in, out
     - 1
     - async
     - west
     - External trigger, 4-phase handshake.
   * - ``trig_out_req``, ``trig_out_ack``
     - out, in
     - 1
     - async
     - west
     - Trigger output, 4-phase handshake.
   * - ``adc_stop_req``, ``adc_stop_ack``
     - in, out
     - 4
     - async
     - west
     - Per-channel stop handshake with the ADC.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - west
     - Scan shift enable and test mode. Both are 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - shift
     - west
     - Scan chains. Chains ``2K`` and ``2K+1`` belong to channel K, chain 8 to ``apb_clk`` and chain 9 to ``disp_clk``.

Clocks and resets
-----------------

Every clock is asynchronous to every other. Every rule and figure here holds with ``disp_clk`` and ``apb_clk`` at their rated frequencies and each channel clock at or below 117.5 MHz. Each domain has one reset, asserted asynchronously and released on that domain's clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Resets
   * - apb
     - ``apb_rst_n``
     - APB slave, register file, trigger router, and the apb side of every bridge
   * - channel K
     - ``apb_rst_n``, or a restart of channel K
     - partition K, and channel K's bridge side, tile FIFO write side and trigger link
   * - disp
     - ``disp_rst_n``
     - stream arbiter and the read side of every tile FIFO

``apb_rst_n`` is the system reset. It also asserts the four channel resets, which are released only while their clocks run. ``disp_rst_n`` resets the disp domain alone. The channel controller is reset only by ``apb_rst_n``, so that a restart does not reset the sequence that drives it.

Each domain leaves reset on the third rising edge of its clock after its reset input rises. Channel K's controller, which is reset only by ``apb_rst_n``, leaves on the second edge of ``ch_clkK``. The apb domain's reset input is ``apb_rst_n``, and an APB transfer whose setup phase comes earlier is held with wait states and completes on the fifth rising edge of ``apb_clk`` after ``apb_rst_n`` rises.

While ``test_mode`` is 1, every reset synchronizer passes its reset input straight through, so that the tester controls each asynchronous reset. Each domain then leaves reset as its reset input rises, and an APB transfer held over the apb reset completes on the second edge. A channel restart's hold then no longer reaches the partition, whose reset is ``apb_rst_n`` alone. Every clock gate passes its clock while ``test_mode`` is 1. ``test_mode`` changes only while both resets are asserted or the block is idle.

No port accepts a transfer while the logic behind it is in reset. During the apb reset ``apb_pready``, ``trig_in_ack``, ``trig_out_req`` and ``adc_stop_ack`` are 0. An ``adc_stop_ack[K]`` whose request is still high rises again once ``ch_clkK`` runs after the reset. During the disp reset ``axis_tvalid`` is 0. While channel K is stopped or in reset its samples are discarded, its bridge answers with PSLVERR, and triggers routed to it are discarded.

Channel operation
-----------------

A channel runs while its ``RUN`` bit is 1 and ``adc_stop_req[K]`` is 0. In the first cycle after its reset is released it captures the committed configuration. It then clears its four banks (512 cycles) and arms. The trigger sees a sample two cycles after the sample port takes it, so samples presented in the last two cycles of clearing already reach an armed trigger. The first sweep after a restart can therefore start from sample index 4089 (lane 1 of valid cycle 511).

Every count below advances on valid cycles only. A cycle with ``smpK_valid`` low does nothing.

Trigger
~~~~~~~

With the rising slope, a sample below ``LEVEL_LOW`` primes the trigger and a primed sample above ``LEVEL_HIGH`` fires it. With the falling slope, a sample above ``LEVEL_HIGH`` primes it and a primed sample below ``LEVEL_LOW`` fires it. Lanes are taken in order, so a prime in lane 2 lets lane 5 of the same cycle fire. The lane that primes the trigger can't fire it; a later lane can. The primed state carries from cycle to cycle, is cleared when the channel arms, and is only updated while the channel is armed. The first firing lane of an armed channel starts a sweep in that cycle.

With an external or channel source, the channel ignores its own levels and starts a sweep in the first valid cycle in which a routed trigger event is present while it is armed. The sweep header then reports lane 15.

Sweep
~~~~~

A sweep is 128 columns of ``D`` valid cycles, where ``D = TIMEBASE.decimation + 1`` and a field value of 0 is taken as 1. Column 0 starts with the cycle that fires the trigger, and all lanes of that cycle belong to column 0, including those before the firing lane. For each column the channel records the minimum and the maximum sample, tests every sample against the column's mask limits, and counts every sample into the density tile. After a sweep that does not end its tile, the channel arms again at once, so the next valid cycle can start the next sweep.

A sample fails the mask test when it is above the column's upper limit or below its lower limit. Fails are counted only while ``TILE.mask_enable`` is 1. The count covers the whole sweep.

Density tile
~~~~~~~~~~~~

Row ``r`` of a sample is its bits 7:2. The count of row ``r`` in column ``c`` lives in bank ``r[3:2]``, word ``4c + r[5:4]``, byte ``r[1:0]``. Counts are 8 bits and stop at 255.

In every cycle the lanes that hit one row are merged into one increment. A bank then gets at most one word directly, the one holding the lowest row. Its other words enter that bank's queue of 4 entries, lowest row first. A queue sends its head to the bank in a cycle in which its bank has no direct update. A word that finds its queue full is dropped, and its hits (samples) are added to the drop counters. Hits within any 13 adjacent rows in a cycle never reach a queue. Because counts saturate, the order in which updates of one word land does not change the tile.

After ``TILE.sweeps + 1`` sweeps the queues drain, and the tile is sent and cleared. Triggers are ignored while the tile is sent and cleared. The channel then arms again.

A sample is written to its bin at most 9 cycles after it is presented, when no queue is used.

Mask template
~~~~~~~~~~~~~

The mask SRAM holds two halves of 128 columns. Word ``c`` of a half holds the lower limit of column ``c`` in bits 7:0 and the upper limit in bits 15:8. The lanes read the half in use. APB writes always go to the other half, the one not committed (see ``MASK_DATA``).

The half in use is part of the committed configuration. A commit that changes only ``TILE.mask_half`` leaves the tile running and is pending until the channel next arms, when the new half takes effect before column 0 is read. A channel that is already armed applies the swap at its next arm, after the sweep that its next trigger starts. A commit that also changes other fields leaves the new half pending in the same way until the arm after its clear. A commit back to the half in use before the arm cancels the pending swap. While a swap is pending, ``STATUS`` shows it and ``MASK_DATA`` writes complete with PSLVERR. Mask contents survive a channel restart and a system reset, and are undefined after power-up until written.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Writes to ``TRIGGER``, ``TIMEBASE`` and ``TILE`` are staged in the register file. A write to ``COMMIT`` hands the staged values to the channel. When the commit changes any field other than ``TILE.mask_half``, the channel cuts any open packet (see Packets), drops the tile, clears its banks and arms with the new values, as after a restart. Every delivered tile therefore comes from one configuration. A commit that changes nothing has no effect.

Stream
------

Each channel's packets arrive in order. Beats of different channels interleave, one beat at a time in round-robin order. ``axis_tid`` names the channel of each beat.

Min/max sweep packet (``axis_tuser[0]`` = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - header
     - 47:0
     - Index of the trigger sample, counted in samples from the channel's reset release (valid cycles times ``LANES`` plus the lane). Every valid cycle counts, during clearing and readout too, and a commit does not reset the count. For a routed trigger it is the index of lane 0 of the firing cycle
   * -
     - 51:48
     - Firing lane, or 15 for a routed trigger
   * -
     - 63:52
     - Sweep number since the channel's reset release, modulo 4096. Every sweep counts, including one whose packet was dropped, so a dropped packet shows as a gap
   * - data ``b`` (0 to 31)
     - ``16j+15:16j``
     - Record of column ``4b+j``: maximum in bits 15:8, minimum in bits 7:0
   * - closing (``axis_tlast``)
     - 31:0
     - Map of lost data beats, bit ``b`` for data beat ``b``
   * -
     - 58:32
     - Samples that failed the mask test in the sweep
   * -
     - 62:59
     - 0
   * -
     - 63
     - The packet was cut

Each channel has a staging queue of 4 beats ahead of its tile FIFO, and the loss rules apply there. A data beat enters only while two staging entries are free; otherwise it is lost and marked in the map, and the beats after it keep their places. A header that finds fewer than two free entries drops its whole packet, which is counted in ``LOST_PACKETS``. The closing beat always finds room. The lanes never stall.

Tile packet (``axis_tuser[0]`` = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - header
     - 31:0
     - Hits dropped from this tile
   * -
     - 47:32
     - Sweeps in the tile, ``TILE.sweeps + 1``, modulo 65536
   * -
     - 63:48
     - Tile number since the channel's reset release, modulo 65536. A tile takes its number when its readout starts, and keeps it if its packet is then cut or lost. A tile that a commit drops before its readout takes none
   * - data ``8c+k`` (0 to 1023)
     - ``8j+7:8j``
     - Count of column ``c``, row ``8k+j``

The last data beat carries ``axis_tlast``. A tile waits for room and is never lost in part, except when it is cut.

Cut packets
~~~~~~~~~~~

A stop, a configuration commit that restarts the channel, or a reset can end a packet early. The packet then ends with one extra beat that has ``axis_tlast`` and ``axis_tuser[1]`` set.

* When the channel cuts its own packet, for a stop or a commit, every beat still in the staging queue is discarded. A packet whose header has already entered the tile FIFO is closed with a cut beat: for a sweep it is a closing beat whose map marks every data beat that did not enter the FIFO, with the fails counted so far, which can leave out samples still in the pipeline, and bit 63 set; for a tile it is all zero. A packet whose header had not entered the FIFO is dropped whole, and a min/max packet dropped so is counted in ``LOST_PACKETS``. A finished sweep whose closing beat was still in the staging queue therefore arrives as a cut packet.
* When channel K is reset (a system reset), the stream side discards channel K's words and closes an open packet of channel K with an all-zero cut beat.
* When the disp domain is reset, every packet open or queued at that moment is lost without a cut beat. Each channel sends nothing for 15 cycles after it sees the disp reset end, then starts again with a new packet.

A packet that is not cut is delivered complete.

Stop and restart
----------------

A channel stops when ``RUN`` falls to 0 or ``adc_stop_req[K]`` rises, whichever comes first. In order:

#. The request is synchronized (2 cycles).
#. The sample port closes, and an open packet is cut as above.
#. The pipeline, queues and bank writes drain, the bridge refuses new requests and finishes the one in progress, and the trigger links to the channel close.
#. The tile FIFO empties onto the stream.
#. The root gate closes, and the channel enters the stopped state.

``adc_stop_ack[K]`` is the stopped state AND the synchronized ``adc_stop_req[K]``. With ``axis_tready`` held high it rises at most 32 ``ch_clkK`` cycles after the first edge that samples the request, with any number of channels stopping together. An APB stop shows only in ``STATUS`` and never raises the acknowledge.

The ADC may stop ``ch_clkK`` once the acknowledge is high. Before it lowers ``adc_stop_req[K]`` it must restart ``ch_clkK``, and it must keep the clock running until the acknowledge falls. The synchronizer that lets the acknowledge fall runs on ``ch_clkK``, so a request lowered with the clock stopped is never seen.

A channel restarts when ``RUN`` is 1 and ``adc_stop_req[K]`` is 0 while it is stopped and its clock runs. Its reset is asserted, held for 8 running cycles with the root gate open, and released. The channel then clears its banks and arms. Samples presented while it is stopped, in reset or clearing are discarded. The sample index and the sweep and tile numbers restart at 0.

Triggers
--------

``TRIG_OUT`` selects one channel, whose sweep starts are sent on ``trig_out_req``. Each sweep start raises ``trig_out_req`` if it is low and its acknowledge is low; otherwise it is dropped. ``trig_out_req`` falls when ``trig_out_ack`` rises.

From release 1.4, ``TRIG_OUT`` bit 3 (``any``) sends the sweep starts of every channel instead. While bits 0 and 3 are both 1, a sweep start of any channel raises ``trig_out_req`` under the same rule, and bits 2:1 are ignored. With bit 3 at 0 the block behaves as release 1.3. The sweep starts are taken in the ``apb_clk`` domain, two to three ``apb_clk`` cycles after they leave the channel, and the table below gives the outcome where several events meet. A request is in flight while ``trig_out_req`` is high or the synchronized ``trig_out_ack`` is high.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Starts of several channels seen in the same ``apb_clk`` cycle, bit 3 set
     - One request
   * - A start of any channel while a request is in flight
     - Dropped, whatever bit 3 holds
   * - Bit 3 or bit 0 written while a request is in flight
     - The request completes its handshake. The new value decides from the first start seen after the write completes.
   * - Bit 0 at 0 with bit 3 at 1
     - No request
   * - ``apb_rst_n`` asserted while a request is in flight
     - ``trig_out_req`` falls at once and ``TRIG_OUT`` returns to 0. An access whose setup phase falls in the first cycle after the reset is taken as usual, and a read of ``TRIG_OUT`` returns 0.
   * - A channel stops while bit 3 is set
     - It sends no further starts. A start that has already left it may still raise one request. The other channels are unaffected.
   * - A channel restarts while bit 3 is set
     - The restart raises no request by itself. Its next sweep start is sent as usual.

A rising ``trig_in_req`` is one external trigger event. It is passed to every channel whose source is external and whose link is open, and ``trig_in_ack`` rises when every one of those links has acknowledged it, or at once when there are none. A link acknowledges an event as soon as its channel side sees it, whether or not the channel is armed. The channel side takes the event through a two-stage synchronizer on its channel clock, so ``trig_in_ack`` rises no earlier than the second rising edge of each such channel's clock after ``trig_in_req`` rises, however slow that clock is. ``trig_in_ack`` falls after ``trig_in_req`` falls. A ``trig_in_req`` that is high when the apb reset ends counts as a new event.

A channel whose source is channel J starts a sweep on the sweep starts of channel J. These pass through the apb domain, and a start that arrives while the previous one is still in flight to that channel is dropped.

A link to a channel is open while the channel runs. It closes during the stop, and events for a closed link are discarded and left out of ``trig_in_ack``. It reopens with no event pending once the channel has restarted.

Registers
---------

Every register is 32 bits wide. Bits not listed read 0 and ignore writes. An access to an unlisted address completes with PSLVERR. A write to a read-only register and a read of a write-only one complete with OKAY and have no effect, and the read returns 0. Writes to RW registers honour ``apb_pstrb``. ``COMMIT`` and ``MASK_DATA`` act on any write, whatever its strobes, and ``MASK_DATA`` takes bits 15:0 as they are on ``apb_pwdata``.

A channel can only be configured while it runs, because its bridge is closed while it is stopped. Staged registers can be written at any time, but a commit to a stopped channel completes with PSLVERR. After a restart the channel captures the committed values, which are those of the last commit that completed with OKAY. A commit that completes while the channel leaves its restart may be taken by that capture or restart the acquisition once more.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xAC51_0408
     - 7:0 ``LANES``, 15:8 channels, 31:16 0xAC51
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0202_0202
     - Byte K for channel K: bit 0 running (bridge open), bit 1 stopped, bit 2 ADC stop request, bit 3 mask half in use, bit 4 mask swap pending, bit 5 armed (from release 1.1)
   * - 0x008
     - ``TRIG_OUT``
     - RW
     - 0
     - 0 enable, 2:1 source channel, 3 any channel (from release 1.4)

``TRIG_OUT`` bit 3 is written under ``apb_pstrb[0]`` like the other bits of byte 0, so a write with that strobe low leaves it. Up to release 1.3 it reads 0 and ignores writes, so software that writes 0 there sees no change between releases.

``STATUS`` bits 0, 1, 2 and 3 are synchronized copies of channel state and lag it by a few cycles. After a system reset each channel shows stopped. From release 1.1, bit 5 is 1 while channel K runs and its trigger waits for an event. It is 0 while the channel is stopped or in reset, while it clears its banks, sweeps or reads out a tile, and whenever bit 1 reads 1. Bit 5 follows the trigger's state one ``ch_clkK`` cycle and two to three ``apb_clk`` cycles later. Each bit of a ``STATUS`` byte is synchronized on its own, so two bits that change together, such as bits 4 and 5 when a pending swap is applied at an arm, can be seen one read apart. Release 1.0 reads bit 5 as 0.

Channel registers
~~~~~~~~~~~~~~~~~

Channel K's registers start at 0x100 + 0x40 K.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``RUN``
     - RW
     - 0
     - 0 run
   * - 0x04
     - ``TRIGGER``
     - RW, staged
     - 0x0000_C040
     - 7:0 ``LEVEL_LOW``, 15:8 ``LEVEL_HIGH``, 16 falling slope, 18:17 source (0 own, 1 external, 2 channel), 20:19 source channel
   * - 0x08
     - ``TIMEBASE``
     - RW, staged
     - 1
     - 15:0 decimation, ``D`` minus 1
   * - 0x0C
     - ``TILE``
     - RW, staged
     - 0
     - 15:0 sweeps per tile minus 1, 16 mask test enable, 17 mask half
   * - 0x10
     - ``COMMIT``
     - WO
     - 
     - Any write hands the staged registers to the channel through its bridge
   * - 0x14
     - ``MASK_ADDR``
     - RW
     - 0
     - 6:0 column
   * - 0x18
     - ``MASK_DATA``
     - WO
     - 
     - 7:0 lower limit, 15:8 upper limit, written through the bridge to column ``MASK_ADDR`` of the half not committed; ``MASK_ADDR`` then advances by 1, modulo 128
   * - 0x1C
     - ``DROPS``
     - RO
     - 
     - Hits dropped since the channel's reset release, read through the bridge, stopping at 0xFFFF_FFFF
   * - 0x20
     - ``LOST_PACKETS``
     - RO
     - 
     - 15:0 min/max packets dropped whole by the loss rules or by a cut since the channel's reset release, read through the bridge, stopping at 0xFFFF. Tiles and packets lost to a disp reset are not counted

Bridge accesses
~~~~~~~~~~~~~~~

``COMMIT``, ``MASK_DATA``, ``DROPS`` and ``LOST_PACKETS`` reach the channel through its bridge. Each is one 4-phase request and acknowledge over held data, so the access has wait states. An access that completes with OKAY has taken effect. One that completes with PSLVERR has not, and has no effect at all. The exception is an access in progress when ``apb_rst_n`` falls. It completes after the reset with PSLVERR, and a ``MASK_DATA`` write may already have been written.

The bridge is open while the channel runs. It closes during a stop: a new access is refused, the one in progress finishes, and the apb side confirms the closure before the channel is stopped. An access to a closed bridge completes in its first access cycle with PSLVERR. The decision rests on the bridge's own state, so an access that meets a stop either completes with OKAY before the closure, or with PSLVERR after it. A ``MASK_DATA`` write while a swap is pending also completes at once with PSLVERR.

When two requests meet
----------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two updates of one bank word in consecutive cycles, or two cycles apart
     - Both counted. The second reads the first's result by forwarding.
   * - A direct update and a queued update of one word
     - Both counted. Order is free, because counts saturate.
   * - An APB mask write and a lane read of the same column
     - No conflict. Writes go to the half not committed, and lanes read the half in use.
   * - A mask swap and a running sweep
     - The swap waits for the next arm.
   * - A mask write and a pending swap
     - The write completes with PSLVERR.
   * - A commit or mask write and a stop
     - The access completes with OKAY before the bridge closes, or with PSLVERR after it.
   * - APB ``RUN`` = 0 and ``adc_stop_req`` together
     - One stop. The acknowledge follows the ADC's request alone.
   * - ``RUN`` toggled during an ADC stop
     - No change while the request is high. The acknowledge stays high.
   * - A routed trigger and a stopped channel
     - Discarded.
   * - A commit and a tile being sent
     - The tile packet is cut, the tile is dropped, and the channel restarts its acquisition.
   * - The four channels' FIFOs on the stream
     - Round robin, one beat each.
