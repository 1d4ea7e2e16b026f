source $::env(SCRIPTS_DIR)/load.tcl

# The view is written without the SDC's driving cell on the inputs: write_timing_model would
# add that cell's delay to every arc from the clock port, and the top would then read the
# block's hold about 25 ps better than flat timing shows.
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 951 "Write one corner a session, not $corner."
}
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
