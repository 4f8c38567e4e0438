# Each section is judged by ci_verdict.py from this session's log.
set input_db 5_gpl.odb
read_db $::env(BUILD)/$input_db
suppress_message STA 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(EXTRA_SLOW_LIBS)] {
  read_liberty $lib
}

# CONSTRAINTS
# Every warning or error that read_sdc gives fails, a name that matches nothing
# among them.
puts "=== CHECK sdc"
read_sdc $::env(SDC_FILE)

puts "=== CHECK constrained"
check_setup -verbose

# MACROS
puts "=== CHECK macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY}} {
    puts "FAIL macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"
# Standard cells are not legal yet after global placement, so only the macros
# are judged here.

# SUPPLIES
puts "=== CHECK supply"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 20} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
puts "supply: $open_pins unconnected supply pins"
# Cells are not on rows yet, so the grid is judged on its own shapes and the
# cells by their logical supply connections above.
if {[catch {check_power_grid -net VDD -floorplanning} message]} {
  puts "FAIL VDD grid: $message"
}
if {[catch {check_power_grid -net VSS -floorplanning} message]} {
  puts "FAIL VSS grid: $message"
}

puts "=== CHECK end"
