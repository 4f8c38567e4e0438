set input_db 6_dpl.odb
source flow/scripts/open.tcl
source flow/scripts/report.tcl

# The platform estimates clock wires at the average layer's resistance, which
# is more than twice that of M5, where the trunks are routed.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# CLOCK TREE
# The partitions are sinks of their own. The builder reads each one's insertion
# delay from its timing view (max_clock_tree_path on clk) and clocks the
# partition pins that much ahead of the top's flops, so both levels' registers
# see the clock at about the same time.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)

# LEGALIZATION
detailed_placement
check_placement -verbose

# LATENCY AT BOTH LEVELS
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == icm_slice" *] -filter "name == clk"] {
  puts [format "clock pin: %s arrives at %.1f ps" [get_full_name $pin] \
    [sta::time_sta_ui [get_property $pin arrival_max_rise]]]
}

report_stage 7_1_cts
global_connect
write_db $::env(BUILD)/7_1_cts.odb
