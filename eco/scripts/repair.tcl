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

# SETUP AND HOLD REPAIR
# The router follows every move incrementally. Without it the first resize
# stopped with SIGSEGV in the router's callback (run eco_slice_3).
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
# With ECO_REROUTE all every signal wire goes, as in the frozen partition's
# repair, where routing only the changed nets stopped on DRT-1231. Nothing is
# routed again when repair changed no cell.
set touched [dict create]
if {$::env(ECO_REROUTE) eq "all" && [llength $changed] > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
} else {
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [llength $changed] new or resized cells, [dict size $touched] nets to route again"
report_corners eco_repaired
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/eco_repair_congestion.rpt
global_connect

# DETAILED ROUTE
route_open_nets eco_repair
write_db $::env(BUILD)/eco_repair.odb
