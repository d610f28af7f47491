kind = "block"
kit = "sky130hd"
cells = 90000                   # ceiling: twice the first synthesis at four lanes (44,800 cells)

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.62
uncertainty_ns = [0.05, 0.30]
[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.30]
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["clk", "adc_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["adc_aux_valid", "adc_aux_data", "adc_meas_valid", "adc_meas_data"]
modes = ["func"]
input_ns = [0.0, 5.6]
against = "pin"                 # the ADC clock arrives with its data
[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 4.8]
[[timing.port]]
name = ["out_valid", "out_data"]
modes = ["func"]
output_ns = [0.0, 4.3]
[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 16.0]
[[timing.port]]
name = ["cfg_ack", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 16.0]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# DRIVERS AND LOADS, EVERY PORT AND MODE
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_lane_msps"
min = 80.0
[[goal]]
figure = "bench_points_per_cycle"
min = 0.95

# OUTLINE, FIXED AT RTL FREEZE
# 2205.24 x 2744.48 um, from 58% starting utilization and within 7 mm2.
[[goal]]
figure = "die_area_um2"
min = 6052200
max = 6052300
