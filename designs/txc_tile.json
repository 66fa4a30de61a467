{
  "top": "txc_tile",
  "files": [
    "rtl/txc_pkg.sv",
    "rtl/txc_clock_gate.sv",
    "rtl/txc_reset_pipe.sv",
    "rtl/sram/txc_sram_1r1w_128x64.sv",
    "rtl/txc_lane_lock.sv",
    "rtl/txc_lane_select.sv",
    "rtl/txc_deskew_buffer.sv",
    "rtl/txc_advance.sv",
    "rtl/txc_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "txc_tile_tb",
    "files": ["model/txc_model_pkg.sv", "tb/txc_bench_pkg.sv", "tb/txc_tile_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": ["+test=drift", "+test=flat", "+test=phases", "+test=standard", "+test=marker_bits", "+test=recapture"]
  },
  "spec": "doc/specification.rst",
  "model": "model/txc_model_pkg.sv",
  "macros": [{"name": "fakeregfile_128x64", "model": "rtl/sram/fakeregfile_128x64.sv"}],
  "platform": "asap7",
  "flow": {"config": "flow/txc_tile/config.mk", "sdc": ["constraints/txc_tile.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
