read_db $::env(BUILD)/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STRAP PITCH
# The M7 pitch is stretched a little so that a strap pair falls in both the
# west and the east margin, whose short rows would otherwise float. At half
# this pitch the M2 to M7 via stacks in the spine left the router 83 shorts on
# M3 after ten passes, so the drop is met on M8 and M9 and at the bumps.
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / 1000.0}]
set first_strap 1.3
set span [expr {$die_width - 2 * $first_strap - 1.7}]
set m7_pitch [expr {round(1000.0 * $span / round($span / 10.8)) / 1000.0}]
puts "pdn: M7 pitch $m7_pitch um"

# STANDARD CELL AND TOP GRID
# M7 joins the partitions' M6 pins and the spine's rails, M8 and M9 carry the
# supply from the bumps at the widest strap the kit allows, a pair every 6 um.
# The notch's obstructions keep every layer out of it. The grid has no pins of
# its own, because pdngen would stretch them over the south pin band: the bump
# step adds them under each pad.
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.56 -pitch $m7_pitch -offset $first_strap
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}

# pdngen's default via arrays put V6 cuts 34 nm apart, and V8 cuts closer than
# the deck allows, on these widths. A stack from an M2 rail to an M7 strap
# spanned the strap's full 0.544 um on M3 to M6, so every rail under a strap
# closed about 15 M3 tracks, and the router's M3 shorts grew with the strap
# count (1,592 after the first pass at this pitch, 2,868 at half of it) and
# never cleared (run route_quadrant_4). Two columns of cuts keep each stack to
# a few M3 tracks; the spine's own cells draw little of the current.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
define_pdn_grid -name partitions -macro -cells icm_slice -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# M8 and M9 have no resistance in the platform's RC settings, and the grid check
# below needs one. The supply pins come with the bumps in the next step.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
write_db $::env(BUILD)/3_1_pdn.odb
