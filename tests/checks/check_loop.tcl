# CHECK LOOP SLACK
# The plan's late-change reserve keeps 50 ps of setup slack in the partition's
# check loop at freeze, for the restricted-borrow decode that the late change
# adds there. The loop's registers are the shared pool's balance and lent
# counts and the banks' result registers, all fed by the shared check. This
# script times the routed partition with its extracted parasitics at SS in the
# func mode, as sign-off does, and writes the worst setup slack into each of
# those register groups with its path. It fails if a group has no register or
# no timed path, or if any group's slack is below CHECK_LOOP_TARGET_PS.
#
# Inputs (environment): CHECK_LOOP_DB, CHECK_LOOP_SPEF, CHECK_LOOP_OUT,
# CHECK_LOOP_TARGET_PS, and the flow's SLOW_LIBS and SDC_FILE.

proc fail {text} {
  set handle [open $::env(CHECK_LOOP_OUT) a]
  puts $handle "check loop: FAIL $text"
  close $handle
  puts "check loop: FAIL $text"
  exit 1
}

file mkdir [file dirname $::env(CHECK_LOOP_OUT)]
file delete $::env(CHECK_LOOP_OUT)
foreach input [list $::env(CHECK_LOOP_DB) $::env(CHECK_LOOP_SPEF) $::env(SDC_FILE)] {
  if {![file exists $input]} { fail "$input is missing" }
}
set target $::env(CHECK_LOOP_TARGET_PS)

# TIMING AT SS, FUNC MODE
read_db $::env(CHECK_LOOP_DB)
suppress_message STA 1212
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
read_spef -corner slow $::env(CHECK_LOOP_SPEF)
# The port budgets count from the built tree's mean arrival: the SDC is read
# again with propagated clocks, and the SPEF after it, as the final report does.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner slow $::env(CHECK_LOOP_SPEF)

# REGISTER GROUPS
# Register names follow the RTL (the shared pool u_pool, the banks u_bank).
set groups {
  "shared pool balance"     {\.u_pool\.balance_(header|data)\[}
  "shared pool lent counts" {\.u_pool\.lent_(header|data)\[}
  "bank result registers"   {\.u_bank\.result_}
}
set endpoints [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          dict lappend endpoints $group $pin
        }
      }
    }
  }
}

set lines {}
set failed {}
foreach {group pattern} $groups {
  if {![dict exists $endpoints $group]} { fail "no register matches $group ($pattern)" }
  set pins [dict get $endpoints $group]
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { fail "no timed path into $group ([llength $pins] registers)" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set verdict [expr {$slack >= $target ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { lappend failed $group }
  lappend lines [format "check loop: %-24s %4d registers  worst setup slack %+7.1f ps at %s  %s" \
    $group [llength $pins] $slack $endpoint $verdict]
}

set handle [open $::env(CHECK_LOOP_OUT) w]
puts $handle "# Written by tests/checks/check_loop.tcl: $::env(CHECK_LOOP_DB), $::env(CHECK_LOOP_SPEF), SS, func"
puts $handle "# Target: at least $target ps in every group."
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
foreach {group pattern} $groups {
  report_checks -to [dict get $endpoints $group] -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    >> $::env(CHECK_LOOP_OUT)
}
if {[llength $failed]} { fail "below $target ps in: [join $failed {, }]" }
puts "check loop: PASS, every group at least $target ps"
