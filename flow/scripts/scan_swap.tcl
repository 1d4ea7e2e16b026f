# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold. The reset synchronizers keep
# their flops, because they stay off the chains and their DFFASRHQN has no scan twin.
# SE goes to scan_en. Until the chains are stitched, SI is tied to the flop's own D net: an
# open SI would leave one unconstrained endpoint per flop, and a tie cell per flop would add
# cells that stitching removes again.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $plain -> drive flavour]} {
        continue
    }
    if {[string match u_reset_* [$inst getName]]} {
        continue
    }
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan eq "NULL"} {
        utl::error FLW 901 "No scan flop for $plain."
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    if {[dict get $nets D] ne "NULL"} {
        [$flop findITerm SI] connect [dict get $nets D]
    }
    incr swapped
}
utl::info FLW 902 "Swapped $swapped flops to SDFH."

set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match u_reset_* [$inst getName]]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    utl::error FLW 903 "[llength $left] flops outside the reset synchronizers have no scan twin: [lrange $left 0 9]"
}
