PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_CONFIG = $(PROJECT_DIR)/flow/config.mk
export WORK_HOME = $(PROJECT_DIR)/build/flow
export NUM_CORES ?= 8

# DFFHQx4 has no scan twin, and the platform's bar on SDF* and ICG* would stop the scan swap
# and the RTL's own clock gates, so the list is replaced here rather than in config.mk.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

include $(FLOW_HOME)/Makefile

# Detailed routing runs alone and takes most of the flow's time, so it gets 12 threads. It peaks
# near 25 GB, and two routing jobs side by side do not fit in this machine's memory.
do-5_2_route: export NUM_CORES = 12

# FLOORPLAN INPUTS
$(FLOORPLAN_DIR)/floorplan.tcl: $(RESULTS_DIR)/1_synth.odb $(FLOW_DIR)/floorplan.py
	$(PYTHON_EXE) $(FLOW_DIR)/floorplan.py --synth-stat $(REPORTS_DIR)/synth_stat.txt \
	    --lef-dir $(PLATFORM_DIR)/lef --lib-dir $(PLATFORM_DIR)/lib/NLDM --out $(FLOORPLAN_DIR)

# Each stage also depends on its own hook scripts, so a change restarts the flow there.
$(RESULTS_DIR)/1_synth.odb: $(POST_SYNTH_TCL)
$(RESULTS_DIR)/2_1_floorplan.odb: $(FLOORPLAN_DIR)/floorplan.tcl $(POST_FLOORPLAN_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(FLOORPLAN_DIR)/floorplan.tcl $(MACRO_PLACEMENT_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(FLOORPLAN_DIR)/floorplan.tcl
$(RESULTS_DIR)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(RESULTS_DIR)/3_4_place_resized.odb: $(POST_RESIZE_TCL)
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(SKEW_SCHEDULE)
$(RESULTS_DIR)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL)
$(RESULTS_DIR)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)

# CI
# Through global placement, in both modes: check_setup clean, every SDC object found, macros
# legal and every supply pin connected. The grid is checked on the floorplan.
.PHONY: ci-flow
ci-flow: $(RESULTS_DIR)/3_3_place_gp.odb
	CI_DATABASE=$(RESULTS_DIR)/2_floorplan.odb $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) \
	    -log $(LOG_DIR)/ci_grid.log $(FLOW_DIR)/scripts/ci_grid.tcl > /dev/null || { grep "^CI " $(LOG_DIR)/ci_grid.log; exit 1; }
	grep "^CI " $(LOG_DIR)/ci_grid.log
	for mode in func shift; do \
	    CI_DATABASE=$< CI_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc CI_REPORT=$(REPORTS_DIR)/ci_$$mode.check_setup.rpt \
	        $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) -log $(LOG_DIR)/ci_$$mode.log \
	        $(FLOW_DIR)/scripts/ci_checks.tcl > /dev/null || { grep "^CI " $(LOG_DIR)/ci_$$mode.log; exit 1; }; \
	    grep "^CI " $(LOG_DIR)/ci_$$mode.log; \
	    if sed -n '/^CI: reading/,/^CI: read done/p' $(LOG_DIR)/ci_$$mode.log | grep -E "STA-[0-9]+\]"; then \
	        echo "CI FAIL sdc: $$mode SDC warned while it was read"; exit 1; \
	    fi; \
	done

# FLOORPLAN CHECK
# An ECO variant lists the plain flops that it keeps off the chains in eco/NAME/off_scan.txt.
CHECK_FLOORPLAN = $(OPENROAD_EXE) -python $(PROJECT_DIR)/scripts/check_floorplan.py \
    --synth-stat $(REPORTS_DIR)/synth_stat.txt --lib-dir $(PLATFORM_DIR)/lib/NLDM --config $(FLOW_DIR)/config.mk \
    $(if $(wildcard $(PROJECT_DIR)/eco/$(VARIANT)/off_scan.txt),--off-scan $(PROJECT_DIR)/eco/$(VARIANT)/off_scan.txt)

.PHONY: check-floorplan
check-floorplan: $(RESULTS_DIR)/3_place.odb
	$(CHECK_FLOORPLAN) --odb $<

# The turned table and the cut chain of tests/cases must each make the check fail.
.PHONY: check-floorplan-bad
check-floorplan-bad: $(RESULTS_DIR)/3_place.odb
	mkdir -p $(WORK_HOME)/cases
	for case in floorplan_turned_table floorplan_broken_chain; do \
	    CASE_INPUT=$< CASE_OUTPUT=$(WORK_HOME)/cases/$$case.odb \
	        $(OPENROAD_EXE) -no_init -exit $(PROJECT_DIR)/tests/cases/$$case.tcl > /dev/null || exit 1; \
	    if $(CHECK_FLOORPLAN) --odb $(WORK_HOME)/cases/$$case.odb; then \
	        echo "check_floorplan.py passed $$case"; exit 1; \
	    else \
	        echo "check_floorplan.py failed on $$case, as it must"; \
	    fi; \
	done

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

# ROUTED DESIGN
# The floorplan, scan and cell-mix checks again on the final database, and the bad cases on it.
.PHONY: check-final check-final-bad
check-final: $(RESULTS_DIR)/6_final.odb
	$(CHECK_FLOORPLAN) --odb $<
	$(CHECK_CELLS) --odb $<

