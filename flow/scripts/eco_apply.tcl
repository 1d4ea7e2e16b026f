# FUNCTIONAL ECO ON THE ROUTED RELEASE
# Reads the release's final database, applies the netlist patch of eco_netlist.py, places and
# legalizes only the new cells, repairs only what the patch touched, and routes the changed nets
# again. The result is written as this variant's 6_1_fill database, which the flow's final report
# and GDS steps then take as they would their own.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_BASE names the release's results folder from this variant's.
load_design $::env(ECO_BASE)/6_final.odb $::env(ECO_BASE)/6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

remove_fillers
global_route -start_incremental

# NETLIST PATCH
source $::env(ECO_PATCH)
utl::info FLW 960 "ECO: [llength $eco_cells] new cells, [llength $eco_nets] nets touched."

# Nets left without any pin by the removed gates go too.
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set eco_nets [lmap name $eco_nets {
    if {[$block findNet $name] eq "NULL"} { continue } else { set name }
}]

# PLACEMENT OF THE NEW CELLS
# Each new cell goes to the centre of the placed cells that it connects to. Cells that connect
# only to other new cells take their neighbours' places from the pass before. A new gate leaves
# the nets of new registers and nets of more than ten pins out of its centre when it has other
# neighbours: a register of the rounding generator feeds lanes on both halves of the block, and
# would pull the lane's gates off their tree, whose paths have no slack. Those nets are not
# critical.
set new_insts [lmap name $eco_cells { $block findInst $name }]
set new_registers {}
foreach inst $new_insts {
    if {[[$inst getMaster] isSequential]} {
        dict set new_registers [$inst getName] 1
    }
}
proc spread_net {net new_registers} {
    if {[llength [$net getITerms]] > 10} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $new_registers [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        set register_xs {}
        set register_ys {}
        set sequential [dict exists $new_registers [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set spread [expr {!$sequential && [spread_net $net $new_registers]}]
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                if {$spread || (!$sequential && [dict exists $new_registers [$neighbour getName]])} {
                    lappend register_xs $x
                    lappend register_ys $y
                } else {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            set xs $register_xs
            set ys $register_ys
        }
        if {[llength $xs] == 0} {
            continue
        }
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {![$inst isPlaced]} {
        utl::error FLW 961 "ECO: [$inst getName] has no placed neighbour."
    }
}
global_connect

# Only the new cells move. A routed cell that moves can land where its pins have no access
# point for the router (DRT-1231 in run 016), so every other cell is held.
proc legalize_new_cells {new_insts} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_new_cells $new_insts

# CLOCKS OF THE NEW REGISTERS
# The netlist step hangs each new register on the leaf net of a register with a similar name,
# which can lie across the block. Each one takes the leaf net of its nearest peer instead.
dict for {name peers} $eco_clock_peers {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    foreach peer $peers {
        set other [$block findInst $peer]
        if {$other eq "NULL"} {
            continue
        }
        lassign [$other getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    if {$best eq ""} {
        utl::error FLW 963 "ECO: no placed peer for the clock of $name."
    }
    set peer_clock ""
    foreach iterm [[lindex $best 1] getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            set peer_clock $iterm
        }
    }
    set own_clock ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            set own_clock $iterm
        }
    }
    if {$peer_clock eq "" || $own_clock eq "" || [$peer_clock getNet] eq "NULL"} {
        utl::error FLW 964 "ECO: no clock pin on $name or its peer [[lindex $best 1] getName]."
    }
    set net [$peer_clock getNet]
    if {[$own_clock getNet] ne $net} {
        $own_clock disconnect
        $own_clock connect $net
    }
    lappend eco_nets [$net getName]
    utl::info FLW 965 "ECO: $name on [$net getName], the clock of [[lindex $best 1] getName]\
        [format %.1f [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]] um away."
}
set eco_nets [lsort -unique $eco_nets]

# A released cell that a repair step widened would overlap its held neighbour (INVx1 to INVx2 in
# run 030, from the Vt step). It keeps the new Vt on its own drive strength where the library has
# that cell, and gets its own master back otherwise.
proc keep_released_footprints {masters} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set kept 0
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getWidth] == [$master getWidth]} {
            continue
        }
        set vt [lindex [split [[$inst getMaster] getName] _] end]
        set same [$db findMaster [join [lreplace [split [$master getName] _] end end $vt] _]]
        if {$same ne "NULL" && [$same getWidth] == [$master getWidth]} {
            $inst swapMaster $same
        } else {
            $inst swapMaster $master
        }
        incr kept
    }
    return $kept
}

# REPAIR OF WHAT THE ECO TOUCHED
# Released cells are held by dont_touch, so that repair leaves the released logic as it is. The
# flags are set on the database objects by name, because get_cells reads the escaped brackets of
# a name such as u_round.state\[0\] as a pattern and would leave those cells held. Nets stay free,
# and setup repair only sizes: moves that rewire a net next to a held cell stop the resizer
# (ODB-0370, ODB-0373), so buffers come from repair_design alone.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_unrepaired.odb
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
repair_design_helper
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

set handle [open $::env(REPORTS_DIR)/eco_cells.txt w]
puts $handle [join [lmap inst [concat $new_insts $repair_insts] { $inst getName }] "\n"]
close $handle
set handle [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $handle [join $eco_nets "\n"]
close $handle
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_placed.odb
