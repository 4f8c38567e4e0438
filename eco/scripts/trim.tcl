read_db $::env(BUILD)/eco_repair.odb
source flow/scripts/report_corners.tcl
source eco/scripts/detail_route.tcl

# SIZING ON THE EXTRACTED REPAIR
# The repair stage works on the global routes' parasitics, which read the
# patch's nets between the banks and the shared pool better than their
# extraction does (by 97 ps at SS before the repair). This step reads the
# extracted parasitics of the repaired and routed patch and mends what is
# left by sizing and threshold-voltage swaps alone: a buffering move on a
# routed database stopped with RSZ-0074. The nets of changed cells, or every
# signal net (ECO_TRIM_REROUTE), are routed again. Hold is repaired to the
# partition's routed margin (REPAIR_HOLD_MARGIN).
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

set spef $::env(BUILD)/eco_repair.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
report_corners eco_trim_routed

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_TRIM_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)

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
puts "eco_trim: [llength $changed] new or resized cells"
if {[llength $changed] == 0} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  report_corners eco_trimmed
  write_db $::env(BUILD)/eco_trim.odb
  exit
}
set_placement_padding -global -left $::env(PAD_DETAIL) -right $::env(PAD_DETAIL)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ECO_TRIM_REROUTE changed routes only the nets of changed cells. Among the
# frozen wires that route stopped once with DRT-1231 and then kept 360
# violations through all 64 passes (metal spacing and shorts against the rails
# on M1 and M2, around the new hold buffers and the gated clocks' root nets).
# With all, every signal net is routed again, as the repair stage does.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
if {$::env(ECO_TRIM_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_trim: [dict size $touched] nets to route again"
report_corners eco_trimmed
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/eco_trim_congestion.rpt
global_connect
route_open_nets eco_trim
write_db $::env(BUILD)/eco_trim.odb
