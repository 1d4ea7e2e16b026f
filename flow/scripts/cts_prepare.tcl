# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well before the flops. The RAM
# clock pins are taken off the clock net here, and cts_schedule.tcl hangs them on the register
# tree at the offsets of the skew schedule.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
utl::info FLW 921 "[llength $::macro_clock_pins] macro clock pins left out of the tree."

# CLOCK INPUT BUFFER
# The core_clk pin drives a single BUFx12f placed by the pin. Without it the pin's driver sees
# the wire to the middle of the die, about 80 ps at SS, and the tree starts that much later.
set db [ord::get_db]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set input_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] core_clk_input_buffer]
[$input_buffer findITerm A] connect $port_net
[$input_buffer findITerm Y] connect $root_net

set pin_box [$port getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$input_buffer setLocation [$pin_box xMin] [expr {[$core yMax] - 2 * $row_height}]
$input_buffer setPlacementStatus PLACED
detailed_placement
