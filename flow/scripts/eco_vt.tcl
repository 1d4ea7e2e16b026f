# SETUP CLOSURE ON THE ROUTED ECO
# Reads the routed ECO database with the parasitics of eco_extract.tcl, and swaps the cells of
# every path with less than ECO_VT_MARGIN ps of setup slack to the SLVT flavour. A swap keeps the
# cell's footprint and pins, so no cell moves and no wire changes, and the extracted parasitics
# stay valid. Only the data cells of those paths change.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_1_eco_vt.spef

# CLOCK LEAVES LOADED BY THE ECO
# Each new flop takes the leaf net of its nearest peer, and in run 033 one leaf grew from the
# release's fullest load to 45 sinks and missed the 60 ps clock slew limit at TT by 1.3 ps. The
# buffer of every leaf net with more sinks than any leaf of the release takes the SLVT flavour of
# its footprint, so no wire changes. Its sinks' clock then comes a few ps earlier, which the setup
# swaps below see.
source $::env(OBJECTS_DIR)/eco_placed.tcl
set new_cells [dict create]
foreach name $eco_cells {
    dict set new_cells $name 1
}
set leaves {}
set fullest 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match "clknet_leaf_*" [$net getName]]} {
        continue
    }
    set sinks 0
    set released 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        incr sinks
        if {![dict exists $new_cells [[$iterm getInst] getName]]} {
            incr released
        }
    }
    set fullest [expr {max($fullest, $released)}]
    lappend leaves [list $net $driver $sinks]
}
set faster_leaves 0
set slew_leaves [dict create]
foreach leaf $leaves {
    lassign $leaf net driver sinks
    if {$sinks <= $fullest || $driver eq ""} {
        continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$driver getMaster] getName] -> base flavour]} {
        continue
    }
    $driver swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    dict set slew_leaves [$driver getName] 1
    utl::info FLW 974 "ECO: [$net getName] has $sinks sinks, so [$driver getName] is now ${base}_ASAP7_75t_SL."
    incr faster_leaves
}
utl::info FLW 975 "ECO: $faster_leaves leaf buffers swapped to SLVT, the release's fullest leaf having $fullest sinks."

# SCHEDULE GROUPS OF THE ECO
# The ECO's schedule adds groups of released registers, for which the release's tree was not
# built, and the ECO's new registers load its leaves. A leaf buffer that carries a member more than ECO_SCHEDULE_BAND ps off
# its group's offset moves one Vt step (SLVT, LVT, RVT) towards it, which keeps its footprint and
# wires. A leaf that the slew rule above made SLVT is left alone.
set schedule {}
set file [open $::env(SKEW_SCHEDULE) r]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    regexp {^\s*(\S+)\s+(\S+)\s+(\S+)} $line -> group offset members
    lappend schedule [list $group $offset [split $members ,]]
}
close $file

proc schedule_group {name} {
    set plain [string map {\\ {}} $name]
    foreach entry $::schedule {
        lassign $entry group offset patterns
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                return [list $group $offset]
            }
        }
    }
    return {}
}

# Deviation of every scheduled register from its offset, counted from the mean arrival of the
# unscheduled core_clk registers, as the clock-tree check counts it
proc schedule_deviations {} {
    set unscheduled {}
    set scheduled {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set arrival [get_property $pin arrival_max_rise]
        set entry [schedule_group [$inst getName]]
        if {[llength $entry]} {
            lappend scheduled [list $inst {*}$entry $arrival]
        } else {
            lappend unscheduled $arrival
        }
    }
    set reference [expr {[tcl::mathop::+ {*}$unscheduled] / double([llength $unscheduled])}]
    set deviations {}
    foreach member $scheduled {
        lassign $member inst group offset arrival
        lappend deviations [list $inst $group [expr {$arrival - $reference - $offset}]]
    }
    return $deviations
}

