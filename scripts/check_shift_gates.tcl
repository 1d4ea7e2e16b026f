set failures 0

proc verdict {passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts "SHIFT GATES [expr {$passed ? "PASS" : "FAIL"}] $detail"
}

# Input pins reached from a driver through buffers and inverters
proc loads_through_buffers {driver} {
    set found {}
    set waiting [list $driver]
    while {[llength $waiting]} {
        set waiting [lassign $waiting pin]
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_lib_cells -quiet -of_objects $cell]
            if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
                lappend waiting {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

proc scan_pin {cell name} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

try {
    # INPUTS
    foreach name {SHIFT_GATES_LIBS SHIFT_GATES_NETLIST SHIFT_GATES_TOP SHIFT_GATES_SDC} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            error "$name is not set"
        }
    }
    set spef [expr {[info exists ::env(SHIFT_GATES_SPEF)] ? [string trim $::env(SHIFT_GATES_SPEF)] : ""}]
    foreach path [list {*}$::env(SHIFT_GATES_LIBS) $::env(SHIFT_GATES_NETLIST) $::env(SHIFT_GATES_SDC) {*}$spef] {
        if {![file isfile $path] || ![file readable $path]} {
            error "$path can't be read"
        }
    }

    # DESIGN
    foreach library $::env(SHIFT_GATES_LIBS) {
        read_liberty $library
    }
    read_verilog $::env(SHIFT_GATES_NETLIST)
    link_design $::env(SHIFT_GATES_TOP)
    if {$spef ne ""} {
        read_spef $spef
    }

    # CONSTRAINTS
    # Only the SDC under test. The clocks are propagated as in any timing of a built tree.
    puts "SHIFT GATES: reading $::env(SHIFT_GATES_SDC)"
    read_sdc $::env(SHIFT_GATES_SDC)
    set_propagated_clock [all_clocks]

    # GATED SCAN FLOPS
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    if {![llength $gates]} {
        error "no ICG cell in $::env(SHIFT_GATES_TOP)"
    }
    set named {}
    foreach gate $gates {
        dict set named [get_full_name $gate] $gate
    }
    foreach gate_name [lsort [dict keys $named]] {
        set gate [dict get $named $gate_name]
        set flops {}
        foreach load [loads_through_buffers [get_pins -of_objects $gate -filter "direction == output"]] {
            set cell [get_cells -of_objects $load]
            if {[string match SDFH* [get_property $cell ref_name]] && [get_property $load lib_pin_name] eq "CLK"} {
                dict set flops [get_full_name $cell] $cell
            }
        }
        if {![dict size $flops]} {
            verdict 0 "$gate_name clocks no scan flop"
            continue
        }
        set flop [dict get $flops [lindex [lsort [dict keys $flops]] 0]]
        puts "SHIFT GATES: $gate_name clocks [dict size $flops] scan flops, [get_full_name $flop] is checked"
        puts "SHIFT GATES: clock arrival at [get_full_name [scan_pin $flop CLK]]"
        report_arrival [scan_pin $flop CLK]

        # The gated flop's SI, and the SI of the next flop on its chain
        set checked [list [scan_pin $flop SI]]
        foreach load [loads_through_buffers [scan_pin $flop QN]] {
            if {[get_property $load lib_pin_name] eq "SI"} {
                lappend checked $load
            }
        }
        foreach pin $checked {
            report_checks -path_delay min -to $pin -format full_clock_expanded
            set paths [find_timing_paths -path_delay min -to $pin]
            if {[llength $paths]} {
                verdict 1 "hold at [get_full_name $pin] timed, slack [format %.1f [get_property [lindex $paths 0] slack]] ps"
            } else {
                verdict 0 "hold at [get_full_name $pin] finds no path"
            }
        }
    }
} on error message {
    puts "SHIFT GATES FAIL $message"
    exit 1
}

exit [expr {$failures > 0}]
