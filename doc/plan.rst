Design plan
===========

Celestar-ACQ is the waveform acquisition and density-histogram block of the oscilloscope ASIC, built in IHP SG13G2 with the PDK's two-port SRAMs. It takes four channels of 8-bit samples, each from its own ADC deserializer at 940 MS/s. Every channel triggers on its samples, tests them against a mask, reduces them to a minimum and a maximum per display column, and counts each sample into a density tile of 128 columns by 64 rows. Min/max packets and finished tiles leave on one 64-bit AXI4-Stream, and you configure the block over APB.

This plan is the specification of the design, with its floorplan and clocking. What you see at the ports, the registers and the packets is specified in :doc:`interface`, and the partition's own ports in :doc:`partition`. Where this document gives a reason or a derivation, the interface document gives the rule that verification checks.

Structure
---------

The block has two levels. The channel partition is hardened once and placed four times under the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Estimate
   * - partition
     - ``acq_channel``
     - ``u_ch0`` to ``u_ch3`` in ``acq_top``
     - Sample port, lanes, trigger, mask test, min/max, lane merge, four bank pipelines, tile readout, staging queue. Four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` banks and one ``RM_IHPSG13_2P_256x16_c2_bm_bist`` mask template.
     - 15,000 cells
   * - top
     - ``acq_top``
     - 1
     - Per channel a ``channel_control``, ``reset_sync``, ``channel_bridge``, ``channel_regs`` and ``tile_fifo``. Once: ``stream_arbiter``, ``apb_regs``, ``trigger_router``. No memories.
     - 15,000 cells

That is 30,000 unique cells and 75,000 placed. The lane count ``LANES`` is 8, which gives 8 x 117.5 MHz = 940 MS/s per channel. The architecture accepts 6 to 10 lanes, and the value is fixed at the first synthesis as the one that comes nearest 15,000 cells per partition. The run records give that count. Clock gates, synchronizers, reset synchronizers and SRAMs are instantiated only through the wrappers ``clock_gate``, ``sync_2ff``, ``sync_3ff``, ``reset_sync``, ``sram_2p_512x32`` and ``sram_2p_256x16``.

Data flow
~~~~~~~~~

Samples of channel K enter partition K on its south edge and are registered at the pins. The lanes quantize each sample to a row, compare it with the trigger levels and the column's mask limits, and reduce the cycle to a minimum and a maximum. The lane merge turns the row hits of a cycle into counted word updates, at most one direct update per bank, and each bank runs its own read-modify-write. Min/max beats and, once a tile is complete, the tile's beats pass through the partition's staging queue to its readout port. The top's tile FIFO carries them from ``ch_clkK`` into ``disp_clk``, and the stream arbiter interleaves the four channels onto the stream one beat at a time.

Configuration lives in the apb domain and reaches each channel through its bridge, so it survives a channel restart. ``apb_regs`` holds the APB slave, the global registers (``ID``, ``STATUS``, ``TRIG_OUT``) and the address decode. Each channel's own registers (staged, committed, ``RUN`` and ``MASK_ADDR``) are in a ``channel_regs`` unit, which is placed with that channel's bridge above its partition.

``apb_regs`` decodes each access once and drives one request bus to the four units: channel select, word offset, ``pwdata``, ``pstrb``, the write strobe, the bridge start and the bridge operation (46 bits). Each unit adds its read value, or its bridge's snapshot, to a 32-bit read return that passes through the units from channel 3 to channel 0 and back to ``apb_regs``. Neither the request nor the return is registered, so a channel register still answers in the cycle after the setup phase, with no wait state. The loop from the APB inputs through channel 3's unit and back is budgeted under Timing below.

Clocks and resets
-----------------

Every clock is asynchronous to every other, including the four channel clocks, which share a frequency but not a phase.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Domain
     - Enters at
   * - ``ch_clk0`` .. ``ch_clk3``
     - ADC deserializer K
     - 117.5 MHz
     - 8.51 ns
     - partition K and channel K's top logic
     - south edge, among channel K's sample pins
   * - ``disp_clk``
     - display memory subsystem
     - 100 MHz
     - 10 ns
     - FIFO read sides, arbiter, stream
     - north edge, beside ``axis_*``
   * - ``apb_clk``
     - system controller
     - 50 MHz
     - 20 ns
     - APB slave, registers, trigger handshakes
     - west edge, beside ``apb_*``

A channel clock stops when its channel is off or its ADC recalibrates. In the ``shift`` mode every clock port carries the 25 MHz tester clock.

Each domain has one reset, made by one ``reset_sync`` in that domain. It is asserted asynchronously and released on the domain's ungated root clock. In ``test_mode`` every ``reset_sync`` passes its pin reset straight through, so that the tester controls each asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released on
     - What it does alone
   * - apb
     - ``apb_rst_n`` (system reset)
     - ``apb_clk``
     - Resets the APB slave, the register file, the trigger router and the apb side of each bridge. It also asserts the four channel resets and resets the four channel controllers, so every channel comes up stopped.
   * - channel K
     - ``apb_rst_n``, or a restart of channel K
     - ``ch_clkK``, after 8 running cycles on a restart
     - Resets partition K and channel K's top logic (bridge side, FIFO write side, trigger link). Configuration and mask contents survive. Acquisition starts again from sample 0.
   * - disp
     - ``disp_rst_n``
     - ``disp_clk``
     - Resets the arbiter and the read side of every tile FIFO. Packets open or queued are lost, and the channels keep acquiring.

The channel controller is reset only by ``apb_rst_n``, because it drives the restart. The outcome of each reset at every port is given in :doc:`interface`.

Normal operation
----------------

Channel pipeline
~~~~~~~~~~~~~~~~

The partition's pipeline runs on the gated ``ch_clk``. The table gives the edge at which each stage's results are registered, counted from the edge that captures the sample port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - port
     - ``smp_data`` and ``smp_valid`` registered at the pins
   * - 1
     - lane
     - Row from sample bits 7:2, trigger level compares, mask limits for the column already registered
   * - 2
     - control
     - Trigger prefix across the lanes, sweep, column and decimation counters, min/max reduction
   * - 3
     - merge
     - Row compares, counts and steering to the banks, mask compare and fail count
   * - 4
     - dispatch
     - Per bank, the direct update or the queue head drives port A, and the SRAM reads at this edge
   * - 5
     - read
     - ``A_DOUT`` captured in flops at the SRAM pins, with no logic in front of them
   * - 6
     - write
     - Forward select, four saturating byte adds, port B written at this edge

A sample is written to its bin 6 cycles after the port captures it, against the specification's limit of 9 cycles. The latency test measures the figure at the ports.

The lane merge is the deepest logic of the partition and is held to one cycle. At 8 lanes it compares 28 pairs of 6-bit rows, counts the lanes on each distinct row and steers up to 8 updates to the four banks.

Density histogram
~~~~~~~~~~~~~~~~~

Row ``r`` (0 to 63) of column ``c`` (0 to 127) lives in bank ``r[3:2]``, word ``4c + r[5:4]``, byte ``r[1:0]``. Each 32-bit word holds four 8-bit counts that saturate at 255. A tile is 4 banks x 512 words x 4 bytes = 8,192 counts, which is 128 x 64.

Hits within any 13 adjacent rows never stall. Call ``g = r[5:2]`` the group of four rows. Consecutive groups map to consecutive banks (``g`` modulo 4), so any four consecutive groups use four different banks, one word each. A window of 13 rows that starts on the last row of a group covers 1 + 4 + 4 + 4 rows, which is four groups. A window that starts anywhere else ends in the fourth group or earlier. So 13 adjacent rows never need two words in one bank. A window of 14 rows starting on the last row of group ``g`` reaches group ``g + 4``, which is the same bank as ``g`` but another word.

When a bank is hit in more than one word in a cycle, the word holding the lowest row goes direct and the others enter that bank's queue of 4 entries, lowest row first. A queue sends its head to the bank in a cycle in which its bank has no direct update. A word that finds the queue full is dropped and its hits are added to the channel's drop counter. The queues drain before a tile is read out and before a stop is acknowledged. Because counts saturate, the order in which updates of one word land does not change the tile.

Bank read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

Each bank accepts an update every cycle, including one to the word it updated in the previous cycle. The update reads port A at edge 4 and writes port B at edge 6, so when an update reads, the two updates dispatched before it have not yet landed. The newest matching write data of those two replaces ``A_DOUT``. The SRAM does not resolve a read and a write to one address on the same edge, so such a read is always replaced by forwarded data. The address compares are made in the dispatch cycle and registered, so only the forward multiplexer, the byte adds and the saturation remain between edges 5 and 6.

This loop cannot be pipelined away. The result of one update is the operand of the next update to the same word one cycle later, so the path from the write-data register through the forward multiplexer and the adder back to that register holds exactly one register. Added stages would only move the register, and retiming cannot remove the one-cycle recurrence.

Mask template
~~~~~~~~~~~~~

The mask SRAM holds two halves of 128 columns, each word a lower and an upper 8-bit limit. The lanes read the half in use while APB writes the other half, in the same way as the double-banked parameter RAM of the geometry processor described in "Geometry Processor for PC 3D Graphics: Pinolite" (section Product overview). The half in use is part of the committed configuration. A swap is applied when the channel arms, before column 0 is read, and never during a sweep.

The mask address of the next column is known one cycle ahead (column 0 while armed, else the current column or the next one), so the SRAM is read two cycles before the compare and its output never limits the lane stage.

Sweeps and readout
~~~~~~~~~~~~~~~~~~

A column is ``D`` valid cycles (``D`` from 2 to 65,536), and every lane of a cycle belongs to one column. A sweep is 128 columns and starts in the cycle whose lanes fire the trigger. After the programmed number of sweeps the bank queues drain, and the tile is read out and cleared: port A reads while port B writes zero one cycle behind, which takes 512 cycles. After every reset release the banks are cleared the same way before the channel arms. Triggers are ignored during readout and clearing.

A min/max packet is a header, 32 data beats of four 16-bit column records, and a closing beat, so 34 beats per sweep. At the shortest column (``D`` = 2) a sweep takes 128 x 2 = 256 cycles, and one channel needs

   34 x 117.5 MHz / 256 = 15.6 M beats/s,

which is 62.4 M beats/s for four channels, well under the stream's 100 M beats/s. A tile packet is a header and 1,024 data beats. It waits for room and takes about 26 us with the stream to itself (1,025 beats at 40 M beats/s, derived below) or about 41 us at a quarter share.

Staging queue and tile FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every beat of a channel passes through a staging queue of 4 beats in the partition and then through a tile FIFO of 4 words in the top. The lanes never stall, and the loss rules apply at the staging queue. A data beat enters only while two entries are free, and a header that finds fewer than two free entries drops its whole packet. The closing beat always finds room. The partition writes a beat into the tile FIFO only while the FIFO shows two free slots (``rd_spare``), or one for a beat with ``rd_last`` (``rd_ready``), so one slot is always kept for a closing beat.

The FIFO depth follows from its pointer round trip. A word and its write pointer are registered on ``ch_clk`` (8.51 ns), the pointer passes three ``disp_clk`` flops (30 ns), the read and its pointer register take one ``disp_clk`` cycle (10 ns), and the read pointer passes three ``ch_clk`` flops (25.5 ns) before the write side sees the slot free. The round trip is

   8.51 + 30 + 10 + 25.5 = 74 ns, about 75 ns.

With one of the four slots kept for the closing beat, three words are in flight per round trip, so one channel can move 3 / 75 ns = 40 M beats/s. Its round-robin share of the stream is 25 M beats/s. The arbiter can add up to 30 ns (three other channels at 10 ns) before it reads a word, and even then 3 / 105 ns = 28.6 M beats/s is above the share. A FIFO of 3 words would give 2 / 105 ns = 19 M beats/s, below the share. A deeper FIFO would break the stop budget below.

The staging queue is needed because the FIFO's free-slot view lags by the same round trip. At ``D`` = 2 the last data beat, the closing beat and the next sweep's header arrive within a few cycles of each other. Without the queue the header would see the FIFO as nearly full for up to 105 ns and drop its packet, although the average load is only 62.4 of 100 M beats/s. The queue absorbs that burst of three beats and drains while the next data beats are 8 cycles apart.

Special cases
-------------

Stop and restart
~~~~~~~~~~~~~~~~

A channel runs only while its ``RUN`` bit is 1 and ``adc_stop_req[K]`` is 0. When either changes, the channel stops. At the stop the sample port closes, every beat in the staging queue is discarded and an open packet is closed with a cut beat, which takes the slot kept for it. No data beat enters the FIFO after that, so at most 4 words per channel remain to drain.

The acknowledge must come within 32 ``ch_clk`` cycles while the stream is not back-pressured. The budget below counts from the first ``ch_clk`` edge that samples the request, with ``axis_tready`` high and all four channels stopping together.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Derivation
   * - Request through ``sync_2ff``
     - 2
     - two flops
   * - Port closed, cut beat into the kept slot
     - 1
     - one register
   * - Tile FIFO empties
     - 19
     - 4 words x 4 channels = 16 words at 100 M beats/s = 160 ns = 18.8 cycles
   * - Empty seen through the 3-flop read pointer
     - 4
     - three flops and the compare
   * - ``clk_en`` falls and the root gate closes
     - 1
     - one register
   * - Stopped state and acknowledge
     - 1
     - one register
   * - Total
     - 28
     - 4 cycles of margin to 32

Two other tasks run in parallel with the FIFO and finish well inside the 23 cycles of its two steps. The pipeline, the bank queues and the bank writes drain in about 12 cycles (6 pipeline edges, up to 4 queued updates and the last write). The bridge closes in about one round trip across ``apb_clk`` (3 x 20 ns + 3 x 8.51 ns = 86 ns, about 10 cycles): new requests are refused, the one in progress finishes, and the apb side confirms the closure. The trigger links to the channel close at the same time. The stopped state is entered only when the FIFO, the drain and the bridge are all done.

``adc_stop_ack[K]`` is the stopped state AND the synchronized request, so it follows the ADC's 4-phase handshake and never answers an APB stop. The ADC may stop ``ch_clkK`` once the acknowledge is high, and must restart it before it lowers the request, because the synchronizer that lets the acknowledge fall runs on ``ch_clkK``. :doc:`integration` states this rule for the ADC owners.

A channel restarts when ``RUN`` is 1 and the request is 0 with its clock running. The controller checks that the tile FIFO is empty and asserts the channel reset, and the ``reset_sync`` counter holds it for 8 running cycles. The root gate is held open while the counter runs, so the partition itself sees those 8 cycles. The banks are then cleared and the channel arms.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

A commit that changes any field other than the mask half restarts the acquisition: an open packet is cut, the tile is dropped, the banks are cleared and the channel arms with the new values. A tile therefore never mixes two timebases or two trigger settings. A commit that changes only the mask half makes a swap pending until the next arm.

Trigger links
~~~~~~~~~~~~~

Each channel's trigger links (external and from another channel) are open only while it runs. During a stop they close, events for a closed link are discarded, and ``trig_in_ack`` no longer waits for that channel. This keeps a stopped channel, whose clock may be off, from holding the common external trigger. A link reopens with no event pending after the restart, so a stale request cannot start a false sweep.

Armed status
~~~~~~~~~~~~

From release 1.1, ``STATUS`` shows for each channel whether its trigger is armed and waiting for an event. The partition brings that state out on its pin ``stat_armed``, a decode of the trigger state that can glitch. The top registers the pin on a flop clocked by ``ch_clkK`` in the band beside the pin and reset with channel K, which removes the glitches. A ``sync_2ff`` beside the other ``STATUS`` synchronizers carries the registered state into ``apb_clk``, and bit 5 of byte K is its output AND the synchronized running state. Bit 5 therefore reads 0 whenever bit 1 (stopped) reads 1, however the two synchronizers settle. In practice the trigger leaves its armed state in the cycle after the stop request reaches the partition, at the start of the drain, so the registered state falls well before the stopped state rises, and the AND changes nothing that the ports can see.

The crossing from ``ch_clkK`` to ``apb_clk`` is bounded like every other crossing between those clocks, by one ``ch_clk`` period of maximum delay and no hold check. Release 1.1 added this logic by an ECO on the routed 1.0 top. From release 1.2 it is part of the top's RTL, and its twelve flops are ordinary scan flops.

Tile FIFO resets
~~~~~~~~~~~~~~~~

Either side of a tile FIFO can be reset alone, and an asynchronous reset can tear a Gray pointer (for example 0111 to 0000 while the other side samples it). Each side learns of the other side's reset through a 2-flop synchronizer, and that indication blocks pointer use in the same cycle, with no register between. The pointers pass through 3 flops.

This is why a torn pointer is never used. Let ``e1``, ``e2`` and ``e3`` be the first three capture edges after the reset asserts. The torn value reaches the first pointer flop at ``e1`` at the earliest, so it leaves the third flop after ``e3`` at the earliest. The reset indication reaches the first flop of its own synchronizer within one capture period, which its ``set_max_delay`` bound enforces. It is therefore held by that flop after ``e2`` at the latest, even if it went metastable at ``e1``, and by the second flop after ``e3``. At worst the indication and the torn value appear in the same cycle, and the indication blocks the pointer in that cycle because no register lies between them. The indication stays asserted until the pointer synchronizer has settled on the reset value. RTL simulation cannot show this race, so it is covered by this argument, by the reset-alone runs and by the crossings check on the netlist.

After a disp reset the read side loads its read pointer from its settled write-pointer synchronizer, so the FIFO restarts empty even when the channel clock is stopped. The write side writes nothing while it sees the disp reset and for 15 cycles after, and abandons its open packet in the first 8. After a channel reset the disp side freezes channel K, discards its words, closes an open packet with a cut beat, and starts from zero once the write side leaves reset. The arbiter keeps the cut owed in a flag of its own until the cut beat loads, because the stream may be stalled for the whole of the reset, and it pops no word of channel K in the cycle that the cut beat loads, since the restarted channel can have words waiting by then.

Timing
------

SRAM timing
~~~~~~~~~~~

The bank read is the tightest path of the partition. The access time from ``A_CLK`` to ``A_DOUT`` is 6.70 ns at the slow corner, or 7.04 ns with the 5% late derate. That leaves 8.51 - 7.04 = 1.47 ns, of which 0.26 ns is setup uncertainty, so about 1 ns remains for the capture flop's setup and the clock skew between the macro and its flops. The capture flops therefore sit at the macro's pins with no logic in front of them.

The SRAM's address, data and mask inputs need about 0.4 ns of hold at the fast corner (about 1 ns at the slow one). Hold buffers are budgeted on every bank's address, data and bit-mask pins.

APB read loop
~~~~~~~~~~~~~

The APB loop is every path from an ``apb_p*`` input through a register unit or bridge: to the ``prdata`` flops, to the ``apb_pready`` and ``apb_pslverr`` flops, and to the units' and bridges' own flops. Its budget at the slow corner is the 20 ns period less the 9 ns input delay, the 0.6 ns uncertainty, the capture flop's setup time (0.35 ns for ``sg13g2_sdfrbpq_1``) and the clock term of the built tree. The input delay counts from the ``apb_clk`` register nearest the mean arrival, about 2.7 ns into the tree and taken late, while the capture flop's clock is taken early, so the term is about 0.2 to 0.5 ns. The loop therefore has about 9.8 to 10.1 ns (9.74 ns to ``apb_prdata[9]`` in run r31). At placement the clocks are ideal and the term is absent, so the same wires read up to 0.45 ns better there than after the tree.

The loop runs from the west edge to channel 3's unit and back, about 8 to 10 mm of wire, mostly east-west on Metal3 and Metal5 (Metal4 is vertical). Those wires are repeated with one buffer type at a fixed spacing. ``scripts/repeater_spacing.py`` measures each layer on the extraction of a routed top (nets of 200 um or more that run 80% on one layer, median of resistance and capacitance over length) and finds the spacing with the least delay per mm at the slow corner (capacitance x1.12, 5% late derate), from the buffer's Liberty tables with an Elmore wire.

.. list-table:: Repeated wires at the slow corner (run r31's extraction)
   :header-rows: 1

   * - Layer
     - Extracted R and C
     - Buffer
     - Best spacing
     - Delay
     - Spacing within 10%
   * - Metal3
     - 1.112 ohm/um, 0.187 fF/um
     - ``sg13g2_buf_4``
     - 1,050 um
     - 651 ps/mm
     - up to 2,025 um
   * - Metal3
     - 1.112 ohm/um, 0.187 fF/um
     - ``sg13g2_buf_8``
     - 775 um
     - 488 ps/mm
     - up to 1,550 um
   * - Metal5
     - 0.878 ohm/um, 0.211 fF/um
     - ``sg13g2_buf_4``
     - 1,125 um
     - 666 ps/mm
     - up to 2,300 um
   * - Metal5
     - 0.878 ohm/um, 0.211 fF/um
     - ``sg13g2_buf_8``
     - 875 um
     - 486 ps/mm
     - up to 1,750 um

The top uses ``sg13g2_buf_8`` every 800 um, which costs 488 ps/mm on either layer with a slew of 0.23 ns. At that rate the loop's wire takes 4 to 5 ns and its logic about 2 ns, so about 3 ns of the budget remains. The placement stage makes the repeated wires with ``repair_design -max_wire_length 800`` while every other buffer is barred, and then repairs setup with 2 ns in hand, which sizes the loop's gates for the wires they drive. The targets are at least 1.5 ns of slack at placement and 1.0 ns at global routing and at sign-off for each endpoint group, and 0.5 ns for every other path that starts or ends at a top register. ``scripts/apb_loop.tcl`` reports each group stage by stage.

Constraints
~~~~~~~~~~~

Constraints are written per mode. In ``func`` the top has the six clocks of the table above and the partition has ``ch_clk``. ``shift`` has the 25 MHz tester clock on every clock port, with ``scan_en`` and ``test_mode`` at 1.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup uncertainty (3% of the period)
     - 0.256 ns on ``ch_clk``, 0.30 ns on ``disp_clk``, 0.60 ns on ``apb_clk``, 1.2 ns in ``shift``
   * - Hold uncertainty
     - 50 ps
   * - On-chip variation
     - 5% early and late on cells and nets
   * - Sample ports
     - 3.8 ns input delay on ``ch_clkK``
   * - AXI4-Stream
     - 4.0 ns input and output delay on ``disp_clk``
   * - APB
     - 9 ns input and output delay on ``apb_clk``
   * - Trigger and ADC stop handshakes
     - asynchronous, each into a synchronizer

Port delays count from the mean arrival of the clock at the block's port registers, because the owners of the other side balance their own trees to it. No clock groups and no full false paths are used. Every crossing is bounded by ``set_max_delay -ignore_clock_latency``, no longer than one period of the capturing clock, and cut for hold with ``set_false_path -hold``. The bound keeps the bits of a Gray pointer within one capture cycle of each other, and it is what the tile FIFO reset argument relies on. Recovery and removal of every reset are timed at both corners.

Floorplan
---------

Partition
~~~~~~~~~

The five SRAMs form one column at the partition's west edge. From south to north they are the mask SRAM and banks 0 to 3, all unrotated (R0). Every signal pin of these macros is on their south edge, so each macro has an open channel of at least 80 um below it. The logic column east of the SRAMs holds, from south to north, the sample port and the lanes, the merge and the bank dispatch logic beside the channel mouths, and the readout and control. Each bank's 32-bit datapath (``A_DOUT`` capture, forward, add, write data) lies along its own channel, because the bank's data pins span its full 685 um width.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 4
     - 602,601
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - 1
     - 57,521
   * - Total
     -
     -
     - 660,121

The SRAM column sets the height: 136.97 + 4 x 219.77 + 5 x 80 = 1,416 um, rounded up to whole rows. The width then brings cells and macros to 52% of the core:

   width = (A + 660,121 um2) / (0.52 x height),

where ``A`` is the standard-cell area of the first synthesis. The first cut, before synthesis, was 1,440 um by 1,460 um. The final size is given in the run records.

``ch_clk``, ``smp_data`` and ``smp_valid`` (66 pins at 8 lanes) enter on the south edge under the logic column, and the root gate sits just inside ``ch_clk``. The other 211 pins are on the north edge, facing the top's band. No SRAM lies between the clock root, the reset pin and any flop, so no clock or reset net has to cross the SRAMs' Metal1 to Metal4 blockage. Signals route on Metal1 to Metal5.

Top
~~~

The four partitions sit side by side, all R0, in a row 20.16 um above the south edge, with plain 29.76 um channels between them and a 30.72 um margin west of partition 0. The width is

   4 x partition width + 30.72 um + 3 x 29.76 um,

which is 4 x 1,252.8 + 120 = 5,131.2 um. These figures put every partition's origin on the top's 0.48 um vertical and 0.42 um horizontal tracks, so the partitions' Metal4 pins lie on the top's tracks. Release 1.2 had 30 um channels and a 30 um margin, a pitch of 2,672.5 vertical tracks, so two of the four partitions sat half a track off the grid. The south strip holds only the sample input buffers and one clock root buffer per channel. The north band holds the top logic. Each channel's group (controller, reset synchronizer, bridge, register unit, tile FIFO, armed flop and trigger link) sits above its own partition, the APB slave and the trigger router at the west end, and the stream arbiter at the north centre under the ``axis_*`` pins. The flow finds each group's cells by name and then by their nets, and gives each group a region over its stretch of the band for global placement. A gate that the nets leave to several groups joins the one with the most votes, except a gate that fans out from the APB slave to two or more channels or gathers from two or more channels into it, which joins the slave at the west end. Such a gate decodes the request bus or gathers the read return, and sent to a far channel it made the APB loop cross the band three times (run r45). A gate that spans channels on one side is decided only once its other side has a group. The top routes signals up to TopMetal2.

The band's height follows from its horizontal wiring rather than from its cells. At the arbiter, the bits that run along the band between groups are:

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
   * - Request bus to the register units
     - 46
   * - Read return
     - 32
   * - Status and control of the two channels on the far side (done, closing, closed, swap pending, half in use, stopped, armed)
     - 14
   * - Trigger router to those channels (trigger source fields and link handshakes)
     - 16
   * - ADC stop handshakes of those channels
     - 4
   * - Resets, test controls and scan
     - 6
   * - FIFO words of two channels from each side, with valid, pop and writer reset
     - 140
   * - Total
     - 258

Release 1.1 had about 480 such bits east of its register file, because every channel's configuration (79 bits) and bridge result (32 bits) ran from the west end. Inside each channel's stretch the group's own wires to the 211 north pins of its partition run along the band too, so about 540 to 570 placed nets cross the busiest cuts (x = 1,000, 2,400, 3,100 and 3,300 um, run r26). Metal3 and Metal5 give about 3 tracks per um after the power grid and the router's derating, and only TopMetal2 passes over the partitions, so those nets need a band of about 190 um. The cells need far less: 213,615 um2 of top cells at 55% over the core's 5,131 um is 76 um. Global routing of the placed band overflowed at 150 and 170 um and routed at 185 um (run r26), which is rounded up to 187.9 um of rows. The core is 5,131.2 x 1,685.9 um and the die 5,136.0 x 1,693.4 um, 8,697,508 um2, against 9,590,556 um2 with the 1.1 band of 361.8 um. The band's Metal3 keeps 65% of its tracks for global routing, against 50% in the partition, because the band is about a quarter full and its pins are sparse.

Spare cells for metal-only changes are placed in five groups of 20, one over each channel's logic and one at the APB slave: four ``sg13g2_nand2_1``, four ``sg13g2_nor2_1``, two each of ``sg13g2_inv_1``, ``sg13g2_inv_2``, ``sg13g2_mux2_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_4``, and two ``sg13g2_dfrbp_1`` flops. The placement stage makes them after global placement and scan stitching, so they are never in the RTL or on a chain. Every input has its own tie cell, the flops hang on their group's clock with their reset tied inactive, and the outputs are open. The gates and ties are dont_touch, the flops are not, since the clock tree builder stops on a dont_touch register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``smp0_data``, ``smp0_valid``, ``ch_clk0`` up to ``smp3_*``, ``ch_clk3``, west to east in the deserializers' order
   * - north
     - ``axis_*``, ``disp_clk``, ``disp_rst_n``
   * - west
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``, ``trig_*``, ``adc_stop_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Power grid
~~~~~~~~~~

In the partition, Metal1 rails run along the standard-cell rows. Horizontal Metal5 straps cross the SRAMs' vertical Metal4 supply pins, and vertical TopMetal1 straps join the rails and the Metal5 straps and are the partition's supply pins. In the top, horizontal TopMetal2 straps across the whole die join every partition's TopMetal1 straps and are the block's supply pins. The strip and the band get Metal1 rails and TopMetal1 straps of their own under the TopMetal2 straps.

The drops of the two levels add, because a partition's current flows through the top's straps before it reaches the partition's pins. The 3% limit per rail is therefore divided between them: 2.0% inside a partition, measured from its TopMetal1 pins, and 1.0% in the top, measured from the TopMetal2 pins to each partition's pins. Together they give 3.0%. The partition takes the larger share because its current crosses the thin lower layers.

Clock trees
~~~~~~~~~~~

``ch_clkK`` enters the south edge among channel K's sample pins and drives two branches from the south strip. A root buffer below partition K's ``ch_clk`` pin drives that pin alone. A trunk of buffers, placed by the flow every 400 um up the channel west of partition K, carries the clock to the north band, where it forks along the band to the centroid of channel K's top registers, which all sit over partition K, so one group up to 1.3 mm wide takes them. A band buffer there roots a tree of that group only. The tree builder is given the band nets, ``disp_clk`` and ``apb_clk`` alone, so it neither buffers the trunks again nor builds a tree under the partition pins. The trunk wires, from each ``ch_clkK`` pin along the strip and up the channel, carry a wiring rule of twice the width and twice the spacing on Metal2 to Metal5, and twice the spacing on TopMetal1 and TopMetal2 (``flow/acq_top/trunk_rule.tcl``). From the trunk's RC, TopMetal1 up the channel and TopMetal2 along the strip would be the best layers (about 0.2 ps of wire delay per 400 um segment against 13 ps on Metal2), but the router takes no layer range for single nets. Its layer range for clock nets reaches about 253 nets of this top, and with Metal5 to TopMetal2 the first global route took 1,581 s against 32 s and dropped the trunks' rule (run r40). The router honours the rule, and the trunks stay on Metal2 in the channels and Metal3 in the strip. Extraction reads the doubled Metal2 width at the same resistance as the single one, so the rule changed the trunks' extracted delay by no more than 0.03 ns (0.865 to 0.880 ns from the pin to the last trunk buffer of channel 0, on the 1.1 layout with and without the rule; 0.879 and 0.868 ns on the 1.3 layout, run r40). The alignment's estimates do see the width, and with the rule they add one more delay cell per channel, which keeps the channel skew at 0.508 ns and hold met at the fast corner (run r40). The root gate of the partition sits at its south pin, and the channel controller is clocked before the gate. The 30.72 um margin west of partition 0 gives channel 0 a trunk like the other three.

The partition's flops and channel K's flops in the band exchange synchronous signals (readout, configuration, stop and idle), so the band branches are balanced against the partition's own insertion delay. The partition's tree is built when the partition is hardened, and the top sees it through the partition's timing view, which gives no arrivals inside the partition. The partition's flow therefore writes, beside each timing view, the lowest, mean and highest arrival at its register clock pins (SRAMs included). After the top's tree is built, delay buffers go in front of each early branch, the partition's or a band group's, until the middle of every group's arrivals and the partition pin's arrival plus the middle of the partition's own arrivals meet within half a delay buffer. The alignment is made again after global routing, on the global routes, from one delay buffer on every branch, and the estimates there take this top's layer resistance and capacitance from an extraction of its own routing, because the platform's values read the trunks' Metal2 and Metal3 two to four times too resistive. Once routed and extracted, the patch stage brings the branches within 40 ps of each other by resizing their delay cells, between ``sg13g2_buf_16`` and ``sg13g2_dlygate4sd3_1``, and routes only the nets of the resized cells again. The whole channel then spreads no wider than the partition's own registers. This also sets the sample ports' budgets right: they count from the mean arrival of the top's own registers, which is then the partition's mean as well. The flat insertion-delay script measures each channel from the block pin through the hierarchy.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay
     - Skew
   * - ``ch_clk0`` .. ``ch_clk3``
     - at most 4.6 ns from the block pin, the four within 0.3 ns of each other
     - at most 0.6 ns
   * - ``disp_clk``
     - at most 2.7 ns
     - at most 0.6 ns
   * - ``apb_clk``
     - no limit of its own
     - at most 0.6 ns

The deserializers are balanced to the same ``ch_clk`` insertion delay, so any difference between channels shows up as channel-to-channel skew at the system level.


Patch of the routed top
-----------------------

The routed top is extracted and repaired in one session, which writes no database: it aligns the clock branches, repairs slew and capacitance with 30% to spare, repairs setup to 1.0 ns without pin swaps (a swap on a routed net crashes the resizer) and hold, and writes what changed as an edit list (``patch/patch_edits.tcl``, new and removed cells with their masters and places, resized cells, new nets and changed pin connections). A second session reads the routed database afresh and applies the list. Every cell that the list does not name is locked while the new and resized cells are legalized, the fill comes back wherever those cells did not land, and only the nets on edited cells lose their wires. The router then routes them, and antenna diodes go beside any gate pin that the new wires break the rule on, up to three rounds. The session lists every net that it routed, with the reason, in ``reports/patch_routed_nets.txt``, including the nets whose wires the router itself moved beside the new ones. ``make acq_top-wire-diff`` compares the detailed route's DEF with the final DEF and fails on any net that differs without being on those lists.

The two sessions are needed because extraction rewrites the router's wires in its own session. It drops the router's patch shapes and turns each wire that ends on a partition pin into a path that the installed router reads back as a diagonal segment and refuses (``DRT-1010``, run r32). Routing every net again instead moved paths by up to 0.58 ns (run r34). A second pass runs the same two sessions on the patched block and, in a clean block, copies it unchanged.

Metal-only ECO of release 1.4
-----------------------------

Release 1.4 added ``TRIG_OUT`` bit 3 to the routed 1.3 top with its spare cells and changed only Metal1 to Metal3 with Via1 and Via2. From release 1.5 the bit is part of the RTL and the top is laid out afresh, so the ECO's scripts are outside the build and CI. They stay in the tree and run at commit ``094d708``, where the RTL change and the bench's cases are patches in ``eco/``, which ``make eco-sources`` applies to copies of ``rtl/`` and ``tb/`` under ``build/eco/src``. The patched RTL is synthesised with the top's script, and four stages turn the routed 1.3 top into the ECO top:

#. ``scripts/eco_derive.py`` compares the two synthesised netlists, finds the one new register and the registers that read it (``trig_out_req`` and ``apb_prdata[3]``), and finds in the routed 1.3 netlist the nets that the new logic needs by their Boolean function over flop outputs and ports: each channel's start event, the ``TRIG_OUT`` address decode and write enable, an inverted read decision, the selected event of ``trig_out_req``'s next state and the inverted global-page term of ``apb_prdata[3]``'s. It maps the new logic onto spare kinds, assigns spare cells by the shortest total distance, and writes the edit list (``build/acq_top_eco/eco/edits.tcl``): new nets, spare pin connections, two pins moved to new nets, the tapped nets with their 1.3 layers, and the spares used per group.
#. ``flow/lib/eco_edit.tcl`` applies the list to a fresh read of the routed 1.3 database. It clears dont_touch on each spare that it connects and sets it again, frees the wires of the ties that lose their load, and writes the edited DEF and the list of every net whose wires may change.
#. ``flow/lib/eco_route.py`` routes the changed nets in a scratch session read from that DEF. Every other net is made special, with its wires and the router's patches as special wires, so the router sees them only as obstacles and can't move them. The two nets that lose a pin are routed again in full. A tapped net is held with its whole 1.3 wire, and its new pins are routed as a branch of their own, from a point of the wire on the driver's side on Metal1 to Metal3 (a pin drawn there, joined by a ``Via2_YX``) or else from the driver's output pin. Starting on the driver's side puts the branch's gates on the driver's diffusion before the upper layers are made, which the antenna rules need since no diode can be added. Routing is held to Metal1 to Metal3: with Metal4, a jump split the 700 um event leg's Metal3 and left 420 um of it on a gate alone at that step (run r42).
#. ``scripts/eco_splice.py`` writes the routed nets' wires into the edited DEF, adds each branch to its tapped net's 1.3 wire with the joining via, and fails on any new wire outside Metal1 to Metal4 or Via1 to Via3. ``flow/lib/eco_import.tcl`` reads it back and sets the dont_touch flags again, and the final stage extracts it as for the 1.3 top.

``make acq_top_eco-wire-diff`` compares the 1.3 and ECO DEFs and fails on any net that differs without being on the list, and ``signoff`` holds the six upper layers, the base layers, the placement and the clock tree through its ``[frozen]`` table.

The logic uses no second multiplexer, because the output of the APB group's second ``sg13g2_mux2_1`` lies under held Metal2 with the next cell's output pin beside it on Metal1, and the router finds no legal way out of it (run r42). The request's event select is built from gates instead, as (selected start and not ``any``) or (any start and ``any``), using the flop's inverted output. The four starts are ORed in the ``ch0`` group, where their nets pass on the way to the other channels' links, and the OR comes back west on one 760 um unrepeated leg driven by an ``sg13g2_inv_2``, under the 800 um spacing of the band's repeaters. The read term is (``any`` and the ``TRIG_OUT`` decode and a read decision) and joins the global-page term of ``apb_prdata[3]``, which settles over 1 ns before the channel return, so the loop's slack is unchanged. The write data and strobe are tapped after their input buffers, since a port must meet a buffer before any logic, and the extra delay also keeps the new flop's hold positive at the fast corner.

Scan
----

Scan chains never mix clock domains. Each partition has two chains, which the top extends with channel K's own top flops to form chains ``2K`` and ``2K+1``. The apb domain has chain 8 and the disp domain chain 9, so the block has 10 chains. In ``shift``, ``scan_en`` and ``test_mode`` are 1, every clock gate passes its clock and every reset comes from its pin.

A synchronizer's stages are stitched in order, and no chain ends on a synchronizer's first stage. That keeps the first stage driving only its second stage, with its full time to settle.

Targets
-------

Every target is met at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner. The measured figures are in the README.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - Setup uncertainty
     - 3% of each clock's period
     - sign-off timing
   * - Hold uncertainty
     - 50 ps
     - sign-off timing
   * - ``ch_clk`` insertion delay
     - at most 4.6 ns from the block pin
     - flat insertion-delay script
   * - ``ch_clk`` match
     - the four channels within 0.3 ns
     - flat insertion-delay script
   * - ``disp_clk`` insertion delay
     - at most 2.7 ns
     - flat insertion-delay script
   * - Skew
     - at most 0.6 ns in any domain
     - sign-off timing
   * - Outline
     - four partitions side by side along the south edge, top logic in a north band
     - floorplan check
   * - Partition utilization
     - 52%
     - floorplan check
   * - Channels between partitions
     - at most 30 um, plain
     - floorplan check
   * - Layers
     - partitions Metal1 to Metal5 with a TopMetal1 grid, top up to TopMetal2
     - floorplan check
   * - Static IR drop
     - at most 3% per rail (2.0% partition, 1.0% top)
     - sign-off power grid
   * - Sample port to bin write
     - at most 9 ``ch_clk`` cycles, without contention
     - latency test
   * - Stop acknowledge
     - at most 32 ``ch_clk`` cycles, stream not back-pressured
     - ``stop_all`` run
   * - Stop and restart
     - each channel 10 times in random order, zero tile mismatches
     - ``restart`` run
