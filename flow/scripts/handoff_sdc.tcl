# The project's SDC selects its mode by SIGNOFF_MODE, so each mode is read in
# a session of its own and written out flat for integration. The port budgets
# count from the mean clock arrival, which write_sdc gives as a reference pin,
# so both corners and the extracted parasitics are loaded first, as sign-off
# loads them.
read_db $::env(BUILD)/final.odb
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(EXTRA_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(EXTRA_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

set spef $::env(BUILD)/$::env(LEVEL).spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir [file dirname $::env(HANDOFF_SDC)]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# UNITS
# write_sdc leaves the units to the Liberty files, so they are stated first
# for a tool that reads the file with other libraries.
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
set handle [open $::env(HANDOFF_SDC) w]
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $text
close $handle
