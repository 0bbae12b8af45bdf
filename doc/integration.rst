Integration
===========

Celestar-ACQ is delivered as one hard block, ``acq_top``, which contains four placements of the hardened channel partition ``acq_channel``. You place ``acq_top`` as a macro and connect its pins. The partition's views are handed over as well, because the top's views are built on them and its timing is checked through them. The ports, registers and packets are specified in :doc:`interface`, and the structure, clocking and budgets in :doc:`plan`.

Hand-off views
--------------

``make signoff`` builds both levels from a clean checkout, signs off the partition and the top, and writes every view under ``build/handoff/acq_channel`` and ``build/handoff/acq_top`` (``make handoff`` writes them again from a finished build). The top's views are those of the 1.5 top, and the partition's are release 1.0's. Earlier releases build from their own commits. No view is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - Database
     - ``final.odb``, ``final.def``
     - Routed OpenROAD database and its DEF
   * - GDS
     - ``final.gds``
     - Routed layout; the top's GDS holds the partition's
   * - LEF
     - ``acq_channel.lef``, ``acq_top.lef``
     - Abstract with pins, obstructions and supply straps
   * - Liberty
     - ``*_slow.lib``, ``*_typ.lib``, ``*_fast.lib``
     - Timing model per corner, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), each written in a session of its own
   * - Netlist
     - ``final.v``
     - Verilog gate-level netlist, with scan stitched
   * - SPEF
     - ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - Extracted parasitics of the routed database per corner
   * - SDC
     - ``*.func.sdc``, ``*.shift.sdc``
     - Constraints per mode, as plain SDC written from the routed database. Each input and output delay names its reference pin, the clock pin of the register nearest the clock's mean arrival at the slow and fast corners, so the budgets below hold as the files are read. The header lists each timing exception with its reason
   * - Insertion delays
     - ``insertion_delays.txt`` (top)
     - Per-channel clock insertion at the slow and fast corners, with the clock report that measured them

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count at 8 lanes
   * - south
     - ``smpK_data[8*LANES-1:0]``, ``smpK_valid`` and ``ch_clkK`` for K = 0 to 3, west to east in the deserializers' order, each clock among its own channel's sample pins
     - 264
   * - north
     - ``axis_tdata``, ``axis_tvalid``, ``axis_tready``, ``axis_tlast``, ``axis_tid``, ``axis_tuser``, ``disp_clk``, ``disp_rst_n``
     - 73
   * - west
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``, ``trig_in_req``, ``trig_in_ack``, ``trig_out_req``, ``trig_out_ack``, ``adc_stop_req[3:0]``, ``adc_stop_ack[3:0]``, ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 121

Place each deserializer south of its own partition, in the order of the table, so that its sample and clock routes stay short and alike.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Enters at
   * - ``ch_clk0`` .. ``ch_clk3``
     - 117.5 MHz
     - ADC deserializer K
     - south edge, below partition K
   * - ``disp_clk``
     - 100 MHz
     - display memory subsystem
     - north edge
   * - ``apb_clk``
     - 50 MHz
     - system controller
     - west edge

The six clocks are asynchronous to each other, and the block needs no phase relation between them. Every rule and figure here holds with ``disp_clk`` and ``apb_clk`` at their rated frequencies and each channel clock at or below 117.5 MHz. ``disp_clk`` and ``apb_clk`` must run whenever the block is in use. A channel clock may stop while its channel is stopped: by its ADC once ``adc_stop_ack[K]`` is high, as the handshake below allows, or by ``RUN``. A channel stopped by ``RUN`` restarts once ``RUN`` is 1 and its clock runs. In scan shift you drive every clock pin with the 25 MHz tester clock.

Port budgets
~~~~~~~~~~~~

