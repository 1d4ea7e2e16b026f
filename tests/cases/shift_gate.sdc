# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: every scan flop takes SI. The clock gate's SE stays free, because an ICG whose SE
# is held at 1 passes no clock edge in STA and the flop behind it would have no clock.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock clk -max 4000 [get_ports {enable scan_in data}]
set_input_delay -clock clk -min 50 [get_ports {enable scan_in data}]
set_output_delay -clock clk -max 4000 [get_ports scan_out]
set_output_delay -clock clk -min 0 [get_ports scan_out]
# scan_en is static through a shift, so its path to the clock gate's SE has no hold check. It
# keeps the functional period as a bound.
set_input_delay -clock clk 0 [get_ports scan_en]
set_max_delay 888 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
