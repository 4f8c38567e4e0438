# FLAT TIMING
# Both levels from the sign-off runs' output folders by default. FLAT_DATA=placed
# takes netlists and estimated parasitics written from the placed databases
# instead, and such a run never passes.
PYTHON ?= python3
FLAT_DIR ?= build/flat
FLAT_OUT ?= $(FLAT_DIR)
FLAT_DATA ?= signoff
ifeq ($(FLAT_DATA),placed)
  FLAT_SLICE_OUT ?= $(FLAT_DIR)/placed/icm_slice
  FLAT_TOP_OUT ?= $(FLAT_DIR)/placed/icm_quadrant
  FLAT_INPUTS = $(FLAT_SLICE_OUT)/layout/final.v $(FLAT_TOP_OUT)/layout/final.v
else
  FLAT_SLICE_OUT ?= build/signoff/icm_slice
  FLAT_TOP_OUT ?= build/signoff/icm_quadrant
  FLAT_INPUTS =
endif
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_SLICE_PARASITICS ?= $(FLAT_SLICE_OUT)/parasitics
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_OUT)/parasitics
# ROLE stands for slow or fast.
FLAT_SLICE_VIEWS ?= build/icm_slice/icm_slice_ROLE.lib
FLAT_CLOCKS ?= propagated
FLAT_JOBS ?= 4
FLAT_THREADS ?= 1

FLAT_TIMING = $(PYTHON) tests/flat/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) \
  --top-parasitics $(FLAT_TOP_PARASITICS) --block-views $(FLAT_SLICE_VIEWS) --sdc constraints/icm_quadrant.sdc \
  --clocks $(FLAT_CLOCKS) --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

.PHONY: flat-timing flat-timing-dry flat-timing-bad flat-timing-bad-clock flat-timing-bad-spef flat-timing-bad-net
.PHONY: flat-timing-bad-offset

flat-timing: $(FLAT_INPUTS)
	$(FLAT_TIMING) --block-netlist $(FLAT_SLICE_NETLIST) --block-parasitics $(FLAT_SLICE_PARASITICS) \
	  --out $(FLAT_OUT)

# The late change: the ECO partition's netlist, parasitics and views under the
# top of the ECO configuration's sign-off run.
.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE_OUT=build/signoff/icm_slice_eco \
	  FLAT_TOP_OUT=build/signoff/icm_quadrant_eco FLAT_SLICE_VIEWS=build/icm_slice_eco/icm_slice_ROLE.lib \
	  FLAT_OUT=$(FLAT_DIR)/eco

# Without parasitics, so only links, constraints and clocks are checked.
flat-timing-dry: $(FLAT_INPUTS)
	$(FLAT_TIMING) --block-netlist $(FLAT_SLICE_NETLIST) --block-parasitics $(FLAT_SLICE_PARASITICS) \
	  --dry-run --out $(FLAT_OUT)/dry --name flat_timing_dry

# PLACED DATA
FLAT_PLACED = openroad -no_init -no_splash -threads 2 -exit tests/flat/placed_views.tcl
$(FLAT_DIR)/placed/icm_slice/layout/final.v: build/icm_slice/6_dpl.odb tests/flat/placed_views.tcl
	@mkdir -p $(FLAT_DIR)
	PLACED_LEVEL=icm_slice PLACED_DB=$< PLACED_OUT=$(FLAT_DIR)/placed/icm_slice \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_icm_slice) $(FLAT_PLACED) > $(FLAT_DIR)/placed_icm_slice.log 2>&1

$(FLAT_DIR)/placed/icm_quadrant/layout/final.v: build/icm_quadrant/6_dpl.odb build/icm_slice/icm_slice_slow.lib \
  tests/flat/placed_views.tcl
	@mkdir -p $(FLAT_DIR)
	PLACED_LEVEL=icm_quadrant PLACED_DB=$< PLACED_OUT=$(FLAT_DIR)/placed/icm_quadrant \
	  PLACED_BLOCK_LIBS=build/icm_slice/icm_slice_slow.lib MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_icm_quadrant) \
	  $(FLAT_PLACED) > $(FLAT_DIR)/placed_icm_quadrant.log 2>&1

