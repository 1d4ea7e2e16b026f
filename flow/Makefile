PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_CONFIG = $(PROJECT_DIR)/flow/config.mk
export WORK_HOME = $(PROJECT_DIR)/build/flow
export NUM_CORES ?= 8

# DFFHQx4 has no scan twin, and the platform's bar on SDF* and ICG* would stop the scan swap
# and the RTL's own clock gates, so the list is replaced here rather than in config.mk.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

include $(FLOW_HOME)/Makefile

# FLOORPLAN INPUTS
$(FLOORPLAN_DIR)/floorplan.tcl: $(RESULTS_DIR)/1_synth.odb $(FLOW_DIR)/floorplan.py
	$(PYTHON_EXE) $(FLOW_DIR)/floorplan.py --synth-stat $(REPORTS_DIR)/synth_stat.txt \
	    --lef-dir $(PLATFORM_DIR)/lef --lib-dir $(PLATFORM_DIR)/lib/NLDM --out $(FLOORPLAN_DIR)

# Each stage also depends on its own hook scripts, so a change restarts the flow there.
$(RESULTS_DIR)/2_1_floorplan.odb: $(FLOORPLAN_DIR)/floorplan.tcl $(POST_FLOORPLAN_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(FLOORPLAN_DIR)/floorplan.tcl
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(FLOORPLAN_DIR)/floorplan.tcl
$(RESULTS_DIR)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(RESULTS_DIR)/3_4_place_resized.odb: $(POST_RESIZE_TCL)
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)

# CI
# Through global placement: check_setup clean, every SDC object found, macros legal and every
# supply pin connected. The grid is checked on the floorplan. Shift mode is left to signoff's
# early run, because OpenSTA passes no edge through an ICG whose SE is held at 1 and so reports
# the gated registers' endpoints as unconstrained.
.PHONY: ci-flow
ci-flow: $(RESULTS_DIR)/3_3_place_gp.odb
	CI_DATABASE=$(RESULTS_DIR)/2_floorplan.odb $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) \
	    -log $(LOG_DIR)/ci_grid.log $(FLOW_DIR)/scripts/ci_grid.tcl > /dev/null || { grep "^CI " $(LOG_DIR)/ci_grid.log; exit 1; }
	grep "^CI " $(LOG_DIR)/ci_grid.log
	for mode in func; do \
	    CI_DATABASE=$< CI_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc CI_REPORT=$(REPORTS_DIR)/ci_$$mode.check_setup.rpt \
	        $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) -log $(LOG_DIR)/ci_$$mode.log \
	        $(FLOW_DIR)/scripts/ci_checks.tcl > /dev/null || { grep "^CI " $(LOG_DIR)/ci_$$mode.log; exit 1; }; \
	    grep "^CI " $(LOG_DIR)/ci_$$mode.log; \
	    if sed -n '/^CI: reading/,/^CI: read done/p' $(LOG_DIR)/ci_$$mode.log | grep -E "STA-[0-9]+\]"; then \
	        echo "CI FAIL sdc: $$mode SDC warned while it was read"; exit 1; \
	    fi; \
	done

# FLOORPLAN CHECK
CHECK_FLOORPLAN = $(OPENROAD_EXE) -python $(PROJECT_DIR)/scripts/check_floorplan.py \
    --synth-stat $(REPORTS_DIR)/synth_stat.txt --lib-dir $(PLATFORM_DIR)/lib/NLDM --config $(FLOW_DIR)/config.mk

.PHONY: check-floorplan
check-floorplan: $(RESULTS_DIR)/3_place.odb
	$(CHECK_FLOORPLAN) --odb $<

# The turned table of tests/cases must make the check fail.
.PHONY: check-floorplan-bad
check-floorplan-bad: $(RESULTS_DIR)/3_place.odb
	mkdir -p $(WORK_HOME)/cases
	CASE_INPUT=$< CASE_OUTPUT=$(WORK_HOME)/cases/floorplan_turned_table.odb \
	    $(OPENROAD_EXE) -no_init -exit $(PROJECT_DIR)/tests/cases/floorplan_turned_table.tcl
	if $(CHECK_FLOORPLAN) --odb $(WORK_HOME)/cases/floorplan_turned_table.odb; then \
	    echo "check_floorplan.py passed a turned table"; exit 1; \
	else \
	    echo "check_floorplan.py failed on the turned table, as it must"; \
	fi

# PICTURE
.PHONY: layout-image
layout-image: $(RESULTS_DIR)/3_place.odb
	$(OPENROAD_EXE) -python $(FLOW_DIR)/scripts/layout_image.py --odb $< --png $(REPORTS_DIR)/3_place.png

# PLACED TIMING
.PHONY: timing-triage
timing-triage: $(RESULTS_DIR)/3_place.odb
	$(PYTHON_EXE) $(FLOW_DIR)/timing_triage.py $(REPORTS_DIR)/3_place_paths.rpt

# CELL MIX
# SLVT share and hold-buffer area; the two cases of tests/cases must make the check fail.
CHECK_CELLS = $(OPENROAD_EXE) -python $(PROJECT_DIR)/scripts/check_cells.py

.PHONY: check-cells
check-cells: $(RESULTS_DIR)/3_place.odb
	$(CHECK_CELLS) --odb $<

.PHONY: check-cells-bad
check-cells-bad: $(RESULTS_DIR)/3_place.odb
	mkdir -p $(WORK_HOME)/cases
	for case in cells_slvt_heavy cells_hold_heavy; do \
	    CASE_INPUT=$< CASE_OUTPUT=$(WORK_HOME)/cases/$$case.odb \
	        $(OPENROAD_EXE) -no_init -exit $(PROJECT_DIR)/tests/cases/$$case.tcl > /dev/null || exit 1; \
	    if $(CHECK_CELLS) --odb $(WORK_HOME)/cases/$$case.odb; then \
	        echo "check_cells.py passed $$case"; exit 1; \
	    else \
	        echo "check_cells.py failed on $$case, as it must"; \
	    fi; \
	done
