# HAND-OFF SDC WITH RESOLVED PORT REFERENCES
# The project's SDCs take each port budget's reference from at_mean_arrival of the sign-off tool,
# which picks the register whose clock arrival lies nearest the mean. This reads the routed block
# at one corner as sign-off does, and writes the SDC again with the pin that was picked named
# in place of each call, so that it reads in any STA without that tool.
foreach library $::env(RESOLVE_LIBS) {
    read_liberty $library
}
read_verilog $::env(RESOLVE_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(RESOLVE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(RESOLVE_SDC)

set chosen {}
foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    dict set chosen $clock [get_full_name $::clock_arrival::chosen($key)]
}

# A bad case names another register for one clock.
if {[info exists ::env(RESOLVE_OVERRIDE)]} {
    lassign $::env(RESOLVE_OVERRIDE) clock pin
    dict set chosen $clock $pin
}

set input [open $::env(RESOLVE_SDC) r]
set text [read $input]
close $input
set lines {}
foreach line [split $text \n] {
    if {[string match "source */sdc.tcl" [string trim $line]]} {
        lappend lines "# Port budgets count from the named register clock pins, the ones nearest each"
        lappend lines "# clock's mean register arrival at $::env(RESOLVE_CORNER) on [file tail $::env(RESOLVE_NETLIST)] of $::env(RESOLVE_RUN)."
        continue
    }
    while {[regexp {\[at_mean_arrival (\w+)\]} $line -> clock]} {
        if {![dict exists $chosen $clock]} {
            error "write_resolved_sdc: no reference register was picked for $clock"
        }
        set pin [dict get $chosen $clock]
        set line [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
    }
    lappend lines $line
}
if {[regexp {at_mean_arrival|mean_clock_arrival} [join $lines \n]]} {
    error "write_resolved_sdc: a call of the sign-off script is left in the SDC"
}
set output [open $::env(RESOLVE_OUTPUT) w]
puts -nonewline $output "# Written by flow/scripts/write_resolved_sdc.tcl from [file tail $::env(RESOLVE_SDC)].\n"
puts -nonewline $output [join $lines \n]
close $output
dict for {clock pin} $chosen {
    puts "RESOLVED $::env(RESOLVE_CORNER) $clock $pin"
}
