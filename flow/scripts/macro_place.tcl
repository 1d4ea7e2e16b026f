source $::env(FLOORPLAN_DIR)/floorplan.tcl

proc to_dbu {microns} {
    return [expr {int(round([ord::microns_to_dbu $microns]))}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# RAM pins are accessed along M4 only when their centres lie on M4 tracks. Off the tracks, pin
# access found no planar access to any RAM pin, and detailed routing could not place the vias
# to M5 that it used instead at the pins' 48 nm pitch (runs 010 to 014). Each RAM is moved by
# less than half a pitch: up or down to put its pins on M4 tracks, and sideways to centre them
# between M5 tracks, as runs 013 and 014 were placed.
proc pin_box {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            return [$iterm getBBox]
        }
    }
    utl::error FLW 914 "[$inst getName] has no signal pin."
}

proc track_offset {target pitch} {
    set shift [expr {$target % $pitch}]
    if {$shift >= $pitch / 2} {
        set shift [expr {$shift - $pitch}]
    }
    return $shift
}

proc track_shift {inst} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set pin [pin_box $inst]
    lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin x_count x_pitch
    lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin y_count y_pitch
    set width [expr {[$pin xMax] - [$pin xMin]}]
    set dx [track_offset [expr {$x_origin + ($x_pitch - $width) / 2 - [$pin xMin]}] $x_pitch]
    set dy [track_offset [expr {$y_origin - ([$pin yMin] + [$pin yMax]) / 2}] $y_pitch]
    return [list $dx $dy]
}

# Place one macro and keep cells off its keep-out. The placement blockage is widest on the pin
# edge, which is the LEF's west edge and faces east once the macro is mirrored. The instance
# halo holds only the narrow side value, because odb stores it as a normalized box and cannot
# keep a left side wider than the right.
proc place_ram {inst site halo} {
    lassign $site x y orientation
    lassign $halo pin_edge side_x side_y
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    lassign [track_shift $inst] dx dy
    $inst setLocation [expr {[to_dbu $x] + $dx}] [expr {[to_dbu $y] + $dy}]
    $inst setPlacementStatus FIRM

    if {$orientation eq "MY"} {
        set west $side_x
        set east $pin_edge
    } else {
        set west $pin_edge
        set east $side_x
    }
    set box [$inst getBBox]
    odb::dbBox_create $inst [to_dbu $side_x] [to_dbu $side_y] [to_dbu $side_x] [to_dbu $side_y]
    set keepout [list \
        [expr {[$box xMin] - [to_dbu $west]}] [expr {[$box yMin] - [to_dbu $side_y]}] \
        [expr {[$box xMax] + [to_dbu $east]}] [expr {[$box yMax] + [to_dbu $side_y]}]]
    odb::dbBlockage_create [ord::get_db_block] {*}$keepout
    cut_rows_under $keepout
}

# Rows under a keep-out are cut back to its edges. The tapcell step would otherwise end them at
# the platform's uniform halo and put endcaps inside the wider pin-edge keep-out.
proc cut_rows_under {keepout} {
    lassign $keepout x_min y_min x_max y_max
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
            continue
        }
        set site [$row getSite]
        set pitch [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] row_x row_y
        set west_sites [expr {($x_min - $row_x) / $pitch}]
        set east_x [expr {$row_x + (($x_max - $row_x + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
        }
    }
}

# TABLE RAMS
set tables [instances_of fakeram7_64x28]
if {[llength $tables] != 16} {
    utl::error FLW 910 "Expected 16 fakeram7_64x28 table RAMs, found [llength $tables]."
}
foreach inst $tables {
    set name [$inst getName]
    set pattern {g_lane\\?\[(\d)\\?\]\.u_lane_([ab])\.u_table_(frame|other)\.u_macro$}
    if {![regexp $pattern $name -> lane converter role]} {
        utl::error FLW 911 "Table RAM $name is not in a lane's frame or other slot."
    }
    place_ram $inst $table_site($converter,$lane,$role) $macro_halo(fakeram7_64x28)
}

# SNAPSHOT RAMS
set buffers [instances_of fakeram_256x128]
if {[llength $buffers] != 2} {
    utl::error FLW 912 "Expected 2 fakeram_256x128 snapshot RAMs, found [llength $buffers]."
}
foreach inst $buffers {
    set name [$inst getName]
    if {![regexp {u_snapshot\.u_buffer_(ping|pong)\.u_macro$} $name -> role]} {
        utl::error FLW 913 "Snapshot RAM $name is neither ping nor pong."
    }
    place_ram $inst $snapshot_site($role) $macro_halo(fakeram_256x128)
}