check-final-bad: $(RESULTS_DIR)/6_final.odb
	mkdir -p $(WORK_HOME)/cases
	for case in floorplan_turned_table floorplan_broken_chain cells_slvt_heavy cells_hold_heavy; do \
	    CASE_INPUT=$< CASE_OUTPUT=$(WORK_HOME)/cases/final_$$case.odb \
	        $(OPENROAD_EXE) -no_init -exit $(PROJECT_DIR)/tests/cases/$$case.tcl > /dev/null || exit 1; \
	    case $$case in cells_*) command="$(CHECK_CELLS)";; *) command="$(CHECK_FLOORPLAN)";; esac; \
	    if $$command --odb $(WORK_HOME)/cases/final_$$case.odb > /dev/null; then \
	        echo "$$case passed on the final database"; exit 1; \
	    else \
	        echo "$$case failed on the final database, as it must"; \
	    fi; \
	done

# HAND-OFF
# Each Liberty view is written in a session of its own, one mode at one corner, because with both
# corners loaded the fast view takes the slow corner's clock-to-output. The views' SDC has no input
# driving cell.
# The views committed in views/ were written from the database of VIEWS_RUN, and their first line
# says so. Sign-off compares them with the ones written here, the LEF line by line and the Liberty
# views by their figures, so a run that rebuilds the same database passes. After a change that
# moves them, set VIEWS_RUN to the new run and copy them in with views-record.
# An ECO variant keeps its hand-off and its committed views in a folder of its own name.
VARIANT = $(or $(FLOW_VARIANT),base)
VARIANT_FOLDER = $(if $(filter base,$(VARIANT)),,/$(VARIANT))
HANDOFF_DIR = $(PROJECT_DIR)/build/handoff$(VARIANT_FOLDER)
VIEWS_DIR = $(PROJECT_DIR)/views$(VARIANT_FOLDER)
VIEWS_RUN_base = 034
VIEWS_RUN_eco1 = 035
VIEWS_RUN = $(VIEWS_RUN_$(VARIANT))
VIEW_RUN = run $(VIEWS_RUN)'s database

.PHONY: handoff-views handoff handoff-files views-record
handoff-views: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef
	rm -rf $(HANDOFF_DIR)/views $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	mkdir -p $(HANDOFF_DIR)/views
	VIEW_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef VIEW_RUN="$(VIEW_RUN)" \
	    $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) -log $(LOG_DIR)/views_lef.log \
	    $(FLOW_DIR)/scripts/write_views.tcl > /dev/null
	for mode in func shift; do \
	    grep -v '^set_driving_cell' $(PROJECT_DIR)/constraints/$$mode.sdc > $(RESULTS_DIR)/views_$$mode.sdc; \
	    for corner in slow fast; do \
	        case $$corner in slow) name=ss;; fast) name=ff;; esac; \
	        CORNERS=$$corner VIEW_CORNER=$$name VIEW_MODE=$$mode VIEW_SDC=$(RESULTS_DIR)/views_$$mode.sdc \
	        VIEW_LIB=$(HANDOFF_DIR)/views/$(DESIGN_NAME)_$${mode}_$$name.lib VIEW_RUN="$(VIEW_RUN)" \
	            $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) -log $(LOG_DIR)/views_$${mode}_$$corner.log \
	            $(FLOW_DIR)/scripts/write_views.tcl > /dev/null || exit 1; \
	    done; \
	done

# The arrival table names the run that measured it and is not compared, because every run
# measures it again.
views-record:
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/views/$(DESIGN_NAME)_*.lib $(VIEWS_DIR)/
	cp $(REPORTS_DIR)/clock_tree_arrivals.txt $(VIEWS_DIR)/skew_schedule_arrivals.txt

handoff: handoff-views handoff-files

