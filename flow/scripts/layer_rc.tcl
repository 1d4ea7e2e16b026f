source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid analysis (PSM-0021).
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

# Clock nets are estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um blend,
# because the tree is routed there.
set_wire_rc -clock -layer M5
