Mutant draws with seeds 2 and 3
===============================

Run ``r17`` drew mutants with ``--seed 2`` and ``--seed 3`` at both levels (``signoff run signoff/LEVEL.toml --only mutants --seed N -j 4``) on the frozen RTL and the testbench of the release commit. The default draw, which CI and the release run use, is not part of this run. The bars are 85% of 30 mutants over all modules and 70% of 20 more in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Verdict
   * - ``acq_channel``
     - 2
     - 28 of 30 (93%)
     - 17 of 20 (85%)
     - PASS
   * - ``acq_channel``
     - 3
     - 26 of 30 (87%), 2 more proved equivalent and redrawn
     - 14 of 20 (70%), 2 more proved equivalent and redrawn
     - PASS
   * - ``acq_top``
     - 2
     - 25 of 30 (83%)
     - 20 of 20
     - FAIL
   * - ``acq_top``
     - 3
     - 23 of 30 (77%), 1 more proved equivalent and redrawn
     - 17 of 20 (85%)
     - FAIL

A mutant that makes a run hang counts as caught. The first draws of this session, on the bench before the tests below, gave 25 of 30 at the top with seed 2 (survivor 5 still alive), 21 of 30 at the top with seed 3, 28 of 30 (survivor 109 alive) and 25 of 30 at the partition. The top's draws stay under the bar of 85%, with every survivor below either out of reach of the ports or listed without a test.

Tests added for the survivors
-----------------------------

The first draws of this session left survivors that the ports can show. Each got a check in the testbench, and the design and the draw stayed as they were.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Test added
     - Result
   * - top, seed 2, #5
     - ``trigger_router``: the external wait clears before the link has taken the event
     - The ``triggers`` run clocks ``ch_clk1`` at 5 MHz for three external events and checks that ``trig_in_ack`` rises only after two rising edges of each listener's clock
     - caught by ``triggers``
   * - top, seed 3, #21
     - ``split_counter``: bit 12 of the total drop counter's upper part inverted, which shows in ``DROPS`` only in some cycles
     - The ``window`` run reads ``DROPS`` of each channel three times, at different cycles, against the model
     - caught
   * - top, seed 3, #30
     - ``apb_regs``: the read of ``RUN`` takes channel 1's bit for channel 0's
     - The ``resets`` run reads ``RUN`` of every channel while only channel 1 is stopped
     - caught
   * - partition, seed 3, #26
     - ``bank_update``: bit 20 of a bank 3 word read from the SRAM stuck at 0
     - The ``window`` run acquires a flat body at 120 (bank 3, byte 2 of word 1) with two sweeps a tile, so that the second sweep reads bins of 16 back from the bank
     - caught
   * - partition, seed 2, #109
     - ``sweep_control``: bit 12 of the column count stuck at 0, so a column of more than 4,095 cycles never ends
     - The ``commit`` run commits a decimation of 4,200, stops the channel in the fifth column and requires the cut sweep to carry the data beat of its first four columns. A first version stopped in the second column and passed with the mutant, because a data beat holds four columns and the scoreboard accepts any prefix of a cut sweep.
     - caught by ``commit``
   * - top, seed 2, #26 and #27
     - ``reset_sync`` and ``clock_gate``: the test-mode selections
     - A twelfth run, ``test_mode``, holds an APB read over the apb reset in functional mode, in test mode and again in functional mode, and checks that test mode answers it exactly three ``apb_clk`` cycles sooner. With the apb synchronizer's bypass removed from a copy of ``reset_sync.sv`` it fails: ``test_mode took 2 wait states off a read held over the apb reset, not 3``.
     - the drawn mutants stay (below)

Survivors
---------

