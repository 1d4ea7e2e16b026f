PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = sogamoso_dfe
export DESIGN_NICKNAME = sogamoso_dfe
export PLATFORM = asap7

# SOURCES
# rtl/files.f holds one path a line, from the project's root.
RTL_LIST ?= $(PROJECT_DIR)/rtl/files.f
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# The flow's own constraints join the SDC when synthesis writes its database, and every later
# stage reads them from there.
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/flow_constraints.tcl

# LIBRARIES
RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(RAM_LEFS)
export ADDITIONAL_LIBS = $(RAM_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS)

# SYNTHESIS
# The stock adder map and ABC's area script leave the multipliers far from 888 ps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIER_SEPARATOR = .

# FLOORPLAN
# floorplan.py sizes the die from the synthesized area. Its floorplan.mk sets DIE_AREA and
# CORE_AREA, and its floorplan.tcl gives the scripts the macro sites, halos and M7 bands.
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(or $(FLOW_VARIANT),base)
-include $(FLOORPLAN_DIR)/floorplan.mk
# The floorplan's setup repair took over 20 minutes on 49,000 cells and gained 10 ps, so
# synthesis buffers are removed instead and repair is left to the later stages.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pin_constraints.tcl
export PLACE_DENSITY = 0.62
# Chains are stitched by location once global placement has placed the flops.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/report_place.tcl

# CLOCK TREE
# The tree is built of BUFx12f on M5. The RAMs are left out of it and hung on the register tree
# at the schedule's offsets, and the SDC is then read again for timing repair.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_schedule.tcl
# An ECO keeps its own schedule where it adds groups to the release's.
export SKEW_SCHEDULE = $(or $(wildcard $(PROJECT_DIR)/eco/$(FLOW_VARIANT)/skew_schedule.txt),$(PROJECT_DIR)/constraints/skew_schedule.txt)
export FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
# Buffers added by repair at global route join the supply nets (signoff's grid check found 180
# supply pins of such buffers on no net in run 012).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl

# ECO
# Fixes found by sign-off, applied ahead of detailed routing.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/eco.tcl
