Mutant draws with seeds 2 and 3 on the 1.0.1 bench
===================================================

Run ``r20`` drew mutants again with ``--seed 2`` and ``--seed 3`` at both levels (``signoff run signoff/LEVEL.toml --only mutants --seed N -j 3``) on the locked RTL and the bench of commit ``bee37ff``, which holds the cases of run r19. The draws hold the same mutants under the same numbers as run r17. The bars are 85% of 30 mutants over all modules and 70% of 20 more in control logic. The project's own scripts do not count as kills in a draw.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Verdict
     - r17
   * - ``acq_channel``
     - 2
     - 28 of 30 (93%), 1 set aside
     - 17 of 20 (85%)
     - PASS
     - 28 and 17
   * - ``acq_channel``
     - 3
     - 28 of 30 (93%), 2 proved equivalent and redrawn
     - 15 of 20 (75%), 2 proved equivalent and redrawn
     - PASS
     - 26 and 14
   * - ``acq_top``
     - 2
     - 26 of 30 (87%)
     - 20 of 20
     - PASS
     - 25 and 20
   * - ``acq_top``
     - 3
     - 24 of 30 (80%), 1 proved equivalent and redrawn
     - 19 of 20 (95%), 1 proved equivalent, 1 set aside
     - FAIL
     - 23 and 17

The top's draw with seed 3 stays under 85%. Its six survivors over all modules are listed below, and none of them can be seen at the ports.

A first set of these draws ran on the bench of commit ``1d805a1`` and gave the same scores except at the top with seed 2, where control logic fell to 19 of 20. Survivor #98 there, the arbiter's ``packet_type`` write enable for channel 3 stuck at 1, had been caught in run r17 only because the beat before channel 3's cut beat happened to be of the other type. The ``resets`` run now applies the system reset while channel 3 is inside a sweep packet and channel 2 inside a tile packet, and the draw's own instrumented design fails it (``MISMATCH ch3 packet mixes tuser types at beat 25``). The draws above were made again on that bench.

Survivors and what covers them
------------------------------

Each survivor is listed with the reason it stays and, where one exists, the project script that sees it. Every script named was run on a copy of the RTL with the same change and failed, with the line given. Survivors of run r17 that run r19 caught with bench cases are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Draw, number
     - Change
     - Why it stays, and what covers it
   * - top 3, #11
     - ``clk_en`` of channel 1 stuck at 1 at the root gate's enable
     - Keeps a stopped partition's clock running, which no port shows. ``tests/clock_stop.sh`` fails: ``channel 1 APB stop: gated clock made 129 edges while stopped``.
   * - top 3, #23
     - The stopped state's restart condition stuck at 1 in the logic of ``clk_en``
     - Opens the gate while the channel is stopped, as above. ``tests/clock_stop.sh`` fails with the same line for every channel of the copy.
   * - top 2, #15
     - ``clk_en`` never reset
     - The gate may stay open from the system reset to the first start. ``tests/clock_stop.sh`` now also watches that window and fails: ``channel 0 system reset: gated clock made 135 edges while stopped``.
   * - top 2, #27
     - The root gate's test enable stuck at 1
     - The gate passes the clock in every state. ``tests/clock_stop.sh`` fails: ``channel 0 APB stop: gated clock made 129 edges while stopped``.
   * - top 2, #16
     - The tile drop counter's saturation branch lost
     - Needs 2^32 dropped hits in one tile. ``tests/split_counter.sh`` fails on the same change: ``value 00000000 busy 0, expected ffffffff``.
   * - top 2, #28
     - ``'!pslverr'`` stuck at 1 in the register file's write enable
     - Redundant term, as run r17 sets out: no access that completes with PSLVERR writes a register through this enable.
   * - top 3, #0
     - A bank's read enable stuck at 1
     - The SRAM reads while idle, and the read data is used only in the cycle after an issued read. The rule that sets such mutants aside did not finish at the top; it set the same change aside at the partition (partition 2, #18).
   * - top 3, #13
     - The lanes' valid register never reset
     - A channel clears its banks for 512 cycles after every reset and discards samples meanwhile.
   * - top 3, #14
     - The tile FIFO's reload flag never clears after the first disp reset
     - A later channel reset loads the settled write pointer, which that reset has set to zero, so the read pointer ends where it would have.
   * - top 3, #26
     - The mask SRAM's write enable never reset
     - Only a reset in the cycle of a mask write leaves it set, and the SRAM then writes the held word again.
   * - top 3, #98 (control)
     - The read-out issues commands during a stop
     - The read data is gated by the stop one cycle later, and the words that the commands clear are cleared again at the restart.
   * - partition 2, #12
     - The tile's drain condition ignores the merge and bank pipelines
     - Worked case 1 of run r19: the read-out starts up to four cycles earlier, still after the last bank write.
   * - partition 2, #16
     - The mask SRAM's read port clocked on the falling edge
     - The address is stable over the cycle, so the zero-delay model gives the same data.
   * - partition 2, #90 and #108; partition 3, #99
     - A bank queue accepts, a bank reads, or the read-out issues commands in the cycle of a flush or a stop
     - The banks are cleared for 512 cycles after every flush and restart.
   * - partition 2, #94; partition 3, #5, #22, #105
     - A register never reset
     - Worked cases 2 and 3 of run r19: each loads its reset value in the 8 cycles of the restart hold, or is rewritten before it is read.
   * - partition 3, #95
     - The tile drop counter's upper part never reset
     - Held at 0 by ``clear`` through the reset and the bank clear before its first read. ``tests/split_counter.sh`` checks the counter from reset and after clears.
   * - partition 3, #107
     - The tile drop counter's settling flag stuck at 0
     - Worked case 4 of run r19. ``tests/split_counter.sh`` checks ``busy`` every cycle and fails on a copy with the flag left out of ``busy`` (296 errors).
   * - partition 3, #91
     - The ``ARMED`` state code inverted in the armed flag
     - The flag drives only the partition's ``stat_armed`` pin, which the 1.0 top leaves unconnected. The ECO of release 1.1 connects it to ``STATUS``.

Top 2, #26 (channel 0's reset synchronizer takes its pin in functional mode), which survived run r17, is now caught by the ``resets`` run. ``tests/reset_release.sh`` also fails on a copy with that selection inverted in every synchronizer: ``apb_reset_n rose 1 times, on edge 0 of apb_clk, 3 expected``.

Draw times were 907 and 1,095 s for the partition and 1,020 and 1,322 s for the top, on a machine that ran other jobs at the same time.
