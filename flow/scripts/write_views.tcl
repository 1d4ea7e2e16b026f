source $::env(SCRIPTS_DIR)/util.tcl

proc write_view {path header source} {
    set input [open $source r]
    set body [read $input]
    close $input
    set output [open $path w]
    puts $output [join $header \n]
    puts -nonewline $output $body
    close $output
    file delete $source
}

set target "make -f flow/Makefile handoff-views"

# ABSTRACT
if {[info exists ::env(VIEW_LEF)]} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).tmp
    write_view $::env(VIEW_LEF) [list "# Written by $target in $::env(VIEW_RUN)"] $::env(VIEW_LEF).tmp
    exit
}

# CORNER
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 951 "Write one corner a session, not $::env(CORNERS)."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# MODE
# The hand-off SDC is read as the integrator reads it, with scan_en under its mode's case
# analysis. VIEW_SDC has no input driving cell: write_timing_model would add that cell's delay to
# every arc from the clock port, and the top would then read the block's hold about 25 ps better
# than flat timing shows.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
if {$::env(VIEW_MODE) eq "shift"} {
    source $::env(FLOW_DIR)/scripts/shift_clock_gates.tcl
}

# BUDGET REFERENCE
# The SDC's at_mean_arrival budgets count from the mean register clock arrival. The model carries
# only the earliest and latest insertion, so the mean goes into its header.
set means {}
foreach clock [all_clocks] {
    lappend means [format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# TIMING MODEL
set library $::env(DESIGN_NAME)_$::env(VIEW_MODE)_$::env(VIEW_CORNER)
write_timing_model -scene $::env(CORNERS) -library_name $library -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB).tmp
write_view $::env(VIEW_LIB) [list \
    "/* Written by $target in $::env(VIEW_RUN) */" \
    "/* $::env(VIEW_MODE) mode at [string toupper $::env(VIEW_CORNER)], without the SDC's derates. Mean register clock arrival from each clock pin, the reference of the SDC's at_mean_arrival port budgets: [join $means {, }]. */"] \
    $::env(VIEW_LIB).tmp
