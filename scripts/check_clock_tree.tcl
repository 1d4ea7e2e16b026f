# LIMITS
set insertion_limit 350.0
set skew_limit 80.0
set offset_tolerance 20.0

set lines {}
set failures 0
set summary {}

proc record {line} {
    global lines
    puts $line
    lappend lines $line
}

proc verdict {passed name detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    record "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

try {
    # INPUTS
    foreach name {CLOCK_CHECK_DATABASE CLOCK_CHECK_SDC CLOCK_CHECK_SCHEDULE CLOCK_CHECK_REPORT SLOW_LIB_FILES} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            error "$name is not set"
        }
    }
    set spef [expr {[info exists ::env(CLOCK_CHECK_SPEF)] ? $::env(CLOCK_CHECK_SPEF) : ""}]
    set inputs [list $::env(CLOCK_CHECK_DATABASE) $::env(CLOCK_CHECK_SDC) $::env(CLOCK_CHECK_SCHEDULE) {*}$::env(SLOW_LIB_FILES)]
    if {$spef ne ""} {
        lappend inputs $spef
    } elseif {[info exists ::env(LAYER_PARASITICS_FILE)]} {
        lappend inputs $::env(LAYER_PARASITICS_FILE)
    } else {
        error "neither CLOCK_CHECK_SPEF nor LAYER_PARASITICS_FILE is set"
    }
    foreach path $inputs {
        if {![file isfile $path] || ![file readable $path]} {
            error "$path can't be read"
        }
    }

    # SCHEDULE
    set groups {}
    set schedule [open $::env(CLOCK_CHECK_SCHEDULE) r]
    set number 0
    while {[gets $schedule line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+\S} $line -> group offset pattern]
            || ![string is double -strict $offset]} {
            error "schedule line $number is not 'group offset pattern reason': $line"
        }
        if {[dict exists $groups $group]} {
            error "schedule group $group is given twice"
        }
        dict set groups $group [list $offset [split $pattern ,]]
    }
    close $schedule
    if {![dict size $groups]} {
        error "$::env(CLOCK_CHECK_SCHEDULE) has no groups"
    }

    # SLOW CORNER
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
    record "corner: [llength $::env(SLOW_LIB_FILES)] slow libraries, late arrivals with the SDC's derates"
    read_db $::env(CLOCK_CHECK_DATABASE)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$::env(CLOCK_CHECK_DATABASE) holds no block"
    }

    # PARASITICS
    if {$spef ne ""} {
        read_spef $spef
        record "parasitics: read from $spef"
    } else {
        source $::env(LAYER_PARASITICS_FILE)
        estimate_parasitics -placement
        record "parasitics: no SPEF given, estimated from placement"
    }

    # CONSTRAINTS
    # Any warning while the SDC is read fails the check, because a pattern that matches nothing
    # only warns.
    utl::teeStringBegin
    set sdc_failed [catch {read_sdc $::env(CLOCK_CHECK_SDC)} sdc_message]
    set sdc_log [utl::teeStringEnd]
    if {$sdc_failed} {
        error "$::env(CLOCK_CHECK_SDC) could not be read: $sdc_message"
    }
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log warning]} {
        error "$::env(CLOCK_CHECK_SDC) warned while it was read: $warning"
    }
    set_propagated_clock [all_clocks]

    # CLOCK NET ANNOTATION
    # A clock net left out of the SPEF would be timed with pin loads only, so every unannotated
    # driver with a clock on it fails. The tree's dummy loads drive nothing and are passed over.
    if {$spef ne ""} {
        utl::redirectStringBegin
        set annotation_failed [catch {report_parasitic_annotation -report_unannotated} annotation_message]
        set annotation [utl::redirectStringEnd]
        if {$annotation_failed} {
            error "report_parasitic_annotation failed: $annotation_message"
        }
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
            error "report_parasitic_annotation gave no count"
        }
        set sources {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend sources [get_full_name $source]
            }
        }
        set bare {}
        foreach line [split $annotation \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            if {[string first / $name] < 0} {
                if {$name in $sources} {
                    lappend bare $name
                }
                continue
            }
            set pin [get_pins -quiet $name]
            if {![llength $pin] || ![llength [get_property $pin clocks]]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
                lappend bare $name
            }
        }
        verdict [expr {![llength $bare]}] clock_annotation [expr {[llength $bare]
            ? "[llength $bare] clock drivers have missing or partial parasitics, [join [lrange $bare 0 4] {, }]"
            : "every clock net with a load has parasitics ($count drivers in all are unannotated)"}]
    }

    # SINKS
    # Every register and RAM clock pin is a sink. Clock gates are not registers to STA, so they
    # are counted as part of the tree.
    set sinks {}
    set unclocked {}
    set members {}
    dict for {group entry} $groups {
        dict set members $group {}
    }
    foreach pin [all_registers -clock_pins] {
        set pin_name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set inst_name [$inst getName]
        set is_ram [[$inst getMaster] isBlock]

        set matched {}
        set plain [string map {\\ {}} $inst_name]
        dict for {group entry} $groups {
            foreach pattern [lindex $entry 1] {
                if {[string match $pattern $plain]} {
                    lappend matched $group
                    break
                }
            }
        }
        if {[llength $matched] > 1} {
            error "$inst_name is named by the groups [join $matched {, }]"
        }

        set clocks {}
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
        if {![llength $clocks]} {
            lappend unclocked $pin_name
            continue
        }
        if {"core_clk" ni $clocks} {
            continue
        }
        if {[llength $clocks] > 1} {
            error "$pin_name is reached by the clocks [join $clocks {, }]"
        }

        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked $pin_name
            continue
        }
        set group [lindex $matched 0]
        lappend sinks [list $pin_name $arrival $is_ram $group]
        if {$group ne ""} {
            dict lappend members $group [list $pin_name $arrival]
        }
    }
    if {![llength $sinks]} {
        error "no core_clk sink has an arrival"
    }

    # INSERTION DELAY
    set latest [lindex [lsort -real -decreasing -index 1 $sinks] 0]
    set all_arrivals [lmap sink $sinks {lindex $sink 1}]
    verdict [expr {[lindex $latest 1] <= $insertion_limit}] insertion_delay [format \
        "latest %.1f ps at %s, mean %.1f ps over %d core_clk sinks (limit %.0f ps)" \
        [lindex $latest 1] [lindex $latest 0] [mean $all_arrivals] [llength $sinks] $insertion_limit]
    lappend summary [format "insertion delay %.1f ps (mean %.1f ps)" [lindex $latest 1] [mean $all_arrivals]]

    verdict [expr {![llength $unclocked]}] arrivals [expr {[llength $unclocked]
        ? "[llength $unclocked] register clock pins have no arrival, [join [lrange $unclocked 0 4] {, }]"
        : "every register clock pin has an arrival"}]

    set homeless {}
    set flops {}
    foreach sink $sinks {
        lassign $sink pin_name arrival is_ram group
        if {$group ne ""} {
            continue
        }
        if {$is_ram} {
            lappend homeless $pin_name
        } else {
            lappend flops $sink
        }
    }
    verdict [expr {![llength $homeless]}] ram_groups [expr {[llength $homeless]
        ? "[llength $homeless] RAMs are in no schedule group, [join [lrange $homeless 0 4] {, }]"
        : "every RAM is in a schedule group"}]

    # SKEW
    if {![llength $flops]} {
        error "every core_clk flop is in a schedule group"
    }
    set flops [lsort -real -index 1 $flops]
    set earliest [lindex $flops 0]
    set latest [lindex $flops end]
    set reference [mean [lmap flop $flops {lindex $flop 1}]]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    verdict [expr {$skew <= $skew_limit}] skew [format \
        "%.1f ps over %d unscheduled core_clk flops, %.1f ps at %s to %.1f ps at %s, mean %.1f ps (limit %.0f ps)" \
        $skew [llength $flops] [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0] \
        $reference $skew_limit]
    lappend summary [format "skew %.1f ps" $skew]

    # SCHEDULE TABLE
    # Offsets count from the mean arrival of the unscheduled flops. A group passes when its worst
    # member is within the tolerance, not only its mean.
    set format "%-16s %10s %8s %15s %19s  %-6s  %s"
    set arrival_rows [list {group offset_ps tolerance_ps mean_arrival_ps worst_member worst_arrival_ps members}]
    set on_schedule 0
    record [format $format group offset_ps members mean_offset_ps worst_deviation_ps result worst_member]
    dict for {group entry} $groups {
        lassign $entry offset pattern
        set grouped [dict get $members $group]
        if {![llength $grouped]} {
            incr failures
            record [format $format $group $offset 0 - - FAIL "$pattern matches no core_clk sink"]
            lappend arrival_rows [list $group $offset [format %g $offset_tolerance] - - - 0]
            continue
        }
        set worst {}
        set worst_deviation -1.0
        foreach member $grouped {
            lassign $member pin_name arrival
            set deviation [expr {$arrival - $reference - $offset}]
            if {abs($deviation) > $worst_deviation} {
                set worst_deviation [expr {abs($deviation)}]
                set worst [list $pin_name $deviation]
            }
        }
        set measured [expr {[mean [lmap member $grouped {lindex $member 1}]] - $reference}]
        set passed [expr {$worst_deviation <= $offset_tolerance}]
        if {$passed} {
            incr on_schedule
        } else {
            incr failures
        }
        record [format $format $group $offset [llength $grouped] [format %.1f $measured] \
            [format %+.1f [lindex $worst 1]] [expr {$passed ? "PASS" : "FAIL"}] [lindex $worst 0]]
        lappend arrival_rows [list $group $offset [format %g $offset_tolerance] [format %.1f $measured] [lindex $worst 0] \
            [format %.1f [expr {[lindex $worst 1] + $offset}]] [llength $grouped]]
    }
    set arrival_header [format "# core_clk arrivals at SS in ps from the mean of %d unscheduled flops (%.1f ps), %s" \
        [llength $flops] $reference [expr {$spef ne "" ? "routed SPEF" : "parasitics estimated from placement"}]]
    lappend summary [format "%d of %d groups within %.0f ps of their offsets" $on_schedule [dict size $groups] $offset_tolerance]
} on error {message} {
    incr failures
    record "FAIL input: $message"
}

