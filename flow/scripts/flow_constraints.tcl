# FLOW-ONLY CONSTRAINTS
# Added on top of the functional SDC while the flow runs, and never part of the hand-off SDC.

# The resizer neither buffers a net under case analysis nor repairs the shift paths behind it,
# so the flow times scan_en as a signal and the SE tree gets buffered.
unset_case_analysis [get_ports scan_en]

# Until the tree is built, the table RAMs are clocked 60 ps early, as the skew schedule intends,
# so that placement and repair see their read paths as they will be. OpenSTA keeps a pin latency
# even on a propagated clock, so cts_schedule.tcl removes it once the RAMs are hung on the tree.
if {![info exists ::clock_tree_built]} {
    set_clock_latency -60 [get_pins {*.u_table_*.u_macro/clk}]
}
