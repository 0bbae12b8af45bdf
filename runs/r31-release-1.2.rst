Release 1.2
===========

Run ``r31`` is the release run of 1.2. Commit ``80951b5`` was cloned into an empty folder beside the locked limits, and with an empty ``HOME`` and no build folder

.. code-block:: text

   make -j2 signoff SIGNOFF_FLAGS=--release

built the partition and the top from synthesis, signed off both at the release bars, ran the project's own checks on the top and wrote the hand-off of the 1.2 top with the 1.0 partition. It ended with exit status 0 after 5,763 s. CI (``.ci/run`` on a clean clone of the same commit, empty ``HOME``) shared the machine for 725 s of that time and passed 11 stages of 11, and the extra DRC rule sets of run r30 ran beside it.

.. code-block:: text

   SIGNOFF PASS acq_channel: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, rebuilt

``lock``, ``goals``, ``faults`` and ``record`` passed at both levels; ``record`` compared each level's figures with ``runs/signoff.csv`` (the top's rows from run r30) and found them equal. ``goals`` at the top: die area 8,697,508 um2 against the goal of 8,700,000 and the limit of 9,600,000, and 940.1 MS/s.

The layouts repeat run r30 exactly: the partition's final DEF has md5 ``ebfdafb8...`` (releases 1.0 to 1.1) and the top's ``724db71a...``. The top's patch stage printed the same lines as in run r30:

.. code-block:: text

   patch: before: 6 limit violations, hold WNS 0.313 ns slow and 0.062 ns fast, setup WNS 0.219 ns slow
   patch: 16891 nets to route again
   patch: antenna round 1 for 75 nets
   patch: antenna round 2 for 3 nets
   patch: pass 2 on patch.odb
   patch: before: 0 limit violations, hold WNS 0.274 ns slow and 0.058 ns fast, setup WNS 0.095 ns slow
   patch: nothing to repair

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, slow corner
     - +0.131 ns
     - +0.099 ns, ``apb_paddr[2]`` to ``apb_prdata[9]``
   * - Hold, fast corner
     - +0.034 ns
     - +0.058 ns
   * - Cell area, wire length
     - 377,575 um2, 1,341,860 um
     - 306,209 um2, 2,530,790 um
   * - Power, workload run, typical corner
     - 33.9 mW
     - 158.74 mW for the whole block
   * - Static IR drop
     - 0.09% VDD, 0.16% VSS
     - 0.50% VDD, 0.11% VSS
   * - Mutants, default draw
     - 29 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.7%, 98.7%
     - 99.0%, 98.7%
   * - Logic cells (``signoff`` size)
     - 15,916
     - 10,402

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - func slow: setup +0.099 ns, hold +0.202 ns, across partition boundaries setup +0.278 ns; func fast: setup +3.543 ns, hold +0.054 ns; shift slow: setup +0.539 ns, hold +0.202 ns; shift fast: hold +0.054 ns; recovery at least +0.539 ns and removal at least +0.457 ns
   * - Clock report, slow
     - ``ch_clk0`` to ``ch_clk3`` at most 2.959, 3.083, 2.935 and 2.935 ns, means 2.639 to 2.774 ns (within 0.135 ns), skew 0.508 ns each; ``disp_clk`` 1.460 to 1.559 ns, skew 0.100 ns; ``apb_clk`` 2.537 to 2.897 ns, skew 0.360 ns
   * - Clock report, fast
     - ``ch_clk`` at most 1.419 ns, means within 0.055 ns, skew 0.300 ns; ``disp_clk`` at most 0.686 ns, skew 0.044 ns; ``apb_clk`` skew 0.214 ns
   * - Top floorplan
     - band 187.90 um, die 8,697,508 um2, every group in its stretch, 30 um plain channels, pins on their sides
   * - Scan shift
     - chains 0 to 7 of 1,547 and 1,548 flops, chain 8 of 736, chain 9 of 157
   * - Clock stop, reset release
     - PASS on RTL and on the routed netlists
   * - Four-state reset, drop counter, latency, ``STATUS`` bit 5
     - PASS (6 cycles from sample to bin write; 454 saturated cycles, 0 errors in 1,436 checks), and the bit 5 test fails on its fault
