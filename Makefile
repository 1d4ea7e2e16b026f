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

.PHONY: ci ci-eco ci-function ci-layout ci-model test-rtl bench units model-test reset-x scan-shift synth floorplan place cts route finish handoff own-checks eco-source eco eco-bench eco-units eco-own-checks signoff clean

# CONTINUOUS INTEGRATION
# The three groups share no files, so they run side by side: 6 threads each for the
# sign-off function checks and the flow, the rest for the model and unit benches.
ci:
	$(MAKE) -j 4 ci-function ci-layout ci-model ci-eco

# The ECO configuration's lock, design and bench on its patched copy.
ci-eco: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 2 --out build/signoff/ci-eco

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
	$(CI_FLOW) shift-gates-case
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
	$(ECO_FLOW) eco-place
	$(ECO_FLOW) eco-apply
	$(ECO_FLOW) eco-route NUM_CORES=12
	$(ECO_FLOW) eco-vt
	$(ECO_FLOW) eco-finish
	$(ECO_FLOW) eco-image

eco-bench: eco-source
	BENCH_ROOT=$(CURDIR)/$(ECO_SOURCE) tests/run_bench.sh

eco-units: eco-source
	$(ECO_SOURCE)/tests/units/run.sh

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

# The ECO's own checks take its patched copy, its synthesis and its database.
ECO_OWN_CHECKS := \
    "$(MAKE) eco-bench" \
    "$(MAKE) eco-units" \
    "$(ECO_FLOW) eco-netlist-bad" \
    "$(ECO_FLOW) check-final" \
    "$(ECO_FLOW) check-final-bad" \
    "$(ECO_FLOW) clock-tree" \
    "$(ECO_FLOW) clock-tree-bad" \
    "tests/reset_x/run.sh $(ECO_RESULTS)/1_2_yosys.v" \
    "tests/scan_shift/run.sh --self-check $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt"

own-checks eco-own-checks:
	@failed=0; for check in $(if $(filter eco-%,$@),$(ECO_OWN_CHECKS),$(OWN_CHECKS)); do \
	    echo "== $$check"; $$check || { echo "FAILED: $$check"; failed=1; }; \
	done; exit $$failed

# The release is rebuilt and signed off as before, and the ECO is made on its final database.
# The two sign-off runs go side by side, six jobs each, and take about an hour. The views come
# first, because sign-off compares them with the committed ones.
signoff:
	$(FLOW) finish
	$(FLOW) handoff-views
	$(MAKE) eco
	$(ECO_FLOW) handoff-views
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 6 --record --out build/signoff/full > build/signoff/full.log 2>&1 & release=$$!; \
	sleep 60; \
	signoff run $(ECO_CONFIG) -j 6 --record --out build/signoff/$(ECO) > build/signoff/$(ECO).log 2>&1 & eco=$$!; \
	wait $$release || status=1; \
	wait $$eco || status=1; \
	tail -1 build/signoff/full.log build/signoff/$(ECO).log; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(FLOW) handoff-files || status=1; \
	$(ECO_FLOW) handoff-files || status=1; \
	$(ECO_FLOW) handoff-sdc || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/bench build/units
