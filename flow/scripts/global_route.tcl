set input_db 7_cts.odb
source flow/scripts/open_corners.tcl
source flow/scripts/report_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# GLOBAL ROUTE
# Every layer keeps a quarter of its tracks back for the detailed router, and
# the congestion report is kept for the picture and the run record.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(BUILD)/reports/8_congestion.rpt

estimate_parasitics -global_routing
report_corners 8_grt_routed

# REPAIR ON ROUTED WIRES
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/8_congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations $::env(ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file $::env(BUILD)/reports/8_antennas.rpt

estimate_parasitics -global_routing
report_corners 8_grt
global_connect
write_guides $::env(BUILD)/route.guide
write_db $::env(BUILD)/8_grt.odb
