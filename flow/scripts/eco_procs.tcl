# Only the new cells move. A routed cell that moves can land where its pins have no access
# point for the router (DRT-1231 in run 016), so every other cell is held.
proc legalize_new_cells {new_insts} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# A released cell that a repair step widened would overlap its held neighbour (INVx1 to INVx2 in
# run 030, from the Vt step). It keeps the new Vt on its own drive strength where the library has
# that cell, and gets its own master back otherwise.
proc keep_released_footprints {masters} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set kept 0
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getWidth] == [$master getWidth]} {
            continue
        }
        set vt [lindex [split [[$inst getMaster] getName] _] end]
        set same [$db findMaster [join [lreplace [split [$master getName] _] end end $vt] _]]
        if {$same ne "NULL" && [$same getWidth] == [$master getWidth]} {
            $inst swapMaster $same
        } else {
            $inst swapMaster $master
        }
        incr kept
    }
    return $kept
}
