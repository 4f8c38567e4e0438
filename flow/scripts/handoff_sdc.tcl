# The project's SDC selects its mode by SIGNOFF_MODE, so each mode is read in
# a session of its own and written out flat for integration.
read_db $::env(BUILD)/final.odb
foreach lib [concat $::env(SLOW_LIBS) $::env(EXTRA_SLOW_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $::env(HANDOFF_LEVEL_DIR)
write_sdc -no_timestamp $::env(HANDOFF_LEVEL_DIR)/$::env(LEVEL)_$::env(SIGNOFF_MODE).sdc
