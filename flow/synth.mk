# SYNTHESIS
# Both levels are read from every RTL file. read_slang elaborates only what the named top instantiates, and the
# register file's simulation model is replaced by its Liberty view.
YOSYS ?= yosys
STA ?= sta
PYTHON ?= python3
SYNTH_RTL ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SCRIPT := flow/synth/synth.tcl
SYNTH_PERIOD_PS := 1250

# ABC keeps its scratch files in TMPDIR, which is pinned for repeatable runs.
define synthesize
	mkdir -p $(@D)
	TMPDIR=/tmp SYNTH_TOP=$(1) SYNTH_BLACKBOXES="$(2)" SYNTH_FILES="$(SYNTH_RTL)" SYNTH_OUT=$@.tmp \
	SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) $(YOSYS) -c $(SYNTH_SCRIPT) > $(@D)/1_synth.log 2>&1 \
	  || { tail -20 $(@D)/1_synth.log; exit 1; }
	$(PYTHON) flow/synth/vt_share.py $@.tmp > $(@D)/synth_vt.txt || { cat $(@D)/synth_vt.txt; exit 1; }
	mv $@.tmp $@
	cat $(@D)/synth_vt.txt
endef

build/icm_slice/1_synth.v: $(SYNTH_RTL) $(SYNTH_SCRIPT) flow/synth/vt_share.py
	$(call synthesize,icm_slice,)

# The top keeps each partition as a hard macro with the ports of its RTL.
build/icm_quadrant/1_synth.v: $(SYNTH_RTL) $(SYNTH_SCRIPT) flow/synth/vt_share.py
	$(call synthesize,icm_quadrant,icm_slice)

.PHONY: synth synth-slice synth-quadrant
synth: synth-slice synth-quadrant
synth-slice: build/icm_slice/1_synth.v
synth-quadrant: build/icm_quadrant/1_synth.v

# TIMING AT THE SLOW CORNER
# make time-unit UNIT=icm_bank_check synthesizes one module alone and times it. make time-synth-slice times the
# partition's netlist with its own constraints in MODE (func by default).
UNIT ?=
MODE ?= func

define time_netlist
	$(STA) -no_init -no_splash -exit flow/scripts/time_unit.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	tail -40 $(1)
endef

.PHONY: time-unit time-synth-slice time-synth-quadrant
time-unit:
	test -n "$(UNIT)" || { echo "name the module: make time-unit UNIT=..."; exit 1; }
	mkdir -p build/synth_scratch/$(UNIT)
	TMPDIR=/tmp SYNTH_TOP=$(UNIT) SYNTH_BLACKBOXES="" SYNTH_FILES="$(SYNTH_RTL)" \
	SYNTH_OUT=build/synth_scratch/$(UNIT)/1_synth.v SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	$(YOSYS) -c $(SYNTH_SCRIPT) > build/synth_scratch/$(UNIT)/1_synth.log 2>&1 \
	  || { tail -20 build/synth_scratch/$(UNIT)/1_synth.log; exit 1; }
	export TIME_NETLIST=build/synth_scratch/$(UNIT)/1_synth.v TIME_TOP=$(UNIT); \
	$(call time_netlist,build/synth_scratch/$(UNIT)/timing.txt)

time-synth-slice: build/icm_slice/1_synth.v
	export SIGNOFF_MODE=$(MODE) TIME_SDC=constraints/icm_slice.sdc TIME_NETLIST=$< TIME_TOP=icm_slice; \
	$(call time_netlist,build/icm_slice/synth_timing_$(MODE).txt)

# The partitions count only once their slow view is given (TIME_LIBS=build/icm_slice/icm_slice_slow.lib).
time-synth-quadrant: build/icm_quadrant/1_synth.v
	export SIGNOFF_MODE=$(MODE) TIME_SDC=constraints/icm_quadrant.sdc TIME_NETLIST=$< TIME_TOP=icm_quadrant \
	  TIME_LIBS="$(TIME_LIBS)"; \
	$(call time_netlist,build/icm_quadrant/synth_timing_$(MODE).txt)
