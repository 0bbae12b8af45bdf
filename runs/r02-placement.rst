First placement of both levels
==============================

Run ``r02`` (commit ``c60e2ac``) took the partition from synthesis through floorplan, power grid, scan stitching and timing-driven placement, and the top through its floorplan and placement with the partition's abstract written from the placed database. Timing is at the slow corner with 5% OCV, the setup uncertainty of the specification, scan flops and the root gate in, and ideal clocks.

.. code-block:: text

   acq_channel  worst slack max  0.007   tns max 0.000   worst slack min -0.253
   acq_top      worst slack max  0.982   tns max 0.000   worst slack min  0.331

The partition's core came out at 1,243.2 x 1,470.42 um, with 52.0% utilization at the floorplan and 54.1% after placement. The SRAM column sets the height, and the width brings cells and SRAMs to 52% of the core. Every channel in front of an SRAM pin edge is 90.9 um high.

The worst partition paths cross its boundary. ``rd_abandon`` and ``rd_spare`` reach ``rd_valid`` through six gates, so the path passes straight through the partition between two 40% budgets. The worst path between registers inside the partition has 0.77 ns to spare, and the SRAM read into its capture flops about 1.0 ns, as the plan's budget foresaw.

Hold with ideal clocks fails by 0.25 ns at the SRAM inputs, which the clock tree stage repairs. No routing, clock tree or drop analysis was run here.
