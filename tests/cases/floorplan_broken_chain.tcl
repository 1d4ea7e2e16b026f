# One chain link is cut: the hundredth flop whose SI is driven straight by another flop's QN
# takes SI from its own D net again, as before stitching. check_floorplan.py must fail on it.
read_db $::env(CASE_INPUT)
set links 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set si [$inst findITerm SI]
    set d [$inst findITerm D]
    if {[$si getNet] eq [$d getNet]} {
        continue
    }
    set driver [[$si getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    incr links
    if {$links == 100} {
        $si disconnect
        $si connect [$d getNet]
        puts "Cut the link into [$inst getName]."
        break
    }
}
if {$links < 100} {
    error "Fewer than 100 direct chain links found."
}
write_db $::env(CASE_OUTPUT)
