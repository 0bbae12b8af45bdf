# Celestar-ACQ

Celestar-ACQ is the four-channel waveform acquisition and density-histogram block of an oscilloscope ASIC in IHP SG13G2. Each channel takes 8 samples of 8 bits per 117.5 MHz cycle from its ADC deserializer, triggers with hysteresis, tests a mask, decimates to min/max columns and counts every sample into a 128 x 64 density tile held in four two-port SRAM banks. Min/max packets and finished tiles leave on one 64-bit AXI4-Stream, and the block is configured over APB. Each channel's clock can stop and restart on its own, through a drain, a gated clock root and a reset that holds for 8 running cycles.

The block has two levels. The channel partition `acq_channel` (five SRAMs) is hardened once and placed four times under the top `acq_top`, which holds the tile FIFOs, the stream arbiter, the register file, the channel bridges, the trigger router and the stop and restart controllers.

![Routed top](doc/images/acq_top_routed.png)

*The routed 1.0 top (run r11, which the release runs r15, r21 and r24 repeat exactly; the ECO of release 1.1 adds 47 cells to it): the four partitions in a row above the south strip, with the clock trunks in the channels between them, and the north band that holds the top logic.*

## Status

This is **release 1.1**. The release run r24 cloned commit `95403a9` into an empty folder beside the locked limits and ran, with an empty `HOME` and no build folder, `make -j2 signoff SIGNOFF_FLAGS=--release` (exit 0 in 8,977 s). It built the partition and the 1.0 top from synthesis, patched the routed 1.0 top with the ECO of release 1.1, and gave **SIGNOFF PASS** at the release bars for the partition `acq_channel` (31 checks), the 1.0 top `acq_top` (32 checks) and the patched top `acq_top-eco` (33 checks), with `lock`, `goals`, `faults` and `record` passing in each. The project's own checks passed on both tops, and the hand-off of the patched top with the 1.0 partition was written. The partition's and the 1.0 top's layouts repeat releases 1.0 and 1.0.1 (runs r15 and r21) exactly, and the patched top repeats run r22, by DEF md5.

Release 1.1 adds bit 5 (armed) to each channel's byte of `STATUS`, by an ECO on the routed 1.0 top: 36 logic cells added (47 with antenna diodes), no 1.0 cell moved, removed or resized, 182 nets routed again, setup +1.055 to +1.051 ns and hold +0.065 to +0.064 ns, a stage of 864 s (run r24). The 1.0 top stays buildable and signed off. Every figure below comes from run r24 unless another run is named; the commits after `95403a9` add a test, CI stages and records, and change no RTL, constraint or flow script.

The previous release, 1.0.1, is commit `b66caa1` with run r21.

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

Runs are recorded in `runs/`: `runs/runs.csv` holds the run table, `runs/signoff.csv` the recorded sign-off figures, and each run that decided something has a record. The release runs are in `runs/r15-release.rst` (1.0), `runs/r21-release-1.0.1.rst` (1.0.1) and `runs/r24-release-1.1.rst` (1.1), the two attempts before release 1.0 in `runs/r13-release-attempts.rst`, the top's DRC with every extra rule set in `runs/r16-top-extra-drc.rst`, the mutant draws with seeds 2 and 3 in `runs/r17-mutant-draws.rst` and `runs/r20-mutant-draws.rst`, the analysis of their survivors and the bench cases that followed in `runs/r19-survivors.rst`, the ECO of release 1.1 with its sign-off in `runs/r22-eco.rst` and the patched top's DRC with every extra rule set in `runs/r23-eco-extra-drc.rst`, and its strict antenna check and the register-file test of `STATUS` bit 5 in `runs/r25-eco-checks.rst`.

### Open items

