# SKEW SCHEDULE
# Each RAM gets a buffer of its own, driven from the tap of the core_clk tree whose arrival
# brings the RAM closest to its group's offset.
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1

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

proc scheduled_offset {name} {
    upvar schedule schedule
    set plain [string map {\\ {}} $name]
    foreach entry $schedule {
        lassign $entry group offset patterns
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                return [list $group $offset]
            }
        }
    }
    return {}
}

# Clock walk: the buffer outputs below a clock net, and the register clock pins that they reach.
# The walk stops at clock gates.
proc clock_walk {root} {
    set taps {}
    set sinks {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend taps $out
                    lappend nets [$out getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $inst
            }
        }
    }
    return [list $taps $sinks]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc distance {inst_a inst_b} {
    set box_a [$inst_a getBBox]
    set box_b [$inst_b getBBox]
    return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Reference: mean arrival of the core_clk flops that no group names.
set root [[$block findBTerm core_clk] getNet]
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set inst_name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[llength [scheduled_offset $inst_name]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[get_full_name $clocks] ne "core_clk"} {
        continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set reference [expr {$total / $count}]
utl::info FLW 931 [format "Mean arrival of %d unscheduled core_clk flops: %.1f ps." $count $reference]

set taps {}
foreach tap [lindex [clock_walk $root] 0] {
    lappend taps [list $tap [arrival [pin_name $tap]]]
}
utl::info FLW 932 "[llength $taps] taps in the core_clk tree."

# RAM SPINES
# The RAMs of a group share one spine: a root buffer at their centre, fed from a tap of the
# register tree, drives one buffer by each RAM's clock pin. The tree then carries a single extra
# load a group, and the group's arrival is set by the choice of tap and root size alone.
set sizes {BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set microns [$block getDbUnitsPerMicron]
set reach [expr {60 * $microns}]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]

set groups [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name net_name
    set scheduled [scheduled_offset $inst_name]
    if {![llength $scheduled]} {
        utl::error FLW 933 "$inst_name has no group in the skew schedule."
    }
    if {$net_name ne [$root getName]} {
        utl::error FLW 934 "$inst_name was clocked by $net_name, not by core_clk."
    }
    dict lappend groups [lindex $scheduled 0] [list $inst_name [lindex $scheduled 1]]
}

set spines {}
dict for {group members} $groups {
    set spine_net [odb::dbNet_create $block ${group}_spine]
    $spine_net setSigType CLOCK
    set x_total 0
    set y_total 0
    foreach member $members {
        lassign $member inst_name offset
        set pin [[$block findInst $inst_name] findITerm clk]
        set net [odb::dbNet_create $block ${inst_name}_clock]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $leaf_master ${inst_name}_clock_buffer]
        [$buffer findITerm A] connect $spine_net
        [$buffer findITerm Y] connect $net
        $pin connect $net
        set box [$pin getBBox]
        $buffer setLocation [expr {[$box xMin] - $microns}] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr x_total [$box xMin]
        incr y_total [$box yMin]
    }
    set count [llength $members]
    set spine [odb::dbInst_create $block [$db findMaster [lindex $sizes 0]] ${group}_spine_buffer]
    [$spine findITerm Y] connect $spine_net
    $spine setLocation [expr {$x_total / $count}] [expr {$y_total / $count}]
    $spine setPlacementStatus PLACED
    set target [expr {$reference + [lindex $members 0 1]}]
    lappend spines [list $group $spine [lmap member $members {lindex $member 0}] $target]
}
detailed_placement

proc connect_tap {buffer tap master} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [$tap getNet]
    if {[[$buffer getMaster] getName] ne $master} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
}

