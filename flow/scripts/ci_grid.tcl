# Runs under make on the floorplan database. Tie cells placed there are not on rows yet, so
# only the grid and the fixed instances (macros, taps, endcaps) are checked, in this session only.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_DATABASE)
source $::env(FLOW_DIR)/scripts/layer_rc.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed]} {
        $inst setPlacementStatus NONE
    }
}

set failures 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "CI FAIL grid: $net is not one connected grid ($message)"
        incr failures
    } else {
        puts "CI PASS grid: $net is one connected grid"
    }
}
if {$failures} {
    exit 1
}
