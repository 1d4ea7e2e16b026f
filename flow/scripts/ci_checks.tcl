# Runs under make, which exports the flow's variables, on one mode's SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_DATABASE)
source $::env(FLOW_DIR)/scripts/layer_rc.tcl
set failures 0

# CONSTRAINTS
# Objects that match nothing show as STA warnings while reading, and the make rule fails on them.
puts "CI: reading $::env(CI_SDC)"
read_sdc $::env(CI_SDC)
puts "CI: read done"
estimate_parasitics -placement
set setup_report $::env(CI_REPORT)
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
    puts "CI FAIL constrained: check_setup is not clean, see $setup_report"
    incr failures
} else {
    puts "CI PASS constrained: check_setup is clean"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {![$inst isFixed]} {
        lappend illegal "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
        lappend illegal "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && $x0 < [$other_box xMax] && $x1 > [$other_box xMin]
            && $y0 < [$other_box yMax] && $y1 > [$other_box yMin]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 18 || [llength $illegal]} {
    puts "CI FAIL macros: [llength $macros] macros, [lrange $illegal 0 5]"
    incr failures
} else {
    puts "CI PASS macros: 18 macros fixed, inside the core, on grid, apart"
}

# SUPPLIES
# Every supply pin must be on VDD or VSS. The grid itself is checked on the floorplan, because
# cells are not yet on their rows after global placement.
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    puts "CI FAIL supplies: [llength $floating] supply pins unconnected, [lrange $floating 0 5]"
    incr failures
} else {
    puts "CI PASS supplies: every supply pin on VDD or VSS"
}

if {$failures} {
    exit 1
}
