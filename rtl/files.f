rtl/rsmp_sync.sv
rtl/rsmp_reset_sync.sv
rtl/rsmp_reset_leaf.sv
rtl/rsmp_clock_gate.sv
rtl/rsmp_sram_512x32.sv
rtl/rsmp_sram_256x32.sv
rtl/rsmp_adc_cdc.sv
rtl/rsmp_regs.sv
rtl/rsmp_cordic_stage.sv
rtl/rsmp_cordic_tail.sv
rtl/rsmp_tracker.sv
rtl/rsmp_csd_step.sv
rtl/rsmp_fwd_solver.sv
rtl/rsmp_bwd_solver.sv
rtl/rsmp_frac_div.sv
rtl/rsmp_weights.sv
rtl/rsmp_block_sched.sv
rtl/rsmp_knot_select.sv
rtl/rsmp_evaluator.sv
rtl/rsmp_lane.sv
rtl/rsmp_out_fifo.sv
rtl/rsmp.sv
