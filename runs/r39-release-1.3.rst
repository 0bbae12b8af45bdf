Release run of 1.3
==================

Run ``r39`` is the release run of commit ``fecbeba``: a clean clone beside the locked limits, an empty HOME and build folder, and ``make -j2 signoff SIGNOFF_FLAGS=--release``. It ended with exit status 0 in 3,044 s.

.. code-block:: text

   SIGNOFF PASS acq_channel: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, rebuilt
   patch_apply: 63 nets routed with 0 antenna diodes in 0 antenna rounds, 0 router markers, 0 antenna nets, detailed routes of 102, 69 s, 193 s in all
   summary: before 17517 nets, after 17517 nets, only_before 0, only_after 0, connections 0, wiring 61, differing 61
   CHECK_PATCH_NETS PASS

``lock``, ``goals`` (1 at the partition, 4 at the top, among them ``setup_slack_ns`` at least 0.5), ``faults`` and ``record`` (17 figures each, against run r38's) pass at both levels. The layouts repeat run r38's exactly: the partition's final DEF has md5 ``ebfdafb8...`` (release 1.0's) and the top's ``782b9f3e...``. Every own check of ``make signoff`` passed with r38's figures: flat timing in both modes and corners (top registers +1.412 ns in ``func`` and +2.005 ns in ``shift`` at the slow corner, across partition boundaries +1.522 ns), insertion and skew (``ch_clk`` at most 2.899 ns slow and 1.352 ns fast, channel means within 0.017 ns, ``disp_clk`` 1.738 ns, skew at most 0.508 ns), the top floorplan with the partitions on the tracks, the scan shift (chains of 1,547 and 1,548, 736 and 157 flops at the top, 1,371 at the partition), the clock stop and reset release on RTL and netlists, the four-state reset, the drop counter, the latency and ``STATUS`` bit 5. The hand-off was written.

The extra DRC rule sets and the strict antenna check ran once on run r38's GDS, the same layout: 862 KLayout rules with no marker (1,840 s, ``signoff`` with the extra sets, density not checked) and ``ANTENNA_STRICT PASS: 0 markers``.
