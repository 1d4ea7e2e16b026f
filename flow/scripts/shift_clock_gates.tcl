# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the chains behind the clock
# gates would go untimed in shift mode. The scan flops' SE pins are held at 1 in place of the port,
# which leaves the gates' SE free and their clocks running. The port itself stays static.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set scan_enables {}
foreach pin [get_pins */SE] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend scan_enables $pin
    }
}
set_case_analysis 1 $scan_enables
