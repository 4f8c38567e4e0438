read_db $::env(BUILD)/eco_base.odb
source flow/scripts/report_corners.tcl

# CORNERS
# The frozen top's own cells, wires and parasitics, with the ECO partition's
# views in place of the frozen ones.
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(EXTRA_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(EXTRA_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

# The port budgets count from the mean clock arrival, so the SDC is read after
# the parasitics, and they are read again for the output loads it sets.
set spef $::env(BUILD)/eco_frozen.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# TIMING
set mode $::env(SIGNOFF_MODE)
report_corners eco_top_timing_$mode

# VERDICT
set handle [open $::env(BUILD)/eco_top_timing_$mode.txt w]
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set verdict [expr {$setup < 0 || $hold < 0 ? "miss" : "met"}]
  set line [format "%s %s setup %.1f ps hold %.1f ps %s" $mode $name $setup $hold $verdict]
  puts "eco-top: $line"
  puts $handle $line
}
close $handle
