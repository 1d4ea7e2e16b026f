# Worst path of each port: {side check port} -> {clock slack port_arrival end_arrival}. A port whose
# paths are shadowed at every endpoint by another port's is timed on its own.
proc port_paths {side check} {
    if {$side eq "input"} {
        set ports [all_inputs -no_clocks]
        set paths [find_timing_paths -from $ports -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
    } else {
        set ports [all_outputs]
        set paths [find_timing_paths -to $ports -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
    }
    set worst {}
    foreach path $paths {
        record_path worst $side $check $path
    }
    foreach port $ports {
        if {![dict exists $worst [list $side $check [get_full_name $port]]]} {
            set option [expr {$side eq "input" ? "-from" : "-to"}]
            foreach path [find_timing_paths $option $port -path_delay $check] {
                record_path worst $side $check $path
            }
        }
    }
    return $worst
}

proc record_path {worst_name side check path} {
    upvar $worst_name worst
    set slack [get_property $path slack]
    set clock [get_property $path [expr {$side eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
    if {$clock eq "" || ![string is double -strict $slack]} {
        return
    }
    set points [get_property $path points]
    set port [get_full_name [get_property [lindex $points [expr {$side eq "input" ? 0 : "end"}]] pin]]
    set key [list $side $check $port]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 1]} {
        dict set worst $key [list [get_name $clock] $slack [get_property [lindex $points 0] arrival] \
            [get_property [lindex $points end] arrival]]
    }
}

# LIBRARIES
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}

# DESIGN
# The flat run reads the routed netlist, the other a top that holds the block as one cell of its
# Liberty view, with the block's own port names.
if {[info exists ::env(VIEWS_LIB)]} {
    puts "VIEWS: reading $::env(VIEWS_LIB)"
    read_liberty $::env(VIEWS_LIB)
    puts "VIEWS: read done"
    set cell_name $::env(DESIGN_NAME)
    set ports {}
    set declarations {}
    set connections {}
    foreach pin [get_lib_pins */$cell_name/*] {
        if {[$pin is_bus_bit]} {
            continue
        }
        set name [get_name $pin]
        set range ""
        if {[$pin is_bus]} {
            set indices {}
            foreach bit [get_lib_pins */$cell_name/$name\[*\]] {
                regexp {\[(\d+)\]$} [get_name $bit] -> index
                lappend indices $index
            }
            set indices [lsort -integer $indices]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        lappend ports $name
        lappend declarations "    [get_property $pin direction] $range$name;"
        lappend connections ".$name\($name\)"
    }
    set top_file $::env(VIEWS_TOP)
    set top [open $top_file w]
    puts $top "module ${cell_name}_top ([join $ports {, }]);"
    puts $top [join $declarations \n]
    puts $top "    $cell_name u_block ([join $connections {, }]);"
    puts $top "endmodule"
    close $top
    read_verilog $top_file
    link_design ${cell_name}_top
} else {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $::env(DESIGN_NAME)
    read_spef $::env(VIEWS_SPEF)
}

# CONSTRAINTS
# The SDC is read after the parasitics and with the tree marked as built, so that at_mean_arrival
# propagates the clocks and names its reference registers as sign-off does. Read before that, it
# gives budgets from the ideal clock edge.
set ::clock_tree_built 1
puts "VIEWS: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "VIEWS: read done"
set_propagated_clock [all_clocks]

# BOUNDARY SLACKS
set slacks [open $::env(VIEWS_SLACKS) w]
foreach side {input output} {
    foreach check {max min} {
        dict for {key value} [port_paths $side $check] {
            lassign $key - - port
            lassign $value clock slack start_arrival end_arrival
            puts $slacks [join [list $side [expr {$check eq "max" ? "setup" : "hold"}] $port $clock \
                [format %.1f $slack] [format %.1f $start_arrival] [format %.1f $end_arrival]] \t]
        }
    }
}
close $slacks

# COMPARISON
# The top counts the budgets of the SDC's at_mean_arrival ports from the block's clock pin, and
# flat timing from the mean register arrival. The referenced slack is the view's slack with flat
# timing's port arrival (inputs) or required time (outputs), so that it differs from the flat
# slack by the view's own error only.
if {[info exists ::env(VIEWS_FLAT_SLACKS)]} {
    proc read_slacks {path} {
        set found {}
        set input [open $path r]
        while {[gets $input line] >= 0} {
            lassign [split $line \t] side check port clock slack start_arrival end_arrival
            dict set found [list $side $check $port] [list $clock $slack $start_arrival $end_arrival]
        }
        close $input
        return $found
    }
    set flat [read_slacks $::env(VIEWS_FLAT_SLACKS)]
    set view [read_slacks $::env(VIEWS_SLACKS)]

    set summary {}
    dict for {key flat_value} $flat {
        lassign $key side check port
        lassign $flat_value clock flat_slack flat_start flat_end
        set group [list $side $check $clock]
        dict lappend summary $group [list flat $flat_slack $port]
        if {![dict exists $view $key]} {
            dict lappend summary $group [list missing 0 $port]
            continue
        }
        lassign [dict get $view $key] - view_slack view_start view_end
        if {$side eq "input"} {
            set shift [expr {$flat_start - $view_start}]
            set referenced [expr {$view_slack + ($check eq "setup" ? -$shift : $shift)}]
        } else {
            set flat_required [expr {$check eq "setup" ? $flat_end + $flat_slack : $flat_end - $flat_slack}]
            set view_required [expr {$check eq "setup" ? $view_end + $view_slack : $view_end - $view_slack}]
            set referenced [expr {$check eq "setup" ? $flat_required - $view_end : $view_end - $flat_required}]
            set shift [expr {$flat_required - $view_required}]
        }
        dict lappend summary $group [list view $view_slack $port] [list referenced $referenced $port] \
            [list difference [expr {$referenced - $flat_slack}] $port] [list shift $shift $port]
    }
    dict for {key view_value} $view {
        if {![dict exists $flat $key]} {
            lassign $key side check port
            dict lappend summary [list $side $check [lindex $view_value 0]] [list extra 0 $port]
        }
    }

    set format "VIEWS %-5s %-6s %-6s %-5s %-9s %9s %9s %9s %15s %9s  %s"
    puts [format $format mode corner side check clock flat_ps view_ps ref_ps shift_ps diff_ps "largest difference at, ports only in one"]
    foreach group [lsort [dict keys $summary]] {
        lassign $group side check clock
        set worst {}
        set largest {difference 0 -}
        set shifts {}
        set unmatched {}
        foreach item [dict get $summary $group] {
            lassign $item kind value port
            switch $kind {
                flat - view - referenced {
                    if {![dict exists $worst $kind] || $value < [dict get $worst $kind]} {
                        dict set worst $kind $value
                    }
                }
                difference {
                    if {abs($value) > abs([lindex $largest 1])} {
                        set largest $item
                    }
                }
                shift {
                    lappend shifts $value
                }
                default {
                    lappend unmatched "$kind $port"
                }
            }
        }
        set shift_range [expr {[llength $shifts]
            ? [format "%.1f..%.1f" [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]] : "-"}]
        puts [format $format $::env(VIEWS_MODE) $::env(VIEWS_CORNER) $side $check $clock \
            [expr {[dict exists $worst flat] ? [format %.1f [dict get $worst flat]] : "-"}] \
            [expr {[dict exists $worst view] ? [format %.1f [dict get $worst view]] : "-"}] \
            [expr {[dict exists $worst referenced] ? [format %.1f [dict get $worst referenced]] : "-"}] \
            $shift_range [format %+.1f [lindex $largest 1]] [join [list [lindex $largest 2] {*}$unmatched] {, }]]
    }
}
