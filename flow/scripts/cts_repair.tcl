set input_db 7_1_cts.odb
source flow/scripts/open_corners.tcl
source flow/scripts/report_corners.tcl

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the SDC is read again with propagated clocks.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corners 7_cts_tree

# SETUP AND HOLD REPAIR
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
set_placement_padding -global -left $::env(PAD_DETAIL) -right $::env(PAD_DETAIL)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 7_cts
global_connect
write_db $::env(BUILD)/7_cts.odb