# SUMMARY
record [join [list "check_clock_tree: $failures failed" {*}$summary] ", "]
if {[info exists ::env(CLOCK_CHECK_REPORT)] && $::env(CLOCK_CHECK_REPORT) ne ""} {
    if {[catch {
        set report [open $::env(CLOCK_CHECK_REPORT) w]
        puts $report [join $lines \n]
        close $report
    } message]} {
        puts "FAIL report: $message"
        exit 1
    }
}

# ARRIVAL TABLE
# A short copy of the schedule table for the hand-off, beside the report. It is removed when the
# check could not measure the groups, so that no stale table is handed off.
if {[info exists ::env(CLOCK_CHECK_REPORT)] && $::env(CLOCK_CHECK_REPORT) ne ""} {
    set table_path [file rootname $::env(CLOCK_CHECK_REPORT)]_arrivals.txt
    set run [expr {[info exists ::env(RUN)] && $::env(RUN) ne "" ? "run $::env(RUN)" : "a run without RUN"}]
    if {[catch {
        file delete $table_path
        if {[info exists arrival_header]} {
            set table [open $table_path w]
            puts $table "# Written by scripts/check_clock_tree.tcl in $run"
            puts $table $arrival_header
            set widths [lmap cell [lindex $arrival_rows 0] {string length $cell}]
            foreach row $arrival_rows {
                set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
            }
            foreach row $arrival_rows {
                puts $table [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
            }
            close $table
        }
    } message]} {
        puts "FAIL table: $message"
        exit 1
    }
}
if {$failures} {
    exit 1
}
