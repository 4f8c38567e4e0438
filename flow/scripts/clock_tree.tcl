set input_db 6_dpl.odb
source flow/scripts/open.tcl
source flow/scripts/report.tcl

# The platform estimates clock wires at the average layer's resistance, which
# is more than twice that of M5, where the trunks are routed.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF
# The tree builder would put the register files on a macro tree of their own,
# clocked well apart from the flops. Their clock pins leave the clock net here
# and are hung on the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend sram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)

# SRAM CLOCK PINS ON THE TREE
# Each register file takes the leaf net of the free-running tree whose buffer
# is nearest its clock pins. Leaves behind a clock gate are never used, nor
# nets that feed only clock gates, which are early by design. Only buffers are
# followed, so the macro sees the clock unchanged.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"
                && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "clock net [$net getName] has no driver"
}

foreach {iterm root_name} $sram_clock_pins {
  set leaves [leaf_nets [$block findNet $root_name]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach net $leaves {
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no free-running leaf net of $root_name for [[$iterm getInst] getName]"
  }
  $iterm connect $nearest
  puts [format "sram clock: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}

# LEGALIZATION
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_1_cts
global_connect
write_db $::env(BUILD)/7_1_cts.odb