# BAD INPUTS
# Each case damages one input at run time and fails unless the script finds
# the damage: a partition clock gate with its clock input open, the top's SPEF
# read for the partition, a partition SPEF that lacks one net, and one whose
# clock input net is 2000 times too resistive.
FLAT_BAD = $(FLAT_OUT)/bad
FLAT_BAD_RUN = $(FLAT_TIMING) --modes func --corners SS --no-views --jobs 1

flat-timing-bad: flat-timing-bad-clock flat-timing-bad-spef flat-timing-bad-net flat-timing-bad-offset

flat-timing-bad-clock: $(FLAT_INPUTS)
	$(PYTHON) tests/cases/flat_timing_damage.py cut-clock $(FLAT_SLICE_NETLIST) $(FLAT_BAD)/clock/icm_slice.v
	if $(FLAT_BAD_RUN) --block-netlist $(FLAT_BAD)/clock/icm_slice.v --block-parasitics $(FLAT_SLICE_PARASITICS) \
	  --out $(FLAT_BAD)/clock > $(FLAT_BAD)/clock.log 2>&1; then echo "flat timing passed a cut clock"; exit 1; fi
	grep -E "^MISS func SS: [1-9][0-9]* unclocked registers" $(FLAT_BAD)/clock/flat_timing_details.txt

flat-timing-bad-spef: $(FLAT_INPUTS)
	$(PYTHON) tests/cases/flat_timing_damage.py wrong-spef $(FLAT_TOP_PARASITICS) $(FLAT_BAD)/spef/parasitics
	if $(FLAT_BAD_RUN) --block-netlist $(FLAT_SLICE_NETLIST) --block-parasitics $(FLAT_BAD)/spef/parasitics \
	  --out $(FLAT_BAD)/spef > $(FLAT_BAD)/spef.log 2>&1; then echo "flat timing passed the top's SPEF"; exit 1; fi
	grep -E "^MISS .*SS.spef is of design icm_quadrant, not icm_slice" $(FLAT_BAD)/spef/flat_timing_details.txt
	grep -E "^MISS func SS: [0-9]+ unannotated and [0-9]+ partly annotated drivers" $(FLAT_BAD)/spef/flat_timing_details.txt

flat-timing-bad-net: $(FLAT_INPUTS)
	$(PYTHON) tests/cases/flat_timing_damage.py drop-net $(FLAT_SLICE_PARASITICS) $(FLAT_BAD)/net/parasitics
	if $(FLAT_BAD_RUN) --block-netlist $(FLAT_SLICE_NETLIST) --block-parasitics $(FLAT_BAD)/net/parasitics \
	  --out $(FLAT_BAD)/net > $(FLAT_BAD)/net.log 2>&1; then echo "flat timing passed a SPEF without a net"; exit 1; fi
	grep -E "^MISS func SS: ([1-9][0-9]* unannotated|[0-9]+ unannotated and [1-9][0-9]* partly)" \
	  $(FLAT_BAD)/net/flat_timing_details.txt

flat-timing-bad-offset: $(FLAT_INPUTS)
	$(PYTHON) tests/cases/flat_timing_damage.py slow-clock $(FLAT_SLICE_PARASITICS) $(FLAT_BAD)/offset/parasitics
	if $(FLAT_BAD_RUN) --block-netlist $(FLAT_SLICE_NETLIST) --block-parasitics $(FLAT_BAD)/offset/parasitics \
	  --out $(FLAT_BAD)/offset > $(FLAT_BAD)/offset.log 2>&1; then echo "flat timing passed a slow partition clock"; exit 1; fi
	grep -E "^MISS func SS: clock offset of u_slice_[a-z]+ \+[0-9.]+ ps, limit 40" $(FLAT_BAD)/offset/flat_timing_details.txt
