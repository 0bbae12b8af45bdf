Recorded sign-off of the 1.5 top
================================

Run ``r48`` ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` on commit ``b3d6998``, on run r47's build (the partition's DEF ``ebfdafb8...``, the top's ``9192a602...``). Both levels signed off, ``signoff`` wrote their figures to ``runs/signoff.csv``, and every own check passed, the hand-off check and its fault included. The partition's recorded figures did not move.

.. code-block:: text

   SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, record
   figures: ... synth_cells=11295 die_area_um2=8.6975e+06 ... power_mw=152.99 period_ns=8.51 setup_slack_ns=1.348 hold_slack_ns=0.066359
   faults: cut_not_kept: the command exited with 1 and printed 'STALL_RESET FAIL'
   CHECK_PATCH_NETS PASS
   HANDOFF_SDC PASS acq_channel
   HANDOFF_SDC PASS acq_top

Stall cases
-----------

The ``resets`` run of the patched bench runs ``stall_header`` and ``stall_restart`` ahead of its own cases, and ``tests/stall_reset.sh`` runs them alone. On the arbiter of release 1.4 (``tests/faults/cut_not_kept.patch``) both fail, and on the 1.5 RTL both pass:

.. code-block:: text

   BENCH FAIL stall_header: nothing followed the ch0 header in 10 us, so its packet was never closed
   BENCH FAIL stall_restart: ch0 packet open at the system reset at 94901.1 ns ended with tdata 00000000ffffffe0 tuser 00, not an all-zero cut beat
   BENCH FAIL stall_restart: the packet after the one open at the system reset begins with ..., not the header of sweep 0
   STALL_RESET FAIL no pass from stall_header stall_restart

   [38296100] stall_header: ... ch0 tdata 0000000000000000 tlast 1 tuser 10
   [109041000] stall_restart: 1 sweeps of ch0 checked after the stall
   STALL_RESET PASS

The cases cover channel 0 and min/max packets only, so a tile's cut behind a stall (``axis_tuser`` 2'b11) is not tested. They check the order of beats, not the time at which the cut beat comes, and the bench notes an owed cut 40 ns after ``apb_rst_n`` falls, which holds with ``disp_clk`` at its rated 100 MHz.

Hand-off SDC
------------

``flow/lib/handoff_sdc.tcl`` reads each level's routed database at both corners with the committed constraints and writes them back with ``write_sdc``, so that each budget names its reference pin. ``scripts/handoff_sdc_check.sh`` reads each file in a plain OpenSTA session, with no sign-off helper and no ``clock_tree_built``, and compares every port's setup and hold slack with a session that reads the committed constraints as ``signoff`` does.

.. list-table:: Largest port slack difference, hand-off file against the sign-off constraints (ns)
   :header-rows: 1

   * - Level
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - ``acq_channel``
     - 0.0007
     - 0.0006
     - 0.0007
     - 0.0006
   * - ``acq_top``
     - 0.0071
     - 0.0042
     - 0.0071
     - 0.0042

The top's differences come from the reference pin: the file names the register nearest the mean arrival at both corners, while a session of one corner takes the one nearest its own corner's mean. With the APB budgets read from the clock pin instead (``make handoff-check-fault``), 71 of the top's 452 ports differ in every mode and corner, by up to 2.713 ns of setup and 2.455 ns of hold at the slow corner and 1.223 and 1.106 ns at the fast corner. The worst port slacks of the plain sessions, +1.351 ns setup (``apb_paddr[7]``, slow) and +0.069 ns hold (``smp1_data[2]``, fast), lie within 3 ps of ``signoff``'s top figures of +1.348 and +0.066 ns.
