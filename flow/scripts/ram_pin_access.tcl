# RAM PIN EDGES
# The RAMs' M4 pins are left only by a via to M5, because the RAM's obstruction covers them, yet
# global routing led most of them away on M4, or down to M3 and M2 in a cell that the RAM covers
# but for a few nanometres. Global routing is kept off M2 to M4 in a strip along each RAM's pin
# edge, so that the guides leave the pins upwards. The strip lies inside the RAM and its pin-edge
# keep-out, where no cell is placed.
set strip 1.2
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x_min [ord::dbu_to_microns [$box xMin]]
    set x_max [ord::dbu_to_microns [$box xMax]]
    set y_min [ord::dbu_to_microns [$box yMin]]
    set y_max [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        set region [list [expr {$x_max - $strip}] $y_min [expr {$x_max + $strip}] $y_max]
    } else {
        set region [list [expr {$x_min - $strip}] $y_min [expr {$x_min + $strip}] $y_max]
    }
    foreach layer {M2 M3 M4} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
}
