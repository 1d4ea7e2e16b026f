# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode as the hand-off SDC had it: every scan flop takes SI and the clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock clk -max 4000 [get_ports {enable scan_in data}]
set_input_delay -clock clk -min 50 [get_ports {enable scan_in data}]
set_output_delay -clock clk -max 4000 [get_ports scan_out]
set_output_delay -clock clk -min 0 [get_ports scan_out]
