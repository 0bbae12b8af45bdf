Two-pass patch and record of the 1.2 top
========================================

Run ``r30`` rebuilt both levels from the committed files into an empty build folder (commit ``9ea4992`` for synthesis to detailed routing, commit ``799e24e`` for the patch and later stages, which change only the patch and the order of the sign-offs), patched the top in two passes, and ran ``signoff`` on the partition and on the top with ``--record``.

Rebuild
-------

The partition's final DEF has md5 ``ebfdafb8...``, as in releases 1.0 to 1.1 and run r27. The top repeated run r27 up to the detailed route: the same spare cell centres, +0.086 ns at placement, +0.054 / +0.035 ns after the tree, +1.774 / +0.073 ns at global routing, and the detailed router's violations after each pass (8,407, 1,054, 762, 20, 0; 825 s).

Patch
-----

Run r29 had shown that a buffer the patch's own repair adds is timed with its pins' load alone, because the extraction holds no values for a net that did not exist (``fanout8297``, 337.4 fF routed against 300). The first pass now gives every net the placement estimate of the block's wire values before the repair and reads the extraction over it, so new and changed nets keep an estimate, and slew and capacitance keep 30% to spare instead of 20%.

.. code-block:: text

   patch: before: 6 limit violations, hold WNS 0.313 ns slow and 0.062 ns fast, setup WNS 0.219 ns slow
   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0036] Found 9 capacitance violations.
   [INFO RSZ-0038] Inserted 13 buffers in 12 nets.
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   patch: 16891 nets to route again
   patch: antenna round 1 for 75 nets
   patch: antenna round 2 for 3 nets

The setup repair took the worst of 173 endpoints under the 0.6 ns margin from +0.219 to +0.615 ns before the reroute.

The second pass extracts the rerouted block. Its first version counted fanout as well, and found six pins over: the clock ports ``ch_clk1`` to ``ch_clk3`` and two buffers with ten loads, and ``fanout1956`` with 18, each counting the antenna diodes that the first pass's antenna rounds had added. It repaired (9 buffers in 5 nets, setup from -0.104 to +0.392 ns with two endpoints left under the margin) and routed every net again (16,907 nets, an antenna round for 59). The final extraction then read setup -0.356 ns on the APB read loop (``apb_paddr[5]`` to ``apb_prdata[18]``), and ``signoff run --only electrical,slack`` agreed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 76 s
           note: antenna diodes count as capacitance, and not as fanout
   FAIL  slack        38 of 39 items passed, 77 s
           fail setup/func/slow_1p08V_125C: -0.35701 ns (at least 0), apb_paddr[5] to apb_prdata[18]$_DFFE_PN0P_/D

Since ``signoff`` does not count diodes as fanout, the second pass now counts slew and capacitance only (commit ``799e24e``). On the first pass's result it found nothing to repair and wrote the database unchanged:

.. code-block:: text

   patch: before: 0 limit violations, hold WNS 0.274 ns slow and 0.058 ns fast, setup WNS 0.095 ns slow
   patch: nothing to repair
   final: setup WNS 0.095 ns TNS 0.000 ns at slow, hold WNS 0.058 ns at fast, 17625 instances, 7712662 um2

The top's final DEF has md5 ``724db71a...`` (see Sign-off for an earlier one).

APB read loop
-------------

The worst path of the top is the APB read loop, from ``apb_paddr[2]`` through the register units and the read return to ``apb_prdata[9]``: +0.095 ns at the final stage and +0.099 ns by ``scripts/apb_loop.tcl`` on the slow extraction. Each full reroute has moved the loop by several tenths of a nanosecond: from +0.518 to +0.224 ns in run r29, and from +0.615 to +0.095 ns and from +0.392 to -0.356 ns in this run, because its path has gates of size 1 and 2 that drive wires of up to 0.22 pF across the band.

Up to this run ``scripts/apb_loop.tcl`` read the constraints on the built tree without setting ``::clock_tree_built``, so the launch of every APB input left out ``apb_clk``'s insertion (2.7 ns) and the loop read about 2.7 ns better than the flow's and ``signoff``'s timing on the same parasitics. Its figures after placement in runs r27 and r29 (+3.763 ns at global routing, +2.569 ns on the detailed route's extraction and +2.900 ns at the final stage) carry that error; its placement figures, on ideal clocks, do not. The script now sets it, and on this layout reads +2.794 ns without it and +0.099 ns with it.

Sign-off
--------

The partition's sign-off (``signoff run signoff/acq_channel.toml --record``, before the top's patch) and the top's (``signoff run signoff/acq_top.toml --record``, on the layout above):

.. code-block:: text

   SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, record
   figures: bench_channel_msps=940.1 bench_stop_ack_cycles=23 synth_cells=11276 die_area_um2=8.6975e+06
     core_area_um2=8.6506e+06 cell_area_um2=3.0621e+05 wire_length_um=2.5308e+06 power_mw=158.74 period_ns=8.51
     setup_slack_ns=0.098508 hold_slack_ns=0.057981 timed_endpoints=12917 exceptions=16 excepted_endpoints=7712

The partition's figures equal release 1.1's in ``runs/signoff.csv``; the top's replace them, and the rows of release 1.1's patched top are gone from the file, since 1.2 has no such design. Among the top's items: ``goals`` die area 8,697,508 um2 (at most 8,700,000, and 9,600,000); ``ir`` 0.498% on VDD and 0.111% on VSS (at most 1%); ``clocks`` ``apb_clk`` port registers within 0.192 ns of their mean and clock slew at most 111 ps; ``mutants`` 29 of 30 and 19 of 20 on the default draw; ``coverage`` 98.99% of lines and 98.73% of branches; ``size`` 10,402 logic cells.

A first top sign-off on the same layout had failed ``routing`` alone: 7,551 minimum-area violations on Metal2, 1,491 on Metal3 and 912 on Metal4. The second patch pass, finding nothing to repair, had written its database after extraction, which drops the router's patch shapes. The pass now copies the routed file (commit ``832e927``); the final DEF went from md5 ``0ce13d4e...`` to ``724db71a...``, and ``routing`` then passed with the figures above unchanged.

Extra checks
------------

The strict antenna check and the extra DRC rule sets ran on a copy of this layout's GDS (md5 ``f605aefe...``) under the build folder. The strict antenna check (``sh scripts/antenna_strict.sh``) passed:

.. code-block:: text

   ANTENNA_STRICT PASS: 0 markers

Run r29's top had 10 markers on one pin's net at the north edge.

The extra DRC rule sets ran as in runs r16 and r23: a configuration under the build folder, a copy of ``signoff/acq_top.toml`` without ``extra_rules = false``, with ``patience = 12`` and its files pointed at the copies, not committed, and

.. code-block:: text

   signoff run build/acq_top_extra.toml --only drc -j 4 --out /var/cache/celestar/so_extra_drc

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2706 s
     gds/wires pass 0 shapes of the database are missing from the GDS
     gds/cells pass 0 cells differ between the GDS and the database
     deck pass ran 862 KLayout rules

The main rules and extra sets 0 to 5 found no marker. The partitions are black boxes at this level; density rules were not checked, as in every run so far. The run shared the machine with the top's sign-off, the release run and CI.
