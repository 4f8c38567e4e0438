# The view has no driving cell on its inputs, because write_timing_model would
# otherwise count the clock port's driver into every arc and show the top more
# hold than flat timing does. Each corner is written in a session of its own,
# since with several loaded every view gets the slow clock-to-output.
set ::env(SDC_DRIVING_CELL) 0
set corner $::env(VIEW_CORNER)
set libs [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] $corner]

read_db $::env(BUILD)/final.odb
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}

# The SPEF is read again after the SDC, whose output loads would otherwise be
# timed wrongly.
read_spef $::env(BUILD)/$::env(LEVEL).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(BUILD)/$::env(LEVEL).spef

write_timing_model -library_name $::env(LEVEL)_$corner $::env(BUILD)/$::env(LEVEL)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$::env(LEVEL).lef
}
