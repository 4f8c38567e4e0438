set level $::env(PLACED_LEVEL)
set out $::env(PLACED_OUT)

read_db $::env(PLACED_DB)
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(PLACED_BLOCK_LIBS)]} {
  foreach lib $::env(PLACED_BLOCK_LIBS) {
    read_liberty $lib
  }
}

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "placed_views: $::env(PLACED_DB) holds [$block getName], not $level"
}

# NETLIST
# The files are laid out as in a sign-off run's output folder, so that flat
# timing reads placed data the same way as routed data. Cells without signal
# pins (taps) have no Liberty view and stay out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells [lsort -unique $physical] $out/layout/final.v

# PARASITICS
# ASAP7 has one set of wire parasitics, so both corners get the same estimate.
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef

# The flat timing script reads this file and never counts such a run as a pass.
set marker [open $out/parasitics/estimated.txt w]
puts $marker "estimated from placement of $::env(PLACED_DB)"
close $marker
puts "placed_views: $level written to $out"
