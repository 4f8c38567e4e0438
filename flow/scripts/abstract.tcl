# The view has no driving cell on its inputs, because write_timing_model would
# otherwise count the clock port's driver into every arc and show the top more
# hold than flat timing does. Each corner is written in a session of its own,
# since with several loaded every view gets the slow clock-to-output.
set ::env(SDC_DRIVING_CELL) 0
set corner $::env(VIEW_CORNER)
set libs [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] $corner]
set block_libs [dict get [list slow $::env(EXTRA_SLOW_LIBS) fast $::env(EXTRA_FAST_LIBS) \
  typical $::env(EXTRA_TYPICAL_LIBS)] $corner]

# CI's early run of the top takes views of the placed partition instead, with
# estimated parasitics and ideal clocks (VIEW_DB and VIEW_DIR set).
set view_db $::env(BUILD)/final.odb
set view_dir $::env(BUILD)
if {[info exists ::env(VIEW_DB)]} {
  set view_db $::env(VIEW_DB)
  set view_dir $::env(VIEW_DIR)
}

read_db $view_db
suppress_message STA 1212
foreach lib [concat $libs $block_libs] {
  read_liberty $lib
}

if {[info exists ::env(VIEW_DB)]} {
  read_sdc $::env(SDC_FILE)
  source $::env(RC_TCL)
  estimate_parasitics -placement
} else {
  # The SPEF is read again after the SDC, whose output loads would otherwise
  # be timed wrongly.
  read_spef $::env(BUILD)/$::env(LEVEL).spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(BUILD)/$::env(LEVEL).spef
}

file mkdir $view_dir
write_timing_model -library_name $::env(LEVEL)_$corner $view_dir/$::env(LEVEL)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(LEVEL).lef
}
