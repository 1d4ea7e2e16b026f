# Per-port hold differences of a view against flat timing, from the slack files of
# read_views_timing.tcl: {side port} -> ps, positive where the view is optimistic.
proc hold_differences {flat_path view_path} {
    foreach name {flat view} path [list $flat_path $view_path] {
        set $name {}
        set input [open $path r]
        while {[gets $input line] >= 0} {
            lassign [split $line \t] side check port - slack start_arrival end_arrival
            if {$check eq "hold"} {
                dict set $name [list $side $port] [list $slack $start_arrival $end_arrival]
            }
        }
        close $input
    }
    set differences {}
    dict for {key flat_value} $flat {
        if {![dict exists $view $key]} {
            dict set differences $key missing
            continue
        }
        lassign $flat_value flat_slack flat_start flat_end
        lassign [dict get $view $key] view_slack view_start view_end
        if {[lindex $key 0] eq "input"} {
            dict set differences $key [expr {$view_slack + $flat_start - $view_start - $flat_slack}]
        } else {
            dict set differences $key [expr {$view_end - $flat_end}]
        }
    }
    return $differences
}

# CHECK
if {[info exists ::env(VIEWS_CHECK_VIEW)]} {
    set differences [hold_differences $::env(VIEWS_CHECK_FLAT) $::env(VIEWS_CHECK_VIEW)]
    set failed 0
    foreach side {input output} {
        set worst {}
        set count 0
        dict for {key difference} $differences {
            lassign $key port_side port
            if {$port_side ne $side} {
                continue
            }
            incr count
            if {$difference eq "missing"} {
                puts "VIEWS HOLD FAIL $::env(VIEWS_MODE) $::env(VIEWS_CORNER) $side $port: no hold path through the view"
                set failed 1
            } elseif {$worst eq "" || $difference > [lindex $worst 0]} {
                set worst [list $difference $port]
            }
        }
        if {$worst eq ""} {
            puts "VIEWS HOLD FAIL $::env(VIEWS_MODE) $::env(VIEWS_CORNER) $side: no hold slacks to compare"
            set failed 1
            continue
        }
        lassign $worst difference port
        set verdict [expr {$difference > $::env(VIEWS_CHECK_LIMIT) ? "FAIL" : "pass"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        puts [format "VIEWS HOLD %s %-5s %-2s %-6s %4d ports, most optimistic %+6.1f ps at %s" \
            $verdict $::env(VIEWS_MODE) $::env(VIEWS_CORNER) $side $count $difference $port]
    }
    exit $failed
}

# LIBRARIES
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}

# DESIGN
# The top is the one read_views_timing.tcl wrote for the committed view.
if {[info exists ::env(VIEWS_TOP)]} {
    read_liberty $::env(VIEWS_LIB)
    read_verilog $::env(VIEWS_TOP)
    link_design $::env(DESIGN_NAME)_top
} else {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $::env(DESIGN_NAME)
    read_spef $::env(VIEWS_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# PORT EDGES
# Outputs: earliest arrival of each edge launched in the port's own clock domain. Inputs: worst
# hold slack and port arrival of each data edge.
set edges {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach path [find_timing_paths -${edge}_to $port -path_delay min] {
            set clock [get_property $path startpoint_clock]
            if {$clock eq "" || [get_name $clock] ne [get_name [get_property $path endpoint_clock]]} {
                continue
            }
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            set key [list output $name $edge]
            if {![dict exists $edges $key] || $arrival < [lindex [dict get $edges $key] 0]} {
                dict set edges $key [list $arrival [get_name $clock]]
            }
        }
    }
}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach path [find_timing_paths -${edge}_from $port -path_delay min] {
            set slack [get_property $path slack]
            if {[get_property $path startpoint_clock] eq "" || ![string is double -strict $slack]} {
                continue
            }
            set key [list input $name $edge]
            if {![dict exists $edges $key] || $slack < [lindex [dict get $edges $key] 0]} {
                dict set edges $key [list $slack [get_property [lindex [get_property $path points] 0] arrival]]
            }
        }
    }
}
set output [open $::env(VIEWS_EDGES) w]
dict for {key value} $edges {
    puts $output [join [concat $key $value] \t]
}
close $output
if {![info exists ::env(VIEWS_HOLD_LIB)]} {
    exit
}

