# PROJECT CHECKS
# Results and verdicts go to build/checks. Each -bad target feeds its check a
# damaged input made at run time, and fails unless the check finds the damage.
PYTHON ?= python3
CHECKS_DIR = build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -python -exit
SCAN_STAGE ?= 6_dpl
CHECK_STAGE ?= 6_dpl
CHECK_LEVELS = icm_quadrant icm_slice

.PHONY: fourstate fourstate-bad scan-shift scan-shift-bad checks checks-bad
.PHONY: $(addprefix fourstate-,$(CHECK_LEVELS)) $(addprefix scan-shift-,$(CHECK_LEVELS))
.PHONY: checks-slvt checks-utilization checks-channels

# FOUR-STATE RESET SIMULATION
fourstate: $(addprefix fourstate-,$(CHECK_LEVELS))

$(addprefix fourstate-,$(CHECK_LEVELS)): fourstate-%:
	$(PYTHON) tests/fourstate/run_fourstate.py $*

# The quadrant with the intake's accept register left without reset, and the
# partition with a return queue's clock gate that stays shut in reset.
FOURSTATE_BAD = $(CHECKS_DIR)/fourstate_bad
fourstate-bad:
	$(PYTHON) tests/cases/fourstate_reset_removed.py intake $(FOURSTATE_BAD)/intake/rtl
	if $(PYTHON) tests/fourstate/run_fourstate.py icm_quadrant --rtl $(FOURSTATE_BAD)/intake/rtl \
	  --work $(FOURSTATE_BAD)/intake --out $(FOURSTATE_BAD)/intake/result.txt > $(FOURSTATE_BAD)/intake.log 2>&1; \
	  then echo "four-state bench passed RTL without the intake's reset"; exit 1; fi
	grep -m1 "FOURSTATE FAIL cycle [0-9]*: desc_ready = x" $(FOURSTATE_BAD)/intake.log
	$(PYTHON) tests/cases/fourstate_reset_removed.py gate $(FOURSTATE_BAD)/gate/rtl
	if $(PYTHON) tests/fourstate/run_fourstate.py icm_slice --rtl $(FOURSTATE_BAD)/gate/rtl \
	  --work $(FOURSTATE_BAD)/gate --out $(FOURSTATE_BAD)/gate/result.txt > $(FOURSTATE_BAD)/gate.log 2>&1; \
	  then echo "four-state bench passed a clock gate shut in reset"; exit 1; fi
	grep -m1 "FOURSTATE FAIL .*u_queue.u_gate.u_gate has an unknown enable" $(FOURSTATE_BAD)/gate.log

# SCAN SHIFT SIMULATION
scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%:
	$(PYTHON) tests/scan/scan_shift.py $* --stage $(SCAN_STAGE)

# The top's netlist with two equally long chains crossed half-way: lengths and
# inversions stay as listed, the order does not.
SCAN_BAD = $(CHECKS_DIR)/scan_bad
scan-shift-bad:
	mkdir -p $(SCAN_BAD)
	$(CHECK_OPENROAD) tests/scan/write_netlist.py build/icm_quadrant/$(SCAN_STAGE).odb $(SCAN_BAD)/icm_quadrant.v \
	  $(SCAN_BAD)/block_stubs.v > $(SCAN_BAD)/netlist.log 2>&1
	$(PYTHON) tests/cases/scan_swapped_connections.py $(SCAN_BAD)/icm_quadrant.v build/icm_quadrant/scan_chains.txt \
	  $(SCAN_BAD)/icm_quadrant_swapped.v
	if $(PYTHON) tests/scan/scan_shift.py icm_quadrant --netlist $(SCAN_BAD)/icm_quadrant_swapped.v \
	  --stubs $(SCAN_BAD)/block_stubs.v --work $(SCAN_BAD)/icm_quadrant --out $(SCAN_BAD)/scan_shift_icm_quadrant.txt \
	  > $(SCAN_BAD)/icm_quadrant.log 2>&1; then echo "scan shift passed crossed chains"; exit 1; fi
	test `grep -c "flops out of place: FAIL" $(SCAN_BAD)/icm_quadrant.log` -eq 2
	grep "FAIL" $(SCAN_BAD)/icm_quadrant.log

# LATE CHANGE
# The same checks on the design that is delivered: the four-state bench on the patched RTL, the scan shift through
# the late change's routed partition and the top that holds it, and the SLVT share and channels of those databases.
ECO_CHECK_RTL = build/eco/src/rtl
.PHONY: fourstate-eco scan-shift-eco checks-eco

fourstate-eco:
	test -d $(ECO_CHECK_RTL) || $(MAKE) --no-print-directory eco-sources
	for level in $(CHECK_LEVELS); do \
	  $(PYTHON) tests/fourstate/run_fourstate.py $$level --rtl $(ECO_CHECK_RTL) --work $(CHECKS_DIR)/fourstate_eco \
	    --out $(CHECKS_DIR)/fourstate_eco_$$level.txt || exit 1; \
	done

