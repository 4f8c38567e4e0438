set input_db 5_gpl.odb
source flow/scripts/open.tcl
source flow/scripts/report.tcl

estimate_parasitics -placement
report_stage 5_gpl_stitched

# ELECTRICAL REPAIR
repair_design
estimate_parasitics -placement
report_stage 6_design

# SETUP REPAIR
# The slow corner is the only one loaded, so this repairs SS setup. Hold waits
# for the clock tree.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
estimate_parasitics -placement
report_stage 6_timing

report_floating_nets -verbose
global_connect
write_db $::env(BUILD)/6_1_resize.odb
