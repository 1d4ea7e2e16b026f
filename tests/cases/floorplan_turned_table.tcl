# Lane B1's non-frame table is mirrored like its partner, so both face east and the pair no
# longer shares its channel. check_floorplan.py must fail on the result.
read_db $::env(CASE_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {g_lane\\?\[1\\?\]\.u_lane_b\.u_table_other\.u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(CASE_OUTPUT)