scan-shift-eco:
	$(PYTHON) tests/scan/scan_shift.py icm_slice --build build/icm_slice_eco --stage final \
	  --chains build/icm_slice/scan_chains.txt
	$(PYTHON) tests/scan/scan_shift.py icm_quadrant --build build/icm_quadrant_eco --stage final \
	  --chains build/icm_quadrant/scan_chains.txt

checks-eco:
	$(CHECK_OPENROAD) tests/checks/slvt_share.py --slice build/icm_slice_eco/final.odb \
	  --top build/icm_quadrant_eco/final.odb --out $(CHECKS_DIR)/slvt_share_eco.txt
	$(CHECK_OPENROAD) tests/checks/channels.py --top build/icm_quadrant_eco/final.odb \
	  --out $(CHECKS_DIR)/channels_eco.txt

# FLOORPLAN AND THRESHOLD TARGETS
checks: checks-slvt checks-utilization checks-channels

checks-slvt:
	$(CHECK_OPENROAD) tests/checks/slvt_share.py --slice build/icm_slice/$(CHECK_STAGE).odb \
	  --top build/icm_quadrant/$(CHECK_STAGE).odb

checks-utilization:
	$(CHECK_OPENROAD) tests/checks/utilization.py

checks-channels:
	$(CHECK_OPENROAD) tests/checks/channels.py --top build/icm_quadrant/$(CHECK_STAGE).odb

CHECKS_BAD = $(CHECKS_DIR)/bad
checks-bad:
	$(CHECK_OPENROAD) tests/cases/checks_bad.py $(CHECKS_BAD)
	if $(CHECK_OPENROAD) tests/checks/slvt_share.py --slice $(CHECKS_BAD)/slice_all_slvt.odb \
	  --top build/icm_quadrant/$(CHECK_STAGE).odb --out $(CHECKS_BAD)/slvt_share.txt > $(CHECKS_BAD)/slvt_share.log 2>&1; \
	  then echo "SLVT check passed a partition of SLVT cells"; exit 1; fi
	grep "^icm_slice (slice_all_slvt.odb) .* FAIL$$" $(CHECKS_BAD)/slvt_share.log
	if $(CHECK_OPENROAD) tests/checks/utilization.py --floorplan $(CHECKS_BAD)/slice_half_core.odb --scanned "" \
	  --out $(CHECKS_BAD)/utilization.txt > $(CHECKS_BAD)/utilization.log 2>&1; \
	  then echo "utilization check passed a core of half the size"; exit 1; fi
	grep "^utilization: FAIL icm_slice starting" $(CHECKS_BAD)/utilization.log
	if $(CHECK_OPENROAD) tests/checks/channels.py --top $(CHECKS_BAD)/top_wide_channels.odb \
	  --out $(CHECKS_BAD)/channels.txt > $(CHECKS_BAD)/channels.log 2>&1; \
	  then echo "channel check passed channels of 15.7 um"; exit 1; fi
	grep "^FAIL channel between u_slice_sw and u_slice_nw" $(CHECKS_BAD)/channels.log

# CHECK LOOP SLACK
# The partition's check loop at SS, func, on the routed database and its SPEF
# (tests/checks/check_loop.tcl). The frozen partition by default; the late
# change's with CHECK_LOOP_BUILD=build/icm_slice_eco, for information.
CHECK_LOOP_BUILD ?= build/icm_slice
CHECK_LOOP_TARGET_PS ?= 50
CHECK_LOOP_OUT ?= $(CHECKS_DIR)/check_loop_$(notdir $(CHECK_LOOP_BUILD)).txt
CHECK_LOOP_RUN = env CHECK_LOOP_DB=$(CHECK_LOOP_BUILD)/final.odb CHECK_LOOP_SPEF=$(CHECK_LOOP_BUILD)/icm_slice.spef \
  CHECK_LOOP_TARGET_PS=$(CHECK_LOOP_TARGET_PS) openroad -no_init -no_splash -threads 4 -exit tests/checks/check_loop.tcl
.PHONY: check-loop check-loop-bad

check-loop:
	$(CHECK_LOOP_RUN:env=env CHECK_LOOP_OUT=$(CHECK_LOOP_OUT) SDC_FILE=constraints/icm_slice.sdc)

# The partition's SDC with the func period cut from 1,250 to 1,150 ps: every
# loop path loses 100 ps, which the check must find below its target.
check-loop-bad:
	mkdir -p $(CHECKS_BAD)
	sed 's/func 1250 flow 1250/func 1150 flow 1150/' constraints/icm_slice.sdc > $(CHECKS_BAD)/icm_slice_short.sdc
	grep -q "func 1150" $(CHECKS_BAD)/icm_slice_short.sdc
	if $(CHECK_LOOP_RUN:env=env CHECK_LOOP_OUT=$(CHECKS_BAD)/check_loop.txt SDC_FILE=$(CHECKS_BAD)/icm_slice_short.sdc) \
	  > $(CHECKS_BAD)/check_loop.log 2>&1; then echo "check loop passed a period 100 ps short"; exit 1; fi
	grep "^check loop: FAIL below $(CHECK_LOOP_TARGET_PS) ps" $(CHECKS_BAD)/check_loop.txt
