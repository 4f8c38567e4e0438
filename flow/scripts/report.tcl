# Setup at the slow corner, written after each stage to build/LEVEL/reports
proc report_stage {stage} {
  file mkdir $::env(BUILD)/reports
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set area [sta::format_area [rsz::design_area] 0]
  set util [format %.1f [expr {100.0 * [rsz::utilization]}]]
  set line [format "%-14s worst slack %8.1f ps  TNS %10.1f ps  area %s um2  utilization %s%%" \
    $stage $wns $tns $area $util]
  puts "stage: $line"
  set handle [open $::env(BUILD)/reports/$stage.rpt w]
  puts $handle $line
  close $handle
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    >> $::env(BUILD)/reports/$stage.rpt
  report_tns >> $::env(BUILD)/reports/$stage.rpt
  report_wns >> $::env(BUILD)/reports/$stage.rpt
}
