# Every third RVT or LVT cell is moved to its SLVT twin, which takes the share well past 25%.
# check_cells.py must fail on the result.
read_db $::env(CASE_INPUT)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(R|L)$} $name -> base flavour]} continue
    incr count
    if {$count % 3 != 0} continue
    set twin [$db findMaster "${base}_SL"]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
write_db $::env(CASE_OUTPUT)
