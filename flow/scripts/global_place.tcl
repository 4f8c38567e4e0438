set input_db 4_scan.odb
source flow/scripts/open.tcl
source flow/scripts/report.tcl

# PORT BUFFERS
# Synthesis buffers go first, so the timing-driven placer sees the real loads.
remove_buffers
buffer_ports -inputs -outputs
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PAD_GLOBAL) -pad_right $::env(PAD_GLOBAL)
global_connect

estimate_parasitics -placement
report_stage 5_gpl
write_db $::env(BUILD)/5_1_gpl.odb
