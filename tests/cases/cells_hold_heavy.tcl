# Every third simple gate is renamed as a hold buffer of repair_timing, which takes the
# hold-buffer area past 10% of the cell area. check_cells.py must fail on the result.
read_db $::env(CASE_INPUT)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|AND|OR|NAND|NOR|XOR|XNOR|AO|OA)} $name]} continue
    incr count
    if {$count % 3 != 0} continue
    $inst rename "hold_case_$count"
}
write_db $::env(CASE_OUTPUT)
