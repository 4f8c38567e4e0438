read_db $::env(BUILD)/8_grt.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
# The thread count is fixed in the settings, because the router's result
# depends on it.
detailed_route -output_drc $::env(BUILD)/reports/9_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ANTENNAS
set round 0
while {[check_antennas] && $round < $::env(ANTENNA_ITERATIONS)} {
  repair_antennas
  detailed_route -output_drc $::env(BUILD)/reports/9_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  incr round
}
check_antennas -report_file $::env(BUILD)/reports/9_antennas.rpt

set violations [detailed_route_num_drvs]
puts "route: $violations violations after $round antenna rounds"
if {$violations > 0} {
  write_db $::env(BUILD)/9_route_unclean.odb
  error "detailed route left $violations violations, see reports/9_route_drc.rpt"
}
write_db $::env(BUILD)/9_route.odb
