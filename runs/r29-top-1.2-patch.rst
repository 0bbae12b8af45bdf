Second patch and sign-off of the 1.2 top
========================================

Run ``r29`` took the detailed route of run r27 (commit ``b74811a``'s layout) and ran the patch stage of commit ``e281087`` on it, which also repairs setup with 0.6 ns to spare and slew and capacitance with 20%, then the final stage, the GDS, the partition's sign-off, the top's sign-off and the project's own checks.

Patch
-----

::

    patch: before: 6 limit violations, hold WNS 0.313 ns slow and 0.062 ns fast, setup WNS 0.219 ns slow
    [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    patch: 16891 nets routed again, 0 router markers, 0 antenna nets
    final: setup WNS 0.224 ns TNS 0.000 ns at slow, hold WNS 0.086 ns at fast, 17629 instances, 7712495 um2

The setup repair sized up nine cells and left the block's worst path (``apb_pready``) at +0.518 ns before the reroute, short of the 0.6 ns it aimed for; after routing every net again the block had +0.224 ns at the slow corner, and the APB read loop +2.900 ns on the final extraction (``scripts/apb_loop.tcl``). Antenna rounds for 77 and 6 nets followed the reroute.

Sign-off
--------

``signoff run signoff/acq_channel.toml`` gave SIGNOFF PASS with 31 checks on the partition, rebuilt from the same flow files.

The top's sign-off was started beside the partition's and read while it ran; the machine stopped before its last line was written, so its verdict and its drc, faults, goals, levels and record results were not read. What was read:

- ``electrical``: ``capacitance/func/slow_1p08V_125C``: one pin over, ``fanout8297/X`` (an ``sg13g2_buf_1`` that placement repair put on a 1.1 mm net) at 337.4 fF against 300 fF; 302.8 fF at the typical corner. Six antenna diodes from the patch's antenna rounds sit on its net.
- ``lvs``: ERROR, "nothing shows that this macro is clean": it read the partition's report while the partition's sign-off was still writing it. ``signoff run signoff/acq_top.toml --only lvs``, run alone afterwards, passed.
- The other checks that had finished passed, among them ``slack``, ``crossings``, ``clocks``, ``antenna`` and ``ir`` (0.49% on VDD and 0.11% on VSS).

Own checks
----------

``make -k checks test-x-after-reset test-split-counter test-latency test-status-armed test-status-armed-fault`` passed on this layout (exit 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - func slow: setup +0.226 ns, hold +0.208 ns, +0.391 ns across the partition boundaries; func fast: setup +3.479 ns, hold +0.057 ns; shift slow: setup +0.449 ns; recovery and removal at least +0.449 ns
   * - Clock report, slow
     - ``ch_clk`` 2.424 to 3.084 ns, channel means 2.637 to 2.781 ns (within 0.144 ns), skew 0.508 ns; ``disp_clk`` 1.458 to 1.563 ns, skew 0.105 ns; ``apb_clk`` 2.516 to 2.877 ns, skew 0.361 ns
   * - Clock report, fast
     - ``ch_clk`` at most 1.419 ns, channel means within 0.061 ns, skew 0.300 ns; ``disp_clk`` at most 0.692 ns, skew 0.051 ns; ``apb_clk`` skew 0.246 ns
   * - Top floorplan
     - band 187.90 um, die 8,697,508 um2, every group in its stretch, 30 um plain channels, pins on their sides
   * - Scan shift
     - chains 0 to 7 of 1,547 and 1,548 flops, chain 8 of 736, chain 9 of 157
   * - Clock stop, reset release
     - PASS on RTL and netlists
   * - Four-state reset, drop counter, latency, ``STATUS`` bit 5
     - PASS, and the bit 5 test fails on its fault

The stricter antenna check of the top's GDS (``sh scripts/antenna_strict.sh build/acq_top/final.gds acq_top build/checks/antenna_top``) found 10 markers, all on one gate pin's net at (2,376.5, 1,686.5 to 1,688.9) um near the north edge, two on each of the Ant.b rules of Metal3 to TopMetal2 (ratio 0.1998 for the pin's Via2 and metal sum). ``signoff``'s own antenna check passed. Release 1.1's top had 0 markers (run r25).

A capacitance ECO on the patched database was tried after this run: it sized ``fanout8297`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` in the fill beside it, but the detailed router stopped on reading back its own off-grid jogs at the block and partition pins (``DRT-1010 Unsupported non-orthogonal wire``), and routing the nets on those pins again as well left 269,458 violations after its first pass. It was stopped and is not part of the flow.

Not run
-------

The extra DRC rule sets were not run on this layout. The partition's and the top's figures were not recorded, since the top is not signed off.
