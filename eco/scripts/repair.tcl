read_db $::env(BUILD)/eco_route.odb
source flow/scripts/report_corners.tcl
source eco/scripts/detail_route.tcl

# CORNERS
# Setup and hold are repaired at the three corners that sign-off times, on the
# extracted parasitics of the routed patch.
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

# The port budgets count from the mean clock arrival, so the SDC is read after
# the parasitics, and they are read again for the output loads it sets.
set spef $::env(BUILD)/eco_route.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
report_corners eco_routed

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# PARASITICS FOR THE REPAIR
# Every signal wire goes first and the nets are routed globally afresh, so that
# the repair reads the global routes' parasitics. On the routed database
# itself it failed twice: read from SPEF, its own moves are judged on
# wire-load estimates (EST-0027), a resize outside an incremental global
# route stopped with SIGSEGV (run eco_slice_3), and inside one a buffering
# move stopped with RSZ-0074, since the routes loaded with a detailed-routed
# database reach only some of a net's pins. Sized at placement parasitics, the
# patch read +6.1 ps at SS before its route and -186.9 ps extracted after it,
# because the patch's nets run between the banks and the shared pool.
set slow_extracted [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD)/reports/eco_repair_grt_congestion.rpt
estimate_parasitics -global_routing
report_corners eco_repair_grt
set slow_grt [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]

# The setup margin takes in what the global routes' estimate reads better
# than the extraction of the same patch did, up to 60 ps.
set gap [expr {max(0.0, min(60.0, $slow_grt - $slow_extracted))}]
set setup_margin [expr {$::env(REPAIR_SETUP_MARGIN) + $gap}]
puts [format "eco_repair: SS setup %.1f ps extracted, %.1f ps on global routes, setup margin %.1f ps" \
  $slow_extracted $slow_grt $setup_margin]

# SLEW, CAPACITANCE, SETUP AND HOLD REPAIR, AND LEGALIZATION
# Each round repairs slew, capacitance, setup and hold on the global routes'
# parasitics, legalizes the new and resized cells with every other cell
# locked, and routes every net globally afresh, so that the next round and the
# detailed route read the same routes. An incremental global route after the
# legalization gave the repaired nets detours instead: the patch's write-data
# net _21044_ went from 13.9 to 28 fF of wire, and SS setup from +5.0 ps after
# the repair to -144.6 ps (run eco_slice_12). Each fresh route still reshapes
# some repaired paths; in that run SS setup read -57.0, -37.8 and -126.4 ps
# after one, two and three rounds, and giving the worst 10% or 30% of nets
# precedence in the router's congestion passes (-critical_nets_percentage)
# did no better (-57.0 and -62.0 ps after one round, -61.5 ps after two at
# 30%). So the stage stops after ECO_REPAIR_ROUNDS, or sooner once SS setup is
# met, and the trim stage sizes on the extraction of what it routes.
proc lock_unchanged {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
  set locked [lock_unchanged $block $masters]
  set_placement_padding -global -left $::env(PAD_DETAIL) -right $::env(PAD_DETAIL)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD)/reports/eco_repair_congestion.rpt
  estimate_parasitics -global_routing
  report_corners eco_repaired_$round
  set slow_round [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  puts [format "eco_repair: round %d, SS setup %.1f ps on fresh global routes" $round $slow_round]
  if {$slow_round >= 0.0} {
    break
  }
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "repair: [llength $changed] new or resized cells, every signal net routed again"
report_corners eco_repaired
global_connect

# DETAILED ROUTE
route_open_nets eco_repair
write_db $::env(BUILD)/eco_repair.odb