# The final files are named by the database only: an ECO variant has none of the stages that the
# flow's own rules for them would rebuild.
handoff-files: $(RESULTS_DIR)/6_final.odb
	cp $(RESULTS_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(RESULTS_DIR)/6_final.v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	cp $(RESULTS_DIR)/6_final.spef $(HANDOFF_DIR)/$(DESIGN_NAME).spef
	cp $(RESULTS_DIR)/scan_chains.txt $(HANDOFF_DIR)/
	cp $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc $(SKEW_SCHEDULE) $(HANDOFF_DIR)/
	# The schedule's measured arrivals come from the clock-tree check, which must have run.
	cp $(REPORTS_DIR)/clock_tree.rpt $(HANDOFF_DIR)/skew_schedule_arrivals.rpt
	cp $(REPORTS_DIR)/clock_tree_arrivals.txt $(HANDOFF_DIR)/skew_schedule_arrivals.txt

# VIEWS AS READ
# The committed LEF on the kit's technology LEF, and each committed Liberty view timing the block
# as one cell of a top under the hand-off SDC, against flat timing of the routed block. This is a
# look at the views, not a check, so warnings are printed and nothing is judged.
VIEWS_READ_DIR = $(REPORTS_DIR)/views_read
READ_VIEWS_TIMING = VIEWS_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc VIEWS_MODE=$$mode VIEWS_CORNER=$$name \
    VIEWS_LIBS="$$libraries" $(OPENSTA_EXE) -no_init -exit -threads 4 $(FLOW_DIR)/scripts/read_views_timing.tcl

.PHONY: views-read
views-read:
	mkdir -p $(VIEWS_READ_DIR)
	VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef $(OPENROAD_EXE) -no_init -exit -threads 4 \
	    -log $(LOG_DIR)/views_read_lef.log $(FLOW_DIR)/scripts/read_views_lef.tcl > /dev/null
	grep -E "^VIEWS|WARNING" $(LOG_DIR)/views_read_lef.log
	for mode in func shift; do \
	    for corner in slow fast; do \
	        case $$corner in slow) name=ss; libraries="$(SLOW_LIB_FILES)";; fast) name=ff; libraries="$(FAST_LIB_FILES)";; esac; \
	        stem=$(VIEWS_READ_DIR)/$${mode}_$$name; \
	        VIEWS_NETLIST=$(RESULTS_DIR)/6_final.v VIEWS_SPEF=$(RESULTS_DIR)/6_final.spef VIEWS_SLACKS=$$stem.flat.tsv \
	            $(READ_VIEWS_TIMING) > $$stem.flat.log 2>&1 || { tail $$stem.flat.log; exit 1; }; \
	        VIEWS_LIB=$(VIEWS_DIR)/$(DESIGN_NAME)_$${mode}_$$name.lib VIEWS_TOP=$$stem.top.v \
	        VIEWS_SLACKS=$$stem.view.tsv VIEWS_FLAT_SLACKS=$$stem.flat.tsv \
	            $(READ_VIEWS_TIMING) > $$stem.view.log 2>&1 || { tail $$stem.view.log; exit 1; }; \
	        for run in flat view; do \
	            echo "$$mode $$name $$run: $$(sed -n '/^VIEWS: reading/,/^VIEWS: read done/p' $$stem.$$run.log | grep -ci warning) warnings while reading"; \
	            sed -n '/^VIEWS: reading/,/^VIEWS: read done/p' $$stem.$$run.log | grep -i warning; \
	        done; \
	        grep "^VIEWS " $$stem.view.log; \
	    done; \
	done

# CLOCK ARRIVALS
# Each clock's earliest, mean and latest register arrival at SS and FF, one corner a session, for
# the integration notes.
.PHONY: clock-arrivals
clock-arrivals: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef
	for corner in slow fast; do \
	    case $$corner in slow) name=ss; libraries="$(SLOW_LIB_FILES)";; fast) name=ff; libraries="$(FAST_LIB_FILES)";; esac; \
	    ARRIVALS_DATABASE=$(RESULTS_DIR)/6_final.odb ARRIVALS_SPEF=$(RESULTS_DIR)/6_final.spef \
	    ARRIVALS_SDC=$(PROJECT_DIR)/constraints/func.sdc ARRIVALS_LIBS="$$libraries" ARRIVALS_CORNER=$$name \
	    ARRIVALS_REPORT=$(REPORTS_DIR)/clock_arrivals_$$name.txt \
	        $(OPENROAD_EXE) -no_init -exit -threads 4 -log $(LOG_DIR)/clock_arrivals_$$name.log \
	        $(PROJECT_DIR)/scripts/report_clock_arrivals.tcl > /dev/null || { grep FAIL $(LOG_DIR)/clock_arrivals_$$name.log; exit 1; }; \
	    cat $(REPORTS_DIR)/clock_arrivals_$$name.txt; \
	done

# CLOCK TREE
# Insertion delay, skew and the skew schedule of core_clk at SS on the routed database. The
# shifted schedule of tests/cases must fail the table RAMs on the same database.
CHECK_CLOCK_TREE = SLOW_LIB_FILES="$(SLOW_LIB_FILES)" CLOCK_CHECK_SDC=$(SDC_FILE) \
    $(OPENROAD_EXE) -no_init -exit -threads 4 $(PROJECT_DIR)/scripts/check_clock_tree.tcl

.PHONY: clock-tree clock-tree-cts clock-tree-bad
clock-tree: $(RESULTS_DIR)/6_final.odb
	CLOCK_CHECK_DATABASE=$< CLOCK_CHECK_SPEF=$(RESULTS_DIR)/6_final.spef CLOCK_CHECK_SCHEDULE=$(SKEW_SCHEDULE) \
	    CLOCK_CHECK_REPORT=$(REPORTS_DIR)/clock_tree.rpt $(CHECK_CLOCK_TREE)

clock-tree-cts: $(RESULTS_DIR)/4_1_cts.odb
	CLOCK_CHECK_DATABASE=$< CLOCK_CHECK_SCHEDULE=$(SKEW_SCHEDULE) \
	    CLOCK_CHECK_REPORT=$(REPORTS_DIR)/4_clock_tree.rpt $(CHECK_CLOCK_TREE)

