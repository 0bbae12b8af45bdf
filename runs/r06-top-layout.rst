Top layout, sign-off and flat checks
====================================

Run ``r06`` built the top from synthesis to GDS with ``make NUM_THREADS=8 acq_top-gds`` at commit ``77d2d24``, on the partition of run ``r04``, then ran ``signoff run signoff/acq_top.toml -j 8 --record`` and ``make checks`` on it.

Floorplan
---------

The first top floorplan gave the north band 40% utilization of its cells, which made it 150 um high (the floor of the setting). Global routing did not converge: it ran through its overflow iterations for 47 minutes, and a short probe left 5,170 overflows, mostly on Metal3 and Metal5. The congestion report placed them over the partitions, where the router had pushed configuration and FIFO buses because only TopMetal2 is open there.

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:cfg_mask_half\[3\] net:net5420
     comment: capacity:0 usage:2 overflow:2
     bbox = (2908.8000, 1224.0000) - (2916.0000, 1231.2000)

The band carries every horizontal bus of the top: the configuration from the register file at the west end to each channel, the FIFO words to the arbiter at the centre and the status words back. A band of 165 um (25%) still overflowed. At 360 um the global route converged with no overflow in a few seconds, and the core became 5,131.2 x 1,859.8 um.

.. list-table::
   :header-rows: 1

   * - Band height
     - Global route
     - Setup WNS after repair
   * - 150 um
     - 5,170 overflows after 3 iterations, stopped
     -
   * - 165 um
     - overflow, stopped after 26 iterations
     -
   * - 360 um
     - no overflow
     - +0.539 ns

Sign-off
--------

The routed top passes lock, design, size, structure, crossings, placement, grid, antenna, routing, macros, bench, coverage, mutants, parasitics, corners, clocks, constrained, exceptions, sdc, power, IR drop (0.19% on VDD and 0.10% on VSS, within the top's 1.0% share) and LVS. The kit's main DRC rules and four of the six extra rule sets found nothing. The two other extra rule sets had run for over 40 minutes on one core each and had not finished when the session stopped, so the top's DRC verdict is not known. It fails:

.. code-block:: text

   FAIL  slack       hold/func/slow_1p08V_125C: -0.24007 ns, smp3_data[2] to u_ch3/smp_data[2]; 17 of 4798 endpoints miss
   FAIL  electrical  capacitance/func/slow_1p08V_125C: 6 pins over; worst place5498/X 372.6 fF (at most 300)
   FAIL  equiv       macros: 8 of 640 macro inputs differ from the synthesised netlist: u_ch3/scan_in[0] ...
   FAIL  rtl         macros: 8 of 640 macro inputs differ from the RTL: u_ch3/scan_in[0] ...
   FAIL  gatesim     synth/test=workload: fails from seed1, seed2, seed3: MISMATCH STATUS after reset is 020a0a02

The hold miss is at the partitions' sample pins, timed through the partition's Liberty view. The flat timing of the same layout, with the partition's netlist and parasitics in place, passes hold at both corners, so the view's hold arcs are more pessimistic than the layout. A hold margin of 0.2 ns at the top's clock tree stage ran out of buffers on the scan enable paths (RSZ-0060), so the margin went back to 0.03 ns. The equivalence misses are the partitions' scan inputs, which scan insertion rewires. After this run the top's ``[[inserted]]`` holds them, which has not been run yet. The gate-level misses came from the bench, not the netlist: the RTL failed the same way from random starts, because a partition's reset comes from a synchronizer flop and gave no falling edge when that flop started low. The bench now pulses the resets twice, and all eleven runs pass from three random starts on the RTL. The top's gate-level runs were not repeated.

Flat checks
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func and shift, slow and fast
     - pass: setup +0.602 ns (func, slow), hold +0.164 ns (slow) and +0.034 ns (fast); across partition boundaries setup +0.788 ns, hold +0.034 ns
   * - ``ch_clk`` insertion from the block pin
     - pass: at most 2.739 ns against 4.6 ns
   * - Four channels' mean insertion
     - pass: within 0.024 ns against 0.3 ns
   * - ``disp_clk`` insertion
     - pass: 1.027 ns against 2.7 ns
   * - Skew
     - ``ch_clk1`` 0.522 ns, ``disp_clk`` 0.043 ns, ``apb_clk`` 0.201 ns pass; ``ch_clk0`` 0.665, ``ch_clk2`` 0.697 and ``ch_clk3`` 0.984 ns fail against 0.6 ns
   * - Top floorplan
     - pass: partitions R0, 20 um above the south edge, 30 um channels and west margin, pins on their edges, signals up to TopMetal2
   * - Scan shift
     - pass: partition chains of 1,371 flops, top chains of 1,547 (0 to 7), 728 (apb) and 157 (disp)

The flat timing check first failed on 598 unannotated drivers. They were the SRAMs' unused ``B_DOUT`` pins and unread APB inputs, which drive no load, and the check now leaves out drivers without a load. The skew misses come from the top's own channel flops, which are clocked up to 0.65 ns before the partition's latest flops.

Per-channel insertion at the slow corner, for the deserializer owners:

.. list-table::
   :header-rows: 1

   * - Clock
     - Minimum (ns)
     - Mean (ns)
     - Maximum (ns)
   * - ``ch_clk0``
     - 2.050
     - 2.369
     - 2.714
   * - ``ch_clk1``
     - 2.190
     - 2.385
     - 2.712
   * - ``ch_clk2``
     - 2.020
     - 2.374
     - 2.717
   * - ``ch_clk3``
     - 1.754
     - 2.361
     - 2.739

Repeat of the logic checks
--------------------------

After the bench's power-on fix and the ``[[inserted]]`` hold on the partitions' scan inputs, ``signoff run signoff/acq_top.toml --only gatesim,equiv,rtl`` on the same layout (run ``r07``, commit ``13bf67d``) passed all three:

.. code-block:: text

   equiv    compared only with scan_en = 0, test_mode = 0, u_ch*/scan_in* = 0; 6 of 6 items pass
   rtl      6 of 6 items pass
   gatesim  22 of 22 runs pass, on the synthesized and the final netlist, from three random starts and from all ones

Its only failures were the pending rows that these three checks had left stale, which are removed.
