# REPAIR AND ROUTING OF THE FUNCTIONAL ECO
# Reads the placed ECO of eco_place.tcl, repairs only what the patch touched, and routes the
# changed nets again. The result is written as this variant's 6_1_fill database, which the
# flow's final report and GDS steps then take as they would their own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_unrepaired.odb $::env(ECO_BASE)/6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scripts/eco_procs.tcl
source $::env(OBJECTS_DIR)/eco_placed.tcl
set new_insts [lmap name $eco_cells { $block findInst $name }]

# Repair's buffers, sizes and moves are routed again at the end of this stage.
global_route -start_incremental

# REPAIR OF WHAT THE ECO TOUCHED
# Released cells are held by dont_touch, so that repair leaves the released logic as it is. The
# flags are set on the database objects by name, because get_cells reads the escaped brackets of
# a name such as u_round.state\[0\] as a pattern and would leave those cells held. Nets stay free,
# and setup repair only sizes: moves that rewire a net next to a held cell stop the resizer
# (ODB-0370, ODB-0373), so buffers come from repair_design alone.
estimate_parasitics -placement
foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
}
foreach name $eco_cells {
    [$block findInst $name] setDoNotTouch 0
}
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
# Repair may put a buffer in front of a released cell on a touched net (RSZ-3006 in run 030 when
# it could not), so those loads are freed for repair_design, and every net that the ECO did not
# touch is held. A freed cell that repair resized gets its own master back, because a wider cell
# would overlap its held neighbours (DPL-0033 in run 030).
set touched_names [dict create]
foreach name $eco_nets {
    dict set touched_names $name 1
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set freed_loads {}
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend freed_loads [list $inst [$inst getMaster]]
        }
    }
}
utl::info FLW 969 "ECO: [llength $freed_loads] released loads of touched nets are free for repair_design."
# Routing lengthens the spread cells' nets: run 032's routed new nets came out up to 7 ps over
# the 320 ps slew limit at SS after a repair without margin.
repair_design -verbose -slew_margin 10
set restored 0
foreach freed $freed_loads {
    lassign $freed inst master
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
    }
    $inst setDoNotTouch 1
}
utl::info FLW 966 "ECO: $restored freed released cells resized by repair_design get their own master back."
foreach net $held_nets {
    $net setDoNotTouch 0
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -verbose

# Where setup still fails, the released cells in front of each failing endpoint may change their
# threshold voltage. No placed cell then moves or grows, and the ECO's new gates at the end of the
# skew trees can be met by faster released gates ahead of them. A footprint-matched resize still
# widened three cells, which then overlapped their neighbours (DPL-0033).
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]
if {[llength $failing]} {
    set endpoints [lmap path $failing { get_property $path endpoint }]
    set unlocked 0
    foreach cell [get_fanin -to $endpoints -flat -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [$inst isBlock] || ![$inst isDoNotTouch]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [string match "ICG*" [$master getName]]} {
            continue
        }
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {!$clocked} {
            $inst setDoNotTouch 0
            incr unlocked
        }
    }
    utl::info FLW 968 "ECO: [llength $endpoints] endpoints fail setup, $unlocked released cells in front of them may change Vt."
    set vt_masters [dict create]
    set new_names [dict create]
    foreach name $eco_cells {
        dict set new_names $name 1
    }
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && [dict exists $names_before [$inst getName]]
            && ![dict exists $new_names [$inst getName]]} {
            dict set vt_masters [$inst getName] [$inst getMaster]
        }
    }
    repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "vt_swap" -verbose
    utl::info FLW 971 "ECO: [keep_released_footprints $vt_masters] released cells widened by the Vt step keep their width."
}

# Hold repair may put its delay cells on any net of a failing path, because a released gate that
# changed Vt for setup can make a short path through it too fast, and a held driver stops the
# resizer (RSZ-3009).
set eco_names [dict create]
foreach name $eco_cells {
    dict set eco_names $name 1
}
set released_masters [dict create]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[dict exists $names_before [$inst getName]] && ![dict exists $eco_names [$inst getName]]} {
        dict set released_masters [$inst getName] [$inst getMaster]
    }
}
repair_timing_helper -hold
utl::info FLW 970 "ECO: [keep_released_footprints $released_masters] released cells widened by hold repair keep their width."
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

set repair_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        lappend repair_insts $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend eco_nets [$net getName]
            }
        }
    }
}
set eco_nets [lsort -unique $eco_nets]
utl::info FLW 962 "ECO: repair added [llength $repair_insts] cells, [llength $eco_nets] nets touched in all."
legalize_new_cells [concat $new_insts $repair_insts]
global_connect

# ROUTING
# Wires of every net whose pins changed are removed, and the incremental global route gives them
# new guides. The router's pin access on a routed block can find no access point for a pin of a
# cell next to a new one (DRT-1231, run 016), so the signal nets of the cells that touch a new
# cell lose their wires as well.
set margin [$block micronsToDbu 0.5]
set bin [$block micronsToDbu 5]
set bins [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
foreach inst [concat $new_insts $repair_insts] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} {
                continue
            }
            foreach neighbour [dict get $bins "$bx,$by"] {
                set other [$neighbour getBBox]
                if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
                    continue
                }
                foreach iterm [$neighbour getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                        lappend eco_nets [$net getName]
                    }
                }
            }
        }
    }
}
set eco_nets [lsort -unique $eco_nets]
foreach name $eco_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 967 "ECO: [llength $eco_nets] nets lose their wires."
global_route -end_incremental

# Detailed routing can route only a net with wires or guides, and finds out only at its end.
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    utl::error FLW 973 "ECO: [llength $unguided] nets have neither wires nor guides, [lindex $unguided 0] first."
}

set handle [open $::env(REPORTS_DIR)/eco_cells.txt w]
puts $handle [join [lmap inst [concat $new_insts $repair_insts] { $inst getName }] "\n"]
close $handle
set handle [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $handle [join $eco_nets "\n"]
close $handle
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_placed.odb

