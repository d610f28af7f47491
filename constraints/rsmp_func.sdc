# CLOCKS
create_clock -name clk -period 9.62 [get_ports clk]
create_clock -name adc_clk -period 12.5 [get_ports adc_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Function mode holds the test controls low, so the reset synchronizers and the clock gates work as in use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# ADC INTERFACE
# The ADC clock travels with its data, so these delays count from adc_clk at the pin.
set adc_inputs [get_ports {adc_aux_valid adc_aux_data[*] adc_meas_valid[*] adc_meas_data[*]}]
set_input_delay -clock adc_clk -max 5.6 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs

# OUTPUT STREAM
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 4.8 [get_ports out_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_arrival -max 4.3 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {out_valid out_data[*]}]

# REGISTER PORT
set cfg_arrival [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_arrival -max 16.0 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 16.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_arrival -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# RESETS
# Each reset is asserted asynchronously and released through a two-stage synchronizer, so its pins get
# a bound of one core period in place of a port budget, and no removal check.
set reset_inputs [get_ports {rst_n adc_rst_n cfg_rst_n}]
set_max_delay 9.62 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# The Gray pointers and held words of the ADC FIFO reach the core through two-stage synchronizers.
# One core period keeps the pointer bits apart by less than a sampling edge.
set_max_delay 9.62 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
# The released core reset clears the ADC side through a reset synchronizer on adc_clk.
set_max_delay 9.62 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
# The register request and its held address and data are sampled after the request has passed a
# synchronizer, so one core period leaves a core cycle of margin.
set_max_delay 9.62 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The read data held behind the acknowledge, and the released core reset, go back to the register
# port the same way.
set_max_delay 9.62 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# SCAN PORTS
# In function the chains do not shift (scan_en is 0), but each scan_out[k] is driven by the last flop
# of chain k in every mode, so it follows that flop's state, and scan_in reaches only the first
# flop's scan input, which scan_en leaves unselected. The scan ports have no budget in function, so
# they keep a bound of one core period and no hold check, like the asynchronous inputs.
set_max_delay 9.62 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 9.62 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
