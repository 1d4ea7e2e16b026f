read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SIGNAL WIRES AND OLD GRID
# Signal wires and supply pins are removed so that pdngen places the grid as it does at
# floorplan.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
        foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# NEW GRID
source $::env(TRIAL_PDN)
pdngen

# LAYER RESISTANCE
# Sheet resistance in ohm a square and cut resistance in ohm, as the kit gives them.
set sheet_and_cut {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
dict for {layer ohms} $sheet_and_cut { [$tech findLayer $layer] setResistance $ohms }

# INSTANCE POWER
# The report names instances without the database's escapes.
array set macro_mw $::env(TRIAL_MACRO_MW)
foreach inst [$block getInsts] {
    set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set report [open $::env(TRIAL_POWER)]
gets $report
set missing 0
set missing_watts 0.0
set total_watts 0.0
while {[gets $report line] >= 0} {
    set fields [split $line "\t"]
    set total_watts [expr {$total_watts + [lindex $fields end]}]
    if {![info exists by_name([lindex $fields 0])]} {
        incr missing
        set missing_watts [expr {$missing_watts + [lindex $fields end]}]
        continue
    }
    set inst $by_name([lindex $fields 0])
    set watts [lindex $fields end]
    set master [[$inst getMaster] getName]
    if {[info exists macro_mw($master)]} { set watts [expr {$watts + $macro_mw($master) * 1e-3}] }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}
close $report
# A report from an earlier run of the same netlist may name a few cells that repair or an ECO
# has since replaced.
utl::info FLW 954 [format "%d instances of the power report, %.3f mW, are not in the database." \
    $missing [expr {$missing_watts * 1e3}]]
if {$missing_watts > 0.01 * $total_watts} { utl::error FLW 953 "The power report is not of this database." }

# SUPPLY VOLTAGES
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# SOURCES
# Each source is a square of the strap's width on the strap under the point.
# pdngen's supply pins cover whole straps, so they are replaced by the sources.
set net [$block findNet $::env(TRIAL_NET)]
foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net trial_source] }
set pin [odb::dbBPin_create $port]
foreach {layer x y} $::env(TRIAL_SOURCES) {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set layer_object [$tech findLayer $layer]
    set landed 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer_object} { continue }
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { continue }
            set half [expr {min([$box getDX], [$box getDY]) / 2}]
            odb::dbBox_create $pin $layer_object \
                [expr {max([$box xMin], $x - $half)}] [expr {max([$box yMin], $y - $half)}] \
                [expr {min([$box xMax], $x + $half)}] [expr {min([$box yMax], $y + $half)}]
            incr landed
            break
        }
        if {$landed} { break }
    }
    if {!$landed} { utl::error FLW 952 "No $layer strap of $::env(TRIAL_NET) under the source at $x $y." }
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(TRIAL_NET) -voltage_file $::env(TRIAL_OUT)
