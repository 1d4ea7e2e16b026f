source $::env(SCRIPTS_DIR)/util.tcl

proc write_view {path header source} {
    set input [open $source r]
    set body [read $input]
    close $input
    set output [open $path w]
    puts $output [join $header \n]
    puts -nonewline $output $body
    close $output
    file delete $source
}

set target "make -f flow/Makefile handoff-views"

# ABSTRACT
# The abstract obstructs each occupied layer over the whole outline. M7 is cut open at the bands
# kept for the SoC's buses, which hold no shape of the block, or no router would use them. The
# block may be mirrored in x and y.
if {[info exists ::env(VIEW_LEF)]} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).tmp

    set block [ord::get_db_block]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
            lappend bands [list [expr {[$box xMin] / $microns}] [expr {[$box xMax] / $microns}]]
        }
    }
    if {![llength $bands]} {
        utl::error FLW 952 "No M7 band found in the database."
    }
    set die [$block getDieArea]
    set height [format %.3f [expr {[$die yMax] / $microns}]]
    set rects {}
    set x 0.0
    foreach band [lsort -real -index 0 $bands] {
        lappend rects [format "     RECT  %.3f 0 %.3f %s ;" $x [lindex $band 0] $height]
        set x [lindex $band 1]
    }
    lappend rects [format "     RECT  %.3f 0 %.3f %s ;" $x [expr {[$die xMax] / $microns}] $height]

    set file [open $::env(VIEW_LEF).tmp r]
    set text [read $file]
    close $file
    set obstruction_m7 "    LAYER M7 ;\n     RECT  0 0 [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}] ;\n"
    if {[string first $obstruction_m7 $text] < 0 || [string first "  CLASS BLOCK ;\n" $text] < 0} {
        utl::error FLW 953 "The abstract has no whole-outline M7 obstruction or no CLASS BLOCK line."
    }
    set text [string map [list $obstruction_m7 "    LAYER M7 ;\n[join $rects \n]\n" \
        "  CLASS BLOCK ;\n" "  CLASS BLOCK ;\n  SYMMETRY X Y ;\n"] $text]
    set file [open $::env(VIEW_LEF).tmp w]
    puts -nonewline $file $text
    close $file
    write_view $::env(VIEW_LEF) [list "# Written by $target from $::env(VIEW_RUN)"] $::env(VIEW_LEF).tmp
    exit
}

# CORNER
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 951 "Write one corner a session, not $::env(CORNERS)."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# MODE
# The hand-off SDC is read as the integrator reads it, with nothing added. VIEW_SDC has no input
# driving cell: write_timing_model would add that cell's delay to every arc from the clock port,
# and the top would then read the block's hold about 25 ps better than flat timing shows.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# BUDGET REFERENCE
# The SDC's at_mean_arrival budgets count from the mean register clock arrival. The model carries
# only the earliest and latest insertion, so the mean goes into its header.
set means {}
foreach clock [all_clocks] {
    lappend means [format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# TIMING MODEL
set library $::env(DESIGN_NAME)_$::env(VIEW_MODE)_$::env(VIEW_CORNER)
write_timing_model -scene $::env(CORNERS) -library_name $library -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB).tmp
write_view $::env(VIEW_LIB) [list \
    "/* Written by $target from $::env(VIEW_RUN) */" \
    "/* $::env(VIEW_MODE) mode at [string toupper $::env(VIEW_CORNER)], without the SDC's derates. Mean register clock arrival from each clock pin, the reference of the SDC's at_mean_arrival port budgets: [join $means {, }]. */"] \
    $::env(VIEW_LIB).tmp
