Mutant draws on the 1.3 locked testbench
========================================

The locked testbench of release 1.3 folds in the register cases that release 1.2 had kept as a patch (reads of write-only and writes of read-only registers as OKAY with no effect, partial-strobe ``TILE`` and ``MASK_DATA`` writes, ``STATUS`` bit 4 through a restart with half 1 committed, and a 6 us wait before the trigger output check). Run ``r37`` drew the top's mutants again on commit ``af84175``, the first with that bench, with ``signoff run signoff/acq_top.toml --only mutants --seed N``. The RTL is release 1.2's, unchanged in 1.3. The bars are 26 of 30 over all modules and 14 of 20 in control logic. The default draw runs in every sign-off (runs r35 and r36).

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules
     - Control logic
     - Verdict
     - Time
   * - 2
     - 26 of 30 (run r28: 26)
     - 19 of 20 (r28: 18)
     - PASS
     - 673 s
   * - 3
     - **24** of 30, one other proved equivalent (r28: 23)
     - 19 of 20, one proved equivalent, one set aside (r28: 18)
     - FAIL
     - 837 s

The new cases catch three of run r28's survivors that a port can show: seed 2's #109 (the byte merge of a partial write) and seed 3's #110 (a read default of a write-only register) and #24 (``STATUS`` bit 4 during a restart). The survivors that stay are those of run r28, each with its worked case there: seed 2's #4, #16, #17, #29 and #107, and seed 3's #0, #10, #12, #13, #23, #27 and #97. Seed 3's draw stays under the bar, as it did for the 1.1 RTL (24 of 30, run r20).
