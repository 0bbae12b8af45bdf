{
  "top": "acq_top",
  "files": ["rtl/common/acq_pkg.sv", "rtl/common/clock_gate.sv", "rtl/common/sync_2ff.sv", "rtl/common/sync_3ff.sv", "rtl/common/reset_sync.sv",
            "rtl/common/sram_2p_512x32.sv", "rtl/common/sram_2p_256x16.sv", "rtl/channel/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "ch_clk0", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "ch_clk1", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "ch_clk2", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "ch_clk3", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "disp_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "apb_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "disp_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "acq_tb",
    "files": ["build/bench/tb/acq_model_pkg.sv", "build/bench/tb/acq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=window", "+test=mask", "+test=resets", "+test=backpressure", "+test=apb_stop", "+test=overlap", "+test=stop_all", "+test=triggers", "+test=commit", "+test=restart", "+test=test_mode"]
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/tb/acq_model_pkg.sv",
  "macros": ["acq_channel", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/acq_top/setup.tcl", "sdc": ["constraints/acq_top.func.sdc"]},
  "goal": {"figure": "bench_channel_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
