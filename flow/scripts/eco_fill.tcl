# FILL OF THE ROUTED ECO
# The Vt step writes its swaps into 6_1_fill.odb, so it starts each time from the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_route.sdc
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
