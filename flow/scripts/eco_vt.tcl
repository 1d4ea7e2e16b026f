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
foreach leaf $leaves {
    lassign $leaf net driver sinks
    if {$sinks <= $fullest || $driver eq ""} {
        continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$driver getMaster] getName] -> base flavour]} {
        continue
    }
    $driver swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    utl::info FLW 974 "ECO: [$net getName] has $sinks sinks, so [$driver getName] is now ${base}_ASAP7_75t_SL."
    incr faster_leaves
}
utl::info FLW 975 "ECO: $faster_leaves leaf buffers swapped to SLVT, the release's fullest leaf having $fullest sinks."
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
