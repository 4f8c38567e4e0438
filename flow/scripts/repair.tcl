read_db $::env(BUILD)/9_route.odb
source flow/scripts/report_corners.tcl

# CORNERS
# Hold is repaired at all three corners that sign-off times, on the extracted
# parasitics of the routed database.
suppress_message STA 1212
define_corners slow typical fast
foreach lib [concat $::env(SLOW_LIBS) $::env(EXTRA_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(TYPICAL_LIBS) $::env(EXTRA_TYPICAL_LIBS)] {
  read_liberty -corner typical $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(EXTRA_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# The port budgets count from the mean clock arrival, so the SDC is read after
# the parasitics, and they are read again for the output loads it sets.
set spef $::env(BUILD)/9_route.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
report_corners 9_repair_routed

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# PORT BUFFERS
# Every output port is driven by a buffer and every input port feeds only
# buffers. The scan stitch joins scan_out[0] to a flop's net that also feeds
# logic, so a buffer is put between them here, beside the port.
proc is_buffer {iterm} {
  string match {BUF*} [[[$iterm getInst] getMaster] getName]
}

global_route -start_incremental
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![is_buffer $iterm]} {
        error "repair: input port $name feeds [[$iterm getInst] getName] directly"
      }
    }
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "repair: nothing drives output port $name"
  }
  if {[is_buffer $driver]} {
    continue
  }

  set base [string map {[ _ ] ""} $name]
  set port_net [odb::dbNet_create $block ${base}_port]
  $bterm disconnect
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master ${base}_port_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "repair: $name was driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), now by ${base}_port_buffer"
}

# SLEW AND CAPACITANCE
# Routed wires load the nets more than placement estimated: one placement
# buffer that drives 115 pins reached 346 ps of slew against 320.
repair_design

# repair_design judges its own moves on wire-load estimates (EST-0027: the
# routed parasitics come from SPEF), so it can count a net as repaired and
# leave it: at the top it left an INVx1 that drives a partition pin at 325.6 ps
# against 320. Each driver still over a slew or capacitance limit on the
# extracted parasitics is swapped for the next stronger cell of its family and
# threshold voltage, until none is over or no stronger cell exists.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "repair: unparsed limit line: $line"
    }
  }
  return [lsort -unique $pins]
}

proc stronger_master {master_name} {
  if {![regexp {^(.+x)(p?)(\d+)(f?)(_ASAP7_75t_\w+)$} $master_name -> family point size f suffix]} {
    return ""
  }
  set drive [expr {$point eq "p" ? "0.$size" : $size}]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^[string map {. \\.} $family](p?)(\\d+)${f}${suffix}\$" $name -> p2 s2]} {
        set d2 [expr {$p2 eq "p" ? "0.$s2" : $s2}]
        if {$d2 > $drive && $d2 < $best_drive} {
          set best $name
          set best_drive $d2
        }
      }
    }
  }
  return $best
}

for {set round 1} {$round <= 4} {incr round} {
  set pins [limit_violators]
  if {[llength $pins] == 0} {
    break
  }
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      puts "repair: limit miss at $pin_name, which is no cell pin, left"
      continue
    }
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $inst_name]
    # A miss on a load pin is mended at the net's driver.
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne ""} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    }
    set old [[$inst getMaster] getName]
    set new [stronger_master $old]
    if {$new eq ""} {
      puts "repair: limit miss at $pin_name, no stronger cell than $old"
      continue
    }
    replace_cell [$inst getName] $new
    puts "repair: limit miss at $pin_name, [$inst getName] $old -> $new"
  }
}

# SETUP AND HOLD REPAIR
# REPAIR_SETUP_FLAGS: at the top, a buffering move stopped the stage with
# RSZ-0074 (no tree from the global routes of a routed net), so the top's
# setup repair sizes and swaps threshold voltage only.
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  {*}$::env(REPAIR_SETUP_FLAGS)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)

# LEGALIZATION OF NEW AND RESIZED CELLS
# Every other cell is locked while the placer runs, so that routed neighbours
# keep their places and wires.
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
puts "repair: [llength $changed] new or resized cells"
# With nothing changed, the routed database stands as it is: the all-net
# reroute below took 60 minutes at the top for a repair that changed no cell.
if {[llength $changed] == 0} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  report_corners 9_repair_repaired
  write_db $::env(BUILD)/9_repair.odb
  exit
}
set_placement_padding -global -left $::env(PAD_DETAIL) -right $::env(PAD_DETAIL)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REPAIR_REROUTE all routes every signal wire again from the guides. Routing
# only the nets of new and resized cells stopped the partition's repair twice
# with DRT-1231 (no access point) on the scan enable pin of a flop, and a
# second detailed_route in the same session after that stop ended with 141
# violations.
set touched [dict create]
if {$::env(REPAIR_REROUTE) eq "all"} {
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
puts "repair: [dict size $touched] nets to reroute, [llength $changed] cells changed"
report_corners 9_repair_repaired
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/9_repair_congestion.rpt

# DETAILED ROUTE
global_connect
detailed_route -output_drc $::env(BUILD)/reports/9_repair_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $::env(BUILD)/reports/9_repair_antennas.rpt

set violations [detailed_route_num_drvs]
puts "repair: $violations violations after detailed route"
if {$violations > 0} {
  write_db $::env(BUILD)/9_repair_unclean.odb
  error "repair route left $violations violations, see reports/9_repair_drc.rpt"
}
write_db $::env(BUILD)/9_repair.odb
