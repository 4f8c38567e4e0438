# TOP WITH THE ECO PARTITION
# The late change is inside the partition, which the top holds as a black box, so the top is re-timed against the ECO
# partition's views and not built again, and its database takes the ECO partition's abstract. It is repaired only if
# that timing shows a miss. Every step runs on the top's settings, whatever LEVEL says.
ECO_TOP_BUILD ?= build/icm_quadrant_eco
ECO_TOP_FROZEN ?= build/icm_quadrant
ECO_TOP_VIEWS ?= build/icm_slice_eco
ECO_TOP_SDC = constraints/icm_quadrant.sdc
ECO_TOP_THREADS = 4
ECO_TOP_LIBS = $(ECO_TOP_VIEWS)/icm_slice_slow.lib $(ECO_TOP_VIEWS)/icm_slice_fast.lib
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_TOP_BUILD)/src/rtl/%,$(SYNTH_RTL))

ECO_TOP_ENV = env LEVEL=icm_quadrant BUILD=$(ECO_TOP_BUILD) SDC_FILE=$(ECO_TOP_SDC) THREADS=$(ECO_TOP_THREADS) \
  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_icm_quadrant) EXTRA_LEFS=$(ECO_TOP_VIEWS)/icm_slice.lef \
  EXTRA_SLOW_LIBS=$(ECO_TOP_VIEWS)/icm_slice_slow.lib EXTRA_FAST_LIBS=$(ECO_TOP_VIEWS)/icm_slice_fast.lib \
  EXTRA_TYPICAL_LIBS=$(ECO_TOP_VIEWS)/icm_slice_typical.lib EXTRA_GDS=$(ECO_TOP_VIEWS)/final.gds
ECO_TOP_OPENROAD = openroad -no_init -no_splash -threads $(ECO_TOP_THREADS) -exit
ECO_TOP_STAGE = $(PYTHON) flow/scripts/stage.py --dir $(ECO_TOP_BUILD)
ECO_TOP_KIT_VARS = TECH_LEF SC_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS RC_TCL DONT_USE CLOCK_WIRE_LAYER MIN_ROUTING_LAYER

# The repair, if one is needed, works in a folder of its own, so that the final files are always copied from one
# place or the other and a stale stamp never passes for the other way's result.
ECO_TOP_REPAIR = $(ECO_TOP_BUILD)/repair
ECO_TOP_REPAIR_ENV = $(ECO_TOP_ENV) BUILD=$(ECO_TOP_REPAIR) ECO_TOP_DB=$(ECO_TOP_BUILD)/eco_base.odb \
  ECO_TOP_SPEF=$(ECO_TOP_BUILD)/eco_frozen.spef REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN_icm_quadrant) \
  REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN_icm_quadrant)
ECO_TOP_REPAIR_STAGE = $(PYTHON) flow/scripts/stage.py --dir $(ECO_TOP_REPAIR)
ECO_TOP_MISSES = grep -q " miss$$" $(ECO_TOP_BUILD)/eco_top_timing_func.txt $(ECO_TOP_BUILD)/eco_top_timing_shift.txt

.PHONY: eco-top eco-top-timing eco-top-kept eco-top-repaired

# FROZEN TOP
# Its database, DEF, netlist and parasitics are copied first, so that nothing here writes into the frozen build.
eco-top-timing:
	@mkdir -p $(ECO_TOP_BUILD)
	@$(ECO_TOP_STAGE) --name eco_top_copy --outputs eco_frozen.odb eco_frozen.def eco_frozen.v eco_frozen.spef \
	  --inputs $(ECO_TOP_FROZEN)/final.odb $(ECO_TOP_FROZEN)/final.def $(ECO_TOP_FROZEN)/final.v \
	    $(ECO_TOP_FROZEN)/icm_quadrant.spef \
	  -- sh -c "cp $(ECO_TOP_FROZEN)/final.odb $(ECO_TOP_BUILD)/eco_frozen.odb \
	    && cp $(ECO_TOP_FROZEN)/final.def $(ECO_TOP_BUILD)/eco_frozen.def \
	    && cp $(ECO_TOP_FROZEN)/final.v $(ECO_TOP_BUILD)/eco_frozen.v \
	    && cp $(ECO_TOP_FROZEN)/icm_quadrant.spef $(ECO_TOP_BUILD)/eco_frozen.spef"

