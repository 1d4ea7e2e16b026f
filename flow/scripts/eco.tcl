# ECO AHEAD OF DETAILED ROUTING
# Runs on the globally routed database as the detailed-route stage's first step. Every change is
# placed and globally routed here, and detailed routing then routes the block with it. Run 016
# ran this on the routed database ahead of the fillers, and there the router's pin access found no
# access point for a scan-enable pin far from every change (DRT-1231).
set block [ord::get_db_block]
set db [ord::get_db]

global_route -start_incremental

# RESET PORT DELAY
# In shift mode the reset synchronizers are bypassed, so each reset port reaches the two flops
# of its synchronizer directly, with its input delay counted from the clock's mean arrival.
# Those flops sit late on their trees, so run 015 missed removal by up to 38.5 ps at FF and
# 56.6 ps at SS. The flow repairs hold in functional mode only, where these paths are
# asynchronous, so a fixed chain goes behind each reset port's input buffer. At FF six BUFx2
# stages add about 65 ps.
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set stages 6
set changed {}
foreach port {core_rst_n adc_a_rst_n adc_b_rst_n cfg_rst_n} {
    set port_net [[$block findBTerm $port] getNet]
    set input_buffer ""
    foreach iterm [$port_net getITerms] {
        set input_buffer [$iterm getInst]
    }
    if {$input_buffer eq "" || [llength [$port_net getITerms]] != 1} {
        utl::error FLW 950 "$port does not drive a single input buffer."
    }
    set driven [[$input_buffer findITerm Y] getNet]
    set loads [lmap iterm [$driven getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    lassign [$input_buffer getLocation] x y

    set net $driven
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_master ${port}_delay_$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${port}_delayed_$stage]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend changed [$buffer getName]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    utl::info FLW 951 "$port: $stages delay stages ahead of [llength $loads] loads."
}

# SCAN MODE FANOUT
# Case analysis holds scan_mode and scan_en constant in both modes, so repair_design leaves
# their nets alone. The scan_mode inverter drives the reset bypass of all four domains across
# the die, and at x1 its slew reached 0.44 ns at SS (limit 0.32 ns), so each inverter or
# buffer on these ports with four or more loads is raised to x4.
foreach port {scan_mode scan_en} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)x([0-9]+)f?_ASAP7_75t_(\w+)$} $master -> function drive flavor]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$drive >= 4 || [llength [$output getITerms]] < 5} {
            continue
        }
        set stronger [expr {$function eq "BUF" ? "BUFx4f" : "INVx4"}]
        $inst swapMaster [$db findMaster ${stronger}_ASAP7_75t_R]
        lappend changed [$inst getName]
        utl::info FLW 952 "[$inst getName] on $port: $master to ${stronger}_ASAP7_75t_R."
    }
}

# PLACE AND ROUTE THE CHANGES
# Only the new and resized cells are legalized, so that every other cell keeps its global route.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect
global_route -end_incremental
