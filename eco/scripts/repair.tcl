read_db $::env(BUILD)/eco_route.odb
source flow/scripts/report_corners.tcl
source eco/scripts/detail_route.tcl

# CORNERS
# Setup and hold are repaired at the three corners that sign-off times, on the
# global routes' parasitics of the patch.
suppress_message STA 1212
define_corners slow typical fast
foreach corner {slow typical fast} libs [list $::env(SLOW_LIBS) $::env(TYPICAL_LIBS) $::env(FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
set_dont_use $::env(DONT_USE)

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# PARASITICS FOR THE REPAIR
# The nets are routed globally afresh, so that the repair reads the global
# routes' parasitics. On a detailed-routed database it failed twice: read from
# SPEF, its own moves are judged on wire-load estimates (EST-0027), a resize
# outside an incremental global route stopped with SIGSEGV (run eco_slice_3),
# and inside one a buffering move stopped with RSZ-0074, since the routes
# loaded with a detailed-routed database reach only some of a net's pins.
# The port budgets count from the mean clock arrival, so the SDC is read after
# the parasitics, which are estimated again for the output loads it sets.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD)/reports/eco_repair_grt_congestion.rpt
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_corners eco_repair_grt
set slow_grt [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]

# The global routes read the patch's nets between the banks and the shared
# pool better than their extraction does: sized at placement parasitics, the
# patch read -89.4 ps at SS on global routes and -186.9 ps extracted after a
# detailed route of every net (run eco_slice_4). The setup margin takes in that
# gap as ECO_REPAIR_GRT_GAP ps. Up to run eco_slice_6 the route stage routed
# the patch in detail and extracted it only so that this stage could measure
# the gap and cap it at 60 ps; eco_slice_4 measured 97.5 ps, so the cap
# applied. That route took about 85 minutes, and the margin is now the cap
# itself.
set setup_margin [expr {$::env(REPAIR_SETUP_MARGIN) + $::env(ECO_REPAIR_GRT_GAP)}]
puts [format "eco_repair: SS setup %.1f ps on global routes, setup margin %.1f ps" $slow_grt $setup_margin]

# SLEW, CAPACITANCE, SETUP AND HOLD REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)

# LEGALIZATION OF NEW AND RESIZED CELLS
# Cells that the repair left alone are locked while the placer runs, and the
# global routes follow the moves incrementally. Every net is then routed in
# detail from these global routes.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set_placement_padding -global -left $::env(PAD_DETAIL) -right $::env(PAD_DETAIL)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/eco_repair_congestion.rpt
estimate_parasitics -global_routing
puts "repair: [llength $changed] new or resized cells, every signal net routed again"
report_corners eco_repaired
global_connect

# DETAILED ROUTE
route_open_nets eco_repair
write_db $::env(BUILD)/eco_repair.odb