# The frozen top read again with the ECO partition's abstract (eco/scripts/top_base.tcl).
	@$(ECO_TOP_STAGE) --name eco_top_base --outputs eco_base.odb \
	  --inputs eco/scripts/top_base.tcl $(ECO_TOP_BUILD)/eco_frozen.def $(ECO_TOP_VIEWS)/icm_slice.lef \
	  --vars TECH_LEF SC_LEFS MACRO_LEFS \
	  -- $(ECO_TOP_ENV) $(ECO_TOP_OPENROAD) eco/scripts/top_base.tcl

# NETLIST
	@$(ECO_TOP_STAGE) --name eco_top_synth --outputs 1_synth.v \
	  --inputs eco/scripts/top_netlist.sh rtl eco/rtl.patch $(SYNTH_SCRIPT) $(ECO_TOP_FROZEN)/1_synth.v \
	  -- env BUILD=$(ECO_TOP_BUILD) ECO_TOP_RTL="$(ECO_TOP_RTL)" ECO_TOP_FROZEN_SYNTH=$(ECO_TOP_FROZEN)/1_synth.v \
	    SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) sh eco/scripts/top_netlist.sh
	@tail -1 $(ECO_TOP_BUILD)/logs/eco_top_synth.log

# TIMING AGAINST THE ECO PARTITION
	@for mode in func shift; do \
	  $(ECO_TOP_STAGE) --name eco_top_timing_$$mode --outputs eco_top_timing_$$mode.txt \
	    --inputs eco/scripts/top_timing.tcl flow/scripts/report_corners.tcl $(ECO_TOP_SDC) $(ECO_TOP_LIBS) \
	      $(ECO_TOP_BUILD)/eco_base.odb $(ECO_TOP_BUILD)/eco_frozen.spef \
	    --vars $(ECO_TOP_KIT_VARS) \
	    -- $(ECO_TOP_ENV) SIGNOFF_MODE=$$mode $(ECO_TOP_OPENROAD) eco/scripts/top_timing.tcl || exit 1; \
	done
	@cat $(ECO_TOP_BUILD)/eco_top_timing_func.txt $(ECO_TOP_BUILD)/eco_top_timing_shift.txt

eco-top: eco-top-timing
	@if $(ECO_TOP_MISSES); then \
	  $(MAKE) --no-print-directory eco-top-repaired; else $(MAKE) --no-print-directory eco-top-kept; fi

# GDS
# Streamed from the top's DEF with the ECO partition's layout merged.
	@$(ECO_TOP_STAGE) --name eco_top_gds --outputs final.gds \
	  --inputs flow/scripts/stream_gds.py $(ECO_TOP_BUILD)/final.def $(ECO_TOP_VIEWS)/icm_slice.lef \
	    $(ECO_TOP_VIEWS)/final.gds \
	  --vars TECH_LEF SC_LEFS MACRO_LEFS KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY \
	  -- $(ECO_TOP_ENV) klayout -b -r flow/scripts/stream_gds.py

# What the re-time touched, against the frozen top's final DEF.
	@$(ECO_TOP_STAGE) --name eco_top_changes --outputs eco_changes.txt \
	  --inputs eco/scripts/changes.py $(ECO_TOP_BUILD)/eco_frozen.def $(ECO_TOP_BUILD)/final.def --vars FILL_CELLS TAP_CELL \
	  -- $(ECO_TOP_ENV) $(PYTHON) eco/scripts/changes.py $(ECO_TOP_BUILD)/eco_frozen.def $(ECO_TOP_BUILD)/final.def
	@grep "^changes:" $(ECO_TOP_BUILD)/logs/eco_top_changes.log