clock-tree-bad: $(RESULTS_DIR)/6_final.odb
	if CLOCK_CHECK_DATABASE=$< CLOCK_CHECK_SPEF=$(RESULTS_DIR)/6_final.spef \
	    CLOCK_CHECK_SCHEDULE=$(PROJECT_DIR)/tests/cases/skew_schedule_shifted.txt \
	    CLOCK_CHECK_REPORT=$(REPORTS_DIR)/clock_tree_shifted.rpt $(CHECK_CLOCK_TREE) > /dev/null; then \
	    echo "check_clock_tree.tcl passed the shifted schedule"; exit 1; \
	fi
	grep -E "^table_rams +-100 .* FAIL " $(REPORTS_DIR)/clock_tree_shifted.rpt
	echo "check_clock_tree.tcl failed the table RAMs on the shifted schedule, as it must"

# GRID TRIAL
# The grid of PDN_TCL rebuilt on the final database and its drop solved for one rail, with the
# instance power of the last full sign-off run and the sources of the sign-off configuration.
# It compares grid designs between flow runs; only sign-off's drop analysis counts.
TRIAL_NET ?= VDD
TRIAL_POWER ?= $(PROJECT_DIR)/build/signoff/full/power/instances.tsv
TRIAL_TOML = python3 -c 'import sys, tomllib; print(eval(sys.argv[2], {"t": tomllib.load(open(sys.argv[1], "rb"))}))'

.PHONY: pdn-trial
pdn-trial:
	TRIAL_ODB=$(RESULTS_DIR)/6_final.odb TRIAL_PDN=$(PDN_TCL) TRIAL_NET=$(TRIAL_NET) TRIAL_POWER=$(TRIAL_POWER) \
	TRIAL_MACRO_MW="$$($(TRIAL_TOML) $(PROJECT_DIR)/signoff/$(DESIGN_NAME).limits.toml \
	    '" ".join(f"{k} {v}" for k, v in t["power"]["macro_mw"].items())')" \
	TRIAL_SOURCES="$$($(TRIAL_TOML) $(PROJECT_DIR)/signoff/$(DESIGN_NAME).toml \
	    '" ".join(" ".join(map(str, p)) for p in t["power"]["sources"]["$(TRIAL_NET)"])')" \
	TRIAL_OUT=$(REPORTS_DIR)/pdn_trial_$(TRIAL_NET).csv \
	    $(OPENROAD_EXE) -no_init -exit -threads 2 -log $(LOG_DIR)/pdn_trial_$(TRIAL_NET).log \
	    $(FLOW_DIR)/scripts/pdn_trial.tcl > /dev/null
	grep -A8 "IR report" $(LOG_DIR)/pdn_trial_$(TRIAL_NET).log

# FUNCTIONAL ECO
# Run with FLOW_VARIANT set to the ECO's name. eco_netlist.py compares the release's synthesized
# netlist with that of the patched RTL and writes the database edits, which eco_place.tcl makes on
# the release's final database and eco_apply.tcl repairs and routes. The flow's own final report
# and GDS steps then finish the variant.
ECO_BASE = ../base
ECO_RELEASE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ECO_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*)))

.PHONY: eco-netlist eco-place eco-apply eco-route eco-finish eco-image
eco-netlist: $(RESULTS_DIR)/1_2_yosys.v $(ECO_RELEASE)/1_2_yosys.v $(ECO_RELEASE)/6_final.v
	mkdir -p $(OBJECTS_DIR) $(REPORTS_DIR)
	python3 $(FLOW_DIR)/scripts/eco_netlist.py --released $(ECO_RELEASE)/1_2_yosys.v \
	    --patched $(RESULTS_DIR)/1_2_yosys.v --routed $(ECO_RELEASE)/6_final.v \
	    --liberty $(ECO_LIBS) --macro-lef $(RAM_LEFS) --inserted 'scan_out*' --prefix $(FLOW_VARIANT) \
	    --tcl $(OBJECTS_DIR)/eco_patch.tcl --summary $(REPORTS_DIR)/eco_patch.json \
	    --frozen $(REPORTS_DIR)/frozen.toml --start build/flow/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_final.odb \
	    $(if $(wildcard $(PROJECT_DIR)/eco/$(FLOW_VARIANT)/clock_leaves.txt),--clock-leaves $(PROJECT_DIR)/eco/$(FLOW_VARIANT)/clock_leaves.txt)
	cmp -s $(REPORTS_DIR)/frozen.toml $(PROJECT_DIR)/signoff/$(DESIGN_NAME)_$(FLOW_VARIANT)_frozen.toml || \
	    echo "eco-netlist: the [frozen] table differs from signoff/$(DESIGN_NAME)_$(FLOW_VARIANT)_frozen.toml"
	{ echo "# Written by the eco-netlist step of flow/Makefile from the netlist patch: the new plain flops,"; \
	  echo "# which stay off the scan chains."; \
	  sed -n 's/^odb::dbInst_create .*findMaster DFF[^]]*\] {\(.*\)}$$/\1/p' $(OBJECTS_DIR)/eco_patch.tcl | sort; \
	} > $(REPORTS_DIR)/off_scan.txt
	cmp -s $(REPORTS_DIR)/off_scan.txt $(PROJECT_DIR)/eco/$(FLOW_VARIANT)/off_scan.txt || \
	    echo "eco-netlist: the new plain flops differ from eco/$(FLOW_VARIANT)/off_scan.txt"

