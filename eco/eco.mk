# LATE CHANGE
# The reserve of shared header credits enters as two patches, applied to copies of rtl/ and tb/ in build/eco/src, so
# that the frozen sources and the database that make builds from them stay as they are.
#
# rtl.patch touches the check stage only. Each bank decodes a restricted message (a request on channels 0 to 3 to
# egress ports 28 to 31) from its registered check-stage word address and hands it to the port's shared pool, so
# icm_bank.sv gains one output and icm_port.sv one bus. In icm_shared_pool.sv a bank that the balance cannot cover on
# its own asks nothing in the other banks' sums, the unrestricted banks leave restricted header borrowers out of
# theirs, and a restricted header borrower is granted only when the balance covers its own needs, the needs of the
# banks it counts and two header credits more. It counts every asking bank but the restricted header borrowers above
# it. The subset sums that are formed a stage early serve every check, and their single-bank entries give the
# cover-alone test, so the patch adds 15 header comparators and selects, no flop, and renames no register.
#
# tb.patch adds the bench run test=late_change, which plays the cases listed in eco/cases/late_change.txt, or those
# that +case= names. The run test=cases plays a case from eco/cases in place of the frozen one of the same name,
# because the reserve changes that case's answers. model/gen_cases.py --late-change writes eco/cases from the model
# with the reserve on.
ECO_SOURCES = build/eco/src
ECO_BENCH = build/eco_bench
ECO_CORES ?= 4
ECO_PATCH = patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SOURCES)

.PHONY: eco-sources eco-bench

# PATCHED SOURCES
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	$(ECO_PATCH) -i $(CURDIR)/eco/rtl.patch
	$(ECO_PATCH) -i $(CURDIR)/eco/tb.patch

# BENCH
# Every run of the patched bench must pass on the patched RTL at both levels. Then the late-change run goes on the
# frozen RTL, through the top's ECO configuration with a design file that names the frozen RTL, once whole and once
# for each case. The whole run must fail. Each case that the model marks as failing on the frozen design must fail
# in its own run, and every other case must pass, so that the bench's stop at 40 errors hides no case.
ECO_FROZEN = $(ECO_BENCH)/frozen_rtl
ECO_FROZEN_DESIGN = import json, sys; design = json.load(open("design_eco.json")); \
  names = open("eco/cases/late_change.txt").read().split(); \
  len(names) < 12 or sys.exit("more than 11 late-change cases: split the runs on the frozen RTL"); \
  design["files"] = [name.replace("$(ECO_SOURCES)/", "") for name in design["files"]]; \
  design["bench"]["plusargs"] = ["+test=late_change"] + [f"+test=late_change +case={name}" for name in names]; \
  json.dump(design, sys.stdout, indent=2)

eco-bench: eco-sources
	mkdir -p $(ECO_BENCH)
	$(SIGNOFF) run signoff/icm_slice_eco.toml --only design,bench -j $(ECO_CORES) --out $(ECO_BENCH)/icm_slice_eco
	$(SIGNOFF) run signoff/icm_quadrant_eco.toml --only design,bench -j $(ECO_CORES) --out $(ECO_BENCH)/icm_quadrant_eco

	$(PYTHON) -c '$(ECO_FROZEN_DESIGN)' > $(ECO_FROZEN).json
	sed 's|^design = .*|design = "$(ECO_FROZEN).json"|' signoff/icm_quadrant_eco.toml > $(ECO_FROZEN).toml
	if $(SIGNOFF) run $(ECO_FROZEN).toml --only design,bench -j $(ECO_CORES) --out $(ECO_FROZEN) \
	  > $(ECO_FROZEN).log 2>&1; then \
	  cat $(ECO_FROZEN).log; echo "eco-bench: FAIL, the late-change runs passed on the frozen RTL"; exit 1; fi
	cat $(ECO_FROZEN).log
	grep -q "^BENCH FAIL" $(ECO_FROZEN)/bench/run.test=late_change.log || \
	  { echo "eco-bench: FAIL, the whole late-change run did not fail on the frozen RTL"; exit 1; }
	for name in $$(cat eco/cases/late_change.txt); do \
	  log="$(ECO_FROZEN)/bench/run.test=late_change,case=$$name.log"; \
	  if grep -q "^// the frozen design fails this case" eco/cases/$$name.memh; then \
	    grep -q "^BENCH FAIL" "$$log" || { echo "eco-bench: FAIL, $$name did not fail on the frozen RTL"; exit 1; }; \
	    echo "frozen RTL: $$name fails, as the model expects"; \
	  else \
	    grep -q "^BENCH PASS" "$$log" || { echo "eco-bench: FAIL, $$name did not pass on the frozen RTL"; exit 1; }; \
	    echo "frozen RTL: $$name passes, as the model expects"; \
	  fi; \
	done
	@echo "eco-bench: the patched bench passes on the patched RTL, and its late-change run fails on the frozen RTL"

include eco/physical.mk
include eco/top.mk
