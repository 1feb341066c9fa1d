{
  "top": "ipe",
  "files": [
    "rtl/ipe_pkg.sv",
    "rtl/ipe_clock_gate.sv",
    "rtl/ipe_reset_sync.sv",
    "rtl/ipe_clkrst.sv",
    "rtl/ipe_sram_256x64.sv",
    "rtl/ipe_sram_128x64.sv",
    "rtl/ipe_regs.sv",
    "rtl/ipe_bp_in.sv",
    "rtl/ipe_mvp.sv",
    "rtl/ipe_scale.sv",
    "rtl/ipe_fetch.sv",
    "rtl/ipe_win.sv",
    "rtl/ipe.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/ipe_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ipe_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
