# CLOCKS
# Scan shift runs every clock pin at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name adc_a_clk -period 10000 [get_ports adc_a_clk]
create_clock -name adc_b_clk -period 10000 [get_ports adc_b_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the reset synchronizers are bypassed, so each reset port reaches its domain directly.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes SI. On silicon scan_en also opens every clock gate, but the
# gates' SE is left free here, because STA passes no clock edge through an ICG whose SE is held
# at 1 and the registers behind the gates would then have no clock.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The RAM views are typical only, so their delays carry a wider margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set adc_a_outside [at_mean_arrival adc_a_clk]
set adc_b_outside [at_mean_arrival adc_b_clk]
set cfg_outside [at_mean_arrival cfg_clk]

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$adc_a_outside -max 4000 [get_ports {scan_in[13]}]
set_input_delay {*}$adc_a_outside -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$adc_a_outside -max 4000 [get_ports {scan_out[13]}]
set_output_delay {*}$adc_a_outside -min 0 [get_ports {scan_out[13]}]

set_input_delay {*}$adc_b_outside -max 4000 [get_ports {scan_in[14]}]
set_input_delay {*}$adc_b_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$adc_b_outside -max 4000 [get_ports {scan_out[14]}]
set_output_delay {*}$adc_b_outside -min 0 [get_ports {scan_out[14]}]

set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# scan_en is static through a shift, so its paths to the clock gates' SE have no hold check. They
# keep the functional period as a bound, which the flow times them to.
set_input_delay {*}$core_outside 0 [get_ports scan_en]
set_max_delay 888 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# CONVERTER PORTS
# The functional window, counted from the mean clock arrival, because shift mode has no
# forwarded-clock budget of its own.
set converter_a [get_ports {adc_a_valid adc_a_frame adc_a_data[*]}]
set_input_delay {*}$adc_a_outside -max 400 $converter_a
set_input_delay {*}$adc_a_outside -min 80 $converter_a
set converter_b [get_ports {adc_b_valid adc_b_frame adc_b_data[*]}]
set_input_delay {*}$adc_b_outside -max 400 $converter_b
set_input_delay {*}$adc_b_outside -min 80 $converter_b

# HISTOGRAM
set histogram [get_ports {hist_valid hist_data[*]}]
set_output_delay {*}$core_outside -max 355 $histogram
set_output_delay {*}$core_outside -min 0 $histogram

# REGISTER PORT
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 4000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# RESET PORTS
# With the synchronizers bypassed, each reset port is an input of its own domain.
set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$adc_a_outside -max 4000 [get_ports adc_a_rst_n]
set_input_delay {*}$adc_a_outside -min 0 [get_ports adc_a_rst_n]
set_input_delay {*}$adc_b_outside -max 4000 [get_ports adc_b_rst_n]
set_input_delay {*}$adc_b_outside -min 0 [get_ports adc_b_rst_n]
set_input_delay {*}$cfg_outside -max 4000 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# CROSSINGS
# Converter FIFOs keep their functional bound in shift mode, one core period from each
# converter clock into core_clk.
set_max_delay 888 -ignore_clock_latency -from [get_clocks adc_a_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_a_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks adc_b_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_b_clk] -to [get_clocks core_clk]

# Register handshake keeps its functional bound in both directions between cfg_clk and core_clk.
set_max_delay 888 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
