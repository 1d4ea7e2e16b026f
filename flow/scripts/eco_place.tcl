# PLACEMENT OF A FUNCTIONAL ECO ON THE ROUTED RELEASE
# Reads the release's final database, applies the netlist patch of eco_netlist.py, places and
# legalizes only the new cells and hangs the new registers on the clock tree. eco_apply.tcl then
# repairs and routes the result.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_BASE names the release's results folder from this variant's.
load_design $::env(ECO_BASE)/6_final.odb $::env(ECO_BASE)/6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

remove_fillers

# The incremental global route sees only the changes made after it starts, and gives the patch's
# new nets their guides at the end of this stage. A net that exists when it starts and has no wire
# gets no guide (8,809 nets of run 031's first routing).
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

# LOAD SPLIT
# A released driver that the patch gave two or more new loads drives them through a buffer of
# their own. The released paths then keep the load that they were closed with, and the new logic
# gets a sharp edge: in run 030 the word registers of the estimator, which fusion shares, drove 17
# pins at a 280 ps slew and failed setup on released and new paths alike.
set new_names [dict create]
foreach name $eco_cells {
    dict set new_names $name 1
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set split 0
foreach name $eco_nets {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set new_loads {}
    set released_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[dict exists $new_names [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        } else {
            incr released_loads
        }
    }
    if {$driver eq "" || [dict exists $new_names [$driver getName]] || [llength $new_loads] < 2
        || $released_loads == 0} {
        continue
    }
    incr split
    set buffer [odb::dbInst_create $block $buffer_master "$::env(FLOW_VARIANT)_split_$split"]
    set buffer_net [odb::dbNet_create $block "$::env(FLOW_VARIANT)_split_net_$split"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    lappend eco_cells [$buffer getName]
    lappend eco_nets [$buffer_net getName]
}
utl::info FLW 972 "ECO: $split released drivers reach their new loads through a buffer."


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

# SPREADING
# Centred on their neighbours, the estimator's new cells piled up over its released logic: run 031
# had 17 bins of 10 um over 90% full, against 71% at most in the release, and its detailed routing
# did not converge there. Global placement with every released cell held spreads the new cells from
# those centres. It counts held area at the target density, so a bin that the release filled to 55%
# ends near 55% + 0.4 x 45% = 73%.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]
        && ![string match "$::env(FLOW_VARIANT)_split_*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
global_placement -skip_initial_place -skip_io -density 0.40
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
source $::env(FLOW_DIR)/scripts/eco_procs.tcl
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
global_route -end_incremental

# The names of the new cells and of every touched net go to the repair step with the database.
set handle [open $::env(OBJECTS_DIR)/eco_placed.tcl w]
puts $handle [list set eco_cells $eco_cells]
puts $handle [list set eco_nets $eco_nets]
close $handle
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_unrepaired.odb
