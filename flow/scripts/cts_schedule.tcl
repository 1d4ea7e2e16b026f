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
set ::skew_schedule $schedule

proc scheduled_offset {name} {
    set schedule $::skew_schedule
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

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Reference: mean arrival of the core_clk flops that no group names.
proc reference_arrival {} {
    set arrivals {}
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
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [list [mean $arrivals] [llength $arrivals]]
}

# CLOCK WIRE MODEL
# The schedule is timed with clock wires of 0.14 fF/um rather than M5's 0.17 fF/um. On run
# 021's routed tree, that figure puts the unscheduled flops at 294.2 ps against 292.3 ps from
# the SPEF (306.2 ps on M5's figure) and the tables' spine root within 1.5 ps of its routed arrival.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.14
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set root [[$block findBTerm core_clk] getNet]
lassign [reference_arrival] reference count
utl::info FLW 931 [format "Mean arrival of %d unscheduled core_clk flops: %.1f ps." $count $reference]

set taps {}
foreach tap [lindex [clock_walk $root] 0] {
    lappend taps [list $tap [arrival [pin_name $tap]]]
}
utl::info FLW 932 "[llength $taps] taps in the core_clk tree."

# RAM SPINES
# The RAMs of a group share a spine: a root buffer at their centre, fed from a tap of the
# register tree, drives one buffer by each RAM's clock pin. The tree then carries a single extra
# load a spine, and the spine's arrival is set by the choice of tap and root size alone. A spine
# takes at most eight RAMs, the nearest in y. One spine over all 16 tables carried 35.6 fF of
# routed wire against 29.5 fF estimated, and its 51 ps slew made each RAM's buffer take 64 ps,
# so the tables arrived 10 ps later than the tree step intended (run 021).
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
    set located [lsort -integer -index 2 [lmap member $members {
        set box [[[$block findInst [lindex $member 0]] findITerm clk] getBBox]
        list {*}$member [$box yMin]
    }]]
    set clusters [expr {([llength $located] + 7) / 8}]
    set size [expr {([llength $located] + $clusters - 1) / $clusters}]
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        set chunk [lrange $located [expr {$cluster * $size}] [expr {($cluster + 1) * $size - 1}]]
        set key [expr {$clusters > 1 ? "${group}_spine$cluster" : "${group}_spine"}]
        set spine_net [odb::dbNet_create $block $key]
        $spine_net setSigType CLOCK
        set x_total 0
        set y_total 0
        foreach member $chunk {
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
        set count [llength $chunk]
        set spine [odb::dbInst_create $block [$db findMaster [lindex $sizes 0]] ${key}_buffer]
        [$spine findITerm Y] connect $spine_net
        $spine setLocation [expr {$x_total / $count}] [expr {$y_total / $count}]
        $spine setPlacementStatus PLACED
        lappend spines [list $key $spine [lmap member $chunk {lindex $member 0}] [lindex $chunk 0 1]]
    }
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
    return [mean [lmap inst_name $members {arrival $inst_name/clk}]]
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

# The spines aim 8 ps early, because the RAMs' own buffers can then centre them in either
# direction, although a slower buffer adds up to about 40 ps and a faster one takes off only a few.
set trim_room 8.0

# Start on the nearest tap with the strongest root. The wire delay is about 0.3 ps/um.
set wire_rate [dict create]
foreach entry $spines {
    lassign $entry group spine members offset
    dict set wire_rate $group [expr {0.3 / $microns}]
    set start [best_choice $spine [expr {$reference + $offset - $trim_room}] [dict create [lindex $sizes 0] 110.0] \
        [dict get $wire_rate $group] $taps $reach]
    connect_tap $spine {*}$start
}

# SPINE CHOICE
# Three passes. Each one times every root size on the current taps, then moves each spine to
# the tap and size estimated closest, and times that choice. The reference is measured again
# at every step, because a spine on a tap above the register tree delays the unscheduled flops
# (by 5.4 ps in run 015).
set kept [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
    set delays [dict create]
    foreach master $sizes {
        foreach entry $spines {
            [lindex $entry 1] swapMaster [$db findMaster $master]
        }
        estimate_parasitics -placement
        set reference [lindex [reference_arrival] 0]
        foreach entry $spines {
            lassign $entry group spine members offset
            set target [expr {$reference + $offset - $trim_room}]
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
        lassign $entry group spine members offset
        set choice [best_choice $spine [expr {$reference + $offset - $trim_room}] [dict get $delays $group] \
            [dict get $wire_rate $group] $taps $reach]
        connect_tap $spine {*}$choice
    }
    estimate_parasitics -placement
    set reference [lindex [reference_arrival] 0]
    foreach entry $spines {
        lassign $entry group spine members offset
        set target [expr {$reference + $offset - $trim_room}]
        set tap [current_tap $spine]
        set measured [mean_arrival $members]
        utl::info FLW 937 [format "Pass %d, %s: %s on %s, mean arrival %.1f ps, target %.1f ps (chosen)." \
            $pass $group [[$spine getMaster] getName] [[$tap getInst] getName] $measured $target]
        keep_closest $group $tap [[$spine getMaster] getName] [expr {abs($measured - $target)}]
    }
}
foreach entry $spines {
    lassign $entry group spine members offset
    lassign [dict get $kept $group] tap master miss
    connect_tap $spine $tap $master
    utl::info FLW 940 [format "%s: %s on %s kept, %.1f ps from the target." $group $master [[$tap getInst] getName] $miss]
}

# MEMBER TRIM
# Each RAM's own buffer takes the size and threshold voltage whose delay brings the RAM closest
# to its group's target. The taps and root sizes leave a spine several picoseconds off its target,
# and the spine's wire clocks the RAMs far from its root after the near ones. The delays are
# measured from each buffer's input, because the buffers' input capacitance moves the spine's
# own arrivals.
set member_masters {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
    BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

proc size_members {sizes} {
    dict for {inst_name master} $sizes {
        [[ord::get_db_block] findInst ${inst_name}_clock_buffer] swapMaster [[ord::get_db] findMaster $master]
    }
}

set member_delays [dict create]
foreach master $member_masters {
    foreach entry $spines {
        foreach inst_name [lindex $entry 2] {
            [$block findInst ${inst_name}_clock_buffer] swapMaster [$db findMaster $master]
        }
    }
    estimate_parasitics -placement
    foreach entry $spines {
        foreach inst_name [lindex $entry 2] {
            dict set member_delays $inst_name $master \
                [expr {[arrival $inst_name/clk] - [arrival ${inst_name}_clock_buffer/A]}]
        }
    }
}

set member_sizes [dict create]
foreach entry $spines {
    foreach inst_name [lindex $entry 2] {
        dict set member_sizes $inst_name [$leaf_master getName]
    }
}
set kept_members [dict create]
for {set pass 0} {$pass <= 3} {incr pass} {
    size_members $member_sizes
    estimate_parasitics -placement
    set reference [lindex [reference_arrival] 0]
    foreach entry $spines {
        lassign $entry key spine members offset
        set target [expr {$reference + $offset}]
        set misses [lmap inst_name $members {expr {[arrival $inst_name/clk] - $target}}]
        set worst [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
        utl::info FLW 945 [format "Member pass %d, %s: members %+.1f to %+.1f ps from the target." $pass $key \
            [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]
        if {![dict exists $kept_members $key] || $worst < [lindex [dict get $kept_members $key] 0]} {
            dict set kept_members $key [list $worst [dict filter $member_sizes script {inst_name master} \
                {expr {$inst_name in $members}}]]
        }
        foreach inst_name $members {
            set input [arrival ${inst_name}_clock_buffer/A]
            set best_error 1e9
            dict for {master delay} [dict get $member_delays $inst_name] {
                if {abs($input + $delay - $target) < $best_error} {
                    set best_error [expr {abs($input + $delay - $target)}]
                    dict set member_sizes $inst_name $master
                }
            }
        }
    }
}
dict for {key entry} $kept_members {
    size_members [lindex $entry 1]
    utl::info FLW 944 [format "%s: members kept within %.1f ps of the target." $key [lindex $entry 0]]
}
detailed_placement

estimate_parasitics -placement
lassign [reference_arrival] reference count
utl::info FLW 943 [format "Mean arrival of %d unscheduled core_clk flops with every spine hung: %.1f ps." $count $reference]
foreach entry $spines {
    lassign $entry group spine members offset
    foreach inst_name $members {
        utl::info FLW 936 [format "%s: offset %.1f ps, arrival %+.1f ps from the reference." \
            $inst_name $offset [expr {[arrival $inst_name/clk] - $reference}]]
    }
}

# GATED GROUPS
# A clock gate whose registers all belong to one group gets the delay that centres their
# arrivals on the group's offset. The gate's leaves are balanced first, then the gate's size and
# threshold voltage and a buffer ahead of its clock pin are chosen. The LMS counters missed the
# 20 ps allowed in run 012 (22.7 ps early) and run 015 (23.6 ps early), and run 020 left them
# 2.6 ps inside it. The tree's taps lie a buffer stage apart, too coarse for that.
proc register_arrivals {registers} {
    return [lmap inst $registers {arrival [$inst getName]/CLK}]
}

proc arrival_span {registers} {
    set values [register_arrivals $registers]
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
    set offset [lindex [scheduled_offset [[lindex $registers 0] getName]] 1]
    lappend gated [list [lindex $names 0] $gate $registers $offset]
}

# LEAF BALANCE
# The tree builder drives each gate's leaf buffers over wires of up to 100 um, so the leaves near
# a driver clock their registers up to 26 ps before the far ones (run 018). Each leaf is
# downsized until its registers' mean arrival meets that of the latest leaf under the same gate.
# The leaves are timed on M5's wire model, whose spans tracked the routed ones within 4 ps in
# run 015, while the lighter model let the balanced spans grow back in run 018.
source $::env(LAYER_PARASITICS_FILE)
set leaf_masters {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R
    BUFx3_ASAP7_75t_R}
set leaf_registers [dict create]
set leaf_gate [dict create]
foreach entry $gated {
    lassign $entry group gate registers offset
    foreach inst $registers {
        set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        if {[[$leaf getMaster] getName] ni $leaf_masters} {
            continue
        }
        dict lappend leaf_registers $leaf $inst
        dict set leaf_gate $leaf $gate
    }
}

proc size_leaves {sizes} {
    dict for {leaf master} $sizes {
        $leaf swapMaster [[ord::get_db] findMaster $master]
    }
}

# Delay of each size from the leaf's input to the mean of its registers
set leaf_delays [dict create]
foreach master $leaf_masters {
    size_leaves [dict map {leaf registers} $leaf_registers {set master}]
    estimate_parasitics -placement
    dict for {leaf registers} $leaf_registers {
        dict set leaf_delays $leaf $master [expr {[mean [register_arrivals $registers]] - [arrival [$leaf getName]/A]}]
    }
}

set strongest [lindex $leaf_masters 0]
set leaf_sizes [dict map {leaf registers} $leaf_registers {set strongest}]
set kept_sizes [dict create]
for {set pass 0} {$pass <= 3} {incr pass} {
    size_leaves $leaf_sizes
    estimate_parasitics -placement
    foreach entry $gated {
        lassign $entry group gate registers offset
        lassign [arrival_span $registers] earliest latest
        utl::info FLW 941 [format "Leaf pass %d, %s, %s: registers %.1f to %.1f ps." \
            $pass $group [$gate getName] $earliest $latest]
        if {![dict exists $kept_sizes $gate] || $latest - $earliest < [lindex [dict get $kept_sizes $gate] 0]} {
            dict set kept_sizes $gate [list [expr {$latest - $earliest}] \
                [dict filter $leaf_sizes script {leaf master} {expr {[dict get $leaf_gate $leaf] eq $gate}}]]
        }
    }
    set goals [dict create]
    dict for {leaf registers} $leaf_registers {
        set gate [dict get $leaf_gate $leaf]
        set latest [expr {[arrival [$leaf getName]/A] + [dict get $leaf_delays $leaf $strongest]}]
        if {![dict exists $goals $gate] || $latest > [dict get $goals $gate]} {
            dict set goals $gate $latest
        }
    }
    dict for {leaf registers} $leaf_registers {
        set goal [dict get $goals [dict get $leaf_gate $leaf]]
        set input [arrival [$leaf getName]/A]
        set best_error 1e9
        dict for {master delay} [dict get $leaf_delays $leaf] {
            if {abs($input + $delay - $goal) < $best_error} {
                set best_error [expr {abs($input + $delay - $goal)}]
                dict set leaf_sizes $leaf $master
            }
        }
    }
}
dict for {gate entry} $kept_sizes {
    size_leaves [lindex $entry 1]
    utl::info FLW 942 [format "%s: leaves kept with the registers over %.1f ps." [$gate getName] [lindex $entry 0]]
}

# GATE DELAY
# Each gate master is timed on the tree, and each delay buffer ahead of the first master. Their
# sums estimate every pairing, and the two unmeasured pairings estimated closest are timed too.
# Timing every pairing took over 30 minutes for the two gates, at 19 s a pairing. ICGx1 is left
# out: it ran 7 to 9 ps later at global route than on the tree step's estimate (run 018).
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.14
set delay_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set gate_masters {ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_R ICGx3_ASAP7_75t_L}

# Returns how far the registers' centre lies from the target with the gate as master, behind the
# delay buffer as buffer or on the tree if buffer is none.
proc time_gate {entry delay buffer master} {
    lassign $entry group gate registers offset
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    if {$buffer eq "none"} {
        $clock_pin connect [[$delay findITerm A] getNet]
    } else {
        $delay swapMaster [[ord::get_db] findMaster $buffer]
        $clock_pin connect [[$delay findITerm Y] getNet]
    }
    $gate swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set target [expr {[lindex [reference_arrival] 0] + $offset}]
    lassign [arrival_span $registers] earliest latest
    utl::info FLW 938 [format "%s, %s as %s behind %s: registers %.1f to %.1f ps, target %.1f ps." \
        $group [$gate getName] $master $buffer $earliest $latest $target]
    return [expr {($earliest + $latest) / 2.0 - $target}]
}

foreach entry $gated {
    lassign $entry group gate registers offset
    set clock_pin [$gate findITerm CLK]
    set tree_net [$clock_pin getNet]
    set delay_net [odb::dbNet_create $block "[$gate getName]_clock"]
    $delay_net setSigType CLOCK
    set delay [odb::dbInst_create $block [$db findMaster [lindex $delay_masters 0]] "[$gate getName]_clock_buffer"]
    [$delay findITerm A] connect $tree_net
    [$delay findITerm Y] connect $delay_net
    $delay setLocation {*}[$gate getLocation]
    $delay setPlacementStatus PLACED

    set measured [dict create]
    foreach master $gate_masters {
        dict set measured [list none $master] [time_gate $entry $delay none $master]
    }
    set first [lindex $gate_masters 0]
    set added [dict create none 0.0]
    foreach buffer $delay_masters {
        set miss [time_gate $entry $delay $buffer $first]
        dict set measured [list $buffer $first] $miss
        dict set added $buffer [expr {$miss - [dict get $measured [list none $first]]}]
    }
    set estimates {}
    dict for {buffer delay_added} $added {
        foreach master $gate_masters {
            set estimate [expr {[dict get $measured [list none $master]] + $delay_added}]
            lappend estimates [list $buffer $master [expr {abs($estimate)}]]
        }
    }
    set timed 0
    foreach estimate [lsort -real -index 2 $estimates] {
        lassign $estimate buffer master
        if {$timed == 2} {
            break
        }
        if {![dict exists $measured [list $buffer $master]]} {
            dict set measured [list $buffer $master] [time_gate $entry $delay $buffer $master]
            incr timed
        }
    }

    set kept_gate ""
    dict for {pairing miss} $measured {
        if {$kept_gate eq "" || abs($miss) < abs([lindex $kept_gate 2])} {
            set kept_gate [list {*}$pairing $miss]
        }
    }
    lassign $kept_gate buffer master miss
    $gate swapMaster [$db findMaster $master]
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
        $group [$gate getName] $master $buffer $miss]
}
source $::env(LAYER_PARASITICS_FILE)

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
