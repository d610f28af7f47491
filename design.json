{
  "top": "rsmp",
  "files": [
    "rtl/rsmp_sync.sv",
    "rtl/rsmp_reset_sync.sv",
    "rtl/rsmp_reset_leaf.sv",
    "rtl/rsmp_clock_gate.sv",
    "rtl/rsmp_sram_512x32.sv",
    "rtl/rsmp_sram_256x32.sv",
    "rtl/rsmp_adc_cdc.sv",
    "rtl/rsmp_regs.sv",
    "rtl/rsmp_cordic_stage.sv",
    "rtl/rsmp_cordic_tail.sv",
    "rtl/rsmp_tracker.sv",
    "rtl/rsmp_csd_step.sv",
    "rtl/rsmp_fwd_solver.sv",
    "rtl/rsmp_bwd_solver.sv",
    "rtl/rsmp_frac_div.sv",
    "rtl/rsmp_weights.sv",
    "rtl/rsmp_block_sched.sv",
    "rtl/rsmp_knot_select.sv",
    "rtl/rsmp_evaluator.sv",
    "rtl/rsmp_lane.sv",
    "rtl/rsmp_out_fifo.sv",
    "rtl/rsmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.62,
      "target_ns": 9.62
    },
    {
      "port": "adc_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsmp_tb",
    "files": [
      "tb/rsmp_tb_pkg.sv",
      "tb/rsmp_tb_clock.sv",
      "tb/rsmp_tb_driver.sv",
      "tb/rsmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=breaks",
      "+test=short",
      "+test=wrap",
      "+test=gains",
      "+test=saturate",
      "+test=stall_short",
      "+test=stall_long",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rsmp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rsmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
