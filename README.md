# Celestar-ACQ

Celestar-ACQ is the four-channel waveform acquisition and density-histogram block of an oscilloscope ASIC in IHP SG13G2. Each channel takes 8 samples of 8 bits per 117.5 MHz cycle from its ADC deserializer, triggers with hysteresis, tests a mask, decimates to min/max columns and counts every sample into a 128 x 64 density tile held in four two-port SRAM banks. Min/max packets and finished tiles leave on one 64-bit AXI4-Stream, and the block is configured over APB. Each channel's clock can stop and restart on its own, through a drain, a gated clock root and a reset that holds for 8 running cycles.

The block has two levels. The channel partition `acq_channel` (five SRAMs) is hardened once and placed four times under the top `acq_top`, which holds the tile FIFOs, the stream arbiter, the register file, the channel bridges, the trigger router and the stop and restart controllers.

![Placed channel partition](doc/images/acq_channel_placed.png)

*The channel partition after placement (run r02): the SRAM column at the west edge with a channel under each pin edge, and the logic column to the east.*

## Status

The design is **not signed off**. Both levels are carried through placement, and the RTL passes every bench run. Clock trees, routing, GDS and whole sign-off runs are not done yet. The figures below come from commit `c60e2ac` (flow) and from the function checks at the commit that adds this README; each row names its run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample rate per channel | at least 940 MS/s | 940.1 MS/s (`bench_channel_msps`) | function checks, `workload` run |
| Stop acknowledge, four channels together | at most 32 `ch_clk` cycles | 23 cycles | function checks, `stop_all` run |
| Sample port to bin write | at most 9 cycles | 6 cycles, from the edge that captures the sample to the edge that writes its bin | `tests/latency.sh` |
| Stop and restart, each channel 10 times | zero tile mismatches | 0 mismatches in 40 restarts | function checks, `restart` run |
| Partition cells (unique logic) | about 15,000 (limit 30,000) | 15,860 without buffers and ties | r01 |
| Top cells (own logic) | about 15,000 (limit 30,000) | 9,870 without buffers and ties | r01 |
| Partition utilization | 52% | 52.0% at floorplan, 54.1% placed | r02 |
| Plain channels between partitions | at most 30 um | 30 um | r02 |
| Partition setup, placed, slow corner | WNS at least -0.43 ns at this stage | +0.007 ns | r02 |
| Setup and hold, routed, both corners | no negative slack | not measured | |
| `ch_clk` insertion from block pin | at most 4.6 ns, four within 0.3 ns | not measured | |
| `disp_clk` insertion | at most 2.7 ns | not measured | |
| Skew in any domain | at most 0.6 ns | not measured | |
| Static IR drop | 2.0% partition, 1.0% top, 3% together | not measured | |
| DRC and LVS | clean | not run | |

Runs are recorded in `runs/` (`runs/runs.csv` and one record per run that decided something).

### Open items

- Clock trees, routing, GDS, hand-off views and whole `signoff` runs at both levels.
- The project's own scripts for flat timing across the hierarchy, insertion delay and skew, and the scan shift simulation.
- RTL freeze is not declared.

No whole `signoff` run has been made yet, so `signoff/pending` does not exist. CI runs the checks that need no layout, which pass at both levels.

## Building and testing

The test command is

    make ci

It runs, as counted stages, the `signoff` function checks (lock, design, bench and mutants) at both levels, the partition's flow through global placement with its guards (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan target check, `signoff run --early` on both levels, and the project's own tests. `.ci/run` installs what it needs and calls it.

Other targets: `make flow-acq_channel` and `make flow-acq_top` build each level through placement, and `make pictures` draws the picture above. Every result is rebuilt from the committed files into `build/`.

Tools that the project needs, all used where they are installed: the `signoff` command (the project's sign-off, which the project does not change or wrap), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD platform files under `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and sizes, `channel/` the partition, `top/` the top |
| `tb/` | reference model and self-checking testbench |
| `tests/` | the project's own tests (four-state reset check, latency) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`lib/`) and per-block setup, floorplan, clock and ECO files |
| `scripts/` | scan stitching, floorplan and scan target check, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | the plan, the interface, the partition, integration notes and the review table (reStructuredText) |
| `runs/` | run table and run records |
