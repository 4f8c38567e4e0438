set netlist $::env(TIME_NETLIST)
set top $::env(TIME_TOP)

# LIBRARIES
# The kit's timing groups on output pins are harmless and flood the log.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# Hardened blocks are timed through their views once they exist. Without one, their pins are left untimed.
if {[info exists ::env(TIME_LIBS)]} {
    foreach lib $::env(TIME_LIBS) {
        read_liberty $lib
    }
}

# DESIGN
read_verilog $netlist
link_design $top

# CONSTRAINTS
# A level is timed with its own SDC. A unit gets one clock and flop-like ports: each input arrives a slow clock-to-Q
# after the edge, and each output must leave room for a setup time.
if {[info exists ::env(TIME_SDC)] && $::env(TIME_SDC) ne ""} {
    read_sdc $::env(TIME_SDC)
} else {
    set clock_ports [get_ports -quiet clk]
    if {[llength $clock_ports]} {
        create_clock -name clk -period 1250 $clock_ports
    } else {
        create_clock -name clk -period 1250
    }
    set_clock_uncertainty -setup 35 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5 [all_outputs]
    set_timing_derate -early -cell_delay -net_delay 0.95
    set_timing_derate -late -cell_delay -net_delay 1.05
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

    set_input_delay -clock clk -max 60 [all_inputs -no_clocks]
    set_input_delay -clock clk -min 0 [all_inputs -no_clocks]
    set_output_delay -clock clk -max 40 [all_outputs]
    set_output_delay -clock clk -min 0 [all_outputs]
}

# CHECKS
check_setup -verbose

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_wns
report_tns

# BY MODULE
# Endpoints are grouped by the hierarchy of their start and end registers, which the flat netlist keeps in the
# instance names (u_port0.u_bank1.result_q[3]$_DFF_P_). Ports are grouped by bus.
proc path_group {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port [regsub {\[[0-9]+\]$} $name {}]"
    }
    set instance [lindex [split $name /] 0]
    set scope [regsub {\.[^.]*$} $instance {}]
    if {$scope eq $instance} {
        return "(top)"
    }
    return $scope
}

set worst {}
set count {}
set failing 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < 0} {
        incr failing
    }
    set key "[path_group [get_property $path_end startpoint]] -> [path_group [get_property $path_end endpoint]]"
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
    dict incr count $key
}
puts "\nWorst setup slack by start and end module ($failing failing endpoints)"
puts [format "%10s %9s  %s" "slack ps" endpoints "start -> end"]
foreach {key slack} [lsort -real -stride 2 -index 1 $worst] {
    puts [format "%10.1f %9d  %s" $slack [dict get $count $key] $key]
}
