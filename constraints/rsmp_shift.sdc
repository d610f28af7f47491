# CLOCKS
# The tester shifts every chain at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift holds the test controls high: the resets bypass their synchronizers and the clock gates are open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# PORTS
# Chain 0 shifts on cfg_clk, chain 1 on adc_clk and chains 2 to 15 on clk.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set adc_arrival [at_mean_arrival adc_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

set core_inputs [get_ports {out_ready scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {out_valid out_data[*] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_arrival -max 16.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 16.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

set adc_inputs [get_ports {adc_aux_valid adc_aux_data[*] adc_meas_valid[*] adc_meas_data[*] scan_in[1]}]
set_input_delay {*}$adc_arrival -max 16.0 $adc_inputs
set_input_delay {*}$adc_arrival -min 0.0 $adc_inputs
set_output_delay {*}$adc_arrival -max 16.0 [get_ports {scan_out[1]}]
set_output_delay {*}$adc_arrival -min 0.0 [get_ports {scan_out[1]}]

set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[0]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[0]}]
set_input_delay {*}$cfg_arrival -max 16.0 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 16.0 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $cfg_outputs

# RESETS
# With the synchronizers bypassed the resets reach the flops' clear pins straight from the pins. They are
# held inactive while shifting, so they get the port budget as a bound and no removal check.
set reset_inputs [get_ports {rst_n adc_rst_n cfg_rst_n}]
set_max_delay 16.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# Shift selects the scan data pins, so the functional paths between domains carry nothing; they keep
# a bound of one shift period and no hold check. With scan_mode high no path leaves the core for the
# other two domains, so only the paths into the core are bounded.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
