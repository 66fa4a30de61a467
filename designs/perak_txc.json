{
  "top": "perak_txc",
  "files": [
    "rtl/txc_pkg.sv",
    "rtl/txc_clock_gate.sv",
    "rtl/txc_reset_pipe.sv",
    "rtl/sram/txc_sram_1r1w_128x64.sv",
    "rtl/txc_lane_lock.sv",
    "rtl/txc_lane_select.sv",
    "rtl/txc_deskew_buffer.sv",
    "rtl/txc_advance.sv",
    "rtl/txc_tile.sv",
    "rtl/txc_read_ctrl.sv",
    "rtl/txc_lane_map.sv",
    "rtl/txc_decoder_if.sv",
    "rtl/txc_marker_remove.sv",
    "rtl/txc_flow_merge.sv",
    "rtl/txc_output_pack.sv",
    "rtl/txc_axil_slave.sv",
    "rtl/txc_id_tie.sv",
    "rtl/txc_regs.sv",
    "rtl/perak_txc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "perak_txc_tb",
    "files": ["model/txc_model_pkg.sv", "tb/txc_bench_pkg.sv", "tb/perak_txc_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=lock_drift",
      "+test=lock_flat",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=events",
      "+test=overrun",
      "+test=conflict",
      "+test=lock_loss",
      "+test=realign",
      "+test=phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txc_model_pkg.sv",
  "macros": [
    {"name": "fakeregfile_128x64", "model": "rtl/sram/fakeregfile_128x64.sv"},
    {"name": "txc_tile", "model": "rtl/txc_tile.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/perak_txc/config.mk", "sdc": ["constraints/perak_txc.func.sdc"]},
  "goal": {"figure": "bench_blocks_per_cycle", "claimed": 2.9412},
  "lineage": {"kind": "own", "documents": []}
}
