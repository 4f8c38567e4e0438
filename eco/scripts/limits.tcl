# SLEW AND CAPACITANCE ON EXTRACTED PARASITICS
# The procedures of the frozen flow's routed repair stage (its slew and
# capacitance step), kept here so that the frozen partition's repair script,
# a hashed input of built stages, does not change with the ECO. Each driver
# still over a limit is swapped for the next stronger cell of its family and
# threshold voltage, until none is over or no stronger cell exists.
# repair_design is not used on the routed database: it judges its own moves on
# wire-load estimates (EST-0027) and counted nets as repaired that extraction
# read over the limit.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "limits: unparsed limit line: $line"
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

# A driver with no stronger cell of its family (an AOI21x1 or an OA21x2 in run
# eco_slice_4) gets a buffer of its threshold voltage on its net instead,
# placed at the driver, so that the weak driver sees one short wire and the
# buffer drives the long one. (Placed at the centre of the loads, the buffer's
# own input was the next miss in a trial on the same database.)
proc buffer_master {master_name} {
  if {[regexp {(_ASAP7_75t_\w+)$} $master_name -> suffix]
      && [[ord::get_db] findMaster BUFx4_ASAP7_75t$suffix] ne "NULL"} {
    return BUFx4_ASAP7_75t$suffix
  }
  return BUFx4_ASAP7_75t_R
}

proc driver_location {driver_pin} {
  lassign [[sta::sta_to_db_pin $driver_pin] getAvgXY] placed x y
  if {!$placed} {
    error "limits: driver [get_full_name $driver_pin] is not placed"
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Returns the number of cells swapped or added. A driver marked dont_touch (the
# clock tree) is left and named. With skip_macros, misses at macro pins are
# left: the SRAM libraries set no slew limit of their own, so a design limit
# below the standard cells' reaches their write-mask inputs, which the frozen
# partition ties constant (3,059 ps on the extraction of run eco_slice_4).
set ::limit_buffered [dict create]
proc repair_limits {stage {skip_macros 0}} {
  set swapped 0
  for {set round 1} {$round <= 4} {incr round} {
    set pins [limit_violators]
    if {[llength $pins] == 0} {
      break
    }
    set drivers [dict create]
    foreach pin_name $pins {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        puts "$stage: limit miss at $pin_name, which is no cell pin, left"
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {$skip_macros && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
      }
      # A miss on a load pin is mended at the net's driver.
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver ne ""} {
        dict set drivers [get_full_name $driver] [list $pin_name $net]
      }
    }
    dict for {driver_name entry} $drivers {
      lassign $entry pin_name net
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver_name]]]
      set old [[$inst getMaster] getName]
      if {[$inst isDoNotTouch]} {
        puts "$stage: limit miss at $pin_name, [$inst getName] is in the frozen clock tree, left"
        continue
      }
      set new [stronger_master $old]
      if {[dict exists $::limit_buffered [$inst getName]]} {
        # The driver's net keeps the extracted parasitics of the whole wire
        # until it is routed again, so it still reads as over the limit.
        puts "$stage: limit miss at $pin_name, [$inst getName] buffered already, its wire not yet extracted"
        continue
      }
      if {$new ne ""} {
        replace_cell [$inst getName] $new
        puts "$stage: limit miss at $pin_name, [$inst getName] $old -> $new"
      } else {
        insert_buffer -buffer_cell [buffer_master $old] -net $net -location [driver_location [get_pins $driver_name]] \
          -buffer_name ${stage}_slew -net_name ${stage}_slew_net
        puts "$stage: limit miss at $pin_name, no stronger cell than $old: [get_full_name $net] buffered"
        dict set ::limit_buffered [$inst getName] 1
      }
      incr swapped
    }
  }
  return $swapped
}
