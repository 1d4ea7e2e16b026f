# CLOCKS
create_clock -name core_clk -period 888 [get_ports core_clk]
create_clock -name adc_a_clk -period 888 [get_ports adc_a_clk]
create_clock -name adc_b_clk -period 888 [get_ports adc_b_clk]
create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop takes its functional input and the clock gates follow their
# enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The RAM views are typical only, so their delays carry a wider margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CONVERTER A
# Data is timed at the pin against the forwarded clock as it arrives there.
set converter_a [get_ports {adc_a_valid adc_a_frame adc_a_data[*]}]
set_input_delay -clock adc_a_clk -max 400 $converter_a
set_input_delay -clock adc_a_clk -min 80 $converter_a

# CONVERTER B
set converter_b [get_ports {adc_b_valid adc_b_frame adc_b_data[*]}]
set_input_delay -clock adc_b_clk -max 400 $converter_b
set_input_delay -clock adc_b_clk -min 80 $converter_b

# HISTOGRAM
source /opt/signoff/sdc.tcl
set histogram [get_ports {hist_valid hist_data[*]}]
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 355 $histogram
set_output_delay {*}$core_outside -min 0 $histogram

# REGISTER PORT
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 4000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 4000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# SCAN PORTS
# Scan ports have no function here, but they are timed in both modes so that every port has
# a delay. Ports 0 to 12 belong to core_clk, 13 and 14 to the converters, 15 to cfg_clk.
# scan_en is static in functional mode, so the flow times its tree from the clock edge.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set adc_a_outside [at_mean_arrival adc_a_clk]
set adc_b_outside [at_mean_arrival adc_b_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$adc_a_outside -max 400 [get_ports {scan_in[13]}]
set_input_delay {*}$adc_a_outside -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$adc_a_outside -max 400 [get_ports {scan_out[13]}]
set_output_delay {*}$adc_a_outside -min 0 [get_ports {scan_out[13]}]
set_input_delay {*}$adc_b_outside -max 400 [get_ports {scan_in[14]}]
set_input_delay {*}$adc_b_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$adc_b_outside -max 400 [get_ports {scan_out[14]}]
set_output_delay {*}$adc_b_outside -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# Converter FIFOs: Gray write pointers into their sync_bit stages, and FIFO words that are read
# only after the pointer has passed the synchronizer. One core period bounds the skew between bits.
set_max_delay 888 -ignore_clock_latency -from [get_clocks adc_a_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_a_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks adc_b_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_b_clk] -to [get_clocks core_clk]

# Register handshake: request and acknowledge through sync_bit, request fields and read data
# held stable until the other side has seen the handshake edge.
set_max_delay 888 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Reset ports: each is asserted asynchronously and released through its own reset_sync. The
# input delays only give each port its domain; the bound below replaces their setup check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$adc_a_outside 0 [get_ports adc_a_rst_n]
set_input_delay {*}$adc_b_outside 0 [get_ports adc_b_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set reset_ports [get_ports {core_rst_n adc_a_rst_n adc_b_rst_n cfg_rst_n}]
set_max_delay 888 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
