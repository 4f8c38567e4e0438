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
    error "icm_quadrant.sdc: unknown mode $sdc_mode"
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The partitions' register files have only a typical view, so their derate is doubled. The top has none of its own,
# but flat timing reads them through this file.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set sdc_outside [at_mean_arrival clk]

# In shift every port has half the period.
proc icm_quadrant_budget {func_ps} {
    if {$::sdc_mode eq "shift"} {
        return [expr {$::sdc_period / 2}]
    }
    return $func_ps
}

# Descriptors and grants
set sdc_ports [get_ports {desc_valid desc_data}]
set_input_delay {*}$sdc_outside -max [icm_quadrant_budget 500] $sdc_ports
set_input_delay {*}$sdc_outside -min 0 $sdc_ports
set sdc_ports [get_ports {desc_ready grant_valid grant_mask}]
set_output_delay {*}$sdc_outside -max [icm_quadrant_budget 500] $sdc_ports
set_output_delay {*}$sdc_outside -min 0 $sdc_ports

# Returns
set sdc_ports [get_ports {ret_valid ret_data}]
set_input_delay {*}$sdc_outside -max [icm_quadrant_budget 680] $sdc_ports
set_input_delay {*}$sdc_outside -min 0 $sdc_ports
set sdc_ports [get_ports ret_ready]
set_output_delay {*}$sdc_outside -max [icm_quadrant_budget 680] $sdc_ports
set_output_delay {*}$sdc_outside -min 0 $sdc_ports

# AHB-Lite
set sdc_ports [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set_input_delay {*}$sdc_outside -max [icm_quadrant_budget 625] $sdc_ports
set_input_delay {*}$sdc_outside -min 0 $sdc_ports
set sdc_ports [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_output_delay {*}$sdc_outside -max [icm_quadrant_budget 625] $sdc_ports
set_output_delay {*}$sdc_outside -min 0 $sdc_ports

# Reset
set_input_delay {*}$sdc_outside -max [icm_quadrant_budget 625] [get_ports rst_n]
set_input_delay {*}$sdc_outside -min 0 [get_ports rst_n]

# Scan
set sdc_ports [get_ports scan_in]
set_input_delay {*}$sdc_outside -max [icm_quadrant_budget 625] $sdc_ports
set_input_delay {*}$sdc_outside -min 0 $sdc_ports
set sdc_ports [get_ports scan_out]
set_output_delay {*}$sdc_outside -max [icm_quadrant_budget 625] $sdc_ports
set_output_delay {*}$sdc_outside -min 0 $sdc_ports

# scan_en switches only in shift, where it is timed with 5 ns. In func the case analysis above holds it at 0, so its
# func budget of 625 ps (the scan ports' figure) starts no timed path. The flow gives it the whole cycle, so that
# its hold is repaired with the chains'.
set sdc_ports [get_ports scan_en]
set_input_delay {*}$sdc_outside -max [expr {$sdc_mode eq "flow" ? 0 : [icm_quadrant_budget 625]}] $sdc_ports
set_input_delay {*}$sdc_outside -min 0 $sdc_ports
