Recorded sign-off of the 1.4 ECO top
====================================

Run ``r43`` built the ECO top from the routed 1.3 top of run r38 with the flow of run r42's last attempt, and ran ``signoff run signoff/acq_top-eco.toml --record``. ``make`` rebuilt the ECO stages twice from the same inputs and wrote the same final DEF (md5 ``4a59c7c2...``). ``signoff`` wrote the ECO top's figures to ``runs/signoff.csv`` for the release run to compare.

.. code-block:: text

   eco_edit: applied new_nets 16 connections 44 moved_pins 2 tapped_nets 10 rerouted_nets 2
   eco_edit: released 28 tie nets
   eco_route: 17515 nets held, with 29548 patches
   eco_route: 28 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   summary: before 17517 nets, after 17533 nets, only_before 0, only_after 16, connections 40, wiring 40, differing 56
   CHECK_PATCH_NETS PASS
   SIGNOFF PASS acq_top-eco: 32 passed; not applicable: rebuilt, record

The 56 nets whose wires differ from the 1.3 DEF are the 16 new nets, the 10 tapped nets, the 2 rerouted nets and the 28 released tie nets, all on the edit list, and ``nets_rerouted`` is 56 (goal at most 56). ``frozen`` passes with the ports, base layers, placement, clock tree, pins, pin order and outline kept and Via4 to TopMetal2 held. Against the 1.3 DEF, statements change only on Metal1 (60 removed, 86 added), Metal2 (117, 374), Metal3 (26, 138), Via1 (60, 74) and Via2 (40, 173). Metal4, Via3 and every layer above are unchanged.

Each tapped net keeps all its 1.3 statements and gains its branch, which starts on the driver's side of its wire:

.. list-table::
   :header-rows: 1

   * - Net
     - Branch starts at
     - Branch wire (um)
   * - ``_05573_`` (channel 3 start)
     - Via2 at (452.16, 1,601.46) on its Metal3
     - 425
   * - ``net5933`` (channel 0 start)
     - the output pin of ``drive_buffer_185``
     - 795
   * - ``net5936`` (channel 1 start)
     - the output pin of ``place5939``
     - 176
   * - ``net7979`` (channel 2 start)
     - the output pin of ``max_length7983``
     - 742
   * - ``_07542_``, ``_08192_``, ``_08278_``, ``net5550``
     - Via2 at (129.60, 1,572.90), (141.12, 1,577.10), (131.04, 1,596.42) and (124.32, 1,620.36)
     - 76, 87, 28 and 45
   * - ``net8706`` (``apb_pwdata[3]``)
     - the output pin of ``wire8712``
     - 338
   * - ``net8716`` (``apb_pstrb[0]``)
     - Via2 at (600.96, 1,548.96)
     - 589

The longest branch, 795 um on ``net5933``, and the 760 um leg ``eco_event_none`` stay under the 800 um spacing of the band's repeaters. Both are off the APB loop.