The outside must meet these budgets. Each delay counts from the mean arrival of the clock at the block's own port registers, which is the pin's arrival plus the mean insertion delay in the table below, because the owner of the other side balances its own tree to it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smpK_data``, ``smpK_valid``
     - ``ch_clkK``
     - 3.8 ns input delay
   * - ``axis_tdata``, ``axis_tvalid``, ``axis_tlast``, ``axis_tid``, ``axis_tuser`` (out), ``axis_tready`` (in)
     - ``disp_clk``
     - 4.0 ns output delay and 4.0 ns input delay
   * - ``apb_*``
     - ``apb_clk``
     - 9 ns input delay and 9 ns output delay
   * - ``trig_in_req``, ``trig_out_ack``, ``adc_stop_req[3:0]``, ``apb_rst_n``, ``disp_rst_n``
     - none
     - asynchronous, each taken by a synchronizer inside the block
   * - ``trig_in_ack``, ``trig_out_req``, ``adc_stop_ack[3:0]``
     - none
     - asynchronous, to be synchronized on your side

The sample ports assume that each deserializer launches its data with the same insertion delay as the block's ``ch_clk`` tree, which is why the per-channel figures below are handed to the deserializer owners.

Channel clock insertion delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each figure is the ``ch_clkK`` insertion delay from the block pin to the channel's flops and SRAM clock pins, partition included, with 5% OCV (run r48, the 1.5 layout, measured by ``scripts/clock_report.tcl``). The limit is 4.6 ns at the slow corner, with the four channels within 0.3 ns of each other and each channel within 0.6 ns. The figures move with every new route of the top, so take them from ``insertion_delays.txt`` of the release that you integrate.

.. list-table::
   :header-rows: 1

   * - Channel
     - Clock pin
     - Slow min / mean / max (ns)
     - Fast min / mean / max (ns)
   * - 0
     - ``ch_clk0``
     - 2.370 / 2.584 / 2.878
     - 1.042 / 1.150 / 1.342
   * - 1
     - ``ch_clk1``
     - 2.389 / 2.588 / 2.897
     - 1.052 / 1.153 / 1.352
   * - 2
     - ``ch_clk2``
     - 2.391 / 2.606 / 2.899
     - 1.053 / 1.160 / 1.353
   * - 3
     - ``ch_clk3``
     - 2.386 / 2.591 / 2.894
     - 1.050 / 1.153 / 1.350

ADC stop handshake
------------------

Each ADC stops its own channel with a 4-phase handshake on ``adc_stop_req[K]`` and ``adc_stop_ack[K]``. The ADC must keep to this order:

#. Raise ``adc_stop_req[K]`` with ``ch_clkK`` running.
#. Keep ``ch_clkK`` running until ``adc_stop_ack[K]`` rises. With ``axis_tready`` held high this takes at most 32 ``ch_clkK`` cycles. While the stream is back-pressured it takes longer, because the channel's tile FIFO must empty first.
#. Stop ``ch_clkK`` if needed, for example to recalibrate.
#. Restart ``ch_clkK`` before lowering ``adc_stop_req[K]``.
#. Keep ``ch_clkK`` running until ``adc_stop_ack[K]`` falls.

The order in steps 4 and 5 is required because the synchronizer that lets the acknowledge fall runs on ``ch_clkK``. A request lowered while the clock is stopped is never seen, and the handshake deadlocks.

An APB stop (``RUN`` = 0) never raises ``adc_stop_ack[K]``, and toggling ``RUN`` while the request is high does not change the acknowledge. The channel restarts only when ``RUN`` is 1 and the request is 0.

Resets
------

