SIGNOFF_CONFIG := signoff/sogamoso_dfe.toml
FLOW := $(MAKE) -f flow/Makefile
RESULTS := build/flow/results/asap7/sogamoso_dfe/base
JOBS ?= 8

.PHONY: ci test-rtl bench units model-test synth floorplan place flow-ci early floorplan-check signoff clean

# CONTINUOUS INTEGRATION
ci: test-rtl model-test units flow-ci early floorplan-check

test-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci-function

bench:
	tests/run_bench.sh

units:
	tests/units/run.sh

model-test:
	python3 -m pytest -q model

# FLOW
synth floorplan place cts route finish:
	$(FLOW) $@

flow-ci:
	$(FLOW) ci-flow

early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

floorplan-check: flow-ci
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb
	tests/cases/floorplan_bad.sh

# SIGN-OFF
signoff:
	$(FLOW) finish
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full

clean:
	rm -rf build/flow build/signoff build/bench build/units
