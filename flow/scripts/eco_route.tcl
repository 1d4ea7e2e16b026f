# DETAILED ROUTING OF THE ECO
# Routes the database that eco_apply.tcl repaired. The router's pin access can find no access point
# for a pin far from every change (DRT-1231, run 016), and the make step then names that pin in
# ECO_REROUTE and runs this again: its net loses its wires as well.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_placed.odb $::env(ECO_BASE)/6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

global_route -start_incremental
set rerouted {}
foreach pin_path [split [string trim $::env(ECO_REROUTE)] "\n"] {
    set slash [string last / $pin_path]
    set inst [$block findInst [string range $pin_path 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_path [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    utl::info FLW 964 "ECO: [$net getName] loses its wires for the pin $pin_path."
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
if {![design_is_routed]} {
    utl::error FLW 965 "ECO: the design has unrouted nets."
}

# OUTPUT
set handle [open $::env(REPORTS_DIR)/eco_nets.txt a]
puts $handle [join $rerouted "\n"]
close $handle
foreach stage {5_route 6_1_fill 6_final} {
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/$stage.sdc
}