# SHIFTS
# An arc is shifted by the view's lead over flat timing at the top's port, divided by the SDC's
# early derate, because the top derates the view's arcs once more. The shift is uniform over
# the load index, so it holds at whatever load the top puts on the pin. A constraint is raised by
# the view's optimism and never lowered.
set constraints [open $::env(VIEWS_SDC) r]
set derates [regexp -all -inline -line {^set_timing_derate -early ([0-9.]+)\s*$} [read $constraints]]
close $constraints
if {[llength $derates] != 2} {
    puts "VIEWS HOLD FAIL: no single early derate for all cells in $::env(VIEWS_SDC)"
    exit 1
}
set early_derate [lindex $derates 1]
set flat_edges {}
set input [open $::env(VIEWS_FLAT_EDGES) r]
while {[gets $input line] >= 0} {
    set fields [split $line \t]
    dict set flat_edges [lrange $fields 0 2] [lrange $fields 3 end]
}
close $input
set shifts {}
dict for {key value} $edges {
    lassign $key side port edge
    if {![dict exists $flat_edges $key]} {
        continue
    }
    lassign [dict get $flat_edges $key] flat_value flat_start
    lassign $value view_value view_start
    if {$side eq "output"} {
        set shift [expr {($view_value - $flat_value) / $early_derate}]
    } else {
        set shift [expr {max(0.0, $view_value + $flat_start - $view_start - $flat_value)}]
    }
    dict set shifts [list $side $port $edge] $shift
}

# HOLD VIEW
proc shift_values {line amount} {
    regexp {^(\s*values\(")(.*)("\);\s*)$} $line -> head numbers tail
    set shifted {}
    foreach number [split $numbers ,] {
        lappend shifted [format %.5f [expr {[string trim $number] + $amount}]]
    }
    return "$head[join $shifted ,]$tail"
}

set committed [open $::env(VIEWS_LIB) r]
set lines [split [string trimright [read $committed] \n] \n]
close $committed
set view [open $::env(VIEWS_HOLD_LIB) w]
set source [file tail $::env(VIEWS_LIB)]
puts $view "/* Written by make -f flow/Makefile views-hold from $source and flat timing of the routed netlist */"
puts $view "/* For hold analysis only. Each clock-to-output arc is moved to flat timing's earliest arrival with\
    the SDC's early derate, and each input hold constraint is raised by the committed view's optimism against\
    flat timing, so that setup read through this view is optimistic. */"
set pin ""
set timing_type ""
set table ""
set missing {}
set edited 0
foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*library \((\S+)\)} $line -> library]} {
        set line "library (${library}_hold) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set timing_type ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> timing_type]} {
    } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint)\(} $line -> kind edge]} {
        set table [expr {$kind eq "cell" ? $edge : $kind}]
    } elseif {[regexp {^\s*values\(} $line] && $table ne ""} {
        if {$timing_type in {rising_edge falling_edge} && $table in {rise fall}} {
            set key [list output $pin $table]
            set sign -1
        } elseif {$timing_type in {hold_rising hold_falling}} {
            set key [list input $pin $table]
            set sign 1
        } else {
            set key ""
        }
        if {$key ne ""} {
            if {[dict exists $shifts $key]} {
                set line [shift_values $line [expr {$sign * [dict get $shifts $key]}]]
                incr edited
            } else {
                lappend missing $key
            }
        }
        set table ""
    }
    puts $view $line
}
close $view

# SUMMARY
foreach side {input output} {
    set amounts {}
    dict for {key shift} $shifts {
        if {[lindex $key 0] eq $side} {
            lappend amounts $shift
        }
    }
    if {![llength $amounts]} {
        puts "VIEWS HOLD FAIL: no $side edge measured in both designs"
        exit 1
    }
    puts [format "VIEWS HOLD %-5s %-2s %-6s %3d edges, %s by %.1f..%.1f ps" $::env(VIEWS_MODE) $::env(VIEWS_CORNER) \
        $side [llength $amounts] [expr {$side eq "input" ? "constraints raised" : "arcs lowered"}] \
        [tcl::mathfunc::min {*}$amounts] [tcl::mathfunc::max {*}$amounts]]
}
puts "VIEWS HOLD $edited tables edited in [file tail $::env(VIEWS_HOLD_LIB)]"
if {[llength $missing]} {
    puts "VIEWS HOLD FAIL: no flat or view figure for [join $missing {, }]"
    exit 1
}