# The two checks of eco_netlist.py must fail on their bad cases: the patched netlist given as the
# release's, and a patch that leaves one changed register as it was.
ECO_NETLIST_BAD = python3 $(FLOW_DIR)/scripts/eco_netlist.py --routed $(ECO_RELEASE)/6_final.v \
    --liberty $(ECO_LIBS) --macro-lef $(RAM_LEFS) --inserted 'scan_out*' --prefix $(FLOW_VARIANT) \
    --tcl $(OBJECTS_DIR)/eco_patch_bad.tcl --summary $(REPORTS_DIR)/eco_patch_bad.json

.PHONY: eco-netlist-bad
eco-netlist-bad: $(RESULTS_DIR)/1_2_yosys.v
	if $(ECO_NETLIST_BAD) --released $(RESULTS_DIR)/1_2_yosys.v --patched $(RESULTS_DIR)/1_2_yosys.v; then \
	    echo "eco_netlist.py took the patched netlist for the release's"; exit 1; \
	fi
	if $(ECO_NETLIST_BAD) --released $(ECO_RELEASE)/1_2_yosys.v --patched $(RESULTS_DIR)/1_2_yosys.v \
	    --leave 'u_reg_port.request_level*'; then \
	    echo "eco_netlist.py passed a patch that leaves u_reg_port.request_level unchanged"; exit 1; \
	fi
	echo "eco_netlist.py failed both bad cases, as it must"

eco-place:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	cp $(ECO_RELEASE)/scan_chains.txt $(RESULTS_DIR)/
	ECO_BASE=$(ECO_BASE) ECO_PATCH=$(OBJECTS_DIR)/eco_patch.tcl \
	    $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) -log $(LOG_DIR)/5_3_eco_place.log \
	    $(FLOW_DIR)/scripts/eco_place.tcl > /dev/null

eco-apply:
	ECO_BASE=$(ECO_BASE) $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) -log $(LOG_DIR)/5_3_eco.log \
	    $(FLOW_DIR)/scripts/eco_apply.tcl > /dev/null

# Each try that stops on a pin without access point (DRT-1231) adds that pin to the list, whose
# nets lose their wires in the next try.
ECO_ROUTE_LOG = $(LOG_DIR)/5_4_eco_route.log
eco-route:
	rm -f $(REPORTS_DIR)/eco_reroute.txt
	touch $(REPORTS_DIR)/eco_reroute.txt
	for attempt in 1 2 3 4 5; do \
	    ECO_BASE=$(ECO_BASE) ECO_REROUTE="$$(cat $(REPORTS_DIR)/eco_reroute.txt)" \
	        $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) -log $(ECO_ROUTE_LOG) \
	        $(FLOW_DIR)/scripts/eco_route.tcl > /dev/null && exit 0; \
	    cp $(ECO_ROUTE_LOG) $(ECO_ROUTE_LOG).$$attempt; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_ROUTE_LOG) | tail -1); \
	    if [ -z "$$pin" ]; then tail -5 $(ECO_ROUTE_LOG); exit 1; fi; \
	    echo "eco-route: try $$attempt stopped on $$pin"; \
	    echo "$$pin" >> $(REPORTS_DIR)/eco_reroute.txt; \
	done; \
	exit 1

# The routed ECO is filled, and its last setup misses are closed by swaps to SLVT on the failing
# paths. The step starts from the routed database each time, so it can be run again.
ECO_VT_MARGIN ?= 3
ECO_SCHEDULE_BAND ?= 12
.PHONY: eco-vt
eco-vt:
	$(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) -log $(LOG_DIR)/5_5_eco_fill.log \
	    $(FLOW_DIR)/scripts/eco_fill.tcl > /dev/null
	$(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) -log $(LOG_DIR)/5_5_eco_extract.log \
	    $(FLOW_DIR)/scripts/eco_extract.tcl > /dev/null
	ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_SCHEDULE_BAND=$(ECO_SCHEDULE_BAND) $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) -log $(LOG_DIR)/5_5_eco_vt.log \
	    $(FLOW_DIR)/scripts/eco_vt.tcl > /dev/null
	{ echo "# Written by the eco-vt step of flow/Makefile: the leaf buffers swapped to another Vt, which the"; \
	  echo "# [frozen] table lists."; \
	  sed -n 's/.*FLW-097[46]\] ECO: .* so \([^ ]*\) is now .*/\1/p' $(LOG_DIR)/5_5_eco_vt.log | sort; \
	} > $(REPORTS_DIR)/clock_leaves.txt
	cmp -s $(REPORTS_DIR)/clock_leaves.txt $(PROJECT_DIR)/eco/$(FLOW_VARIANT)/clock_leaves.txt || \
	    echo "eco-vt: the swapped leaf buffers differ from eco/$(FLOW_VARIANT)/clock_leaves.txt"

eco-image: $(RESULTS_DIR)/6_final.odb
	$(OPENROAD_EXE) -python $(FLOW_DIR)/scripts/layout_image.py --odb $< --mark $(REPORTS_DIR)/eco_cells.txt \
	    --png $(REPORTS_DIR)/eco_final.png

