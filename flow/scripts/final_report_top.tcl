set input_db final.odb
source flow/scripts/open_corners.tcl
source flow/scripts/report_corners.tcl

# The platform gives M8 and M9 no resistance. They carry only the supply mesh,
# and the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/$::env(LEVEL).spef

# TIMING ON THE ROUTED WIRES
# The SPEF is read for each corner, and again after the SDC, whose output
# loads would otherwise be timed wrongly.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/$::env(LEVEL).spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/$::env(LEVEL).spef
}
report_corners 10_final
report_clock_latency -include_internal_latency
report_design_area