proc report_schedule {when} {
    set worst [dict create]
    foreach member [schedule_deviations] {
        lassign $member inst group deviation
        if {![dict exists $worst $group] || abs($deviation) > abs([dict get $worst $group])} {
            dict set worst $group $deviation
        }
    }
    dict for {group deviation} $worst {
        utl::info FLW 979 [format "ECO: schedule group %s %s, worst member %+.1f ps from its offset." $group $when $deviation]
    }
}

report_schedule before
set band $::env(ECO_SCHEDULE_BAND)
set flavours {SL L R}
set moved_before [dict create]
for {set round 0} {$round < 3} {incr round} {
    set moves [dict create]
    foreach member [schedule_deviations] {
        lassign $member inst group deviation
        if {abs($deviation) <= $band} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            utl::warn FLW 978 "ECO: [$inst getName] is [format %+.1f $deviation] ps off its offset and has no leaf to move."
            continue
        }
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set buffer [$driver getInst]
        set step [expr {$deviation < 0 ? 1 : -1}]
        if {[dict exists $moves $buffer]} {
            if {[dict get $moves $buffer] != $step} {
                utl::warn FLW 980 "ECO: [$buffer getName] carries members off their offsets on both sides."
                dict set moves $buffer 0
            }
            continue
        }
        dict set moves $buffer $step
    }
    set moved 0
    dict for {buffer step} $moves {
        set name [[$buffer getMaster] getName]
        # A buffer moves one way only, so that it cannot swing back and forth.
        if {$step == 0 || [dict exists $slew_leaves [$buffer getName]]
            || ([dict exists $moved_before $buffer] && [dict get $moved_before $buffer] != $step)
            || ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} {
            continue
        }
        set index [expr {[lsearch -exact $flavours $flavour] + $step}]
        if {$index < 0 || $index >= [llength $flavours]} {
            continue
        }
        set master ${base}_ASAP7_75t_[lindex $flavours $index]
        $buffer swapMaster [$db findMaster $master]
        dict set moved_before $buffer $step
        utl::info FLW 976 "ECO: [[[$buffer findITerm Y] getNet] getName] carries scheduled registers off their offset, so [$buffer getName] is now $master."
        incr moved
    }
    utl::info FLW 977 "ECO: schedule round $round, $moved leaf buffers moved one Vt step."
    if {!$moved} {
        break
    }
}
report_schedule after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set margin $::env(ECO_VT_MARGIN)
set swapped {}
for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    set targets [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne ""} {
                dict set targets [sta::sta_to_db_inst $cell] 1
            }
        }
    }
    set changed 0
    foreach inst [dict keys $targets] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isSequential] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
            continue
        }
        set faster [$db findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq "NULL"} {
            continue
        }
        $inst swapMaster $faster
        dict set swapped [$inst getName] "$name ${base}_ASAP7_75t_SL"
        incr changed
    }
    # A path whose data cells are all SLVT gets a faster launching register.
    if {!$changed} {
        foreach path $paths {
            set start [get_property [lindex [get_property $path points] 0] pin]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
            set name [[$inst getMaster] getName]
            if {![[$inst getMaster] isSequential] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
                continue
            }
            set faster [$db findMaster ${base}_ASAP7_75t_SL]
            if {$faster eq "NULL" || [dict exists $swapped [$inst getName]]} {
                continue
            }
            $inst swapMaster $faster
            dict set swapped [$inst getName] "$name ${base}_ASAP7_75t_SL"
            incr changed
        }
    }
    utl::info FLW 970 "ECO: round $round, [llength $paths] endpoints under $margin ps, $changed cells swapped to SLVT."
    if {!$changed} {
        break
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set handle [open $::env(REPORTS_DIR)/eco_vt_swaps.txt w]
dict for {name change} $swapped {
    puts $handle "$name $change"
}
close $handle
utl::info FLW 971 "ECO: [dict size $swapped] cells swapped to SLVT in all."
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