# KLayout's DEF reader joins a run of wire segments that ends in a segment shorter than half the
# wire's width with an extension under half the width, and the joined path loses the extension
# of the segment before it. Run 026's GDS missed five such M2 stubs of the ECO's routing. The ECO
# is therefore streamed from a copy of its DEF in which each such segment is a path of its own.
# The merge log must then report no joined path. The release's DEF has no such segment.
eco-finish:
	$(MAKE) -f $(PROJECT_DIR)/flow/Makefile FLOW_VARIANT=$(FLOW_VARIANT) do-6_report do-klayout_tech do-klayout do-klayout_wrap
	python3 $(FLOW_DIR)/scripts/def_short_segments.py --def $(RESULTS_DIR)/6_final.def --lef $(TECH_LEF) \
	    --out $(RESULTS_DIR)/6_final_stream.def > $(REPORTS_DIR)/eco_split_paths.txt
	echo "eco-finish: short end segments written apart in $$(wc -l < $(REPORTS_DIR)/eco_split_paths.txt) nets"
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(RESULTS_DIR)/6_final_stream.def \
	    -rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
	    -rd seal_file="$(SEAL_GDSOAS)" \
	    -rd out_file=$(GDS_MERGED_FILE) \
	    -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	    -rd layer_map=$(GDS_LAYER_MAP) \
	    -r $(UTILS_DIR)/def2stream.py > $(LOG_DIR)/6_1_merge.log 2>&1
	cp $(GDS_MERGED_FILE) $(GDS_FINAL_FILE)
	python3 $(FLOW_DIR)/scripts/short_paths.py --log $(LOG_DIR)/6_1_merge.log \
	    --def $(RESULTS_DIR)/6_final_stream.def > $(REPORTS_DIR)/eco_joined_paths.txt
	if [ -s $(REPORTS_DIR)/eco_joined_paths.txt ]; then \
	    echo "eco-finish: the GDS joined the paths of $$(wc -l < $(REPORTS_DIR)/eco_joined_paths.txt) nets"; exit 1; \
	fi

# RESOLVED HAND-OFF SDC
# One SDC for each mode and corner with the port budgets' reference pins named, and the port
# slacks of flat timing under it compared with those under the project's SDC: they must be equal.
RESOLVED_DIR = $(HANDOFF_DIR)/sdc
.PHONY: handoff-sdc
handoff-sdc: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef
	mkdir -p $(RESOLVED_DIR)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        case $$corner in slow) name=ss; libraries="$(SLOW_LIB_FILES)";; fast) name=ff; libraries="$(FAST_LIB_FILES)";; esac; \
	        stem=$(RESOLVED_DIR)/$(DESIGN_NAME)_$${mode}_$$name; \
	        RESOLVE_LIBS="$$libraries" RESOLVE_NETLIST=$(RESULTS_DIR)/6_final.v RESOLVE_SPEF=$(RESULTS_DIR)/6_final.spef \
	        RESOLVE_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc RESOLVE_CORNER=$$name RESOLVE_RUN="$(VIEW_RUN)" \
	        RESOLVE_OUTPUT=$$stem.sdc $(OPENSTA_EXE) -no_init -exit -threads 4 $(FLOW_DIR)/scripts/write_resolved_sdc.tcl \
	            > $$stem.log 2>&1 || { tail $$stem.log; exit 1; }; \
	        grep "^RESOLVED" $$stem.log; \
	        for sdc in $(PROJECT_DIR)/constraints/$$mode.sdc $$stem.sdc; do \
	            case $$sdc in *constraints*) run=project;; *) run=resolved;; esac; \
	            VIEWS_SDC=$$sdc VIEWS_MODE=$$mode VIEWS_CORNER=$$name VIEWS_LIBS="$$libraries" \
	            VIEWS_NETLIST=$(RESULTS_DIR)/6_final.v VIEWS_SPEF=$(RESULTS_DIR)/6_final.spef VIEWS_SLACKS=$$stem.$$run.tsv \
	                $(OPENSTA_EXE) -no_init -exit -threads 4 $(FLOW_DIR)/scripts/read_views_timing.tcl > $$stem.$$run.log 2>&1 \
	                || { tail $$stem.$$run.log; exit 1; }; \
	        done; \
	        if ! cmp -s <(sort $$stem.project.tsv) <(sort $$stem.resolved.tsv); then \
	            echo "$$mode $$name: port slacks differ under the resolved SDC"; exit 1; \
	        fi; \
	        echo "$$mode $$name: $$(wc -l < $$stem.project.tsv) port slacks equal under the resolved SDC"; \
	    done; \
	done
	# Bad case: core_clk's reference moved to another register must change the slacks.
	stem=$(RESOLVED_DIR)/$(DESIGN_NAME)_func_ss; \
	RESOLVE_LIBS="$(SLOW_LIB_FILES)" RESOLVE_NETLIST=$(RESULTS_DIR)/6_final.v RESOLVE_SPEF=$(RESULTS_DIR)/6_final.spef \
	RESOLVE_SDC=$(PROJECT_DIR)/constraints/func.sdc RESOLVE_CORNER=ss RESOLVE_RUN="$(VIEW_RUN)" \
	RESOLVE_OVERRIDE='core_clk u_reg_file.done$$_SDFFE_PP0P_/CLK' RESOLVE_OUTPUT=$$stem.bad.sdc \
	    $(OPENSTA_EXE) -no_init -exit -threads 4 $(FLOW_DIR)/scripts/write_resolved_sdc.tcl > $$stem.bad.log 2>&1 \
	    || { tail $$stem.bad.log; exit 1; }; \
	cmp -s $$stem.sdc $$stem.bad.sdc && { echo "handoff-sdc: the bad case changed nothing"; exit 1; }; \
	VIEWS_SDC=$$stem.bad.sdc VIEWS_MODE=func VIEWS_CORNER=ss VIEWS_LIBS="$(SLOW_LIB_FILES)" \
	VIEWS_NETLIST=$(RESULTS_DIR)/6_final.v VIEWS_SPEF=$(RESULTS_DIR)/6_final.spef VIEWS_SLACKS=$$stem.bad.tsv \
	    $(OPENSTA_EXE) -no_init -exit -threads 4 $(FLOW_DIR)/scripts/read_views_timing.tcl > $$stem.bad_timing.log 2>&1 \
	    || { tail $$stem.bad_timing.log; exit 1; }; \
	if cmp -s <(sort $$stem.project.tsv) <(sort $$stem.bad.tsv); then \
	    echo "handoff-sdc: a wrong reference pin gave the same port slacks"; exit 1; \
	fi; \
	echo "func ss: a wrong core_clk reference pin changes the port slacks, as it must"; \
	rm $$stem.bad.*
	$(MAKE) -f $(PROJECT_DIR)/flow/Makefile handoff-shift-gates

