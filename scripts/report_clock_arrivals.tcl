# CLOCK ARRIVALS
# Mean and latest arrival of every clock at its register and RAM clock pins, at one corner, on the
# routed database with its SPEF, for the integration notes. One corner a session.
foreach name {ARRIVALS_DATABASE ARRIVALS_SPEF ARRIVALS_SDC ARRIVALS_LIBS ARRIVALS_CORNER ARRIVALS_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL clock_arrivals: $name is not set"
        exit 1
    }
}
foreach library $::env(ARRIVALS_LIBS) {
    read_liberty $library
}
read_db $::env(ARRIVALS_DATABASE)
read_spef $::env(ARRIVALS_SPEF)
read_sdc $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(ARRIVALS_REPORT) w]
puts $report "# Written by scripts/report_clock_arrivals.tcl: register and RAM clock pin arrivals in ps at $::env(ARRIVALS_CORNER), late, with the SDC's derates"
puts $report [format "%-10s %6s %9s %9s %9s" clock sinks earliest mean latest]
set failed 0
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_full_name [get_property $pin clocks]] eq [get_name $clock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    foreach pin [get_pins -hierarchical */clk] {
        if {[get_full_name [get_property $pin clocks]] eq [get_name $clock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        puts "FAIL clock_arrivals: [get_name $clock] reaches no register"
        set failed 1
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts $report [format "%-10s %6d %9.1f %9.1f %9.1f" [get_name $clock] [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
close $report
exit $failed