Each survivor of the final draws, with the reason it stays. None was answered by changing the design or the draw.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Draw, number
     - Change
     - Why it stays
   * - top 2, #15; top 3, #11 and #23; top 2, #27
     - ``clk_en`` of a channel never reset, stuck at 1 at the root gate's enable, or set one cycle early in the stopped state; the root gate's test enable stuck at 1
     - Each only keeps a stopped partition's clock running. A stopped channel discards its samples, its bridge and trigger links are closed, and its restart resets the partition for 8 cycles, so no port differs in a two-state simulation. It changes power alone.
   * - top 2, #16
     - The tile drop counter's saturation branch lost
     - Saturation needs 2^32 dropped hits in one tile, over 5 x 10^8 cycles at the highest drop rate. No run of a few milliseconds reaches it.
   * - top 2, #26
     - The disp domain's reset synchronizer takes the raw pin in functional mode
     - The stream domain leaves reset two cycles early. Its first beat after a disp reset waits for the tile FIFOs to settle and for words that cross from the channel clocks, so no port shows those two cycles at a fixed time. No test was found.
   * - top 2, #28
     - ``'!pslverr'`` stuck at 1 in the register file's write enable
     - Only unlisted addresses and refused bridge operations (``COMMIT``, ``MASK_DATA``) complete with PSLVERR, and none of them is a register that this enable writes. The term is redundant, so no port can show it. The bench reads every register back after writes to unlisted addresses and after refused ``MASK_DATA`` writes.
   * - top 3, #0
     - A bank's read enable stuck at 1
     - The SRAM reads while idle, and the read data is used only in the cycle after an issued read. The rule that sets such mutants aside did not finish at the top.
   * - top 3, #4
     - The arbiter's open-packet flags never reset
     - After a disp reset inside a packet the arbiter would take that channel's packet as still open until the channel's next packet. It shows only if that channel's writer is reset before its next beat. No run does that, and no test was added.
   * - top 3, #13
     - The lanes' valid register never reset
     - A channel clears its banks for 512 cycles after every reset and discards samples meanwhile, so a stale valid bit in the first cycle reaches nothing.
   * - top 3, #14
     - The tile FIFO's reload flag never clears after the first disp reset
     - A later channel reset then loads the settled write pointer, which that reset has set to zero, so the read pointer ends where it would have.
   * - top 3, #26
     - The mask SRAM's write enable never reset
     - Only a reset in the cycle of a mask write leaves it set, and the SRAM then writes the held word again with its own value.
   * - top 3, #97
     - A tile read-out discards on an abandon in more modes
     - Differs only for an abandon in the one cycle of the tile header; not analysed further, no test added.
   * - top 3, #98; partition 2, #108
     - The read-out issues commands during a stop
     - The read data is gated by the stop one cycle later, so nothing moves. The words that the commands clear are cleared again at the restart.
   * - top 3, #99
     - The write condition of one bit of a bank queue entry's address inverted
     - Not analysed; no test added.
   * - partition 2, #12
     - The tile's drain condition ignores the merge and bank pipelines
     - The read-out also waits for the packer and the drop counters, which stayed busy longer than those pipelines in every run. No test that separates them was found.
   * - partition 2, #16
     - The mask SRAM's read port clocked on the falling edge
     - The address is stable over the cycle and the data is used at the next rising edge, so the zero-delay model gives the same data.
   * - partition 2, #90; partition 3, #99
     - A bank queue accepts, or a bank reads, in the cycle of a restart flush
     - The banks are cleared for 512 cycles after every flush, which overwrites the word.
   * - partition 2, #94; partition 3, #5, #22, #95, #105
     - A register never reset (``half_committed``, ``count_restart``, ``group_first``, the tile drop counter's upper part, ``direct_valid``)
     - ``half_committed`` is loaded by the capture in the first cycle after every reset, before it is read. The others were not analysed; a register that is loaded before its first read after a reset gives this. No test added.
   * - partition 3, #6, #31, #93
     - The staging queue's slot order, closing-beat flags and index writes
     - They change which queued entries count as closing beats or headers when a stop cuts a full staging queue. The runs stop channels with a full queue only under back-pressure, and none hit these slots. No test added.
   * - partition 3, #91
     - The ``ARMED`` state code inverted in the armed flag
     - The flag drives only the partition's ``stat_armed`` pin, which the top leaves unconnected.
   * - partition 3, #107
     - The tile drop counter's settling flag stuck at 0
     - Its busy output falls one cycle early after a carry; the drain waits on the other counters too. Not analysed further.