# SHIFT-MODE CLOCK GATES
# The resolved shift SDC alone on the routed block at FF, with nothing added but propagated
# clocks. The hold checks at the SI of the first scan flop behind each clock gate, and at the SI
# that this flop feeds, must each find a path.
SHIFT_GATES_TOP = $(DESIGN_NAME)
SHIFT_GATES_NETLIST = $(RESULTS_DIR)/6_final.v
SHIFT_GATES_SPEF = $(RESULTS_DIR)/6_final.spef
SHIFT_GATES_SDC = $(RESOLVED_DIR)/$(DESIGN_NAME)_shift_ff.sdc
SHIFT_GATES_LOG = $(RESOLVED_DIR)/$(DESIGN_NAME)_shift_ff.gates.log

.PHONY: handoff-shift-gates shift-gates-case
handoff-shift-gates:
	mkdir -p $(dir $(SHIFT_GATES_LOG))
	SHIFT_GATES_LIBS="$(FAST_LIB_FILES)" SHIFT_GATES_TOP=$(SHIFT_GATES_TOP) SHIFT_GATES_NETLIST=$(SHIFT_GATES_NETLIST) \
	SHIFT_GATES_SPEF=$(SHIFT_GATES_SPEF) SHIFT_GATES_SDC=$(SHIFT_GATES_SDC) \
	    $(OPENSTA_EXE) -no_init -exit -threads 4 $(PROJECT_DIR)/scripts/check_shift_gates.tcl > $(SHIFT_GATES_LOG) 2>&1 \
	    || { grep "^SHIFT GATES" $(SHIFT_GATES_LOG) || tail $(SHIFT_GATES_LOG); exit 1; }
	grep "^SHIFT GATES" $(SHIFT_GATES_LOG)

# The same target on the three-cell case of tests/cases. Its SDC in the hand-off's style must
# pass, and the one that holds the scan_en port must fail for want of a path.
SHIFT_GATES_CASE = $(MAKE) -f $(PROJECT_DIR)/flow/Makefile handoff-shift-gates SHIFT_GATES_TOP=shift_gate \
    SHIFT_GATES_NETLIST=$(PROJECT_DIR)/tests/cases/shift_gate.v SHIFT_GATES_SPEF=

shift-gates-case:
	$(SHIFT_GATES_CASE) SHIFT_GATES_SDC=$(PROJECT_DIR)/tests/cases/shift_gate.sdc \
	    SHIFT_GATES_LOG=$(WORK_HOME)/cases/shift_gate.log
	if $(SHIFT_GATES_CASE) SHIFT_GATES_SDC=$(PROJECT_DIR)/tests/cases/shift_gate_port_held.sdc \
	        SHIFT_GATES_LOG=$(WORK_HOME)/cases/shift_gate_port_held.log; then \
	    echo "check_shift_gates.tcl passed shift_gate_port_held"; exit 1; \
	fi; \
	grep -q "^SHIFT GATES FAIL hold at .* finds no path" $(WORK_HOME)/cases/shift_gate_port_held.log || exit 1; \
	echo "check_shift_gates.tcl failed on shift_gate_port_held, as it must"

# HOLD VIEWS
# Hold-only companions of the committed Liberty views, with each clock-to-output arc moved to
# flat timing's earliest arrival and each input hold constraint raised by the view's optimism.
# They are written to a hold folder beside the views, because sign-off compares every
# views/sogamoso_dfe_*.lib with a copy that the hand-off rebuilds.
VIEWS_HOLD_DIR = $(REPORTS_DIR)/views_hold
VIEWS_HOLD_LIMIT = 1.0
WRITE_HOLD_VIEWS = VIEWS_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc VIEWS_MODE=$$mode VIEWS_CORNER=$$name \
    VIEWS_LIBS="$$libraries" $(OPENSTA_EXE) -no_init -exit -threads 4 $(FLOW_DIR)/scripts/write_hold_views.tcl
