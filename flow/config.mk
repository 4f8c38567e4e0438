# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST ?= R L SL

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS = $(LIB_DIR)/fakeregfile_64x64.lib

corner_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SLOW_LIBS = $(call corner_libs,SS) $(MACRO_LIBS)
FAST_LIBS = $(call corner_libs,FF) $(MACRO_LIBS)
TYPICAL_LIBS = $(call corner_libs,TT) $(MACRO_LIBS)
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_R
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*x*DC*

# THREADS
# Placement and repair repeat exactly only at a fixed thread count.
THREADS_icm_slice = 4
THREADS_icm_quadrant = 6

# FLOORPLAN
CORE_UTILIZATION = 0.54
DIE_ASPECT = 1.386
CORE_MARGIN_X = 1.08
CORE_MARGIN_Y = 2.16
MACRO_HALO = 1.08
TAP_DISTANCE = 30
PIN_LAYER = M4

# TOP FLOORPLAN
TOP_MARGIN = 4.32
TOP_CHANNEL = 9.72
SPINE_WIDTH = 69.984

# PLACEMENT
PLACE_DENSITY = 0.62
PAD_GLOBAL = 1
PAD_DETAIL = 0
SETUP_MARGIN = 0.0
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER_icm_slice = M6
MAX_ROUTING_LAYER_icm_quadrant = M7

# SCAN
SCAN_CHAINS = 4

# CLOCK TREE
# Hold margin is on top of the SDC's uncertainty, for the step from estimated
# to extracted parasitics, and at the partition for the 4 to 6 ps that flat
# timing reads worse inside it than the partition alone.
CLOCK_WIRE_LAYER = M5
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 30
CTS_SRAM_BUFFER = BUFx8_ASAP7_75t_L
CTS_SETUP_MARGIN = 10
HOLD_MARGIN_icm_slice = 15
HOLD_MARGIN_icm_quadrant = 10
HOLD_MARGIN = $(HOLD_MARGIN_$(LEVEL))

# ROUTING
GRT_ADJUSTMENT = 0.25
GRT_SETUP_MARGIN = 0
ANTENNA_ITERATIONS = 3
ROUTE_THREADS = 8
ROUTE_ITERATIONS = 64

# REPAIR ON THE ROUTED DATABASE
# The routed repair stage reads the extracted parasitics, repairs setup and
# hold with these margins at every corner, and routes again (REPAIR_REROUTE
# all: every signal net from its guides; routing only the nets of changed
# cells stopped with DRT-1231 on a scan flop's SE pin). The partition repairs
# hold to 12 ps over the SDC, because flat timing reads hold inside a
# partition 4 to 6 ps worse than the partition alone. The top takes the
# repair too, although its routed slack met sign-off, because one return
# driver to the partitions reached 326 ps of slew against 320 (signoff_5).
# The top repairs setup to 25 ps: flat timing reads its input paths 16 ps
# worse than the top alone, since the port budgets' reference register moves
# from a top register to a later partition register (ahb_haddr[8] to
# ahb_hresp, +10.3 ps alone and -5.2 ps flat in signoff_5).
ROUTED_STAGE_icm_slice = repair
ROUTED_STAGE_icm_quadrant = repair
PORT_BUFFER = BUFx2_ASAP7_75t_R
REPAIR_SETUP_MARGIN_icm_slice = 5
REPAIR_SETUP_MARGIN_icm_quadrant = 25
REPAIR_SETUP_MARGIN = $(REPAIR_SETUP_MARGIN_$(LEVEL))
REPAIR_SETUP_FLAGS_icm_slice =
REPAIR_SETUP_FLAGS_icm_quadrant = -skip_buffering -skip_buffer_removal
REPAIR_SETUP_FLAGS = $(REPAIR_SETUP_FLAGS_$(LEVEL))
REPAIR_HOLD_MARGIN_icm_slice = 12
REPAIR_HOLD_MARGIN_icm_quadrant = 3
REPAIR_HOLD_MARGIN = $(REPAIR_HOLD_MARGIN_$(LEVEL))
REPAIR_REROUTE_icm_slice = all
REPAIR_REROUTE_icm_quadrant = all
REPAIR_REROUTE = $(REPAIR_REROUTE_$(LEVEL))
REPAIR_THREADS_icm_slice = 8
REPAIR_THREADS_icm_quadrant = 6
REPAIR_THREADS = $(REPAIR_THREADS_$(LEVEL))

# FINISHING
# Fill comes in every flavour, because the filler must match the implant of
# the cells beside it. The register file has no GDS in the kit, so its cell is
# streamed empty.
FILL_CELLS = $(foreach vt,$(VT_LIST),DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_64x64