- The top's mutant draw with seed 3 catches 24 of 30, under the bar of 85%. None of its six survivors can be seen at the ports: two keep a stopped partition's clock running and fail `tests/clock_stop.sh`, and four are reset or idle-read changes that are overwritten before any read (run r20 gives each one). The draw with seed 2 and both partition draws pass, as do the default draws in the release run. The project's scripts do not count as kills in a draw.
- The full bench cannot tell the AND of bit 5 with the running state from the armed state alone, because the trigger leaves its armed state as soon as a stop reaches it; a copy without the AND passes every bench run (run r22, review row ECO-3 in `doc/design_review.rst`). `tests/status_armed.sh` drives the register file alone with the two states set independently and fails on that copy (`make test-status-armed-fault`); it is a CI stage and part of `make eco-checks` from commit `03acdcc`, after the release commit, so the release run r24 did not run it (run r25 did).
- The frozen table of the patched top lists only the clock-tree changes (the new flops and the new leaf) under `except`. `signoff` reads new cells and the fill cells removed under them as no change to pins, outline or placement, and fails on an `except` name that matches no change, so those are described in the table's reason and counted in the ECO's report instead.
- The bench's CPU time over its twelve runs goes over the 40 s it is written for when the machine is loaded: 41.4 s at the partition and 43.6 s at the patched top in run r24, beside the other sign-offs and CI (32.5 s at the 1.0 top). `signoff` reports it as a note without failing.
- The channel trunks are buffers placed in the channels and routed by the router on Metal2 and Metal3; no TopMetal1 layer is forced on them. The plan describes what is built.
- The stricter antenna check of the top's GDS (`make check-antenna-top`) is not part of `make signoff`, because it takes about 20 minutes. It found 0 markers on run r11's GDS, whose layout the releases repeat, and 989 with the diodes taken out (`make check-antenna-top-fault`). On the patched top of run r22 it found 0 markers (`make eco-check-antenna`, run r25).

## Building and testing

The test command is

    make ci

It runs, as counted stages, the `signoff` function checks (lock, design, bench, coverage and mutants) at both levels and on the patched RTL of release 1.1 (`signoff/acq_top-eco.toml`), the partition's flow through placement with its guards (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan target check, `signoff run --early` on both levels, and the project's own tests, among them `tests/status_armed.sh` on the patched RTL. `.ci/run` installs what it needs and calls it.

`make signoff` builds both levels to GDS, patches the routed top with the ECO of release 1.1 (`flow/eco/status_armed.tcl`, with the RTL and bench changes as patches in `eco/` applied to copies under `build/eco/`), runs `signoff` on the partition, the 1.0 top and the patched top (`signoff/acq_top-eco.toml`), runs the project's own checks (`make checks`: flat timing, insertion and skew, the top floorplan, the scan shift, and the clock stop at each partition's root gate and each reset synchronizer's release on RTL and on the routed netlists; the four-state reset test, the drop counter test and the latency test) and the same checks on the patched top, with the register-file test of `STATUS` bit 5 (`make eco-checks`), and writes the hand-off of the patched top with the 1.0 partition (`make handoff`: each level's routed database and DEF, GDS, LEF, Liberty for three corners, netlist, SPEF and SDC, and the channels' insertion delays at the slow and fast corners, under `build/handoff/`). `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with `runs/signoff.csv`; `SIGNOFF_FLAGS=--record` writes that file instead, in a run of its own, since `signoff` refuses both together. With `-j2` the partition's sign-off runs beside the top's build. `make check-antenna-top` runs the stricter antenna check on the top's GDS, and `make eco-check-antenna` on the patched top's. `make flow-acq_channel` and `make flow-acq_top` stop after placement, and `make pictures` draws the pictures in `doc/images`. Every result is rebuilt from the committed files into `build/`.

The top's flow has a patch stage after detailed routing: it extracts the routed block, aligns the channel clock branches by resizing their delay cells, repairs slew, capacitance and hold on the extracted parasitics, and routes the block again when anything changed.

Tools that the project needs, all used where they are installed: the `signoff` command (the project's sign-off, which the project does not change or wrap), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD platform files under `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and sizes, `channel/` the partition, `top/` the top |
| `tb/` | reference model and self-checking testbench |
| `tests/` | the project's own tests and planted faults |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`lib/`) and per-block setup, floorplan, clock and ECO files |
| `scripts/` | scan stitching, floorplan checks, flat timing, clock report, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | the plan, the interface, the partition, integration notes and the review table (reStructuredText) |
| `runs/` | run table, recorded sign-off figures and run records |