# Returns the tap and root size whose estimated arrival lies closest to the target. The delay
# of each root size, from its input to the members, comes from the last measurement.
proc best_choice {buffer target delays wire_rate taps reach} {
    set best ""
    set best_error 1e9
    foreach entry $taps {
        lassign $entry tap tap_arrival
        set span [distance $buffer [$tap getInst]]
        if {$span > $reach} {
            continue
        }
        dict for {master delay} $delays {
            set estimate [expr {$tap_arrival + $wire_rate * $span + $delay}]
            set error [expr {abs($estimate - $target)}]
            if {$error < $best_error} {
                set best [list $tap $master]
                set best_error $error
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 935 "No core_clk tap within reach of [$buffer getName]."
    }
    return $best
}

proc mean_arrival {members} {
    set total 0.0
    foreach inst_name $members {
        set total [expr {$total + [arrival $inst_name/clk]}]
    }
    return [expr {$total / [llength $members]}]
}

proc current_tap {spine} {
    return [[[$spine findITerm A] getNet] getFirstOutput]
}

# Keeps the measured choice that came closest to each group's target.
proc keep_closest {group tap master miss} {
    upvar kept kept
    if {![dict exists $kept $group] || $miss < [lindex [dict get $kept $group] 2]} {
        dict set kept $group [list $tap $master $miss]
    }
}

# Start on the nearest tap with the strongest root. The wire delay is about 0.3 ps/um.
set wire_rate [dict create]
foreach entry $spines {
    lassign $entry group spine members target
    dict set wire_rate $group [expr {0.3 / $microns}]
    set start [best_choice $spine $target [dict create [lindex $sizes 0] 110.0] [dict get $wire_rate $group] $taps $reach]
    connect_tap $spine {*}$start
}

# Three passes. Each one times every root size on the current taps, then moves each spine to
# the tap and size estimated closest, and times that choice.
set kept [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
    set delays [dict create]
    foreach master $sizes {
        foreach entry $spines {
            [lindex $entry 1] swapMaster [$db findMaster $master]
        }
        estimate_parasitics -placement
        foreach entry $spines {
            lassign $entry group spine members target
            set tap [current_tap $spine]
            set measured [mean_arrival $members]
            dict set delays $group $master [expr {$measured - [arrival [$spine getName]/A]}]
            set span [distance $spine [$tap getInst]]
            if {$span > 0} {
                dict set wire_rate $group [expr {max(0.0, ([arrival [$spine getName]/A] - [arrival [pin_name $tap]]) / $span)}]
            }
            utl::info FLW 937 [format "Pass %d, %s: %s on %s, mean arrival %.1f ps, target %.1f ps." \
                $pass $group $master [[$tap getInst] getName] $measured $target]
            keep_closest $group $tap $master [expr {abs($measured - $target)}]
        }
    }

    foreach entry $spines {
        lassign $entry group spine members target
        set choice [best_choice $spine $target [dict get $delays $group] [dict get $wire_rate $group] $taps $reach]
        connect_tap $spine {*}$choice
    }
    estimate_parasitics -placement
    foreach entry $spines {
        lassign $entry group spine members target
        set tap [current_tap $spine]
        set measured [mean_arrival $members]
        utl::info FLW 937 [format "Pass %d, %s: %s on %s, mean arrival %.1f ps, target %.1f ps (chosen)." \
            $pass $group [[$spine getMaster] getName] [[$tap getInst] getName] $measured $target]
        keep_closest $group $tap [[$spine getMaster] getName] [expr {abs($measured - $target)}]
    }
}
foreach entry $spines {
    lassign $entry group spine members target
    lassign [dict get $kept $group] tap master miss
    connect_tap $spine $tap $master
    utl::info FLW 940 [format "%s: %s on %s kept, %.1f ps from the target." $group $master [[$tap getInst] getName] $miss]
}

set hung {}
foreach entry $spines {
    lassign $entry group spine members target
    foreach inst_name $members {
        lappend hung [list $inst_name $spine $target]
    }
}

estimate_parasitics -placement
foreach entry $hung {
    lassign $entry inst_name buffer target
    set measured [arrival $inst_name/clk]
    utl::info FLW 936 [format "%s: target %.1f ps, arrival %.1f ps." $inst_name $target $measured]
}

# GATED GROUPS
# A clock gate whose registers all belong to one group gets the delay that centres their
# arrivals on the group's offset: a buffer ahead of its clock pin or none, and its drive
# strength. The LMS counters' gates left their registers up to 22.7 ps early in run 012,
# against 20 ps allowed. The tree's taps lie a buffer stage apart in arrival, too coarse for that.
proc arrival_span {registers} {
    set values [lmap inst $registers {arrival [$inst getName]/CLK}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set gated {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set clock_out [[$gate findITerm GCLK] getNet]
    if {$clock_out eq "NULL"} {
        continue
    }
    set registers [lindex [clock_walk $clock_out] 1]
    if {![llength $registers]} {
        continue
    }
    set names [lsort -unique [lmap inst $registers {lindex [scheduled_offset [$inst getName]] 0}]]
    if {[llength $names] != 1 || [lindex $names 0] eq ""} {
        continue
    }
    set target [expr {$reference + [lindex [scheduled_offset [[lindex $registers 0] getName]] 1]}]
    lappend gated [list [lindex $names 0] $gate $registers $target]
}

set delay_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
foreach entry $gated {
    lassign $entry group gate registers target
    regexp {^ICGx[^_]*(_.*)$} [[$gate getMaster] getName] -> flavor
    set clock_pin [$gate findITerm CLK]
    set tree_net [$clock_pin getNet]
    set delay_net [odb::dbNet_create $block "[$gate getName]_clock"]
    $delay_net setSigType CLOCK
    set delay [odb::dbInst_create $block [$db findMaster [lindex $delay_masters 0]] "[$gate getName]_clock_buffer"]
    [$delay findITerm A] connect $tree_net
    [$delay findITerm Y] connect $delay_net
    $delay setLocation {*}[$gate getLocation]
    $delay setPlacementStatus PLACED

    set kept ""
    foreach buffer [list none {*}$delay_masters] {
        $clock_pin disconnect
        if {$buffer eq "none"} {
            $clock_pin connect $tree_net
        } else {
            $delay swapMaster [$db findMaster $buffer]
            $clock_pin connect $delay_net
        }
        foreach size {ICGx1 ICGx2} {
            $gate swapMaster [$db findMaster ${size}${flavor}]
            estimate_parasitics -placement
            lassign [arrival_span $registers] earliest latest
            set miss [expr {($earliest + $latest) / 2.0 - $target}]
            utl::info FLW 938 [format "%s, %s as %s behind %s: registers %.1f to %.1f ps, target %.1f ps." \
                $group [$gate getName] $size $buffer $earliest $latest $target]
            if {$kept eq "" || abs($miss) < abs([lindex $kept 2])} {
                set kept [list $buffer $size $miss]
            }
        }
    }

    lassign $kept buffer size miss
    $gate swapMaster [$db findMaster ${size}${flavor}]
    $clock_pin disconnect
    if {$buffer eq "none"} {
        $clock_pin connect $tree_net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
    } else {
        $delay swapMaster [$db findMaster $buffer]
        $clock_pin connect $delay_net
    }
    utl::info FLW 939 [format "%s, %s: %s behind %s, centre %+.1f ps from the target." \
        $group [$gate getName] $size $buffer $miss]
}

# TIMING REPAIR
# The SDC is read again now that the tree exists, so that the port budgets count from the
# tree's mean arrival, and the RAMs lose the latency they had before the tree.
unset_clock_latency [get_pins {*.u_table_*.u_macro/clk}]
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/scripts/flow_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
