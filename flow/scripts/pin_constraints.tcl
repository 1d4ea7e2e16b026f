proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set middle_x [expr {$width / 2}]
set middle_y [expr {$height / 2}]

# CONVERTERS
# Each converter's pins stay together and in bit order on its half of the west edge.
set_io_pin_constraint -region left:[expr {$middle_y + 1}]-[expr {$height - 1}] -group -order \
    -pin_names [concat adc_a_clk adc_a_rst_n adc_a_valid adc_a_frame [bus adc_a_data 44]]
set_io_pin_constraint -region left:1-[expr {$middle_y - 1}] -group -order \
    -pin_names [concat adc_b_clk adc_b_rst_n adc_b_valid adc_b_frame [bus adc_b_data 44]]

# HISTOGRAM
set_io_pin_constraint -region right:1-[expr {$height - 1}] -group -order \
    -pin_names [concat hist_valid [bus hist_data 64]]

# CORE CLOCK AND RESET
set_io_pin_constraint -region top:[expr {$middle_x - 6}]-[expr {$middle_x - 1}] \
    -pin_names {core_clk core_rst_n}

# REGISTER PORT
set_io_pin_constraint -region top:[expr {$middle_x + 1}]-[expr {$width - 1}] \
    -pin_names [concat cfg_clk cfg_rst_n cfg_req cfg_we cfg_ack \
        [bus cfg_addr 16] [bus cfg_wdata 32] [bus cfg_rdata 32]]

# SCAN
set_io_pin_constraint -region bottom:[expr {$middle_x + 1}]-[expr {$width - 1}] \
    -pin_names [concat scan_en scan_mode [bus scan_in 16] [bus scan_out 16]]