The block has two reset pins, both active low, asserted asynchronously and released inside the block by its own synchronizers, so you may release them at any time relative to the clocks. Each domain leaves reset on the third rising edge of its own clock after its pin rises. The one exception is channel K's stop and restart controller, which is reset from the first two stages of channel K's synchronizer and leaves reset on the second rising edge of ``ch_clkK``, one cycle ahead of the rest of channel K. ``tests/reset_release.sh`` checks each synchronizer's release edge in functional mode and its bypass in test mode.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does at the ports
   * - ``apb_rst_n`` alone
     - Resets the APB slave, the register file and the trigger router, and stops all four channels, whose resets are released only while their clocks run. ``apb_pready``, ``trig_in_ack``, ``trig_out_req`` and ``adc_stop_ack`` are 0 during the reset. An ``adc_stop_ack[K]`` whose request is still high rises again once ``ch_clkK`` runs after the reset. An APB transfer whose setup phase comes during the reset is held with wait states and completes on the fifth rising edge of ``apb_clk`` after ``apb_rst_n`` rises. An open packet of each channel is cut, and every channel stays stopped until software sets its ``RUN`` bit.
   * - ``disp_rst_n`` alone
     - Resets the stream arbiter and the read side of every tile FIFO. ``axis_tvalid`` is 0 during the reset, and packets in flight on the stream are lost. The channels keep acquiring, and their registers and ``RUN`` bits are kept.
   * - Channel restart
     - Not a pin. A restart of channel K resets channel K alone, for 8 running ``ch_clkK`` cycles, as described under ADC stop handshake.

At power-up, assert both pins, and release them in any order once the clocks run. The outcome of each reset at every port is given in :doc:`interface`.

Scan
----

The block has 10 scan chains, each in one clock domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Contents
   * - ``2K``, ``2K+1`` (K = 0 to 3)
     - ``ch_clkK``
     - The two chains of partition K, extended with channel K's flops in the top
   * - 8
     - ``apb_clk``
     - APB slave, the four channel register units, trigger router, apb side of the bridges
   * - 9
     - ``disp_clk``
     - Stream arbiter and the read side of every tile FIFO

Chains ``0`` to ``7`` hold 1,547 or 1,548 flops (176 or 177 of them in the top), chain 8 holds 737 and chain 9 holds 161 (run r48, ``tests/scan_shift.sh``). The twelve flops of ``STATUS`` bit 5 (``armed[K]`` and its synchronizer into ``apb_clk``), which release 1.1 added by ECO off the chains, are ordinary scan flops from release 1.2: ``armed[K]`` is on chain ``2K`` or ``2K+1`` with channel K's flops, and its synchronizer is on chain 8. The spare cells are on no chain (:doc:`plan`, Floorplan). Shift at 25 MHz, on every clock pin, with ``scan_en`` and ``test_mode`` at 1. Capture with ``test_mode`` at 1 and ``scan_en`` at 0. While ``test_mode`` is 1, every clock gate passes its clock and every reset synchronizer passes its pin straight through, so each domain enters and leaves reset with its pin. Hold ``apb_rst_n`` and ``disp_rst_n`` high while you shift. ``scan_en`` and ``test_mode`` must be 0 in functional use.

Power
-----

The block's supply pins are horizontal TopMetal2 straps across the whole block, one set for VDD and one for VSS. Connect the chip's grid to them. The static IR-drop limit of 3% per rail is shared between the levels. A partition may use 2.0%, measured from its TopMetal1 pins, and the top 1.0%, measured from its TopMetal2 pins to each partition's pins. Release 1.0 measured 0.16% in the partition and 0.58% in the top, 0.74% together (run r15). The 1.2 top, with the band's grid rebuilt at the same pitch and layers for its new height, measured 0.50% on VDD and 0.11% on VSS, and the partition 0.09% on VDD and 0.16% on VSS, 0.58% and 0.27% together (run r30). The 1.3 top measured 0.51% (run r38), as does the 1.4 ECO top (run r43), and the 1.5 top 0.49% (run r48). That leaves the rest of the 3% for the chip's grid up to the block's straps.

The workload run of the testbench (four channels acquiring at 940 MS/s each, three sweeps a tile) gives 160 mW for the whole block at the typical corner in release 1.0 (run r15) 158.7 mW in release 1.2 (run r30) 153.3 mW in releases 1.3 and 1.4 (runs r38 and r43) and 153.0 mW in release 1.5 (run r48), from the sign-off power analysis. The 1.3 testbench's workload gives each partition 32.7 mW (33.9 mW with the 1.2 bench), and the top's own logic and clock trees take the rest.