# NOTHING MISSES
eco-top-kept:
	@$(ECO_TOP_STAGE) --name eco_top_final --outputs final.odb final.def final.v icm_quadrant.spef \
	  --inputs $(ECO_TOP_BUILD)/eco_top_timing_func.txt $(ECO_TOP_BUILD)/eco_top_timing_shift.txt \
	    $(ECO_TOP_BUILD)/eco_base.odb $(ECO_TOP_BUILD)/eco_frozen.def $(ECO_TOP_BUILD)/eco_frozen.v \
	    $(ECO_TOP_BUILD)/eco_frozen.spef \
	  -- sh -c "echo 'eco-top: no setup or hold miss at SS or FF in func or shift, so the frozen top is taken as it is' \
	    && cp $(ECO_TOP_BUILD)/eco_base.odb $(ECO_TOP_BUILD)/final.odb \
	    && cp $(ECO_TOP_BUILD)/eco_frozen.def $(ECO_TOP_BUILD)/final.def \
	    && cp $(ECO_TOP_BUILD)/eco_frozen.v $(ECO_TOP_BUILD)/final.v \
	    && cp $(ECO_TOP_BUILD)/eco_frozen.spef $(ECO_TOP_BUILD)/icm_quadrant.spef"
	@cat $(ECO_TOP_BUILD)/logs/eco_top_final.log

# REPAIR OF A MISS
# Setup and hold repair on the extracted frozen top, new and resized cells legalized with every other cell locked,
# the changed nets routed, then fill and extraction as in the frozen flow.
eco-top-repaired:
	@mkdir -p $(ECO_TOP_REPAIR)
	@$(ECO_TOP_REPAIR_STAGE) --name eco_top_repair --outputs eco_top_repair.odb \
	  --inputs eco/scripts/top_repair.tcl eco/scripts/detail_route.tcl flow/scripts/report_corners.tcl $(ECO_TOP_SDC) \
	    $(ECO_TOP_LIBS) $(ECO_TOP_BUILD)/eco_base.odb $(ECO_TOP_BUILD)/eco_frozen.spef \
	  --vars $(ECO_TOP_KIT_VARS) GRT_ADJUSTMENT PAD_DETAIL ROUTE_ITERATIONS ANTENNA_ITERATIONS \
	  -- $(ECO_TOP_REPAIR_ENV) $(ECO_TOP_OPENROAD) eco/scripts/top_repair.tcl
	@$(ECO_TOP_REPAIR_STAGE) --name eco_top_fill --outputs final.odb final.def final.v \
	  --inputs flow/scripts/final.tcl $(ECO_TOP_REPAIR)/eco_top_repair.odb --vars FILL_CELLS \
	  -- $(ECO_TOP_REPAIR_ENV) ROUTED_DB=eco_top_repair.odb $(ECO_TOP_OPENROAD) flow/scripts/final.tcl
	@$(ECO_TOP_REPAIR_STAGE) --name eco_top_extract --outputs icm_quadrant.spef \
	  --inputs flow/scripts/final_report_top.tcl flow/scripts/open_corners.tcl flow/scripts/report_corners.tcl \
	    $(ECO_TOP_SDC) $(ECO_TOP_LIBS) $(ECO_TOP_REPAIR)/final.odb \
	  --vars $(ECO_TOP_KIT_VARS) RCX_RULES \
	  -- $(ECO_TOP_REPAIR_ENV) $(ECO_TOP_OPENROAD) flow/scripts/final_report_top.tcl
	@$(ECO_TOP_STAGE) --name eco_top_final --outputs final.odb final.def final.v icm_quadrant.spef \
	  --inputs $(ECO_TOP_REPAIR)/final.odb $(ECO_TOP_REPAIR)/final.def $(ECO_TOP_REPAIR)/final.v \
	    $(ECO_TOP_REPAIR)/icm_quadrant.spef \
	  -- sh -c "cp $(ECO_TOP_REPAIR)/final.odb $(ECO_TOP_REPAIR)/final.def $(ECO_TOP_REPAIR)/final.v \
	    $(ECO_TOP_REPAIR)/icm_quadrant.spef $(ECO_TOP_BUILD)/"
	@grep -h "^10_final" $(ECO_TOP_REPAIR)/reports/10_final.rpt
