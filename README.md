# Celestar-ACQ

Celestar-ACQ is the four-channel waveform acquisition and density-histogram block of an oscilloscope ASIC in IHP SG13G2. Each channel takes 8 samples of 8 bits per 117.5 MHz cycle from its ADC deserializer, triggers with hysteresis, tests a mask, decimates to min/max columns and counts every sample into a 128 x 64 density tile held in four two-port SRAM banks. Min/max packets and finished tiles leave on one 64-bit AXI4-Stream, and the block is configured over APB. Each channel's clock can stop and restart on its own, through a drain, a gated clock root and a reset that holds for 8 running cycles.

The block has two levels. The channel partition `acq_channel` (five SRAMs) is hardened once and placed four times under the top `acq_top`, which holds the tile FIFOs, the stream arbiter, the register file, the channel bridges, the trigger router and the stop and restart controllers.

![Routed top](doc/images/acq_top_routed.png)

*The routed 1.5 top (run r48): the four partitions in a row above the south strip, on the top's routing tracks, with the clock trunks in the 29.76 um channels between them, and the north band of 187.7 um that holds the top logic, each channel's group over its partition and the APB slave at the west end. The band's long nets are repeated wires.*

## Status

The signed-off release is **release 1.5**: commit `31282ee`, release run r49 (a clean clone beside the locked files, an empty HOME, `make -j2 signoff SIGNOFF_FLAGS=--release`, 3,456 s): SIGNOFF PASS for the partition `acq_channel` (31 checks) and the top `acq_top` (32 checks) at the release bars, with `lock`, `goals`, `faults` and `record` passing at both levels and every own check passing. Its figures were recorded by run r48 (`make -j2 signoff SIGNOFF_FLAGS=--record` on commit `b3d6998`, the same design files), which r49 repeats exactly. Release 1.5 builds `TRIG_OUT` bit 3 (`any`) into the RTL, where release 1.4 had it by a metal-only ECO, and mends the stream side so that a system reset while `axis_tready` is held low still closes the channel's open packet with an all-zero cut beat. The top is laid out afresh. The partition is release 1.0's (DEF md5 `ebfdafb8...`), the top's DEF md5 is `9192a602...` (run r47, repeated by r48 and r49). The hand-off (`make handoff`) is this top with that partition, and its SDC files read without the sign-off installation, with every port budget counted from the mean register arrival as the integration notes give it.

### Release 1.5

Every figure in this table comes from run r48, which the release run r49 repeats exactly, unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| APB endpoint groups at placement: `prdata`, `apb_pready`, `apb_pslverr`, bridges, register units | at least +1.5 ns | +2.050, +3.069, +3.286, +2.918, +1.728 ns | r47 (placement of r46 trial 4), `scripts/apb_loop.tcl` |
| APB endpoint groups at global routing | at least +1.0 ns | +1.303, +2.376, +2.564, +1.499, +1.234 ns | r47 |
| APB endpoint groups at sign-off | at least +1.0 ns | +1.359, +2.348, +2.445, +2.340, +1.348 ns | r48, `make check-apb-loop` |
| Every top path at sign-off (`signoff` goal on `setup_slack_ns`) | at least +0.5 ns | +1.348 ns (`apb_paddr[7]` to `g_channel[3].u_regs.trigger[1]`); `goals` passes | r48 |
| Flat setup at top registers, `func` and `shift`, slow | at least +0.5 ns | +1.348 and +1.616 ns | r48, `scripts/flat_timing.tcl` |
| Flat setup and hold across the hierarchy, both modes and corners | no negative slack | func: setup +0.602 ns (slow), hold +0.220 ns (slow) and +0.056 ns (fast); shift: setup +1.398 ns (slow) | r48 |
| Recovery and removal, flat | no negative slack | recovery +2.392 ns (slow) and +6.067 ns (fast) in `func`, +1.398 and +5.703 ns in `shift`; removal +0.868 ns (slow) and +0.289 ns (fast) in `func` | r48 |
| Top hold (`signoff`) | no negative slack | +0.066 ns (fast) | r48 |
| Partition setup and hold | no negative slack | setup +0.131 ns (slow), hold +0.034 ns (fast) | r48 |
| `ch_clk` insertion from the block pin | at most 4.6 ns | 2.899 ns at most (slow), 1.342 ns for `ch_clk0` (fast) | r48, `scripts/clock_report.tcl` |
| Four channels' insertion match | within 0.3 ns | 0.022 ns (slow) | r48 |
| `disp_clk` insertion | at most 2.7 ns | 1.655 ns (slow) | r48 |
| Skew in any domain | at most 0.6 ns | `ch_clk0` to `ch_clk3` 0.508 each, `disp_clk` 0.296, `apb_clk` 0.413 ns (slow) | r48 |
| Clock pin slew at the typical corner (`signoff` `clocks`) | at most 150 ps | every pin; 156.47 ps on one pin before the far-sink bunches (r47) | r48 |
| Static IR drop, top | 1.0% | 0.49% | r48 |
| Power, workload run, typical corner | no limit | 152.99 mW | r48 |
| Outline | top at most 9,600,000 um2 (goal 8,700,000) | 8,697,508 um2, pins and die as 1.3 | r48 |
| DRC, LVS, antennas at both levels | clean | clean (main rules at the top at the release); every extra DRC set (862 rules) and the strict antenna check clean on the same GDS | r49, r48 |
| Bench: every run, both levels, with the stall cases | every run passes | 12 of 12 at each level, on RTL and on the routed netlists (`gatesim`) | r48 |
| Stall cases seen failing on the old arbiter | each case | `stall_header` and `stall_restart` fail on `tests/faults/cut_not_kept.patch` and pass on the RTL; `faults` passes | r48 |
| Hand-off SDC read plainly, port slacks against the sign-off constraints | within 10 ps | every port of both levels, both modes and corners; largest difference 7.1 ps (top), 0.7 ps (partition); fails on clock-pin budgets (71 ports, up to 2.7 ns) | r48, `make handoff-check`, `make handoff-check-fault` |
| Coverage | 90% of lines and branches | top lines 99.0%, branches 99.0%; partition lines and branches as 1.3 | r48 |
| Mutants, default draw | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20; partition passes | r48 |
| Mutants, seeds 2 and 3, top | 85% of 30, 70% of 20 in control | seed 2: 26 of 30, 19 of 20; seed 3: **24** of 30, 19 of 20 | r48 (`signoff run --only mutants --seed N` on its build) |
| Scan chains | every chain shifts | chains 0 to 7 of 1,547 and 1,548 flops, 8 of 737 (with `TRIG_OUT` bit 3), 9 of 161 (with the four owed-cut flops) | r48, `tests/scan_shift.sh` |
| Sample rate, stop acknowledge, latency, restarts, clock stop, reset release, drop counter, `STATUS` bit 5 | as release 1.2 | 940.1 MS/s, 23 cycles, 6 cycles; every own check passes | r48 |