CHECK_HOLD_VIEWS = VIEWS_MODE=$$mode VIEWS_CORNER=$$name VIEWS_CHECK_LIMIT=$(VIEWS_HOLD_LIMIT) \
    VIEWS_CHECK_FLAT=$$stem.flat.tsv $(OPENSTA_EXE) -no_init -exit $(FLOW_DIR)/scripts/write_hold_views.tcl

.PHONY: views-hold views-read-hold views-read-hold-bad
views-hold:
	mkdir -p $(VIEWS_HOLD_DIR)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        case $$corner in slow) name=ss; libraries="$(SLOW_LIB_FILES)";; fast) name=ff; libraries="$(FAST_LIB_FILES)";; esac; \
	        stem=$(VIEWS_HOLD_DIR)/$${mode}_$$name; \
	        view=$(VIEWS_DIR)/$(DESIGN_NAME)_$${mode}_$$name.lib; \
	        test -f $$view || { echo "views-hold: no $$view"; exit 1; }; \
	        mkdir -p $(VIEWS_DIR)/hold; \
	        VIEWS_NETLIST=$(RESULTS_DIR)/6_final.v VIEWS_SPEF=$(RESULTS_DIR)/6_final.spef VIEWS_SLACKS=$$stem.flat.tsv \
	            $(READ_VIEWS_TIMING) > $$stem.flat.log 2>&1 || { tail $$stem.flat.log; exit 1; }; \
	        VIEWS_LIB=$$view VIEWS_TOP=$$stem.top.v VIEWS_SLACKS=$$stem.view.tsv VIEWS_FLAT_SLACKS=$$stem.flat.tsv \
	            $(READ_VIEWS_TIMING) > $$stem.view.log 2>&1 || { tail $$stem.view.log; exit 1; }; \
	        VIEWS_NETLIST=$(RESULTS_DIR)/6_final.v VIEWS_SPEF=$(RESULTS_DIR)/6_final.spef VIEWS_EDGES=$$stem.flat.edges \
	            $(WRITE_HOLD_VIEWS) > $$stem.flat_edges.log 2>&1 || { tail $$stem.flat_edges.log; exit 1; }; \
	        VIEWS_LIB=$$view VIEWS_TOP=$$stem.top.v VIEWS_EDGES=$$stem.view.edges VIEWS_FLAT_EDGES=$$stem.flat.edges \
	        VIEWS_HOLD_LIB=$(VIEWS_DIR)/hold/$(DESIGN_NAME)_$${mode}_$${name}_hold.lib \
	            $(WRITE_HOLD_VIEWS) > $$stem.write.log 2>&1 || { tail $$stem.write.log; exit 1; }; \
	        grep "^VIEWS HOLD" $$stem.write.log; \
	    done; \
	done

# Each hold view timed as a cell against the flat timing of views-hold. Hold at every port must
# be within VIEWS_HOLD_LIMIT ps of flat timing or more pessimistic.
views-read-hold:
	failed=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        case $$corner in slow) name=ss; libraries="$(SLOW_LIB_FILES)";; fast) name=ff; libraries="$(FAST_LIB_FILES)";; esac; \
	        stem=$(VIEWS_HOLD_DIR)/$${mode}_$$name; \
	        VIEWS_LIB=$(VIEWS_DIR)/hold/$(DESIGN_NAME)_$${mode}_$${name}_hold.lib VIEWS_TOP=$$stem.hold_top.v \
	        VIEWS_SLACKS=$$stem.hold.tsv VIEWS_FLAT_SLACKS=$$stem.flat.tsv \
	            $(READ_VIEWS_TIMING) > $$stem.hold.log 2>&1 || { tail $$stem.hold.log; exit 1; }; \
	        grep "^VIEWS .* hold " $$stem.hold.log; \
	        VIEWS_CHECK_VIEW=$$stem.hold.tsv $(CHECK_HOLD_VIEWS) || failed=1; \
	    done; \
	done; \
	exit $$failed

# The committed views, from the same run of views-hold, must fail the same comparison.
views-read-hold-bad:
	for mode in func shift; do \
	    for corner in slow fast; do \
	        case $$corner in slow) name=ss;; fast) name=ff;; esac; \
	        stem=$(VIEWS_HOLD_DIR)/$${mode}_$$name; \
	        test -s $$stem.view.tsv || { echo "views-read-hold-bad: no $$stem.view.tsv, run views-hold"; exit 1; }; \
	        if VIEWS_CHECK_VIEW=$$stem.view.tsv $(CHECK_HOLD_VIEWS) > $$stem.bad.log; then \
	            cat $$stem.bad.log; echo "$$mode $$name: the committed view passed the hold comparison"; exit 1; \
	        fi; \
	        grep "^VIEWS HOLD FAIL .* most optimistic" $$stem.bad.log || { cat $$stem.bad.log; exit 1; }; \
	        echo "$$mode $$name: the committed view fails the hold comparison, as it must"; \
	    done; \
	done
