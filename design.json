{
  "top": "gandera_ipr",
  "files": [
    "rtl/ipr_pkg.sv",
    "rtl/ipr_clock_gate.sv",
    "rtl/ipr_sram_256x128.sv",
    "rtl/ipr_sram_128x64.sv",
    "rtl/ipr_cmd_decoder.sv",
    "rtl/ipr_line_buffer.sv",
    "rtl/ipr_neighbour_store.sv",
    "rtl/ipr_tu_sequencer.sv",
    "rtl/ipr_ref_regfile.sv",
    "rtl/ipr_ref_fill.sv",
    "rtl/ipr_pred_lane.sv",
    "rtl/ipr_transpose.sv",
    "rtl/ipr_predictor.sv",
    "rtl/ipr_residual_path.sv",
    "rtl/ipr_recon.sv",
    "rtl/ipr_xbus_pipe.sv",
    "rtl/gandera_ipr.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gandera_ipr_tb",
    "files": ["model/ipr_model_pkg.sv", "tb/ipr_stream_pkg.sv", "tb/gandera_ipr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=stall",
                 "+test=config", "+test=reset", "+test=edges", "+test=residual", "+test=filters",
                 "+test=overlap", "+test=handover",
                 "+test=random +seed=40"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipr_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gandera_ipr_func.sdc"]},
  "goal": {"figure": "bench_tu32_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
