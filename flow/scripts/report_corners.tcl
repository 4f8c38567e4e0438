# Setup and hold at each loaded corner, written after each stage to build/LEVEL/reports
proc report_corners {stage} {
  file mkdir $::env(BUILD)/reports
  set lines {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    lappend lines [format "%-14s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $stage $name $setup $tns $hold]
  }
  lappend lines [format "%-14s area %s um2  utilization %.1f%%" $stage \
    [sta::format_area [rsz::design_area] 0] [expr {100.0 * [rsz::utilization]}]]
  set handle [open $::env(BUILD)/reports/$stage.rpt w]
  foreach line $lines {
    puts "stage: $line"
    puts $handle $line
  }
  close $handle
  foreach corner {slow fast} delay {max min} {
    report_checks -scenes $corner -path_delay $delay -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} >> $::env(BUILD)/reports/$stage.rpt
  }
  report_clock_skew >> $::env(BUILD)/reports/$stage.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(BUILD)/reports/$stage.rpt
}
