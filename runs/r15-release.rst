Release 1.0
===========

Run ``r15`` is the release run. Commit ``a25d4ba`` was cloned into an empty folder beside the locked limits, so that ``lock`` compares the project's copies with them, and run once with an empty ``HOME`` and no build folder:

.. code-block:: text

   make -j2 signoff SIGNOFF_FLAGS=--release

It built both levels from synthesis at that commit, signed off the partition beside the top's build, then the top, ran the project's own checks and wrote the hand-off, in 7,222 s (2 h 0 min), and exited 0. ``--record`` was left out because ``signoff`` refuses it at a release (run r14, in the record of the release attempts): a release compares its figures with the committed ``runs/signoff.csv``, which held run r12's figures, and every one lay within 2% (``record`` passed with 17 figures at each level).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_channel_msps=940.1 bench_stop_ack_cycles=23 synth_cells=17542 die_area_um2=1.8516e+06 core_area_um2=1.8351e+06 cell_area_um2=3.7757e+05 wire_length_um=1.3419e+06 power_mw=33.9 period_ns=8.51 setup_slack_ns=0.13137 hold_slack_ns=0.034195 ...
   SIGNOFF PASS acq_channel: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_channel_msps=940.1 bench_stop_ack_cycles=23 synth_cells=10819 die_area_um2=9.5906e+06 core_area_um2=9.5428e+06 cell_area_um2=3.0204e+05 wire_length_um=1.8952e+06 power_mw=160.06 period_ns=8.51 setup_slack_ns=1.055 hold_slack_ns=0.065099 ...
   SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, rebuilt

The layouts repeat those of runs r10 and r11 exactly: the final DEF of each level has the same md5 as the one in the build tree of those runs (top ``a11fe346...``, partition ``ebfdafb8...``), and the top's patch stage made the same 226 resizes from the same extracted state. The outline goals hold with little to spare: 1,851,613 um2 against 1,860,000 for the partition and 9,590,556 um2 against 9,600,000 for the top.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 38

   * - Level
     - Check
     - Path
     - What limits it
   * - partition
     - setup, +0.131 ns (slow)
     - ``rd_abandon`` to ``rd_valid``, through the staging queue's pop
     - A pin-to-pin path of the readout handshake. The partition's boundary budgets (40% of the period on each side, ``max_delays_ns`` 3.404) leave the rest of the cycle to the gates between the two pins. The worst path between registers is the bank read, ``A_DOUT[27]`` of bank 3 to its capture flop, at +0.602 ns: the SRAM's access time of 7.04 ns with derate.
   * - partition
     - hold, +0.034 ns (fast)
     - ``smp_data[2]`` to ``u_lanes.port_samples[2]``
     - The sample port's hold: the input's minimum delay of 0 against the tree's insertion to the port registers.
   * - top
     - setup, +1.055 ns (slow)
     - ``g_channel[0].u_fifo.u_write_pointer_sync.d[2]`` (the write pointer) to ``g_channel[0].u_fifo.words[1][0]``
     - The tile FIFO's free-slot count goes into partition 0 as ``rd_ready`` and ``rd_spare``, comes back as ``rd_valid`` (0.53 ns through the partition's view) and enables the word write, all in one ``ch_clk0`` cycle and along the band between two clock groups.
   * - top
     - hold, +0.065 ns (fast)
     - ``g_channel[1].u_fifo.words[1][3]`` to the scan input of ``words[3][3]``
     - A scan path between neighbouring flops of one FIFO, which ``func`` times as well.

The flat timing across the hierarchy gives a worst setup of +0.602 ns (``func``, slow), the partition's bank-read figure, and a worst hold of +0.226 ns (slow) and +0.062 ns (fast).

Recovery and removal
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Recovery slow / fast (ns)
     - Removal slow / fast (ns)
   * - partition
     - ``func``
     - +0.932 / +3.401
     - +0.830 / +0.235
   * - partition
     - ``shift``
     - +18.88 / +21.35
     - +0.830 / +0.235
   * - top
     - ``func``
     - +4.662 / +6.928
     - +0.966 / +0.333
   * - top
     - ``shift``
     - +2.046 / +6.034
     - none timed
   * - flat
     - ``func``
     - +1.201 / +5.638
     - +0.966 / +0.325
   * - flat
     - ``shift``
     - +0.695 / +5.547
     - none timed

