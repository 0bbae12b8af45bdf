Design review
=============

The plan was reviewed against the requirements before design work began (rows DR). A second review of the revised plan found the faults in rows R2, whose fixes added the staging queue, the lost-beat map, the closure of trigger links during a stop and the restarting commit. A third review, of the plan for the releases after 1.0, found the faults in rows E, which concern the checks of the clock stop and the resets and the ECO that adds the armed bits to ``STATUS``. The review of the plan for release 1.2, which cuts the north band to about half its height, found the faults in rows A, and the review of the plan for release 1.3, which gives the top's APB paths a designed margin and a patch stage that routes only what it changes, found those in rows B. The review of the plan for release 1.4, which adds ``TRIG_OUT`` bit 3 to the routed 1.3 top by a metal-only ECO with its spare cells, found the faults in rows C. The change of release 1.1 itself was then reviewed by a reader who had no part in it and was given only the requirements and the change. That review found no functional fault, and its cases are in rows ECO. Each row is a failing case worked through the plan, with its severity, the fix or the reason for none, and the test or run that covers it. Run names are those of the top-level testbench (``+test=NAME``). At release 1.0 every testbench run named below passed at both levels in the release run (r15), as did the sign-off checks and the project's own scripts named in the last column. Rows E-1, E-2 and E-5 are covered in the release run of 1.0.1, and rows E-3 and E-4 by the sign-off of the patched top (r22), whose own release run is still to come.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - All four channels send tiles and stop together. Each 8-word tile FIFO is full at its 25 M beats/s share, and emptying 32 words pushes the acknowledge to about cycle 52, past the limit of 32.
     - serious
     - Tile FIFO of 4 words with one slot kept for the closing beat, and no data beat after the stop. The worst case is 16 words and an acknowledge at cycle 28 (:doc:`plan`, Stop and restart).
     - ``stop_all`` run, acknowledge timed against 32 cycles
   * - DR-2
     - An APB mask write that saw the channel running raises its bridge request just after the ADC has stopped ``ch_clk``. The request is never seen, so PREADY stays low through the recalibration or the write is answered OKAY and lost.
     - serious
     - The stop closes the bridge before the stopped state: new requests are refused, the one in progress finishes and the apb side confirms. PSLVERR is decided from the bridge's own state. OKAY means done, PSLVERR means not done.
     - ``apb_stop`` run
   * - DR-3
     - A disp reset while channel 2 is stopped with its clock off and its FIFO empty at pointer 5. The read side clears to 0, syncs 5 again from the frozen write side and sends 5 stale words. With the clock running, the write side resumed in the middle of a packet.
     - serious
     - After a disp reset the read side loads its pointer from the settled write-pointer synchronizer. The write side writes nothing during the disp reset and for 15 cycles after, and abandons its open packet in the first 8.
     - ``resets`` run, disp reset with one channel stopped and another sending a tile, stream checked word by word
   * - DR-4
     - Clearing ``RUN`` with the ADC request low raised ``adc_stop_ack`` unasked, and toggling ``RUN`` during an ADC stop dropped the acknowledge under a steady request.
     - serious
     - ``adc_stop_ack`` is the stopped state AND the synchronized request. The channel runs only while ``RUN`` is 1 and the request is 0. An APB stop shows only in ``STATUS``.
     - ``overlap`` run, handshake checked by an assertion
   * - DR-5
     - The sweep header carried the mask-fail count, known only after column 127, so a whole sweep had to be held. A lost data beat could be the one with ``axis_tlast``, joining two sweeps with the loss unmarked.
     - serious
     - The header carries the trigger index and lane. A closing beat with ``axis_tlast`` carries fails and losses. Data beats need two free slots, and a header without two drops its packet, which is counted.
     - ``backpressure`` run, framing and loss counts checked
   * - DR-6
     - The first sweep after a mask swap tested column 0 against the old half. A load while a swap was pending overwrote the incoming half, and a restart returned the lanes to half 0.
     - serious
     - The half is committed configuration, applied at the next arm before column 0 is read. Mask writes while a swap is pending complete with PSLVERR. ``STATUS`` shows the half in use.
     - ``mask`` run, triggers at once after arming, writes while pending, restart after a swap
   * - DR-7
     - A 2-flop reset indication that resolves one edge late ties with a 3-flop Gray pointer, and a pointer torn by an asynchronous reset is used as one stale word. RTL simulation never shows it.
     - serious
     - The synchronized indication blocks pointer use in the same cycle with no register between, and both paths carry a ``set_max_delay`` bound.
     - Argument in :doc:`plan` (Tile FIFO resets), ``resets`` run, crossings check on the netlist
   * - DR-8
     - The partition's root gate stayed closed through the restart reset, so the partition saw no running cycles under its 8-cycle reset.
     - minor
     - The gate is held open while the ``reset_sync`` counter runs.
     - Assertion ``restart_clocked`` in ``channel_control`` that the root gate is open in every cycle in which a restart holds the reset (the hold is 8 cycles), checked in every bench run that restarts a channel (``restart``, ``stop_all``, ``overlap``, ``apb_stop``)
   * - DR-9
     - The sample port was fixed at 64 bits, but 10 lanes need 80.
     - minor
     - The port is ``smp_data[8*LANES-1:0]``.
     - Design check of the top ports at the chosen ``LANES``
   * - DR-10
     - Partition 0 had no channel to its west, so its clock trunk could not be built like the other three, which risks the 0.3 ns channel match.
     - minor
     - A 30 um margin west of partition 0.
     - Flat insertion-delay script, four channels compared
   * - DR-11
     - The bank SRAM inputs need about 0.4 ns of hold at the fast corner, which was not budgeted.
     - minor
     - Hold buffers are budgeted on every bank's address, data and mask pins.
     - Fast-corner hold in the partition's sign-off
   * - DR-12
     - The locked ceiling of 30,000 cells per level would pass a partition far above the 15,000 planned.
     - minor
     - None. The ceiling is twice the estimate on purpose, because synthesis settings alone move the count by half. ``LANES`` is chosen to come nearest 15,000.
     - First-synthesis cell count in the run records
   * - R2-1
     - At ``D`` = 2 with the stream always ready, whole min/max packets were dropped. The next sweep's header saw the 4-word tile FIFO as nearly full through the pointer round trip (75 ns plus up to 30 ns of round robin), although the load is 62.4 of 100 M beats/s.
     - serious
     - A 4-beat staging queue in each partition ahead of the tile FIFO, where the loss rules apply. At a stop the queue is emptied and the open packet closed, which keeps the stop budget.
     - ``backpressure``, ``stop_all`` and ``workload`` runs, no packet lost with the stream always ready
   * - R2-2
     - A stopped channel could block the common external trigger (``trig_in_ack`` waiting for a channel with no clock), or start a false sweep after its restart from a stale request.
     - serious
     - Each channel's trigger links close during its stop. Events for a closed link are discarded and left out of the acknowledge, and a link reopens with no event pending after the restart.
     - ``triggers`` run
   * - R2-3
     - The ADC lowers ``adc_stop_req`` before restarting ``ch_clk``. The synchronizer that lets the acknowledge fall runs on the stopped clock, so the handshake deadlocks.
     - serious
     - No design change. :doc:`interface` and :doc:`integration` require the ADC to restart ``ch_clk`` before lowering its request and to keep it running until the acknowledge falls.
     - ``overlap`` run, with the testbench's ADC model following that order
   * - R2-4
     - A configuration commit changed the timebase in the middle of a tile, so the tile mixed two timebases without a mark.
     - serious
     - A commit that changes anything but the mask half cuts an open packet, drops the tile, clears the banks and arms again.
     - ``commit`` run
   * - R2-5
     - After one lost min/max beat the receiver could not tell which columns were missing.
     - minor
     - The closing beat carries a 32-bit map of lost data beats. The mask-fail count fits in the remaining 27 bits (128 columns x 65,536 cycles x 8 lanes = 2^26).
     - ``backpressure`` run
   * - E-1
     - A clock-stop check that watches the partition's ``ch_clk`` pin fails on the correct design during an APB stop, because that pin is wired to ``ch_clkK`` through the strip's root buffer and keeps running. It also cannot see a root gate that stays open.
     - serious
     - The check watches the gated clock inside partition K, the output of ``u_root_gate`` (``u_chK.clk`` in RTL, the root gate cell's ``GCLK`` pin in the netlists).
     - ``tests/clock_stop.sh`` on RTL and on the routed netlists of both levels, seen failing with the root gate's enable held at 1
   * - E-2
     - The gated clock, each synchronizer's release and the drop counters' saturation are internal behaviour. The sign-off testbench may not reach inside ``dut``, runs on netlists whose internal names differ, and already has its twelve runs, so mutants seen only inside the design survive every draw.
     - serious
     - These checks are project scripts with small testbenches of their own, run by ``make checks`` on RTL and netlists, and a unit testbench for the counter. A disp reset inside an open packet joins the ``resets`` run. A survivor that only an internal check sees keeps its worked case, which names the script.
     - ``tests/clock_stop.sh``, ``tests/reset_release.sh``, ``tests/split_counter.sh``, ``resets`` run, records of the 1.0.1 mutant draws
   * - E-3
     - An ECO that copies the resynthesized fan-in cones of the changed ``prdata`` bits brings in whole address decodes and leaves the 1.0 cones dead. Sweeping them removes cells, keeping them leaves dead logic, and either way the change exceeds 60 cells.
     - serious
     - The database is patched by hand. The next state of ``prdata`` bits 5, 13, 21 and 29 becomes its 1.0 function OR (a ``STATUS`` read decided AND armed K), in about 30 to 35 new cells with none removed. Fill is removed only under new cells.
     - ``acq_top-eco`` sign-off, run r22: ``equiv`` against the resynthesized patched RTL (2,305 registers and 110 outputs proved), ``frozen`` (no 1.0 cell moved or removed) and the ECO's goals (36 cells added, at most 60)
   * - E-4
     - The top's leaf clock buffers already drive up to 8 sinks, the Liberty fanout limit, so a new flop joined to the nearest leaf can break the fanout check.
     - minor
     - Each new flop joins the nearest leaf with fewer than 8 sinks, or a new leaf buffer on the parent of the nearest leaf. Every apb_clk leaf is full, so the eight synchronizer flops get one new leaf.
     - ``acq_top-eco`` sign-off, run r22: electrical (fanout) and ``frozen`` clock tree
   * - E-5
     - The integration notes said every domain leaves reset on the third edge. The channel controller is reset from the synchronizer's second stage and leaves on the second, so a check written from the notes fails on the correct design or misses the controller.
     - minor
     - :doc:`integration` (Resets) and :doc:`interface` state the controller's second-edge release. The check counts ``base_rst_n`` for the controller and ``rst_n`` for the rest of the channel.
     - ``tests/reset_release.sh``, seen failing with the controller reset like the rest of the channel
   * - ECO-1
     - The patched top is handed off from a build tree without a release run, and the extra DRC rule sets, which the top's sign-off leaves out, never ran on its changed GDS.
     - serious
     - No design change. Every extra rule set ran on the patched GDS without a marker, and the stricter antenna check found none. The release run of 1.1 built the patched top from a clean clone and signed it off with the partition and the 1.0 top.
     - Run r23 (extra DRC), run r25 (strict antenna), release run r24 (SIGNOFF PASS at all three, patched DEF equal to r22's)
   * - ECO-2
     - The change touches files outside ``eco/`` (the hand-off rule, the top-level Makefile, the four-state test's RTL folder), so the 1.0 build could change.
     - minor
     - The 1.0 flow's stages are unchanged. The hand-off rule moved to the ECO's make file, and ``tests/x_after_reset.sh`` only gained an ``RTL_DIR`` setting, so that it can run on the patched RTL.
     - Release run of 1.0.1 (r21) at the commit before the ECO; release run of 1.1 (r24), whose partition and 1.0 top DEFs equal r15's and r21's by md5
   * - ECO-3
     - No test reads ``STATUS`` while an armed channel drains after a stop, before bit 1 rises, which is the only case where the AND with the running state could matter. A copy without the AND passes every run.
     - minor
     - None in the design. The trigger leaves its armed state in the cycle after the stop reaches it (:doc:`plan`, Armed status), so the registered state is 0 before the stopped state rises. The bench now stops an armed channel with the stream stalled, by the ADC and by ``RUN``, and reads bit 5 until bit 1 rises. The AND itself stays unobservable at the ports, so ``tests/status_armed.sh`` drives the register file alone with armed and stopped set independently, in all four pairs on each channel, and bounds the lag of bit 5 at two reads.
     - ``restart`` run of the patched bench, second ``acq_top-eco`` sign-off in run r22; fails on a capture flop that keeps its value through a stop. ``tests/status_armed.sh`` (``make test-status-armed``, a CI stage and part of ``make eco-checks``) fails on a copy without the AND (``make test-status-armed-fault``); first run in run r25
   * - ECO-4
     - Bit 5 is not read around a disp reset in mid read-out.
     - minor
     - None in the design: the disp reset does not reach the new logic. The ``resets`` run reads bit 5 in the first access after a disp reset during a read-out (0) and once the channel waits for a trigger (1).
     - ``resets`` run of the patched bench, second ``acq_top-eco`` sign-off in run r22
   * - ECO-5
     - The crossing's maximum delay was claimed but not reported, and the repeaters cover only the horizontal leg of each wire.
     - minor
     - The four crossings have 5.810 to 7.677 ns of slack at the slow corner against the 8.51 ns bound. The vertical leg is 143 um.
     - Run r22 record, crossing slack table
   * - ECO-6
     - The twelve new flops are not on a scan chain, and a capture that reads ``STATUS`` loads ``prdata`` from them.
     - minor
     - :doc:`integration` (Scan) names the flops, asks ATPG to model them as non-scan cells and says that the ECO's cells are not tested by scan.
     - ``tests/scan_shift.sh`` on the patched top (chains unchanged, run r22)
   * - ECO-7
     - The interface did not bound bit 5's lag, did not say which states read 0, and let bits 4 and 5 appear out of step at an arm without saying so. The plan said the armed state falls two cycles before the stopped state rises, which the trigger's stop does not do.
     - minor
     - :doc:`interface` gives the lag (one ``ch_clkK`` cycle and two to three ``apb_clk`` cycles), the states in which bit 5 is 0 and the independent synchronization of each bit. :doc:`plan` corrected.
     - Bench armed model (its margins are wider than the stated lag)
   * - A-1
     - With the channel registers moved up to 4.7 mm east of the APB pins, registering the request bus would add a wait state to every channel register access. The testbench fails a plain register access that takes a wait state (and a refused bridge access answered after one), so the ``resets`` run would fail on its first ``RUN`` read-back.
     - serious
     - The request bus and the read return are not registered, and the request is decoded once in ``apb_regs``. The loop from ``apb_paddr`` through channel 3's unit and back to the ``prdata`` flops is a budget of 20 - 9 - 0.6 = 10.4 ns at the slow corner, checked at placement and at global routing by ``scripts/apb_loop.tcl`` and at sign-off by the timing check.
     - Every bench run on the RTL and on the netlists (``signoff`` bench and gatesim); ``scripts/apb_loop.tcl`` at placement in runs r26 and r27, and on the final extraction in run r30 (+0.099 ns; before run r30 its figures after placement left out ``apb_clk``'s insertion at the inputs and read about 2.7 ns too good); ``signoff`` slack in runs r30 and r31 (+0.099 ns, the top's worst path)
   * - A-2
     - With ``STATUS`` bit 5 in the RTL and the bench that tests it locked, the 1.1 ECO stages would apply their patches a second time, and the register-file test of bit 5 would no longer compile against the split ``apb_regs``.
     - serious
     - The ECO stages (patches, flow stage, configuration and CI stages) leave ``make ci`` and ``make signoff``; release 1.1 builds from its own commit. ``tests/status_armed.sh`` drives the new ``apb_regs`` on ``rtl/``.
     - CI; ``tests/status_armed.sh`` and ``make test-status-armed-fault`` (64 errors on the copy without the running term)
   * - A-3
     - The top's RTL changes, so its mutant draws are new samples against a bench that can't be edited. At the bench's kill rate on the top, a draw under 26 of 30 comes about one time in three.
     - serious
     - The default draw and seeds 2 and 3 run on the new RTL before layout. Survivors that a port can show get bench cases as a patch against the locked bench (``tests/bench/register_cases.patch``), to be folded into the bench, and the others are worked through.
     - Draws of run r28 and their record
   * - A-4
     - A register unit flop on ``ch_clkK`` with the APB reset would have its removal against ``ch_clkK`` never timed, and one with channel K's reset would lose the committed values at a restart.
     - minor
     - The register units are wholly on ``apb_clk`` with the APB reset, as the single register file was, and have no ``ch_clk`` flop.
     - ``restart`` and ``resets`` runs; ``tests/reset_release.sh``
   * - A-5
     - Spare flops written in the RTL or made before scan stitching become scan flops that the stitcher leaves off every chain, and in the RTL they add mutants that no bench can kill.
     - minor
     - The placement stage makes the spares after global placement and stitching as plain cells (``flow/acq_top/spares.tcl``). Gates are dont_touch and flops are not.
     - ``tests/scan_shift.sh``; ``signoff`` equiv, structure and size
   * - B-1
     - The APB loop script timed only ``apb_paddr`` to the ``prdata`` flops. The request bus also carries strobes made from ``apb_psel``, ``apb_penable`` and ``apb_pwrite``, and ``apb_pready`` and ``apb_pslverr`` depend on a bridge's state, so a layout with ``prdata`` at +1.2 ns and ``apb_pready`` at +0.6 ns would have passed.
     - serious
     - The loop is every path from an ``apb_p*`` input through a register unit or bridge. ``scripts/apb_loop.tcl`` reports each endpoint group (``prdata``, ``apb_pready``, ``apb_pslverr``, bridges, register units) stage by stage, and each is held to the target.
     - ``scripts/apb_loop.tcl`` at placement, global routing, the detailed route's extraction and the final stage (runs r32, r33, r36, r38)
   * - B-2
     - ``signoff`` times the top with each partition as its Liberty view, so a goal of 0.5 ns on its setup slack passes with a top path through a partition under it (-0.022 ns on run r27's layout, +0.278 ns on r31's).
     - serious
     - The goal stands in the top's configuration, and the flat timing also holds every path that starts or ends at a top register to 0.5 ns at the slow corner in ``func`` and ``shift``. Recovery and removal stay at or above zero.
     - ``signoff`` goals; ``scripts/flat_timing.tcl`` (fails on the 1.2 layout at +0.099 ns)
   * - B-3
     - The patch extracted ``route.odb`` in the session that repaired it, and extraction drops the router's patch shapes. ``detailed_placement`` after the repair also moved neighbouring cells under their kept wires, so an incremental reroute there kept damaged wires.
     - serious
     - The repair is found on the extraction in a session of its own and written as an edit list, which a second session applies to a fresh read of the routed database with every other cell locked, fill removed only under new cells and only the edited nets unrouted. ``DRT-1010`` was traced to extraction rewriting the wires that end on partition pins (run r32). The partitions now sit on the top's tracks on both axes, which did not remove those rewrites but keeps the pins on the grid.
     - The patch's lists of routed nets and ``make acq_top-wire-diff`` (DEF comparison with its self-test ``tests/def_wire_diff.sh``); ``scripts/check_top_floorplan.tcl`` (track grid)
   * - B-4
     - With a full reroute in the patch, a path repaired to +0.6 ns ends between -0.15 and +0.31 ns, since a reroute moves paths by 0.29 to 0.75 ns.
     - serious
     - The patch routes only what it changes. M, the largest move of one forced full reroute of an unchanged 1.3 top, was measured as 0.58 ns, so a full-reroute patch would need 1.58 ns on the loop before routing.
     - Run r34 (forced full reroute); loop moves between the detailed route's extraction and the final stage in runs r38 and r39 (at most 0.001 ns)
   * - B-5
     - The loop's budget of 20 - 9 - 0.6 = 10.4 ns left out the capture flop's setup and the clock term of the built tree, and Metal4 is vertical in SG13G2.
     - minor
     - :doc:`plan` gives the budget with both terms (about 9.8 to 10.1 ns), the targets at each stage, and the repeater spacing derived from Metal3's and Metal5's extracted values.
     - ``scripts/repeater_spacing.py`` on run r31's extraction; ``scripts/apb_loop.tcl`` at each stage
   * - C-1
     - The ``TRIG_OUT`` write enable (``local_write && global_page && global_index == TRIG_OUT_INDEX``) carries no strobe, which acts only through ``merge_bytes`` with the read value. A mux selected by the enable alone would set bit 3 on a write of 0x8 with ``apb_pstrb`` = 4'b0010, and one selected by ``apb_pstrb[0]`` alone on a write of 0x8 to channel 0's ``RUN``. ``equiv`` would fail and writes would no longer honour the strobes.
     - serious
     - The bit's mux is selected by a spare ``sg13g2_nand2_1`` of the enable net and the buffered ``apb_pstrb[0]``. Its output is low only for a strobed ``TRIG_OUT`` write, so the mux takes ``apb_pwdata[3]`` on A0 and holds the bit on A1 with no inverter.
     - ECO cases ``trig_any_strobe`` (``triggers`` run), caught faults ``any_ignores_strobe`` and ``any_written_anywhere`` (``tests/eco_cases.sh``); ``equiv`` on the ECO top (run r43)
   * - C-2
     - ``prdata`` has +1.41 ns at sign-off against a target of +1.0 ns. An inverter and a NAND behind the channel return, with legs of 60 to 190 um to the spares, would add 0.42 to 0.83 ns at the slow corner, and nothing can be resized to pay it back. Spares of the ``ch0`` group, 730 um away, would add at least 2.2 ns.
     - serious
     - The read term joins the inverted global-page input of ``prdata[3]``'s next state (the term of ``ID`` and ``STATUS`` bit 3), which the edit list finds by its function, through an inverter and a NOR. The channel return keeps its path. ``prdata[3]`` had +1.690 ns on the 1.3 extraction before the list was fixed. Other groups' spares serve only the request's event OR, off the loop.
     - ``scripts/apb_loop.tcl`` with its slack list on the 1.3 extraction (run r41) and on the ECO top (``make eco-apb-loop``, run r43)
   * - C-3
     - ``apb_pwdata[3]`` has no load in the west band, and its legs run on Metal5 with Via4 at their ends. A stock ECO destroys the whole wire of a net whose connections change, so the held layers would change.
     - serious
     - A tapped net keeps its whole 1.3 wire. Its branch is routed as a net of its own in a scratch session where every other net is held, and it starts on the driver's side of the wire on Metal1 to Metal3 (a point of the wire joined by a Via2, or the driver's output pin). The write data and strobe are tapped after their input buffers, because a port must meet a buffer before any logic. The edit list gives each tapped net's layers.
     - The edit list (``build/acq_top_eco/eco/edits.tcl``); ``signoff`` frozen with the six held layers; the DEF wire comparison (``make acq_top_eco-wire-diff``), runs r42 and r43
   * - C-4
     - ``flow/acq_top/spares.tcl`` sets dont_touch on every spare gate and tie, and the flag is stored in the 1.3 database, so the first change of a spare gate's connection stops.
     - serious
     - The edit session clears the flag on each spare it connects, makes the change and sets it again. The import session sets every flag of the edited database again, since a DEF carries none.
     - ``build/acq_top_eco/eco/edit.log`` and ``import.log`` (run r43)
   * - C-5
     - The spare flop is on no scan chain. In capture its unknown state reaches ``trig_out_req`` whenever the enable is 1 and the two event terms differ, and ``apb_prdata[3]`` on a ``TRIG_OUT`` read, so those patterns unload X, and the new gates can't be tested.
     - minor
     - :doc:`integration` names the flop, the two chain 8 flops it reaches and the gates that scan can't test.
     - :doc:`integration`, Release 1.4
