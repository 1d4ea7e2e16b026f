source $::env(FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# M7 BANDS
# North-south routing blockages over the full die height keep M7 free for the SoC's buses.
# pdngen cuts its M7 straps and their vias around them.
set m7 [[ord::get_db_tech] findLayer M7]
set die_box [$block getDieArea]
foreach band $m7_bands {
    lassign $band x_start x_end
    odb::dbObstruction_create $block $m7 \
        [ord::microns_to_dbu $x_start] [$die_box yMin] [ord::microns_to_dbu $x_end] [$die_box yMax]
}

# CORE GRID
# M8 and M9 carry no signals, so their straps are as dense as the wide-metal spacing allows,
# and every bump of a rail lands on a crossing of that rail's straps. The M5 to M7 straps are
# wide because the RAMs draw nearly three quarters of the current in the middle of the die,
# while global routing used under 7% of those layers in run 015.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M8 M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.312} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.544} -spacing {0.096} -pitch {5.4} -offset {0.641}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.416} -pitch {5.4} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.1} -pitch {5.4} -offset {4.5}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.1} -pitch {5.4} -offset {4.5}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# pdngen's default V6 arrays break the via spacing rule, and its V8 arrays the GDS wires check.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# TABLE RAM GRID
# The drop analysis feeds each RAM's current into the middle of its M4 supply pins, so a
# VSS and VDD pair of wide M5 straps sits on the macro's centre line, under its own M7 pair,
# with M6 straps at a quarter of the core pitch between them. With the core grid alone, the
# tables dropped about 10 mV more than the logic around them.
set ram_halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name {tables} -voltage_domains {CORE} -macro \
    -cells {fakeram7_64x28} -orient {R0 MY MX R180} -halo $ram_halo
add_pdn_stripe -grid {tables} -layer {M5} -width {0.504} -spacing {0.072} -pitch {5.4} -offset {1.627}
add_pdn_stripe -grid {tables} -layer {M6} -width {0.288} -spacing {0.096} -pitch {1.35} -offset {0.3}
add_pdn_stripe -grid {tables} -layer {M7} -width {0.544} -spacing {0.072} -pitch {20.0} -offset {7.007}
add_pdn_connect -grid {tables} -layers {M4 M5}
add_pdn_connect -grid {tables} -layers {M5 M6}
add_pdn_connect -grid {tables} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {tables} -layers {M7 M8}

# SNAPSHOT RAM GRID
# Both snapshot RAMs stay upright or mirrored, so their M4 supply pins run east-west and the
# core grid's M5 straps cross them.
define_pdn_grid -name {snapshots} -voltage_domains {CORE} -macro \
    -cells {fakeram_256x128} -orient {R0 MY MX R180} -halo $ram_halo
add_pdn_connect -grid {snapshots} -layers {M4 M5}