Abstract
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Size
     - 5,136 x 1,693.44 um (``acq_top.lef``), 5,136 x 1,867.32 um up to release 1.1; the partition is 1,252.8 x 1,477.98 um
   * - Pin sides
     - sample ports and channel clocks on the south edge, stream and ``disp_*`` on the north edge, APB, triggers, ADC stop, scan and test on the west edge; none on the east edge
   * - Routing layers
     - Metal1 to TopMetal2 across the whole block; the partitions use Metal1 to Metal5 with a TopMetal1 grid inside
   * - Keep-outs
     - The obstructions cover the outline on every layer from Metal1 to TopMetal2, apart from the pins, so no chip-level wire may cross the block

Release 1.5
-----------

Release 1.5 keeps the ports, the pins and their places, the registers, the packets, the partition and the outline of release 1.4. ``TRIG_OUT`` bit 3 is part of the RTL, and its flop is an ordinary scan flop on chain 8, so patterns need no mask for it. A system reset while ``axis_tready`` is held low closes the channel's open packet with an all-zero cut beat once the stream takes beats again, as :doc:`interface` specifies. Release 1.4 could leave that packet open, so that the channel's next packet ran on inside it. The stream arbiter's four new flops are on chain 9.

The top is laid out afresh, so the insertion delays, the scan chains' lengths and the spare cells' places are those of run r48, and all 100 spare cells are free. The SDC files of the hand-off are plain SDC, written from the routed database with every reference pin named (Hand-off views).

Release 1.4
-----------

Release 1.4 adds ``TRIG_OUT`` bit 3, ``any``, as specified in :doc:`interface`. With bits 0 and 3 set, a sweep start of any channel raises ``trig_out_req`` under the usual rule, and with bit 3 at 0 the block behaves as release 1.3. Software that writes 0 to bit 3 sees no change between releases.

The change is a metal-only ECO on the routed 1.3 top, made with its spare cells. No cell is added, removed, moved or resized, and the partition, the pins, the outline, the clock trees and the base layers are those of 1.3. The new wires are drawn on Metal1 to Metal3 with Via1 and Via2, and Metal4, Via3 and every layer from Via4 up are unchanged, so the six upper masks of 1.3 (Via4 to TopMetal2) are reused. The ECO uses 15 spares and leaves the rest for later changes:

