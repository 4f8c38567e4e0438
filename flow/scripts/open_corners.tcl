read_db $::env(BUILD)/$input_db

# Both corners stay loaded after the clock tree, so that setup is repaired at
# the slow corner and hold at both.
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(EXTRA_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(EXTRA_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

read_sdc $::env(SDC_FILE)

source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
