SIGNOFF_CONFIG := signoff/sogamoso_dfe.toml
FLOW := $(MAKE) -f flow/Makefile
CI_FLOW := $(MAKE) -j1 -f flow/Makefile FLOW_VARIANT=ci NUM_CORES=6 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
    PRE_RESIZE_TCL=$(CURDIR)/flow/scripts/ci_resize.tcl
CI_RESULTS := build/flow/results/asap7/sogamoso_dfe/ci
RESULTS := build/flow/results/asap7/sogamoso_dfe/base
JOBS ?= 6

ECO := eco1
ECO_CONFIG := signoff/sogamoso_dfe_$(ECO).toml
ECO_SOURCE := build/$(ECO)/src
ECO_RESULTS := build/flow/results/asap7/sogamoso_dfe/$(ECO)
ECO_FLOW := $(MAKE) -f flow/Makefile FLOW_VARIANT=$(ECO) RTL_LIST=$(CURDIR)/$(ECO_SOURCE)/files.f

.PHONY: ci ci-function ci-layout ci-model test-rtl bench units model-test reset-x scan-shift synth floorplan place cts route finish handoff own-checks signoff clean

# CONTINUOUS INTEGRATION
# The three groups share no files, so they run side by side: 6 threads each for the
# sign-off function checks and the flow, the rest for the model and unit benches.
ci:
	$(MAKE) -j 3 ci-function ci-layout ci-model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci-function

# Placement in CI is neither timing- nor routability-driven: it only has to show the
# constraints, macros and supplies, and the driven one takes over 20 minutes.
ci-layout:
	$(CI_FLOW) ci-flow
	$(CI_FLOW) check-floorplan
	$(CI_FLOW) check-floorplan-bad
	$(CI_FLOW) check-cells
	$(CI_FLOW) check-cells-bad
	tests/reset_x/run.sh $(CI_RESULTS)/1_2_yosys.v
	signoff run $(SIGNOFF_CONFIG) --early $(CI_RESULTS)/3_place.odb --out build/signoff/ci-early

ci-model: model-test units

# FUNCTION
bench:
	tests/run_bench.sh

units:
	tests/units/run.sh

model-test:
	python3 -m pytest -q model

# Four-state simulation of the synthesized netlist: no control output unknown after reset
reset-x:
	tests/reset_x/run.sh $(RESULTS)/1_2_yosys.v

# Trace every chain of the routed netlist against its list and shift it, with bad cases that must fail
scan-shift:
	tests/scan_shift/run.sh --self-check $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt

# FLOW
synth floorplan place cts route finish handoff:
	$(FLOW) $@

# ECO
# The patched copy of rtl/ and tb/ under build/, its synthesis, the netlist patch against the
# release, and the patch made on the release's final database, finished by the flow's own final
# report and GDS steps.
eco-source:
	scripts/eco_source.sh $(ECO)

eco: eco-source
	$(FLOW) finish
	$(ECO_FLOW) $(CURDIR)/$(ECO_RESULTS)/1_2_yosys.v
	$(ECO_FLOW) eco-netlist
	$(ECO_FLOW) eco-apply
	$(ECO_FLOW) eco-route NUM_CORES=12
	$(ECO_FLOW) eco-finish

eco-bench: eco-source
	BENCH_ROOT=$(CURDIR)/$(ECO_SOURCE) tests/run_bench.sh

# SIGN-OFF
# The own checks all run even when one fails, and the target fails at the end if any did.
OWN_CHECKS := \
    "$(MAKE) bench" \
    "$(FLOW) check-final" \
    "$(FLOW) check-final-bad" \
    "$(FLOW) clock-tree" \
    "$(FLOW) clock-tree-bad" \
    "$(MAKE) reset-x" \
    "$(MAKE) scan-shift"

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	    echo "== $$check"; $$check || { echo "FAILED: $$check"; failed=1; }; \
	done; exit $$failed

# Eight sign-off jobs take about an hour on the routed block. The views come first, because
# sign-off compares them with the committed ones.
signoff:
	$(FLOW) finish
	$(FLOW) handoff-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out build/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	$(FLOW) handoff-files || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/bench build/units
