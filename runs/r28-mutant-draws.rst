Mutant draws on the 1.2 top RTL
===============================

The top's RTL changed for release 1.2 (``STATUS`` bit 5 in the RTL, the register file split by channel), so its mutant draws are new samples. Run ``r28`` drew them with the default seed and with ``--seed 2`` and ``--seed 3`` (``signoff run signoff/acq_top.toml --only mutants [--seed N]``), first on commit ``03788e0`` before any layout, and again on commit ``b74811a``, whose RTL is the one laid out. Both gave the same survivors; only two control-logic numbers of the seed 2 draw moved (106 and 108 became 107 and 109). The figures below are those of ``b74811a``. The bars are 26 of 30 mutants over all modules and 14 of 20 in control logic. The bench is the locked one; the project's own scripts do not count as kills.

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules
     - Control logic
     - Verdict
     - Time
   * - default
     - 29 of 30
     - 19 of 20
     - PASS
     - 1,053 s
   * - 2
     - 26 of 30
     - 18 of 20
     - PASS
     - 1,178 s
   * - 3
     - **23 of 30**
     - 18 of 20
     - FAIL
     - 1,544 s

Coverage on the same RTL passes (3 of 3 items, 155 s).

Survivors that a port can show
------------------------------

Three survivors change what the ports show. Each has a bench case in ``tests/bench/register_cases.patch``, a patch against the locked bench that waits to be folded into it. The locked bench is unchanged, so the draws above do not count these cases.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Draw, number
     - Change
     - Case
   * - 2, #109 (control)
     - Bit 7 of channel 0's old value stuck at 0 in the byte merge of a write
     - After ``TILE = 0x5555_AAAA``, a write of byte 1 alone is read back; byte 0 must keep 0xAA. On the draw's bench with the patch: ``MISMATCH read of 0x10c gave 0001332a, expected 000133aa``.
   * - 3, #110 (control)
     - Bit 15 of channel 1's read default inverted
     - Reads of the write-only ``COMMIT`` and ``MASK_DATA`` and writes to ``ID``, ``STATUS``, ``DROPS`` and ``LOST_PACKETS`` become defined accesses of the bench (OKAY, no effect, read 0), issued on every channel: ``MISMATCH read of 0x150 gave 00008000, expected 00000000``.
   * - 3, #24
     - Channel 3's pending swap set whenever the half in use differs from the committed one
     - Channel 3, with half 1 committed, is stopped and restarted while ``STATUS`` is read back to back; bit 4 must stay 0 while the partition's half in use passes through 0 in the restart reset: ``MISMATCH ch3 STATUS 11 shows a pending swap during its restart``. Two of the twelve reads fall in that window of about 85 ns, so the margin is thin.

The same patch adds a ``MASK_DATA`` write with partial strobes, which must take bits 15:0 as they are on ``apb_pwdata``. The register file had merged such a write with the previous mask word since release 1.0; commit ``55378f9`` corrected that, and a copy of the RTL with the old merge fails the case (``MISMATCH ch0 sweep 0 at cycle 15986: 32 of 33 records and fails match``). To fit its cases, the patch also lets the ``triggers`` run wait 6 us instead of 2 us before it checks the trigger output against the sweeps that arrived, since a sweep at the shortest column takes about 2.2 us to reach the stream and the check failed once the run's timing moved.

With the patch applied, the bench passes every run on ``b74811a`` (``signoff run signoff/acq_top.toml --only design,bench`` on a copy, 20 of 20 items, 43 s of simulation). The draws on that copy caught the three: seed 2 gave 26 of 30 and 19 of 20 (882 s), seed 3 gave 24 of 30 and 19 of 20 (1,068 s), with the other survivors as listed below.

Survivors that no port can show
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Draw, number
     - Change
     - Why it stays, and what covers it
   * - 2, #107 (control)
     - Channel 3's mask word loaded in every cycle except the launch
     - APB holds ``pwdata`` and ``paddr`` from the setup phase to completion. The word is loaded with ``pwdata[15:0]`` from the setup phase on, the column changes only at the bridge's done, after the partition has captured on ``mask_write``, and the committed half only at a commit. So the partition captures the same address and word.
   * - 2, #4
     - ``!pslverr`` stuck at 1 in the write enable
     - No access that completes with PSLVERR has a register at its address (run r20, top 2, #28).
   * - 2, #16; 3, #10 and #23
     - ``clk_en`` never reset, stuck at 1, or held by the restart condition
     - Keep a stopped partition's clock running, which no port shows. ``tests/clock_stop.sh`` fails on each (run r20).
   * - 2, #17
     - The tile drop counter's saturation branch lost
     - Needs 2^32 drops in one tile. ``tests/split_counter.sh`` fails on it (run r20).
   * - 2, #29
     - The root gate's test enable stuck at 1
     - ``tests/clock_stop.sh`` fails (run r20).
   * - 3, #0
     - A bank's read enable stuck at 1
     - The SRAM reads while idle and the data is used only after an issued read (run r20).
   * - 3, #12 and #27
     - The lanes' valid register and the mask SRAM's write enable never reset
     - Cleared in the 512-cycle bank clear after every reset, or rewritten before use (run r20).
   * - 3, #13
     - Channel 3's FIFO reload flag never falls after the first load
     - The extra load after a channel reset reads a write pointer that the reset has already set to 0, and the channel cannot push before it: the write side holds for 15 ``ch_clk`` cycles, the read side reloads within about 9 ``disp_clk`` cycles. A lockstep simulation of the two FIFOs under random pushes, pops and 14,400 resets of either side found no difference at 117.5 and 100 MHz, and 52,627 with a 1 GHz channel clock, which shows that it can see the change. That harness was run once and is not kept in the repository.
   * - 3, #97 (control)
     - The read-out issues commands during a stop
     - As run r20, top 3, #98.

The draw with seed 3 stays under 85% with or without the bench cases: 23 of 30 on the locked bench and 24 of 30 with the patch, as for the 1.1 RTL (24 of 30, run r20). The default draw, which ``signoff`` runs, and the draw with seed 2 pass.
