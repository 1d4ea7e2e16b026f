# Scan chains are stitched by location once the cells have places: 13 chains on core_clk and
# one each on adc_a_clk, adc_b_clk and cfg_clk, every chain inside one clock domain.
global_connect

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# Before the tree, a flop's clock net is driven by its port, a clock gate or a buffer.
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
        utl::error FLW 911 "No clock port found for scan flop [$inst getName]."
    }
    dict lappend flops $source $inst
}

# SYNCHRONIZERS
# A synchronizer's first stage is followed directly by its second stage, whose SI stays on its
# own D net. The first stage then drives nothing new, as the crossing rule asks.
set second_stage [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*u_sync_[a-z_]+)\.first\$_DFF_P_$} $name -> prefix]} {
        set next [$block findInst "$prefix.q\$_DFF_P_"]
        if {$next eq "NULL"} {
            utl::error FLW 912 "No second stage found after $name."
        }
        dict set second_stage $name $next
    }
}
set is_second [dict create]
dict for {first next} $second_stage {
    dict set is_second [$next getName] 1
}

# ORDER
# Flops are split by x into strips of equal count, one strip a chain. Each chain runs north up
# the west half of its strip and back south down the east half, so both ends lie near the scan
# pins on the south edge.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by {items index order} {
    set keyed {}
    foreach inst $items {
        lappend keyed [list [lindex [center $inst] $index] [$inst getName] $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -$order -index 0 $keyed] {
        lappend sorted [lindex $entry 2]
    }
    return $sorted
}

proc split_even {items count} {
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

proc serpentine {items} {
    upvar is_second is_second second_stage second_stage
    set placed {}
    foreach inst $items {
        if {![dict exists $is_second [$inst getName]]} {
            lappend placed $inst
        }
    }
    set halves [split_even [sort_by $placed 0 increasing] 2]
    set path [concat [sort_by [lindex $halves 0] 1 increasing] [sort_by [lindex $halves 1] 1 decreasing]]
    set order {}
    foreach inst $path {
        lappend order $inst
        if {[dict exists $second_stage [$inst getName]]} {
            lappend order [dict get $second_stage [$inst getName]]
        }
    }
    return $order
}

set chain_plan {core_clk 0 13 adc_a_clk 13 1 adc_b_clk 14 1 cfg_clk 15 1}
set chains [dict create]
set planned {}
foreach {clock first count} $chain_plan {
    lappend planned $clock
    if {![dict exists $flops $clock]} {
        utl::error FLW 913 "No scan flops on $clock."
    }
    set strips [split_even [sort_by [dict get $flops $clock] 0 increasing] $count]
    for {set index 0} {$index < $count} {incr index} {
        dict set chains [expr {$first + $index}] [list $clock [serpentine [lindex $strips $index]]]
    }
}
set domains_left [dict keys [dict remove $flops {*}$planned]]
if {[llength $domains_left]} {
    utl::error FLW 914 "Scan flops on clocks outside the chain plan: $domains_left"
}

# STITCH
# Each port gets its own buffer, placed by the pin, as every switching port has one.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
proc place_by_pin {inst bterm} {
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {index chain} $chains {
    lassign $chain clock order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set head [odb::dbNet_create $block scan_head_$index]
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    [$in_buffer findITerm A] connect [$scan_in getNet]
    [$in_buffer findITerm Y] connect $head
    place_by_pin $in_buffer $scan_in

    set previous $head
    foreach inst $order {
        set si [$inst findITerm SI]
        if {![dict exists $is_second [$inst getName]]} {
            $si disconnect
            $si connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out was tied low in the RTL until this point.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    place_by_pin $out_buffer $scan_out

    # The SDFH output is QN, so every stage inverts.
    puts $report "chain $index clock $clock length [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    utl::info FLW 915 "Chain $index on $clock: [llength $order] flops."
}
close $report

global_connect
