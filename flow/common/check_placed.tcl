foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
if {![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained endpoints or other gaps"
}

# MACROS
# Each macro is placed inside the die, on the manufacturing grid, and overlaps no other macro.
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} { lappend failures "macro $name is not placed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { lappend failures "macro $name is off the grid" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a net of its own kind, and each supply net leaves the block by a pin.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$loose} { lappend failures "$loose supply pins unconnected" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
    lappend failures "supply net [$net getName] has no block pin"
  }
}

puts "placed check: [llength $macros] macros, [llength [$block getInsts]] instances"
foreach failure $failures {
  puts "placed check failed: $failure"
}
if {[llength $failures]} { exit 1 }
puts "placed check passed"
