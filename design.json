{
  "top": "smd_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/reset_ctrl.sv",
    "rtl/pass_through.sv",
    "rtl/tx_frame_in.sv",
    "rtl/shell_engine.sv",
    "rtl/symbol_lane.sv",
    "rtl/tx_symbol_out.sv",
    "rtl/config_ctrl.sv",
    "rtl/label_in.sv",
    "rtl/inverse_lane.sv",
    "rtl/inverse_engine.sv",
    "rtl/rx_bits_out.sv",
    "rtl/demap_lane.sv",
    "rtl/llr_out.sv",
    "rtl/smd_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "smd_slice_tb",
    "files": ["tb/smd_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=stalls", "+test=config", "+test=drains", "+test=errors", "+test=reset", "+test=sequence", "+test=reserved"]
  },
  "spec": "doc/specification.rst",
  "model": "model/smd_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
