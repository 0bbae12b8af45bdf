Survivors of the seed 2 and 3 draws
===================================

Run ``r19`` takes up the survivors of the seed 2 and 3 mutant draws (run r17) that were listed as not analysed, together with the arbiter's open-packet flags (top 3, #4), which had no test, and the tile drop counter's saturation (top 2, #16). Each one either got a case in the testbench that shows it at the ports, or a worked case below that follows the changed signal to its readers. The design and the draws were left as they were.

A case counts as catching a mutant when the run fails in two builds: one on a copy of the RTL with the change made by hand, the other on the draw's own instrumented design (``mutants/mutated.v``), rebuilt with the final bench from the draw's build command and run with ``+signoff_mutant=N``. The same run passes on the RTL and on both instrumented designs with no mutant selected. Every build used the Verilator command lines of the sign-off bench, with the RTL paths pointed at the copy. The instrumented designs of the mutants answered by worked cases (partition 2, #12 and #94; partition 3, #5, #22, #105 and #107) pass all twelve runs of the new bench, as the worked cases say they should.

Each seed was drawn twice at each level, about an hour apart, and both draws hold the same mutants under the same numbers. Run r17 records the second; the instrumented designs used here come from the first, on the same RTL. The ``mutants``, ``coverage`` and ``gatesim`` checks were not run on the new bench, so the draws' scores were not measured again.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 13 27 60

   * - Draw, number
     - Change
     - Result
   * - top 3, #4
     - The stream arbiter's open-packet flags never reset
     - Caught by ``resets``, new disp reset case: ``ch0 sweep packet of 1 beat`` and ``ch0 sent 1 beats between the disp reset and its restart``. The copy with the flags' reset line deleted already fails the run's first disp reset (``ch1 sweep packet of 1 beat``); the first case under Tests added explains why the drawn mutant does not.
   * - top 3, #97
     - ``tile_reader``: ``mode == FINISH`` inverted in the discard condition, so an abandon also sets discard outside a tile's beats
     - Caught by ``resets``, long disp reset case: ``ch2 packet mixes tuser types at beat 1``, then ``ch2 delivered no whole tile for the sweep under the disp reset``. A tile whose read-out starts under the disp reset waits in its header state, and the changed condition discards all its beats. The copy with the change in channel 2's reader alone fails with the first line; with it in all four readers, channel 1 fails first.
   * - top 3, #99
     - ``bank_queue`` of channel 0, bank 0: the write mask of entry 1's address bit 0 inverted for the first queued word
     - Caught by ``window``, new bank 0 phase: ``ch0 tile 14 (first sweep at cycle 63933): 8 mismatches``. The mutant needs hits in words 0 and 1 of bank 0 in one cycle, samples below 16 beside samples from 64 to 79, which no earlier body of channel 0 produced. The copy with the change in channel 0's bank 0 queue alone fails with the same line.
   * - top 2, #16
     - The tile drop counter's saturation branch lost: the saturated flag clears itself
     - No bench run can reach 2^32 dropped hits. Covered by ``tests/split_counter.sh``, which counts through 0xFFFFFFFF from a deposited value and fails on the same change (below).
   * - partition 2, #12
     - The tile's drain condition ignores the merge and bank pipelines
     - Worked case 1.
   * - partition 2, #94
     - ``half_committed`` never reset
     - Worked case 2.
   * - partition 3, #5
     - ``count_restart`` never reset
     - Worked case 3.
   * - partition 3, #6
     - ``stage_queue``: bit 0 of the read pointer stuck at 0 in the slot of offset 3
     - Caught by ``backpressure``, first stop behind a full staging queue: ``ch0 sweep 0 at cycle 46804: 10 of 11 records and fails match (closing 80000078fffffc00)``. The cut beat carries the next sweep's running fail count (0x78) instead of the queued closing beat's (0x100).
   * - partition 3, #22
     - ``group_first`` never reset
     - Worked case 3.
   * - partition 3, #31
     - ``stage_queue``: ``entry_last[2]`` inverted in the closing-beat flag of offset 3
     - Caught by ``backpressure``, first stop, with the same line as #6. With the read pointer at 3 the closing beat sits in slot 2 and is no longer seen.
   * - partition 3, #93
     - ``stage_queue``: the write condition of the entries' beat index inverted
     - Caught by ``backpressure``, second stop: ``ch0 sweep 0 at cycle 48004: 11 of 14 records and fails match``. A data beat that waits in the queue takes a later beat's index, and the cut beat's map then names the wrong beats.
   * - partition 3, #95
     - The tile drop counter's upper part never reset
     - The first draw of this seed proved it equivalent and drew another in its place; in the second, which run r17 records, the proof did not finish. Its input is 0 while ``clear`` is high, and ``clear`` (``clearing | readout_start``) is high through reset and the 512-cycle bank clear that follows release, so it holds 0 before its first read. ``tests/split_counter.sh`` checks the counter from reset and after clears.
   * - partition 3, #105
     - ``direct_valid`` never reset
     - Worked case 3.
   * - partition 3, #107
     - The tile drop counter's settling flag stuck at 0
     - Worked case 4. ``tests/split_counter.sh`` checks ``busy`` in every cycle and fails on a copy with the flag left out of ``busy`` (296 errors).

Tests added to the bench
------------------------

**resets, disp reset inside every channel's packet.** The run waits until all four channels have a packet open on the stream, pulses ``disp_rst_n`` for 3 ns between two ``disp_clk`` edges, stops channel 0 by the ADC handshake at once and restarts it. Channel 0 must send nothing between the reset and its restart, and every channel's next tile must be checked in full. Yosys turns a lost reset into a plain flop that keeps clocking, and during the stream domain's three reset cycles the arbiter's cut logic then clears one open flag per cycle, channels 1, 2 and 3 in turn. Only channel 0's flag survives, and only when all four are open and the pin spans no edge. The cut beat then leaves as soon as the stream side is out of reset, while it still sees the writers in reset for two cycles, before channel 0's restart.

**resets, disp reset over a tile read-out.** The run holds ``disp_rst_n`` low for 356 channel cycles from the header of a channel 2 sweep, past the end of that sweep. Channel 2's tile must then arrive whole, checked, with the next tile number.

**window, bank 0 body.** Channel 0 acquires one tile from a body whose lane 0 hits row 0 to 3 in most cycles, with words 1 and 2 of bank 0 beside it, so that they queue behind the direct word in every order; the other cycles hit bank 2 alone, so that the queue drains. The body stays below row 48, which would fire the trigger.

**backpressure, stops behind a full staging queue.** Channel 0 gets a mask that fails every sample of columns 0 to 15, with 8 sweeps per tile. Twice it is restarted, the stream is stalled a few data beats into its first sweep, and the channel is stopped 16 cycles into the second sweep, whose header found no room. The first stall starts when the channel has handed over a multiple of four beats, which leaves the staging queue's read pointer at 3 once the tile FIFO holds three words. The second lets the stream take a few beats late in the first sweep, so that one data beat enters the tile FIFO after a long wait.

**Model.** At a disp reset the beats already taken of each open packet are checked as the start of that packet, and its sweep is kept for its tile. Sweep and tile numbers may then jump once; lost sweeps are filled in from the triggers where their start is certain, and a missing tile takes its sweeps with it. Such gaps are not counted as LOST_PACKETS. This replaces the earlier rule that left the next tile of every channel unchecked after a disp reset, and the three tiles left unchecked that way in ``resets`` are now checked. The window run's DROPS check at rest now adds the hits dropped by the sweeps of a tile not yet sent, which the model had left out.

The added cases lengthen ``resets`` from 324 to 394 us of simulated time, ``window`` from 779 to 818 us and ``backpressure`` from 375 to 421 us.

Worked cases
------------

1. **Drain condition (partition 2, #12).** ``drained`` is read only in the DRAINING state, to start the tile read-out. With the change it waits for the packer and the drop counters alone. After the last counted cycle of a tile's last sweep, each bank queue holds at most four words, which leave in the four cycles after the last direct update; the last update write is in the eighth cycle. The packer stays busy to the fourth cycle, ``readout_start`` follows two cycles later, and the reader's first bank read is three cycles after that, in the ninth cycle, one after the last write. The tile's contents therefore do not change. Its read-out, and the arm after it, start up to four cycles earlier, and the Interface document (Density tile) gives no cycle for either. A probe in a copy of ``acq_channel`` with the change counted 427 read-outs over the twelve runs: the first tile read followed the last merge or bank activity by 1 to 5 cycles (27 read-outs at 1), against 5 in the design, and no update write fell inside a read-out. The reason given in run r17 does not hold: the packer and counters release the read-out four cycles early, and the reader's own three-cycle start covers the rest.

2. **Committed mask half (partition 2, #94).** ``half_committed`` loads whenever ``capture`` (``cfg_load | ~loaded``) is high, and ``loaded`` resets to 0, so both designs load the committed half at the first edge after release, and the mutant follows it through the reset hold. Its readers are ``half_active``, loaded by ``initial_load`` in the second cycle after release and at arms, and the mask read address at arms. Both are in reset until release, and the first arm comes after the 512-cycle bank clear, so the first read finds the value loaded at the first edge.

3. **Registers that only lose their reset (partition 3, #5, #22, #105).** Every functional release of the partition reset follows a restart, whose reset is held for 8 running cycles (Interface, Stop and restart; the channel controller comes out of a system reset in the stopped state with the root gate closed). A register without its reset loads its input in those cycles, and for each of these the input is the reset value while the rest of the partition is in reset. ``count_restart`` takes ``fails_restart``, reset to 0; it selects between ``fail_count`` and ``sweep_fails + fail_count``, which are both 0 in the first cycle after release in any case. ``group_first`` takes ``fire | (sweep_valid & column_count == 0)``, which is 0 while the channel clears; it is read only where ``group_counted`` is 1, at the first trigger after the bank clear. ``direct_valid`` takes ``~flush & |present``, and ``present`` comes from ``group_hot``, reset to 0 and held there until the first counted cycle after the bank clear.

4. **Tile drop counter settling (partition 3, #107).** ``settling`` feeds only ``busy``, which feeds ``drained`` and, at a stop, ``quiet``. Without it ``busy`` falls one cycle earlier after the last step. After a step that carries nothing out of the low byte, the total drop counter, which takes the same steps and keeps its own settling flag, holds ``drained`` low for that cycle. After a step that carries in the tile counter alone, ``drained`` can rise one cycle before the value is final, but ``readout_start`` is registered and the tile header takes ``tile_drops`` a cycle later, when it is. At a stop the tile is dropped and the restart clears the counter. What remains is a read-out one cycle earlier after such a carry, which no document fixes.

Split counter test
------------------

``tests/split_counter.sh`` (``make test-split-counter``) runs the counter with the widths of ``acq_channel`` (32 bits, low part 8, step 4 bits) in Icarus, against a reference that gives the value one cycle behind the count, held one more cycle after the low part wraps, and ``busy`` in every cycle. It counts from reset, deposits counts near carries and near the top into the counter's registers, steps onto 0xFFFFFFFF and past it, keeps stepping while saturated, clears from saturation, clears with a step and under a pending carry. It takes ``RTL_DIR``, and fails on a missing file, a compile error, a time limit or any mismatch.

On the RTL:

.. code-block:: text

   split_counter: 1436 cycles, 1436 checks, 24 carries, 454 cycles saturated, 0 errors
   SPLIT_COUNTER PASS

With ``tests/faults/split_counter_no_saturation.patch`` applied to a copy of the RTL (``RTL_DIR`` pointed at it):

.. code-block:: text

   [6351000] settle past the top: value 00000000 busy 0, expected ffffffff busy 0 (count 100000000, step 0)
   split_counter: 1436 cycles, 1436 checks, 24 carries, 5 cycles saturated, 453 errors
   SPLIT_COUNTER FAIL

Sign-off bench
--------------

The final bench was run at both levels with ``signoff run signoff/LEVEL.toml --only bench -j 8``:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - rtl_simulation_s
   * - ``acq_top``
     - PASS, 20 of 20 items
     - 37.99
   * - ``acq_channel``
     - PASS, 15 of 15 items
     - 34.76

The figure is the sum of the runs' CPU times and moves with the machine's load. The bench before this run gave 34.80 at the top earlier the same day; the top's run above shared the machine with another job using about six cores. The margin to the 40-second limit is small.

Notes
-----

* The Interface document (Cut packets) says which packets a disp reset loses, but not what becomes of a packet that the channel starts while the reset is held or before it sees the reset end. The bench takes a sweep packet started then as lost and uncounted, and a tile whose read-out starts then as delivered whole, since a tile waits for room and was neither open nor queued at the reset. It also takes a tile lost to a disp reset as counted in the tile numbers (Tile packet: a dropped tile also counts). No run lost a whole tile to a disp reset, so that rule was not exercised.
* The bench depends on the tile FIFO taking three data words before the staging queue fills, which the Interface document does not state. With another depth the first stop of the backpressure case would no longer reach read pointer 3, and #6 and #31 would again go unseen without the run failing.
* Lost sweeps after a full tile cannot be filled in, because the arm after the tile's read-out has no known cycle. A long disp reset can leave the next tile of a channel unchecked for that reason; the run requires every tile checked only after the short pulse.

The draws with seeds 2 and 3 on this bench, and on the further case that a first draw asked for, are recorded in run r20.
