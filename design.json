{
  "top": "ipe",
  "files": [
    "rtl/ipe_pkg.sv",
    "rtl/ipe_avg.sv",
    "rtl/ipe_bp_in.sv",
    "rtl/ipe_clkrst.sv",
    "rtl/ipe_clock_gate.sv",
    "rtl/ipe_fetch.sv",
    "rtl/ipe_fetch_context.sv",
    "rtl/ipe_fetch_fifo.sv",
    "rtl/ipe_fetch_geometry.sv",
    "rtl/ipe_fetch_read.sv",
    "rtl/ipe_fetch_rows.sv",
    "rtl/ipe_fetch_writeback.sv",
    "rtl/ipe_lane.sv",
    "rtl/ipe_lane_coef.sv",
    "rtl/ipe_lane_filter.sv",
    "rtl/ipe_lane_pipe.sv",
    "rtl/ipe_mvp.sv",
    "rtl/ipe_mvp_ctx.sv",
    "rtl/ipe_mvp_list.sv",
    "rtl/ipe_mvp_pos.sv",
    "rtl/ipe_regs.sv",
    "rtl/ipe_regs_axil.sv",
    "rtl/ipe_regs_core.sv",
    "rtl/ipe_reset_sync.sv",
    "rtl/ipe_scale.sv",
    "rtl/ipe_scale_axis.sv",
    "rtl/ipe_scale_mul.sv",
    "rtl/ipe_sram_128x64.sv",
    "rtl/ipe_sram_256x64.sv",
    "rtl/ipe_win.sv",
    "rtl/ipe_win_align.sv",
    "rtl/ipe_win_seq.sv",
    "rtl/ipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipe_tb",
    "files": [
      "tb/ipe_tb_axi_mem.sv",
      "tb/ipe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fetch_bound",
      "+test=blocks +then=sizes",
      "+test=scaling +then=tall_rows",
      "+test=context +then=cand32",
      "+test=precision",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=prev_frames",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}