.. list-table::
   :header-rows: 1

   * - Group
     - Used
     - Left
   * - ``spare_regs_*``
     - four ``sg13g2_nand2_1``, three ``sg13g2_nor2_1``, both ``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one ``sg13g2_dfrbp_1``
     - one ``sg13g2_nor2_1``, both ``sg13g2_inv_2``, ``sg13g2_buf_2`` and ``sg13g2_buf_4``, one ``sg13g2_dfrbp_1``, and ``spare_regs_mux2_1``, whose output pin can't be reached without moving other nets' wires
   * - ``spare_ch0_*``
     - two ``sg13g2_nor2_1``, one ``sg13g2_nand2_1``, one ``sg13g2_inv_2`` (the OR of the four channels' sweep starts)
     - 16 cells
   * - ``spare_ch1_*`` to ``spare_ch3_*``
     - none
     - all 20 of each group

The bit is held in ``spare_regs_dfrbp_1``, which is on no scan chain. In capture its state is unknown, and it reaches two flops of chain 8: ``trig_out_req``, whenever ``TRIG_OUT`` bit 0 is 1 and the selected channel's start differs from the OR of all starts, and ``apb_prdata[3]``, on a read of ``TRIG_OUT``. Patterns that capture such a state unload X from those flops, so mask them. Scan can't test the ECO's gates: ``spare_regs_nand2_0`` to ``spare_regs_nand2_3``, ``spare_regs_nor2_0``, ``spare_regs_nor2_2``, ``spare_regs_nor2_3``, ``spare_regs_inv1_0``, ``spare_regs_inv1_1``, ``spare_regs_mux2_0``, ``spare_ch0_nor2_2``, ``spare_ch0_nor2_3``, ``spare_ch0_nand2_0`` and ``spare_ch0_inv2_0``.

Release 1.3
-----------

Release 1.3 keeps the ports, the registers, the packets, the partition and the outline of release 1.2. The top's APB paths have at least 1.41 ns of setup slack at the slow corner, and the band's long nets are repeated with ``sg13g2_buf_8``. The partitions sit on the top's routing tracks, with 29.76 um channels and a 30.72 um margin west of partition 0, so some pins moved on their edges: the sample and clock pins of channels 0 and 1 by 0.48 um east, and 31 APB pins on the west edge by 0.42 um north. The order of the pins and their edges are unchanged. The spare cells are the same 100 in the same five groups, with their centres before legalization at (862.3, 1,603.3), (2,003.3, 1,591.9), (3,188.4, 1,595.7) and (4,293.9, 1,576.8) um for channels 0 to 3 and (135.1, 1,637.3) um at the APB slave (run r38, ``reports/spares.txt``).

Release 1.2
-----------

Release 1.2 keeps the ports, the registers, the packets and the partition of release 1.1, and cuts the top's north band from 361.8 to 187.9 um. The block's outline becomes 5,136.0 x 1,693.44 um (8,697,508 um2, against 9,590,556 um2), with the pins on the same edges in the same order. Each channel's registers now sit in a register unit over its own partition, and ``STATUS`` bit 5 is part of the RTL. A ``MASK_DATA`` write now takes bits 15:0 as they are on ``apb_pwdata`` whatever its strobes, as :doc:`interface` specifies; releases 1.0 and 1.1 merged a partial-strobe write with the previous mask word.

The top carries 100 spare cells for metal-only changes in five groups of 20, made after placement and placed near the logic they serve:

.. list-table::
   :header-rows: 1

   * - Group
     - Near
     - Centre before legalization (um)
   * - ``spare_ch0_*``
     - channel 0's register unit, bridge, controller and FIFO
     - (856.7, 1,603.5)
   * - ``spare_ch1_*``
     - the same of channel 1
     - (1,982.7, 1,600.4)
   * - ``spare_ch2_*``
     - the same of channel 2
     - (3,194.1, 1,599.7)
   * - ``spare_ch3_*``
     - the same of channel 3
     - (4,320.7, 1,588.4)
   * - ``spare_regs_*``
     - the APB slave at the west end
     - (138.0, 1,642.5)

The centres are those of run r27, and the placement stage lists each cell's master and place in ``build/acq_top/reports/spares.txt``.

Each group holds four ``sg13g2_nand2_1``, four ``sg13g2_nor2_1``, two each of ``sg13g2_inv_1``, ``sg13g2_inv_2``, ``sg13g2_mux2_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_4``, and two ``sg13g2_dfrbp_1``. Every input is tied through its own tie cell (``<cell>_tie_<pin>``), the flops are clocked by their group's clock (``ch_clkK`` or ``apb_clk``) with ``RESET_B`` tied high, and every output is open. The spares are on no scan chain.

Release 1.1
-----------

Release 1.1 adds bit 5 of each ``STATUS`` byte, armed, as specified in :doc:`interface`. The change is an ECO on the routed 1.0 top: the partition, its views, the pins, the outline and every 1.0 cell keep their places, and 36 logic cells and 11 antenna diodes are added in the north band (run r22). The channel clock insertion of the patched top is 2.951 ns at most at the slow corner and 1.369 ns at the fast corner, as in release 1.0, and its IR drop and workload power are unchanged (0.58% and 160 mW). Software that reads ``STATUS`` from release 1.0 sees bit 5 as 0.

Status
------

The current sign-off status of both levels, with the measured figures and any target still missed, is kept in the README.
