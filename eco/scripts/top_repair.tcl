read_db $::env(ECO_TOP_DB)
source flow/scripts/report_corners.tcl
source eco/scripts/detail_route.tcl

# FILL OUT
remove_fillers

# CORNERS
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(EXTRA_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(EXTRA_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
set_dont_use $::env(DONT_USE)

# The SDC is read in the flow's mode, which times the func period with
# scan_en free, so that one repair covers the shift paths too.
set spef $::env(ECO_TOP_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners eco_top_routed

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SETUP AND HOLD REPAIR
# The global router follows the edits incrementally, as in the frozen flow's
# routed repair. Without it the partition's ECO repair stopped with SIGSEGV in
# the router's callback when repair_timing resized a cell.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)

# LEGALIZATION OF NEW AND RESIZED CELLS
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
set_placement_padding -global -left $::env(PAD_DETAIL) -right $::env(PAD_DETAIL)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED CELLS
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco-top: [llength $changed] new or resized cells, [dict size $touched] nets to route again"
report_corners eco_top_repaired

# GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/eco_top_congestion.rpt
global_connect

# DETAILED ROUTE
route_open_nets eco_top_repair
write_db $::env(BUILD)/eco_top_repair.odb
