# Each hand-off SDC is read as integration reads it: the level's hand-off
# netlist and SPEF, the kit's Liberty and, at the top, the partition's view,
# and no file of the flow.
suppress_msg 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(EXTRA_SLOW_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(LEVEL)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

report_worst_slack -max
report_worst_slack -min