In ``shift`` every reset comes from its pin (``test_mode`` is 1), and the shift constraints bound the reset pins with ``set_max_delay`` and cut them for hold, so no removal check remains there. The flat script (``scripts/flat_timing.tcl``) reports recovery from the path groups ``asynchronous`` and ``path delay``; with a planted margin of 9 ns of setup and 3 ns of hold uncertainty it printed ``FAIL  recovery func slow worst slack -7.543 ns`` and ``FAIL  removal func slow worst slack -1.984 ns``.

The project's own checks
------------------------

.. code-block:: text

   PASS  setup func slow WNS 0.602 ns TNS 0.000 ns
   PASS  hold func fast WNS 0.062 ns TNS 0.000 ns
   PASS  recovery func slow worst slack 1.201 ns, g_channel[2].u_reset.released$_DFFE_PN0P_/Q -> u_ch2/u_tile_drops.carry$_DFF_PN0_/RESET_B
   PASS  removal func fast worst slack 0.325 ns, g_channel[1].u_reset.released$_DFFE_PN0P_/Q -> g_channel[1].u_fifo.u_reader_reset_sync.stage1$_DFF_PN0_/RESET_B
   PASS  setup shift slow WNS 0.695 ns TNS 0.000 ns
   PASS  ch_clk1 insertion 2.951 ns at most 4.6 ns
   PASS  ch_clk3 skew 0.527 ns at most 0.6 ns
   PASS  channel mean insertions within 0.040 ns of each other (at most 0.3 ns)
   PASS  channel between u_ch2 and u_ch3 30.00 um wide (at most 30)
   scan_shift: 2 chains, longest 1371 flops, 1627 shift cycles at 40 ns
   scan_shift: acq_channel PASS
   scan_shift: 10 chains, longest 1547 flops, 1803 shift cycles at 40 ns
   scan_shift: acq_top PASS
   X_AFTER_RESET PASS
   sample to bin write: 6 cycles, limit 9
   handoff: wrote build/handoff

Stages
------

Times from the outputs' modification times; the two levels overlap under ``make -j2``.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``acq_channel``
     - ``acq_top``
   * - synthesis
     - 0:24
     - 0:06
   * - floorplan
     - 0:07
     - 0:07 (after the channel's views)
   * - placement
     - 1:21
     - 1:28
   * - clock tree
     - 1:56
     - 2:06
   * - global route
     - 5:51
     - 6:44
   * - detailed route
     - 23:00
     - 14:30
   * - patch (extraction, resizes, route again)
     - none
     - 20:22
   * - final database and GDS
     - 0:34
     - 0:59
   * - timing views, three corners
     - 0:37
     - in the hand-off
   * - sign-off
     - about 16 min, beside the top's build
     - 26 min
   * - own checks and hand-off
     - 14 min for both levels
     -

What was not run
----------------

- The kit's extra DRC rule sets, at both levels: a release of over 10,000 cells leaves them out (printed on each run). The top's were run on the same layout in run r16 and found nothing; the partition's passed in run r10.
- Density rules, at both levels.
- The stricter antenna check of the top's GDS (``make check-antenna-top``), which is not part of ``make signoff``; it found 0 markers on the same layout (run r11's GDS).
- Mutant draws other than the default one; seeds 2 and 3 are in run r17.

Record of the release build
---------------------------

Runs ``r18`` signed off both levels again on this build, in the release clone, with ``--record`` (``signoff run signoff/LEVEL.toml --record``): SIGNOFF PASS ``acq_channel`` (30 passed) and SIGNOFF PASS ``acq_top`` (31 passed). The figures that they wrote into ``runs/signoff.csv`` are the same as those that run r12 had recorded, so the committed file did not change.
