# MODE
# signoff names the mode. The flow names none and is timed at the func period with scan_en left free, so that its hold
# repair also covers the shift paths once the chains are stitched.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
    error "icm_slice.sdc: unknown mode $sdc_mode"
}

# CLOCK
set sdc_period [dict get {func 1250 flow 1250 shift 10000} $sdc_mode]
create_clock -name clk -period $sdc_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
if {$sdc_mode eq "func"} {
    # Functional mode never shifts: scan_en is tied low outside the tester.
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode leaves scan_en free, so that its paths to every scan flop's SE pin and every clock gate's SE pin are
# timed, setup and hold, at its shift budget of half the period; the shift clock's capture paths are timed with them.

# PORT DRIVE AND LOAD
# Timing views are written with SDC_DRIVING_CELL=0, because the abstract otherwise counts the clock port's driver
# into every arc and shows the top more hold than flat timing does.
if {![info exists ::env(SDC_DRIVING_CELL)] || $::env(SDC_DRIVING_CELL)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register file has only a typical view, so its derate is doubled.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set sdc_outside [at_mean_arrival clk]

# Every pin keeps 6 ps of hold, because flat timing reads hold inside a partition up to 6 ps worse than the
# partition's own timing view does.
set sdc_hold_min -6

# In shift every port has half the period.
proc icm_slice_budget {func_ps} {
    if {$::sdc_mode eq "shift"} {
        return [expr {$::sdc_period / 2}]
    }
    return $func_ps
}

# Descriptors and grants
set sdc_ports [get_ports {desc_valid desc_data}]
set_input_delay {*}$sdc_outside -max [icm_slice_budget 600] $sdc_ports
set_input_delay {*}$sdc_outside -min $sdc_hold_min $sdc_ports
set sdc_ports [get_ports {desc_ready grant_valid grant_mask}]
set_output_delay {*}$sdc_outside -max [icm_slice_budget 600] $sdc_ports
set_output_delay {*}$sdc_outside -min $sdc_hold_min $sdc_ports

# Returns
set sdc_ports [get_ports {ret_valid ret_data}]
set_input_delay {*}$sdc_outside -max [icm_slice_budget 700] $sdc_ports
set_input_delay {*}$sdc_outside -min $sdc_hold_min $sdc_ports
set sdc_ports [get_ports ret_ready]
set_output_delay {*}$sdc_outside -max [icm_slice_budget 800] $sdc_ports
set_output_delay {*}$sdc_outside -min $sdc_hold_min $sdc_ports

# Configuration, reset and error events
set sdc_ports [get_ports {rst_n cfg_enable cfg_req_*}]
set_input_delay {*}$sdc_outside -max [icm_slice_budget 700] $sdc_ports
set_input_delay {*}$sdc_outside -min $sdc_hold_min $sdc_ports
set sdc_ports [get_ports {cfg_rsp_* ecc_*}]
set_output_delay {*}$sdc_outside -max [icm_slice_budget 800] $sdc_ports
set_output_delay {*}$sdc_outside -min $sdc_hold_min $sdc_ports

# Scan
set sdc_ports [get_ports scan_in]
set_input_delay {*}$sdc_outside -max [icm_slice_budget 725] $sdc_ports
set_input_delay {*}$sdc_outside -min $sdc_hold_min $sdc_ports

# scan_en switches only in shift, where it is timed with 5 ns. In func the case analysis above holds it at 0, so its
# func budget of 725 ps (the scan ports' figure) starts no timed path. The flow gives it the whole cycle, so that
# its hold is repaired with the chains'.
set sdc_ports [get_ports scan_en]
set_input_delay {*}$sdc_outside -max [expr {$sdc_mode eq "flow" ? 0 : [icm_slice_budget 725]}] $sdc_ports
set_input_delay {*}$sdc_outside -min $sdc_hold_min $sdc_ports
set sdc_ports [get_ports scan_out]
set_output_delay {*}$sdc_outside -max [icm_slice_budget 725] $sdc_ports
set_output_delay {*}$sdc_outside -min $sdc_hold_min $sdc_ports
