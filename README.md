# Celestar-ACQ

Celestar-ACQ is the four-channel waveform acquisition and density-histogram block of an oscilloscope ASIC in IHP SG13G2. Each channel takes 8 samples of 8 bits per 117.5 MHz cycle from its ADC deserializer, triggers with hysteresis, tests a mask, decimates to min/max columns and counts every sample into a 128 x 64 density tile held in four two-port SRAM banks. Min/max packets and finished tiles leave on one 64-bit AXI4-Stream, and the block is configured over APB. Each channel's clock can stop and restart on its own, through a drain, a gated clock root and a reset that holds for 8 running cycles.

The block has two levels. The channel partition `acq_channel` (five SRAMs) is hardened once and placed four times under the top `acq_top`, which holds the tile FIFOs, the stream arbiter, the register file, the channel bridges, the trigger router and the stop and restart controllers.

![Routed channel partition](doc/images/acq_channel_routed.png)

*The routed channel partition (run r04): the SRAM column at the west edge with a channel under each pin edge, and the logic column to the east.*

## Status

The design is **not signed off**. The partition `acq_channel` gives **SIGNOFF PASS** in a whole `signoff` run (run r05, commit `9ded77b`). The top `acq_top` is routed to GDS (run r06, commit `77d2d24`) and passes LVS, routing, antennas, IR drop, crossings, equivalence and gate-level simulation (runs r06 and r07), with its misses listed in `signoff/pending`. RTL freeze is not declared yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample rate per channel | at least 940 MS/s | 940.1 MS/s (`bench_channel_msps`) | r05, `workload` run |
| Stop acknowledge, four channels together | at most 32 `ch_clk` cycles | 23 cycles | r05, `stop_all` run |
| Sample port to bin write | at most 9 cycles | 6 cycles, from the edge that captures the sample to the edge that writes its bin | `tests/latency.sh` |
| Stop and restart, each channel 10 times | zero tile mismatches | 0 mismatches in 40 restarts | r05, `restart` run |
| Partition cells | about 15,000 (limit 30,000) | 15,916 logic cells, 23,053 placed with buffers, ties and the tree | r05 |
| Top cells | about 15,000 (limit 30,000) | 9,870 without buffers and ties | r01 |
| Partition utilization | 52% | 52.0% at the floorplan, 56.5% routed | r02, r05 |
| Plain channels between partitions | at most 30 um | 30 um | r06 |
| Partition setup and hold, both corners, both modes | no negative slack | setup +0.131 ns (slow), hold +0.034 ns (fast) | r05 |
| Partition clock skew, slew | skew at most 0.6 ns | 0.48 ns, slew 63 ps | r05 |
| Static IR drop | 2.0% partition, 1.0% top, 3% together | partition 0.16% (r05), top 0.19% (r06), 0.35% together | r05, r06 |
| Partition DRC, LVS, antennas | clean | clean | r05 |
| Top LVS, antennas, routing | clean | clean | r06 |
| Top DRC | clean | main rules and four of the six extra rule sets clean; two extra sets had not finished at the stop | r06 |
| Flat setup and hold across the hierarchy, both modes and corners | no negative slack | setup +0.602 ns (slow), hold +0.164 ns (slow) and +0.034 ns (fast) | r06, `scripts/flat_timing.tcl` |
| Top setup and hold through the partition's views | no negative slack | setup passes; hold -0.240 ns at the partitions' sample pins (open) | r06 |
| `ch_clk` insertion from the block pin | at most 4.6 ns | 2.739 ns at most | r06, `scripts/clock_report.tcl` |
| Four channels' insertion match | within 0.3 ns | 0.024 ns | r06 |
| `disp_clk` insertion | at most 2.7 ns | 1.027 ns | r06 |
| Skew in any domain | at most 0.6 ns | `ch_clk0` 0.665, `ch_clk1` 0.522, `ch_clk2` 0.697, `ch_clk3` 0.984, `disp_clk` 0.043, `apb_clk` 0.201 ns (three open) | r06 |
| Scan chains | every chain shifts | 2 partition chains of 1,371 flops, 10 top chains | r05, r06, `tests/scan_shift.sh` |

Runs are recorded in `runs/`: `runs/runs.csv` holds the run table, `runs/signoff.csv` the recorded sign-off figures, and each run that decided something has a record.

### Open items

- The top's sign-off misses of run r06, each in `signoff/pending` with its figure and cause: hold at the partitions' sample pins through the partition's view (the flat timing of the same layout passes), and six pins over the capacitance limit. The equivalence, RTL and gate-level checks that also failed in r06 pass on the same layout in run r07.
- Skew within `ch_clk0`, `ch_clk2` and `ch_clk3` (up to 0.984 ns against 0.6 ns), because the top's own channel flops are clocked before the partition's latest flops.
- Antenna diodes at the partitions' pins in the top are not placed, so only the `signoff` antenna check on the top's own wires stands.
- Hand-off views of the top (its LEF and Liberty) are not built yet. The partition's are.
- A second mutant draw (`--seed 2`) at the top catches 24 of 30, below the bar of 26. The default draw, which CI uses, passes. The survivors are listed in run r03.
- `make signoff` has not yet run end to end from a clean checkout. Each level was built through its make targets in one build tree (runs r04 and r06).
- RTL freeze is not declared.

## Building and testing

The test command is

    make ci

It runs, as counted stages, the `signoff` function checks (lock, design, bench and mutants) at both levels, the partition's flow through placement with its guards (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan target check, `signoff run --early` on both levels, and the project's own tests. `.ci/run` installs what it needs and calls it.

`make signoff` builds both levels to GDS, runs `signoff` on the partition and then on the top, and runs the project's own checks (`make checks`, the four-state reset test and the latency test). `make flow-acq_channel` and `make flow-acq_top` stop after placement, and `make pictures` draws the pictures in `doc/images`. Every result is rebuilt from the committed files into `build/`.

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
