# TESTS
# make test is what CI runs: the model, the bench and its mutants at both levels through sign-off, then the
# partition's flow through global placement with its checks, and the early sign-off run of each level.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: test model-test bench-test early-top

model-test:
	$(PYTHON) -m unittest discover -s tests
	$(PYTHON) model/gen_cases.py --check

bench-test:
	$(SIGNOFF) run signoff/icm_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/icm_slice.bench
	$(SIGNOFF) run signoff/icm_quadrant.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/icm_quadrant.bench

# The top is not placed in CI, so its early run reads the synthesized netlist, with views of the placed partition.
EARLY_VIEWS = build/icm_slice/early
early-top: build/icm_quadrant/1_synth.v
	$(MAKE) --no-print-directory LEVEL=icm_slice dpl
	for corner in slow typical fast; do \
	  env VIEW_CORNER=$$corner VIEW_DB=build/icm_slice/6_dpl.odb VIEW_DIR=$(EARLY_VIEWS) LEVEL=icm_slice \
	    BUILD=build/icm_slice SDC_FILE=constraints/icm_slice.sdc \
	    $(OPENROAD) flow/scripts/abstract.tcl > $(EARLY_VIEWS).$$corner.log 2>&1 || { tail $(EARLY_VIEWS).$$corner.log; exit 1; }; \
	done
	$(SIGNOFF) run signoff/icm_quadrant.toml --early build/icm_quadrant/1_synth.v -D views=$(EARLY_VIEWS)

# The function tests and the flow share no file, so they run side by side, each printing its log when it ends.
.PHONY: test-function test-flow
test:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse test-function test-flow

test-function:
	$(MAKE) --no-print-directory model-test bench-test
	$(MAKE) --no-print-directory fourstate fourstate-bad

test-flow:
	$(MAKE) --no-print-directory LEVEL=icm_slice ci
	$(MAKE) --no-print-directory early-top