.. list-table:: The 1.3 top against the ECO top (slow corner unless named)
   :header-rows: 1

   * - Figure
     - 1.3 (run r38)
     - ECO (run r43)
   * - APB groups at sign-off: ``prdata``, ``apb_pready``, ``apb_pslverr``, bridges, register units (``scripts/apb_loop.tcl``)
     - +1.412, +1.493, +1.635, +1.469, +1.413 ns
     - +1.389, +1.467, +1.618, +1.464, +1.390 ns
   * - ``apb_prdata[3]``, through the channel return and through the global-page term
     - +1.690, +2.823 ns
     - +1.688, +2.824 ns
   * - ``trig_out_req``'s D: setup (APB loop list), setup and hold (``scripts/eco_nets.tcl``)
     - +16.673 ns (from the APB inputs)
     - +15.434 ns; +15.434 ns and +0.598 ns slow, +0.211 ns hold fast
   * - New flop ``spare_regs_dfrbp_1``: setup and hold at D, recovery and removal at ``RESET_B``
     - (spare, tied)
     - +5.039 / +0.259 ns slow, +8.426 / +0.039 ns fast; +14.839 / +3.997 ns slow, +17.630 / +1.515 ns fast
   * - Every top path (``signoff`` ``setup_slack_ns``); flat at top registers, ``func`` and ``shift``
     - +1.412 ns; +1.412 and +2.005 ns
     - +1.389 ns; +1.389 and +2.003 ns
   * - Hold (``signoff``, fast); flat ``func`` slow and fast
     - +0.048 ns; +0.211 and +0.050 ns
     - +0.039 ns (the new flop); +0.208 and +0.039 ns
   * - Recovery and removal, flat ``func``
     - +1.989 / +5.909 ns; +1.020 / +0.348 ns
     - the same
   * - Nets, wire length, vias (``signoff``)
     - 17,517 nets, 2,573,237 um, 142,322
     - 17,533 nets, 2,577,379 um, 142,469
   * - Power, workload run, typical corner
     - 153.27 mW
     - 153.27 mW
   * - ``ch_clk`` insertion at most slow / fast; channel means within; ``disp_clk``; skews ``ch_clk``, ``disp_clk``, ``apb_clk``
     - 2.899 / 1.352 ns; 0.017 ns; 1.738 ns; 0.508, 0.295, 0.491 ns
     - 2.899 / 1.352 ns; 0.016 ns; 1.738 ns; 0.508, 0.295, 0.491 ns
   * - Static IR drop
     - 0.51%
     - 0.51%

The loop groups lose up to 26 ps and ``apb_prdata[3]`` 2 ps: the taps load ``_08192_``, ``_07542_`` and ``_08278_`` of the APB decode, and the new wires add coupling. The worst moves in the APB loop's slack list are on the trigger router's own paths, which the taps of the start events slow by up to 1.24 ns with 11 ns or more left (``trig_out_req`` 16.673 to 15.434 ns, ``u_trigger.pending[0]`` 15.162 to 14.304 ns). 615 of 6,451 endpoints moved by more than 5 ps.

Every tapped, rerouted and new net is within the slew limit of 2.507 ns and the fanout of 8 at both corners (``make eco-nets``, ``ECO_NETS PASS: 28 nets``). The highest slews are ``_05573_`` 1.568 ns, ``net5936`` 0.779 ns, ``_08163_`` 0.770 ns, ``_08192_`` 0.727 ns and the 760 um leg ``eco_event_none`` 0.552 ns (slow). ``signoff`` ``electrical`` judges the capacitance of every net and passes. The check was seen failing with ``SLEW_LIMIT=0.5`` (``ECO_NETS FAIL``, five nets over).

Own checks on the ECO top all pass (``make eco-checks``): flat timing in both modes and corners, the clock report at both corners, the top floorplan, the APB loop at 1.0 ns, the scan shift of every chain (chain 8 still 736 flops), the clock stop and the reset release on the netlists, and the DEF wire comparison. ``tests/eco_cases.sh`` passes, each of its 12 planted faults caught by its named case (``ECO_CASES PASS``, 185 s). The kit's strict antenna deck found no marker on the ECO top's GDS (``ANTENNA_STRICT PASS: 0 markers``), and ``signoff`` with the extra DRC sets (a copy of the configuration on this GDS, ``--only drc``) ran 862 KLayout rules with no marker in 1,989 s, density not checked.

Mutant draws on the patched RTL with the patched bench: the default draw 29 of 30 and 19 of 20 (in this run), seed 2 26 of 30 and 19 of 20, seed 3 24 of 30 and 19 of 20 (under the bar of 26, as for the 1.3 RTL, whose seed 3 draw leaves the same six survivors). No survivor is in the ECO's logic.

The locked testbench was also run on the patched RTL before ``eco/tb.patch`` existed (``signoff run signoff/acq_top-eco.toml --only lock,design,bench``). All twelve runs failed at its register check, which writes ``0xFFFF_FFFE`` to ``TRIG_OUT`` and expects ``0x6`` back (``MISMATCH read of 0x008 gave 0000000e, expected 00000006``). That is release 1.3's map, in which bit 3 ignores writes, so the locked bench can't pass on an RTL that implements bit 3. The patched bench merges ``TRIG_OUT`` with ``0xF`` and passes on the patched RTL and on the ECO netlist.