### Open items of release 1.5

- The locked testbench fails on the 1.5 RTL: its register check expects `TRIG_OUT` bit 3 to read 0 (release 1.3's register map), and it has no stall case. Both levels are signed off with the patched bench (`tb/patches/trig_out_any.patch` and `stall_reset.patch`, applied by the build), whose twelve runs pass on the RTL and the netlists.
- The stall cases test channel 0 and min/max packets only: a tile cut behind a stalled stream (`axis_tuser` 2'b11) is not tested, nor the time at which the cut beat comes. The bench notes an owed cut 40 ns after `apb_rst_n` falls, which holds with `disp_clk` at its rated frequency (run r48).
- The patch stage can't add a buffer: its session reads the routed database without global routes, and the resizer's rebuffer then stops with signal 11 (`makeBufferedNetGroute`, run r45). Pin swaps are left out for the same kind of crash. The 1.5 top needed neither, since the band groups give the APB loop its margin before routing (runs r46 and r47).
- Mapping the APB slave and the register units apart (`read_slang --keep-hierarchy`) was tried and dropped (run r46, trial 2); the top is mapped flat, and the band group rule keeps the shared gates of the request decode and read return at the APB slave.
- The kit's extra DRC sets (862 rules, no marker, 1,999 s, density not checked) and the strict antenna check (no marker) ran once on the 1.5 top's GDS, outside `make signoff` (run r49's record).
- The top's mutant draw with seed 3 catches 24 of 30 on the 1.5 RTL and bench, under the bar of 26, with the same survivors as on the 1.3 and 1.4 RTL (#0, #10, #12, #13, #23, #27 and control #97, run r37); none is in the arbiter or `TRIG_OUT` logic. Seed 2 catches 26 of 30 and the default draw 29 of 30.
- Carried from 1.3: the incremental router moves about 40 untouched nets in the patch stage (39 in run r47, listed and checked); the trunk wiring rule stays because the alignment's estimates credit it; the resizer counts antenna diodes as fanout in the flow's own reports; the bench's CPU time note.

## Earlier releases

Release 1.4 is commit `5bc057f`, release run r44: SIGNOFF PASS for the partition (31 checks), the 1.3 top that was the ECO's start (32) and the ECO top `acq_top-eco` (33) at the release bars. It added `TRIG_OUT` bit 3 to the routed 1.3 top by a metal-only ECO with 15 of its spare cells, changing only Metal1 to Metal3, Via1 and Via2 (DEF md5 `4a59c7c2...`, run r43). Its scripts run at commit `094d708`.

![ECO region](doc/images/acq_top_eco_region.png)

*The ECO region at the west end of the band (runs r43 and r44): the spares in use (strong blue), the new nets (magenta), the branches and rerouted nets (green), the 1.3 wires that the tapped nets keep (orange) and the removed tie wires (hatched). The band of the 1.3 top, with its groups, repeaters and spare groups told apart, is in `doc/images/acq_top_band.png`.*

### Release 1.4

Every figure in this table comes from run r43, which the release run r44 repeats exactly.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added, removed, moved, resized (`signoff` goals, `frozen`) | none | 0, 0, 0, 0; `frozen` 13 of 13 | r43 |
| Layers changed | Metal1 to Metal4 and Via1 to Via3 only | Metal1, Metal2, Metal3, Via1, Via2; Metal4, Via3 and Via4 to TopMetal2 unchanged | r43, `frozen` and the DEF comparison |
| Nets rerouted (`nets_rerouted`) | at most the edit list's 56 | 56, every one on the list (`make acq_top_eco-wire-diff`) | r43 |
| APB endpoint groups at sign-off: `prdata`, `apb_pready`, `apb_pslverr`, bridges, register units | at least +1.0 ns | +1.389, +1.467, +1.618, +1.464, +1.390 ns; `apb_prdata[3]` +1.688 ns | r43, `make eco-apb-loop` |
| Every top path (`signoff` `setup_slack_ns`) | at least +0.5 ns | +1.389 ns | r43 |
| Flat setup at top registers, `func` and `shift`, slow | at least +0.5 ns | +1.389 and +2.003 ns | r43, `make eco-flat-timing` |
| Hold, both corners (`signoff`; flat) | no negative slack | +0.039 ns fast (the new flop from `apb_pwdata[3]`); flat +0.208 slow, +0.039 fast | r43 |
| Recovery and removal, the new flop's reset included | no negative slack | flat +1.989 / +1.020 ns slow; new flop +14.839 / +3.997 ns slow, +17.630 / +1.515 ns fast | r43, `make eco-nets` |
| Slew, capacitance and fanout of every tapped, rerouted and new net | within the limits | slew at most 1.568 ns (`_05573_`), fanout at most 7; `signoff` `electrical` passes | r43 |
| `ch_clk` insertion; channels within; `disp_clk`; skew | as 1.3 within 4.6 ns, 0.3 ns, 2.7 ns, 0.6 ns | 2.899 ns slow, 1.352 ns fast; 0.016 ns; 1.738 ns; 0.508, 0.295 and 0.491 ns | r43, `make eco-clocks` |
| Static IR drop, top | 1.0% | 0.51% | r43 |
| Power, workload run, typical corner | no limit (as 1.3: 153.27 mW) | 153.27 mW | r43 |
| DRC, LVS, antennas | clean | clean (main rules); every extra DRC set (862 rules) and the strict antenna check clean on the same GDS | r43 |
| Function: bench, coverage, equivalence | every run passes; 90% lines and branches | 12 of 12 runs on the patched RTL and netlist (`gatesim`); lines 99.0%, branches 99.0%; `equiv` and `rtl` pass | r43 |
| ECO cases seen failing on planted faults | each case | 12 faults, each caught by its case (`tests/eco_cases.sh`) | r43 |
| Mutants of the patched top: default, seeds 2 and 3 | 26 of 30, 14 of 20 in control | default 29 and 19; seed 2 26 and 19; seed 3 **24** and 19 | r43 |

The ECO uses 15 spares: 11 of the APB group (`spare_regs_*`) and 4 of the `ch0` group, which ORs the four channels' sweep starts off the APB loop. The edit list is derived by script from the 1.3 and patched netlists, and the routing holds every other net, the router's patches included, in a scratch session, so that no other net's wire changes (plan, section Metal-only ECO of release 1.4; runs r41 to r43).

### Open items of release 1.4

- The locked testbench fails on the patched RTL in every run. Its register check writes `0xFFFF_FFFE` to `TRIG_OUT` and expects `0x6` back, which is release 1.3's register map (bit 3 reads 0). Release 1.4 makes bit 3 writable, as the specification asks, so the locked bench misstates the 1.4 function here. The patched bench (`eco/tb.patch`) merges `TRIG_OUT` with `0xF`, and its twelve runs pass on the patched RTL and the ECO netlist.
- The top's mutant draw with seed 3 catches 24 of 30 on the patched RTL, under the bar of 26, as it did on the 1.3 RTL with the same six survivors (run r37). None is in the ECO's logic.
- `spare_regs_mux2_1` can't be used: its output pin lies under held Metal2 with the next cell's output pin beside it, and the router finds no legal way out (run r42).
- The kit's extra DRC sets (862 rules, no marker, 1,989 s, density not checked) and the strict antenna check (no marker) ran once on run r43's GDS of the ECO top, outside `make signoff`.
- The delay that each tap adds was read from the slack lists before and after the ECO, not tap by tap before the edit list was fixed (run r41).
- Carried from 1.3: the incremental router moves about 50 untouched nets in the 1.3 patch stage (listed and checked); the trunk wiring rule stays because the alignment's estimates credit it; the resizer counts antenna diodes as fanout in the flow's own reports; the bench's CPU time note.

Release 1.3 is commit `fecbeba`, release run r39: SIGNOFF PASS for `acq_channel` (31 checks) and `acq_top` (32 checks) at the release bars. It gives the top's APB paths a designed setup margin (repeated wires on the band's long nets) and a patch stage that routes only what it changes. The layouts are run r38's: partition DEF md5 `ebfdafb8...` (release 1.0's), top DEF md5 `782b9f3e...`. Releases 1.2 (commit `80951b5`, run r31) and 1.1 (commit `95403a9`, run r24) build from their own commits.

### Release 1.3

Every figure in this table comes from run r38, which the release runs r39 and r44 repeat exactly, unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| APB endpoint groups at placement | at least +1.5 ns | `prdata` +1.651, `apb_pready` +2.447, `apb_pslverr` +2.621, bridges +1.846, register units +1.544 ns | r38 (placement of r36), `scripts/apb_loop.tcl` |
| APB endpoint groups at global routing | at least +1.0 ns | +1.149, +1.487, +1.666, +1.275, +1.108 ns | r36, `scripts/apb_loop.tcl` |
| APB endpoint groups at sign-off | at least +1.0 ns | +1.412, +1.493, +1.635, +1.469, +1.413 ns | r38, `scripts/apb_loop.tcl` on the final extraction |
| Every top path at sign-off (`signoff` goal on `setup_slack_ns`) | at least +0.5 ns | +1.412 ns; `goals` passes | r38 |
| Flat setup at top registers, `func` and `shift`, slow | at least +0.5 ns | +1.412 ns (`func`), +2.005 ns (`shift`) | r38, `scripts/flat_timing.tcl` |
| Move of any APB group in the patch stage | at most 0.05 ns | at most 0.001 ns | r38 |
| Nets the patch changed, each listed | every net whose wires differ | 61 nets differ between the detailed route's DEF and the final DEF, all on the patch's lists (63 routed) | r38, `make acq_top-wire-diff` |
| Recovery and removal, flat | no negative slack | recovery +1.989 ns (slow) and +5.909 ns (fast) in `func`, +1.382 and +5.692 ns in `shift`; removal +1.020 ns (slow) and +0.348 ns (fast) in `func` | r38 |
| Flat setup and hold across the hierarchy, both modes and corners | no negative slack | func: setup +0.602 ns (slow), hold +0.211 ns (slow) and +0.050 ns (fast); shift: setup +1.382 ns (slow) | r38 |
| Partition setup and hold | no negative slack | setup +0.131 ns (slow), hold +0.034 ns (fast) | r38 |
| `ch_clk` insertion from the block pin | at most 4.6 ns | 2.899 ns at most (slow), 1.352 ns at most (fast) | r38, `scripts/clock_report.tcl` |
| Four channels' insertion match | within 0.3 ns | 0.017 ns (slow), 0.009 ns (fast) | r38 |
| `disp_clk` insertion | at most 2.7 ns | 1.738 ns (slow) | r38 |
| Skew in any domain | at most 0.6 ns | `ch_clk0` to `ch_clk3` 0.508 each, `disp_clk` 0.295, `apb_clk` 0.491 ns (slow) | r38 |
| Static IR drop, top | 1.0% | 0.51% | r38 |
| Outline | top at most 9,600,000 um2 (goal 8,700,000) | 8,697,508 um2 (5,136 x 1,693.44 um), band 187.74 um (185 um set) | r38 |
| Plain channels between partitions | at most 30 um | 29.76 um, no logic cell in them; every group in its stretch | r38, `scripts/check_top_floorplan.tcl` |
| DRC, LVS, antennas at both levels | clean | clean (main rules at the release); every extra DRC set (862 rules) and the strict antenna check clean on the same layout | r39, r38 |
| Sample rate, stop acknowledge, latency, restarts, clock stop, reset release, drop counter, `STATUS` bit 5, scan chains | as release 1.2 | 940.1 MS/s, 23 cycles, 6 cycles; every own check passes; chains 0 to 7 of 1,547 and 1,548 flops, 8 of 736, 9 of 157 | r38 |
| Mutants, default draw | 85% of 30, 70% of 20 in control | partition 29 of 30 and 17 of 20; top 29 of 30 and 19 of 20 | r38 |
| Mutants, seeds 2 and 3, top | 85% of 30, 70% of 20 in control | seed 2: 26 of 30, 19 of 20; seed 3: **24** of 30, 19 of 20 | r37 |
| Coverage | 90% of lines and branches | lines 98.7% (partition) and 99.0% (top), branches 98.7% and 99.0% | r38 |

### Open items of release 1.3

- The top's mutant draw with seed 3 catches 24 of 30 on the 1.3 locked testbench, under the bar of 26 (run r37). The register cases now in the bench catch three of release 1.2's survivors; the ones that stay are those of run r28, each with its worked case there (run r37 lists them).
- In the patch's incremental route the detailed router twice wrote the Metal3 segment of the trunk net `chtrunk_2_2_net` as a single point and left the net open without a marker (runs r35 and r36). The patch now finds such a path on every net it routed and routes the net again, which closed it both times, and it fails if one stays. The router also moves the wires of about 50 nets that the patch did not edit (48 in run r38); they are routed, listed and checked, not held.
- The channel clock trunks keep their double-width rule and stay on the router's layers. The global router's clock layer range reaches about 253 clock nets of this top, and with Metal5 to TopMetal2 its first global route took 1,581 s against 32 s and dropped the trunk rule. On extraction the rule gains nothing: the kit's extraction rules have one width per layer, and with the rule off each trunk was 11 to 27 ps faster. The layout with the rule still comes out better (channel skew 0.508 against up to 0.563 ns, fast hold +0.043 against -0.004 ns), only because the alignment's estimates credit the wider wire with one more delay cell per channel. So the rule stays in 1.3, and a layout without it needs the alignment's estimate of the trunks to match the extraction first (run r40).
- The extra DRC rule sets (0 markers in 862 rules) and the strict antenna check (0 markers) ran once on run r38's GDS, the layout of the release run r39, outside `make signoff`.
- The resizer counts antenna diodes as fanout, so the flow's own reports list the clock ports `ch_clk1` to `ch_clk3` over the fanout limit of 8; `signoff` counts diodes as capacitance only, and its `electrical` check passes. The patch no longer repairs fanout (run r36).
- The bench's CPU time over its twelve runs is 40 to 43 s when the machine is loaded (note only).

### Release 1.2

Release 1.2 is commit `80951b5`, release run r31: SIGNOFF PASS for both levels at the release bars. Every figure in this table comes from r31 unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample rate per channel | at least 940 MS/s | 940.1 MS/s (`bench_channel_msps`) | r31, `workload` run |
| Stop acknowledge, four channels together | at most 32 `ch_clk` cycles | 23 cycles | r31, `stop_all` run |
| Sample port to bin write | at most 9 cycles | 6 cycles | r31, `tests/latency.sh` |
| Stop and restart, each channel 10 times | zero tile mismatches | the `restart` run passes at both levels, on RTL and on the routed netlists (`gatesim`) | r31 |
| Clock stop at each partition's root gate | no gated edge while stopped, the gate open through the 8-cycle restart reset, other channels never stopped | 0 gated edges while stopped, 8 in the restart hold, no missed period elsewhere, on RTL and on the routed netlists | r31, `tests/clock_stop.sh` |
| Reset release of each synchronizer | third edge (the controller second), the pin in test mode | PASS on RTL and netlists | r31, `tests/reset_release.sh` |
| Drop counter saturation | holds at 0xFFFF_FFFF and clears | 454 saturated cycles, 0 errors in 1,436 checks | r31, `tests/split_counter.sh` |
| `STATUS` bit 5 | armed and running | PASS, and the test fails on its fault | r31, `tests/status_armed.sh` |
| Partition cells | about 15,000 (limit 30,000) | 15,916 logic cells | r31 (`signoff` size) |
| Top cells | about 15,000 (limit 30,000) | 10,402 logic cells | r31 (`signoff` size) |
| Outline | partition at most 1,860,000 um2, top at most 9,600,000 um2 (goal 8,700,000) | 1,851,613 um2 and 8,697,508 um2 (5,136 x 1,693.44 um); `goals` passes | r31 |
| Plain channels between partitions | at most 30 um | 30 um, no logic cell in them; band 187.9 um; every group in its stretch | r31, `scripts/check_top_floorplan.tcl` |
| Partition setup and hold, both corners, both modes | no negative slack | setup +0.131 ns (slow), hold +0.034 ns (fast) | r31 |
| Top setup and hold through the partition's views | no negative slack | setup +0.099 ns (slow), hold +0.058 ns (fast) | r31 |
| Flat setup and hold across the hierarchy, both modes and corners | no negative slack | func: setup +0.099 ns (slow), hold +0.202 ns (slow) and +0.054 ns (fast); shift: setup +0.539 ns (slow); across partition boundaries setup +0.278 ns (slow) | r31, `scripts/flat_timing.tcl` |
| Top recovery and removal, both modes | no negative slack | recovery +3.556 ns (slow) and +6.540 ns (fast) in `func`, +1.082 and +5.536 ns in `shift`; removal +1.285 ns (slow) and +0.457 ns (fast) | r31, `signoff` slack |
| Flat recovery and removal | no negative slack | recovery +0.959 ns (slow) and +5.534 ns (fast) in `func`, +0.539 and +5.488 ns in `shift`; removal +1.285 ns (slow) and +0.457 ns (fast) in `func`, none timed in `shift` | r31, `scripts/flat_timing.tcl` |
| `ch_clk` insertion from the block pin | at most 4.6 ns | 3.083 ns at most (slow), 1.419 ns at most (fast) | r31, `scripts/clock_report.tcl` |
| Four channels' insertion match | within 0.3 ns | 0.135 ns (slow), 0.055 ns (fast) | r31 |
| `disp_clk` insertion | at most 2.7 ns | 1.559 ns (slow) | r31 |
| Skew in any domain | at most 0.6 ns | `ch_clk0` to `ch_clk3` 0.508 each, `disp_clk` 0.100, `apb_clk` 0.360 ns (slow) | r31 |
| Static IR drop | 2.0% partition, 1.0% top, 3% together | partition 0.09% (VDD) and 0.16% (VSS), top 0.50% (VDD) and 0.11% (VSS), 0.58% and 0.27% together | r31 |
| DRC, LVS, antennas at both levels | clean | clean (main rules at the release); every extra DRC set and the strict antenna check clean on the same layout | r31, r30 |
| Mutants, default draw | 85% of 30, 70% of 20 in control | partition 29 of 30 and 17 of 20; top 29 of 30 and 19 of 20 | r31 |
| Mutants, seeds 2 and 3, top | 85% of 30, 70% of 20 in control | seed 2: 26 of 30, 18 of 20; seed 3: **23** of 30, 18 of 20 | r28 |
| Coverage | 90% of lines and branches | lines 98.7% (partition), 99.0% (top); branches 98.7% at both | r31 |
| Scan chains | every chain shifts | top chains 0 to 7 of 1,547 and 1,548 flops, 8 of 736, 9 of 157 | r31, `tests/scan_shift.sh` |

### Open items of release 1.2

- The APB read loop is the top's worst path and has +0.099 ns at sign-off (runs r30 and r31). The patch routes every net again, because the detailed router stops reading back its own jogs at the partition pins (`DRT-1010`), and each such reroute has moved the loop by 0.3 to 0.75 ns (runs r29 and r30): the loop's margin is what one deterministic reroute leaves, not a designed one. The path has gates of size 1 and 2 driving wires of up to 0.22 pF across the band; repeaters on the band's long nets are the next step.
- `scripts/apb_loop.tcl` read the loop about 2.7 ns too well after placement up to run r29, because the constraints left out the tree's insertion at the inputs there; its figures at global routing, detailed routing and the final stage in runs r27 and r29 are wrong by that much (run r30). It is mended.
- The extra DRC rule sets (0 markers in 862 rules) and the strict antenna check (0 markers; run r29's top had 10 on one pin's net) ran once on run r30's GDS, which the release run r31 repeats (same final DEF, md5 `724db71a...`), outside `make signoff`.
- The top's mutant draw with seed 3 catches 23 of 30 on the locked bench and 24 of 30 with the bench cases of `tests/bench/register_cases.patch`, under the bar of 26; its survivors can't be seen at the ports (run r28). The default draw and seed 2 pass. The patch, which also lengthens one wait in the `triggers` run, waits to be reviewed and folded into the locked bench; until then the draws count only the locked bench.
- The channel clock trunks carry a double-width, double-spacing rule, but stay on Metal2 and Metal3: the router has no layer range for single nets, and extraction gives the wider Metal2 the same resistance, so the rule changed the trunks' delay by no more than 0.03 ns (the plan, section Clock trees; measured on the 1.1 layout).
- The bench's CPU time over its twelve runs is 40 to 43 s when the machine is loaded (note only).
- The flow's resizer counts antenna diodes as fanout, so its own reports list about ten pins over the fanout limit of 8 after the patch's antenna rounds (among them the clock ports `ch_clk1` to `ch_clk3`); `signoff` counts diodes as capacitance only, and its `electrical` check passes (run r30).

### Release 1.1

Every figure in this table comes from run r24 unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample rate per channel | at least 940 MS/s | 940.1 MS/s (`bench_channel_msps`) | r24, `workload` run |
| Stop acknowledge, four channels together | at most 32 `ch_clk` cycles | 23 cycles | r24, `stop_all` run |
| Sample port to bin write | at most 9 cycles | 6 cycles, from the edge that captures the sample to the edge that writes its bin | r24, `tests/latency.sh` |
| Stop and restart, each channel 10 times | zero tile mismatches | 0 mismatches in 40 restarts | r24, `restart` run |
| Clock stop at each partition's root gate | no gated edge while stopped, the gate open through the 8-cycle restart reset, other channels never stopped | 0 gated edges after every APB stop, ADC stop and the system reset, 8 in the restart hold, no missed period elsewhere, on RTL and on the routed netlists of both levels | r24, `tests/clock_stop.sh` |
| Reset release of each synchronizer | third edge (the channel controller second), the pin in test mode | every output on its edge in 16 functional releases and with its pin in 32 test-mode checks, RTL and netlists | r24, `tests/reset_release.sh` |
| Drop counter saturation | holds at 0xFFFF_FFFF and clears | 454 saturated cycles, 0 errors in 1,436 checks | r24, `tests/split_counter.sh` |
| Partition cells | about 15,000 (limit 30,000) | 15,916 logic cells (buffers and ties aside), 23,053 placed with buffers, ties and the tree | r24 (`signoff` size), r10 (placed) |
| Top cells | about 15,000 (limit 30,000) | 9,939 logic cells, 16,826 placed; 73,603 logic cells over both levels | r24 (`signoff` size), r11 (placed) |
| Outline | partition at most 1,860,000 um2, top at most 9,600,000 um2 | 1,851,613 um2 (1,252.8 x 1,477.98 um) and 9,590,556 um2 (5,136 x 1,867.32 um); `goals` passes | r24 |
| Partition utilization | 52% | 52.0% at the floorplan, 56.5% routed | r02, r10 |
| Plain channels between partitions | at most 30 um | 30 um, no logic cell in them | r24, `scripts/check_top_floorplan.tcl` |
| Partition setup and hold, both corners, both modes | no negative slack | setup +0.131 ns (slow), hold +0.034 ns (fast) | r24 |
| Top setup and hold through the partition's views | no negative slack | setup +1.055 ns (slow), hold +0.065 ns (fast) | r24 |
| Flat setup and hold across the hierarchy, both modes and corners | no negative slack | setup +0.602 ns (func, slow), hold +0.226 ns (slow) and +0.062 ns (fast) | r24, `scripts/flat_timing.tcl` |
| Partition recovery and removal, both modes | no negative slack | recovery +0.932 ns (slow) and +3.401 ns (fast) in `func`, +18.88 and +21.35 ns in `shift`; removal +0.830 ns (slow) and +0.235 ns (fast) in both | r24, `signoff` slack |
| Top recovery and removal through the partition's views, both modes | no negative slack | recovery +4.662 ns (slow) and +6.928 ns (fast) in `func`, +2.046 and +6.034 ns in `shift`; removal +0.966 ns (slow) and +0.333 ns (fast) in `func`, none timed in `shift`, where the shift constraints cut the reset pins for hold | r24, `signoff` slack |
| Flat recovery and removal across the hierarchy, both modes | no negative slack | recovery +1.201 ns (slow) and +5.638 ns (fast) in `func`, +0.695 and +5.547 ns in `shift`; removal +0.966 ns (slow) and +0.325 ns (fast) in `func`, none timed in `shift` | r24, `scripts/flat_timing.tcl` |
| `ch_clk` insertion from the block pin | at most 4.6 ns | 2.951 ns at most (slow), 1.369 ns at most (fast) | r24, `scripts/clock_report.tcl` |
| Four channels' insertion match | within 0.3 ns | 0.040 ns (slow), 0.016 ns (fast) | r24 |
| `disp_clk` insertion | at most 2.7 ns | 1.021 ns | r24 |
| Skew in any domain | at most 0.6 ns | `ch_clk0` to `ch_clk3` 0.508, 0.508, 0.508, 0.527; `disp_clk` 0.053; `apb_clk` 0.168 ns | r24 |
| Partition clock skew and slew (`signoff`) | skew at most 0.6 ns | port registers within 0.187 ns, slew 63 ps | r24 |
| Static IR drop | 2.0% partition, 1.0% top, 3% together | partition 0.16%, top 0.58% (patched top 0.58%), 0.74% together | r24 |
| Partition DRC, LVS, antennas | clean | clean (main rules at the release; every extra set clean in r10) | r24, r10 |
| Top DRC, LVS, antennas, routing, slack, electrical, clocks | clean | clean; the extra DRC rule sets, left out at a release, are clean on the same layout | r24, r16 |
| Mutants, default draw | 85% of 30, 70% of 20 in control | partition 28 of 30 and 17 of 20, top 29 of 30 and 19 of 20, patched top 29 of 30 and 19 of 20 | r24 |
| Mutants, seeds 2 and 3 | 85% of 30, 70% of 20 in control | partition 28 and 28 of 30, 17 and 15 of 20; top 26 and **24** of 30, 20 and 19 of 20 | r20 |
| ECO of release 1.1: cells added, cells moved | at most 60, none moved or removed | 36 logic cells (47 with antenna diodes), 0 moved, 0 removed, 182 nets routed again; `equiv` proves all 2,305 registers against the resynthesized patched RTL | r24 (as r22) |
| ECO of release 1.1: top setup and hold | no negative slack | setup +1.051 ns (slow), hold +0.064 ns (fast); flat setup +0.602 ns, flat hold +0.221 ns (slow) and +0.045 ns (fast) | r24 (as r22) |
| Coverage | 90% of lines and branches | lines 98.7% (partition), 99.0% (top and patched top), branches 98.7% at all three | r24 |
| Scan chains | every chain shifts | 2 partition chains of 1,371 flops; top chains 0 to 7 of 1,547 flops, 8 of 728, 9 of 157 | r24, `tests/scan_shift.sh` |

Runs are recorded in `runs/`: `runs/runs.csv` holds the run table, `runs/signoff.csv` the recorded sign-off figures, and each run that decided something has a record. The release runs are in `runs/r15-release.rst` (1.0), `runs/r21-release-1.0.1.rst` (1.0.1), `runs/r24-release-1.1.rst` (1.1) and `runs/r31-release-1.2.rst` (1.2), the two attempts before release 1.0 in `runs/r13-release-attempts.rst`, the top's DRC with every extra rule set in `runs/r16-top-extra-drc.rst`, the mutant draws with seeds 2 and 3 in `runs/r17-mutant-draws.rst` and `runs/r20-mutant-draws.rst`, the analysis of their survivors and the bench cases that followed in `runs/r19-survivors.rst`, the ECO of release 1.1 with its sign-off in `runs/r22-eco.rst` and the patched top's DRC with every extra rule set in `runs/r23-eco-extra-drc.rst`, and its strict antenna check and the register-file test of `STATUS` bit 5 in `runs/r25-eco-checks.rst`. Release 1.2's band sizing is in `runs/r26-band-sizing.rst`, the first layout and sign-off of its top in `runs/r27-top-1.2.rst`, its mutant draws in `runs/r28-mutant-draws.rst`, the second patch and sign-off in `runs/r29-top-1.2-patch.rst`, the rebuild with the two-pass patch, the recorded sign-off of both levels, the extra DRC rule sets and the strict antenna check in `runs/r30-top-1.2-two-pass-patch.rst`, and the release run in `runs/r31-release-1.2.rst`. Release 1.3's reading of the 1.2 top, stage by stage, with the trace of `DRT-1010`, is in `runs/r32-apb-paths-1.2.rst`, its repeated-wire trials in `runs/r33-top-1.3-repeated-wires.rst`, the forced full reroute that measured M in `runs/r34-forced-full-reroute.rst`, its sign-offs in `runs/r35-top-1.3-first-signoff.rst`, `runs/r36-top-1.3-signoff.rst` and `runs/r38-top-1.3-record.rst`, its mutant draws in `runs/r37-mutant-draws-1.3-bench.rst`, the release run in `runs/r39-release-1.3.rst`, and the clock trunk study in `runs/r40-clock-trunk-layers.rst`.

### Open items of release 1.1

- The top's mutant draw with seed 3 catches 24 of 30, under the bar of 85%. None of its six survivors can be seen at the ports: two keep a stopped partition's clock running and fail `tests/clock_stop.sh`, and four are reset or idle-read changes that are overwritten before any read (run r20 gives each one). The draw with seed 2 and both partition draws pass, as do the default draws in the release run. The project's scripts do not count as kills in a draw.
- The full bench cannot tell the AND of bit 5 with the running state from the armed state alone, because the trigger leaves its armed state as soon as a stop reaches it; a copy without the AND passes every bench run (run r22, review row ECO-3 in `doc/design_review.rst`). `tests/status_armed.sh` drives the register file alone with the two states set independently and fails on that copy (`make test-status-armed-fault`); it was a CI stage from commit `03acdcc`, after the release commit, so the release run r24 did not run it (run r25 did).
- The frozen table of the patched top lists only the clock-tree changes (the new flops and the new leaf) under `except`. `signoff` reads new cells and the fill cells removed under them as no change to pins, outline or placement, and fails on an `except` name that matches no change, so those are described in the table's reason and counted in the ECO's report instead.
- The bench's CPU time over its twelve runs goes over the 40 s it is written for when the machine is loaded: 41.4 s at the partition and 43.6 s at the patched top in run r24, beside the other sign-offs and CI (32.5 s at the 1.0 top). `signoff` reports it as a note without failing.
- The channel trunks are buffers placed in the channels and routed by the router on Metal2 and Metal3; no TopMetal1 layer is forced on them. The plan describes what is built.
- The stricter antenna check of the top's GDS (`make check-antenna-top`) is not part of `make signoff`, because it takes about 20 minutes. It found 0 markers on run r11's GDS, whose layout the releases repeat, and 989 with the diodes taken out (`make check-antenna-top-fault`). On the patched top of run r22 it found 0 markers (run r25).

## Building and testing

The test command is

    make ci

It runs, as counted stages, the `signoff` function checks (lock, design, bench, coverage and mutants) at both levels, the partition's flow through placement with its guards (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the partition's floorplan and scan target check, `signoff run --early` on both levels, and the project's own tests, among them `tests/status_armed.sh` and `tests/stall_reset.sh`. `.ci/run` installs what it needs and calls it. The top's band, die area and groups are checked by `scripts/check_top_floorplan.tcl` in `make checks`, since the top's placement needs the routed partition's views, which CI does not build.

The testbench and its model in `tb/` are kept as locked. The build applies the patches in `tb/patches/` to copies under `build/bench/tb` (`make bench-sources`), and both levels' design descriptions read those copies: `trig_out_any.patch` gives the bench `TRIG_OUT` bit 3, and `stall_reset.patch` adds the two cases of a system reset behind a stalled stream (`stall_header` and `stall_restart`), which the `resets` run runs before its own cases. `tests/stall_reset.sh` runs the two cases alone, and `signoff`'s `faults` check runs it on `tests/faults/cut_not_kept.patch`, the stream arbiter without its owed cut, where it must fail.

`make signoff` builds both levels to GDS, runs `signoff` on the partition and the top, runs the project's own checks (`make checks`: flat timing, insertion and skew, the top floorplan, the APB loop at 1.0 ns on the extraction, the scan shift, and the clock stop at each partition's root gate and each reset synchronizer's release on RTL and on the routed netlists; the four-state reset test, the drop counter test, the latency test, the register-file test of `STATUS` bit 5 with its fault and the stall cases), and writes the hand-off (`make handoff`: each level's routed database and DEF, GDS, LEF, Liberty for three corners, netlist, SPEF and SDC, and the channels' insertion delays at the slow and fast corners, under `build/handoff/`). The hand-off SDC files are written from each level's routed database by `flow/lib/handoff_sdc.tcl`, with every port budget's reference pin resolved, so they read in any SDC reader. `make handoff-check` reads each of them in a plain OpenSTA session and compares every port's setup and hold slack, both modes and corners, with a session that reads the committed constraints as `signoff` does (`scripts/handoff_sdc_check.sh`), and `make handoff-check-fault` shows the check failing on files whose APB budgets count from the clock pin. `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with `runs/signoff.csv`; `SIGNOFF_FLAGS=--record` writes that file instead, in a run of its own, since `signoff` refuses both together. With `-j2` the partition's sign-off runs beside the top's build. `make check-antenna-top` runs the stricter antenna check on the top's GDS. `scripts/apb_loop.tcl` reports the slack of the APB read loop on a stage of the top (`OUT_DIR=build/acq_top STAGE=place` or `grt`, or `STAGE=final SPEF=build/acq_top/final_slow.spef`, with `FLOW_DIR`, `SCRIPTS_DIR` and `CONSTRAINTS_DIR` set as the Makefile sets them). `make flow-acq_channel` and `make flow-acq_top` stop after placement, and `make pictures` draws the pictures in `doc/images`. Every result is rebuilt from the committed files into `build/`.

Release 1.4's metal-only ECO is outside the build and CI: `eco/` (its RTL patch and planted faults), `mk/eco.mk`, `scripts/eco_derive.py`, `scripts/eco_splice.py`, `scripts/eco_nets.tcl`, `scripts/eco_images.py`, `flow/lib/eco_edit.tcl`, `flow/lib/eco_route.py`, `flow/lib/eco_import.tcl`, `tests/eco_cases.sh`, `designs/acq_top-eco.json` and `signoff/acq_top-eco.toml` stay in the tree and run at commit `094d708` (`make acq_top_eco-signoff`, `make eco-checks`, `make test-eco-cases`, `make pictures-eco`), where the bench patch is still `eco/tb.patch`. Releases 1.1 to 1.4 build with `make signoff` from their own commits.

The top's flow has a patch stage after detailed routing, in two sessions a pass. `flow/lib/patch_find.tcl` extracts the routed block, aligns the channel clock branches by resizing their delay cells, repairs slew and capacitance (with 30% to spare), setup (to 1.0 ns, without pin swaps) and hold on the extracted parasitics, and writes what changed as an edit list. `flow/lib/patch_apply.tcl` applies the list to a fresh read of the routed block with every other cell locked, puts the fill back wherever no new cell landed, routes only the edited nets, and lists every net it routed in `reports/patch_routed_nets.txt`. A second pass does the same on the patched block and copies it when it is clean. `make acq_top-wire-diff`, part of `make signoff`, lists the nets whose wires differ between the detailed route and the final DEF (`scripts/def_wire_diff.py`, with its self-test in CI) and fails on any that the patch did not list. `scripts/apb_loop.tcl` reports each APB endpoint group stage by stage, and `scripts/repeater_spacing.py` measures the layers' resistance and capacitance on an extraction and derives the repeater spacing (the plan, section APB read loop).

Tools that the project needs, all used where they are installed: the `signoff` command (the project's sign-off, which the project does not change or wrap), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD platform files under `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and sizes, `channel/` the partition, `top/` the top |
| `tb/` | reference model and self-checking testbench, as locked, and in `tb/patches/` the bench patches that the build applies |
| `tests/` | the project's own tests and planted faults, and the DEF comparison's test inputs |
| `eco/` | release 1.4's RTL patch and the planted faults of its bench cases, outside the build (they run at commit `094d708`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`lib/`) and per-block setup, floorplan, groups, spare cells, clock and trunk rule files |
| `scripts/` | scan stitching, floorplan checks, flat timing, clock report, APB loop report, port slacks and the hand-off SDC check, repeater spacing, DEF comparison, forced full reroute, layout picture, and release 1.4's ECO scripts |
| `signoff/` | sign-off configurations and locked limits (the pending list is `tb/pending`) |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | the plan, the interface, the partition, integration notes and the review table (reStructuredText) |
| `runs/` | run table, recorded sign-off figures and run records |
