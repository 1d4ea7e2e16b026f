read_lef $::env(TECH_LEF)
puts "VIEWS: reading $::env(VIEWS_LEF)"
read_lef $::env(VIEWS_LEF)
puts "VIEWS: read done"

set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
    utl::error FLW 961 "$::env(VIEWS_LEF) has no macro $::env(DESIGN_NAME)."
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set signals 0
set supplies 0
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        incr supplies
    } else {
        incr signals
    }
}
set layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
        lappend layers $layer
    }
}
puts [format "VIEWS: %s is %.3f x %.3f um, class %s, %d signal and %d supply pins, obstructions on %s" \
    [$master getName] [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
    [$master getType] $signals $supplies [join $layers {, }]]
