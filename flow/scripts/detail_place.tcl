set input_db 6_1_resize.odb
source flow/scripts/open.tcl
source flow/scripts/report.tcl

# DETAILED PLACEMENT
set_placement_padding -global -left $::env(PAD_DETAIL) -right $::env(PAD_DETAIL)
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_dpl
global_connect
write_db $::env(BUILD)/6_dpl.odb
