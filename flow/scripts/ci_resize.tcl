# CI stops at the placed database, and its checks read constraints, macros, supplies, taps and
# chains, none of which needs repair. After a placement that is neither timing- nor
# routability-driven, repair_design took 10 of CI's 35 minutes, so CI leaves it out.
proc ::repair_design_helper {} {
    utl::info FLW 960 "repair_design is left out in CI."
}
