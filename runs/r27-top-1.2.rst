First layout and sign-off of the 1.2 top
========================================

Run ``r27`` laid out the 1.2 top from commit ``b74811a``: synthesis through detailed routing in a trial folder with the flow's settings, then the patch, final, GDS and ``signoff run signoff/acq_top.toml --record`` in ``build/``. The partition is release 1.0's, built from the same flow files in a folder of its own in the same run: its final DEF md5 is ``ebfdafb8...``, as in releases 1.0 to 1.1.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan
     - core 5,131.2 x 1,685.88 um, die 5,136.0 x 1,693.44 um (8,697,508 um2), band 187.9 um; groups: 2,305 cells by name, 8,098 by their nets, 1 free
   * - Placement
     - worst setup slack +0.086 ns (func) and +1.056 ns (shift) on placement estimates; APB loop +0.086 ns; 100 spare cells in five groups
   * - Clock tree
     - one band group of 355 registers per channel; 6 delay buffers in 2 rounds; setup +0.054 ns, hold +0.035 ns
   * - Global routing
     - 0 overflow; Metal3 49.3%, Metal5 44.5%, TopMetal2 43.2% of their resources; setup +1.774 ns, hold +0.073 ns; APB loop +3.763 ns
   * - Detailed routing
     - 8,407 violations after the first pass, 0 at the end (1,063 s); antenna rounds for 18 and 3 nets; 0 router markers, 0 antenna nets
   * - Patch
     - 105 delay cells of the channel branches resized; before: setup +0.219 ns, hold +0.313 / +0.062 ns, 6 limit violations; 16,891 nets routed again, antenna rounds for 82, 5 and 2 nets, 0 markers

Sign-off
--------

::

    SIGNOFF FAIL acq_top (not signed off): 26 passed; failed: crossings, slack, electrical, levels, faults; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Check
     - What it said
     - Cause and fix
   * - ``slack``
     - ``setup/func/slow_1p08V_125C: -0.25929 ns (at least 0), apb_paddr[2] to apb_prdata[3]$_DFFE_PN0P_/D; 1 of 5233 endpoints miss``
     - On the extraction of the detailed route the loop had +2.569 ns (``scripts/apb_loop.tcl``) and the block +0.219 ns; routing every net again in the patch left the loop at -0.259 ns. The path has ``sg13g2_buf_1`` and ``sg13g2_a21oi_1`` cells driving long wires (0.88 and 1.30 ns), whose delay moves with the route. Commit ``e281087`` lets the top's patch repair setup with 0.6 ns to spare.
   * - ``electrical``
     - ``capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout8297/X 303.9 fF (at most 300)``
     - The same reroute; the patch now repairs slew and capacitance with 20% to spare.
   * - ``crossings``
     - ``316 crossings with no [[crossing]] entry: g_channel[0].u_regs.cfg_decimation[15] (apb_clk) to u_ch0.cfg_decimation[15] (ch_clk0) ...``
     - The configuration and mask words now start at the flops of ``g_channel[K].u_regs`` and no longer at nets named ``cfg_*``. The entry names them (commit ``e281087``).
   * - ``levels``
     - ``acq_channel: build/signoff/acq_channel/report.json says PASS, but changed since: rtl/top/acq_top.sv, rtl/top/apb_regs.sv``
     - The partition's sign-off must be run again after the top's RTL changes.
   * - ``faults``
     - ``heavy_partition_parasitics: the command fails without the fault: flat_timing: 2 targets missed in func at slow``
     - The flat timing misses setup on the same APB path, so the fault has nothing to show.

Everything else passed: lock, size, design, structure, antenna, placement, parasitics, grid, bench, equiv, corners, macros, coverage, clocks, constrained, exceptions, sdc, routing, gatesim, power, ir, rtl, lvs, mutants (default draw), drc (main rules) and goals (die area 8,697,508 um2 against the goal of 8,700,000 and the limit of 9,600,000). The run wrote its 15 figures to ``runs/signoff.csv``; those rows are replaced by the next recorded run.

Own checks
----------

``make -k checks test-x-after-reset test-split-counter test-latency test-status-armed test-status-armed-fault`` and the fast clock report on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - **FAIL** at func slow: setup -0.259 ns (the APB path), and -0.022 ns across partition 1's boundary (``g_channel[1].u_fifo.read_gray_sync[1]`` through ``u_ch1`` to ``g_channel[1].u_fifo.words[3][3]``, whose launch and capture clocks in the band differ by 0.235 ns); hold +0.206 ns slow and +0.056 ns fast; func fast, shift slow and shift fast pass (setup +3.342, +0.555 and +5.532 ns)
   * - Clock report, slow
     - PASS: ``ch_clk`` at most 3.084 ns, channel means within 0.140 ns, skew 0.508 ns; ``disp_clk`` 1.533 ns, skew 0.070 ns; ``apb_clk`` skew 0.379 ns
   * - Clock report, fast
     - PASS: ``ch_clk`` at most 1.419 ns, skew 0.300 ns; ``disp_clk`` 0.679 ns; ``apb_clk`` skew 0.236 ns
   * - Top floorplan
     - PASS: band 187.90 um, die 8,697,508 um2, 30 um channels with no logic cell, every group in its stretch, pins on their sides
   * - Scan shift
     - PASS: chains 0 to 7 of 1,547 and 1,548 flops, chain 8 of 736, chain 9 of 157
   * - Clock stop, reset release
     - PASS on RTL and on the netlists
   * - Four-state reset, drop counter, latency, ``STATUS`` bit 5
     - PASS; the bit 5 test fails on its fault as it should

Not run
-------

The extra DRC rule sets and the strict antenna check were not run on this layout, since it is not the one to be released.
