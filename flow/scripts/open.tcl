read_db $::env(BUILD)/$input_db

# The kit's Liberty puts timing groups on some output pins, which STA skips.
suppress_message STA 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(EXTRA_SLOW_LIBS)] {
  read_liberty $lib
}

read_sdc $::env(SDC_FILE)

source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
