fconfigure stdout -buffering line
set out $::env(FLAT_DIR)
set view $::env(FLAT_VIEW)
set paths $::env(FLAT_PATHS)
file mkdir $out
set facts [open $out/facts.txt w]
fconfigure $facts -buffering line
puts $facts "SESSION $view $::env(FLAT_MODE) $::env(FLAT_CORNER) $::env(FLAT_CLOCKS)"

# LIBRARIES
# The kit's timing groups on output pins are harmless and flood the log.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The flat view links the partition's own netlist under every instance. The
# other view links the top alone, with the partition as its Liberty cell, as
# the top's flow times it.
if {$view eq "flat"} {
  read_verilog $::env(FLAT_BLOCK_NETLIST)
} else {
  read_liberty $::env(FLAT_BLOCK_LIB)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# PARTITIONS
# A pin's level is the partition instance that holds it, or empty for the top.
set instances [get_cells * -filter "ref_name == $::env(FLAT_BLOCK)"]
foreach instance $instances {
  puts $facts "INSTANCE [get_full_name $instance]"
}

proc instance_of {pin} {
  foreach instance $::instances {
    if {[string first "[get_full_name $instance]/" [get_full_name $pin]] == 0} {
      return [get_full_name $instance]
    }
  }
  return ""
}

proc net_pins {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# PARASITICS
# Every SPEF is read once, ahead of the SDC, so that the SDC's mean clock
# arrival sees the wires. Read a second time with -path, a partition's SPEF
# adds to its nets instead of replacing them (a register file input inside a
# placed partition then read 288 ps late). The SDC sets its loads before it
# asks for an arrival, so they need no second read. A dry run reads none.
set spefs {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  lappend spefs $::env(FLAT_TOP_SPEF) ""
  if {$view eq "flat"} {
    foreach instance $instances {
      lappend spefs $::env(FLAT_BLOCK_SPEF) [get_full_name $instance]
    }
  }
}
foreach {spef path} $spefs {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
}

# CONSTRAINTS
set ::SIGNOFF_MODE $::env(FLAT_MODE)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# CHECKS
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $out/check_setup.rpt

# A port or pin that drives no net has nothing to annotate. Such drivers are
# listed, so that the wrapper can tell them from nets that lost their SPEF.
set listed [open $out/annotation.rpt]
foreach line [split [read $listed] \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    continue
  }
  set loads 0
  foreach other [net_pins $pin] {
    incr loads [expr {![$other is_hierarchical]}]
  }
  if {!$loads} {
    puts $facts "UNLOADED $name"
  }
}
close $listed

# SLACK
report_worst_slack -max -digits 3 > $out/slack.rpt
report_worst_slack -min -digits 3 >> $out/slack.rpt
report_tns -max -digits 3 >> $out/slack.rpt
report_tns -min -digits 3 >> $out/slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
  > $out/worst.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
  >> $out/worst.rpt
foreach side {max min} {
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  puts $facts "FAILING $side [llength $failing]"
}

# BOUNDARY PATHS
# The partitions' pins are hierarchical in the flat view and leaf pins of a
# Liberty cell in the other. Clock pins are left out.
proc slack_of {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

set boundary {}
set boundary_names {}
foreach instance $instances {
  foreach pin [get_pins -of_objects $instance] {
    set leaves {}
    foreach other [net_pins $pin] {
      if {![$other is_hierarchical]} {
        lappend leaves $other
      }
    }
    set clocked 0
    foreach other [concat $pin $leaves] {
      if {![$other is_hierarchical] && ![$other is_top_level_port] && [get_property $other is_clock]} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    lappend boundary $pin
    dict set boundary_names [get_full_name $pin] 1

    # Inputs are judged at the partition's side of the pin and outputs at the
    # top's, so that for outputs both views judge the same pins.
    set direction [get_property $pin direction]
    set judged {}
    if {$direction eq "input" && $view ne "flat"} {
      set judged [list $pin]
    } else {
      foreach other $leaves {
        set inside [expr {[instance_of $other] ne ""}]
        if {$inside == ($direction eq "input")} {
          lappend judged $other
        }
      }
    }
    puts $facts "BOUNDARY [get_full_name $pin] $direction [slack_of $judged max] [slack_of $judged min] [llength $judged]"
  }
}
puts $facts "BOUNDARY_PINS [llength $boundary]"

# The boundary pins that a path passes, on the nets of two points in a row
# that lie in different levels.
proc crossings {path_end} {
  set found {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set level [instance_of $pin]
    if {$previous ne "" && $level ne [lindex $previous 1]} {
      set before [lindex $previous 0]
      set levels [list $level [lindex $previous 1]]
      foreach other [concat [list $before $pin] [net_pins $before] [net_pins $pin]] {
        set name [get_full_name $other]
        if {[dict exists $::boundary_names $name] && [instance_of $other] in $levels} {
          lappend found $name
        }
      }
    }
    set previous [list $pin $level]
  }
  return [lsort -unique $found]
}

foreach side {max min} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
    -sort_by_slack]
  puts $facts "CROSSING_COUNT $side [llength $ends]"
  foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set through [join [crossings $path_end] ,]
    puts $facts "CROSSING $side [format %.3f [get_property $path_end slack]] $start $end $through"
  }
  if {[llength $ends]} {
    report_checks -through $boundary -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $out/paths.rpt
  }
}

# CLOCK ARRIVAL
# Latest and earliest rising arrival at every flop's clock pin and at both
# clock pins of every register file, grouped by level. The timer counts only
# the register file's read clock among the registers.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set sinks {}
  set count {}
  set missing {}
  set latest {}
  set earliest {}
  set macros [get_cells -quiet -hierarchical -filter "ref_name == $::env(FLAT_SRAM_CELL)"]
  set macro_names {}
  foreach macro $macros {
    dict set macro_names [get_full_name $macro] 1
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend sinks $pin sram
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
      lappend sinks $pin flop
    }
  }
  foreach {pin kind} $sinks {
    set level [instance_of $pin]
    set key "[expr {$level eq "" ? "top" : $level}] $kind"
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {abs($late) > 1e20 || abs($early) > 1e20} {
      dict incr missing $key
      continue
    }
    dict incr count $key
    if {![dict exists $latest $key]} {
      dict set latest $key [list $late $late 0.0]
      dict set earliest $key $early
    }
    lassign [dict get $latest $key] low high sum
    dict set latest $key [list [expr {min($low, $late)}] [expr {max($high, $late)}] [expr {$sum + $late}]]
    dict set earliest $key [expr {min([dict get $earliest $key], $early)}]
  }
  foreach key [lsort [dict keys $count]] {
    lassign [dict get $latest $key] low high sum
    set number [dict get $count $key]
    puts $facts [format "CLOCK %s %d %.3f %.3f %.3f %.3f" $key $number [dict get $earliest $key] $low $high \
      [expr {$sum / $number}]]
  }
  foreach key [lsort [dict keys $missing]] {
    puts $facts "CLOCK_MISSING $key [dict get $missing $key]"
  }
}

puts $facts DONE
close $facts
