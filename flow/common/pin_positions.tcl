# PIN POSITIONS
# Every signal pin goes back to its place in release 1.2's layout, so that the chip places this release as a
# drop-in. The places come from the level's footprint reference (PIN_REFERENCE, written from 1.2's routed DEF by
# the footprint check), whose pin lines read
#   pin NAME DIRECTION SIGNAL port STATUS:X,Y:N LAYER:X0,Y0,X1,Y1
# with the shape relative to the port's location, in database units. The pin placer has run by now on the sides of
# pins.tcl; this hook runs before global placement and moves each pin to the reference, so placement, the tree and
# routing all see the final pins. Power pins are left to the grid. Any pin missing from either side, a second port
# or a line that can't be read stops the flow.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]

set channel [open $::env(PIN_REFERENCE) r]
set lines [split [read $channel] "\n"]
close $channel

set reference_units ""
set moved {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "units"} { set reference_units [lindex $words 1] }
  if {[lindex $words 0] ne "pin" || [lindex $words 3] ne "SIGNAL"} { continue }
  if {[llength $words] != 7 || [lindex $words 4] ne "port"} { error "pin positions: can't read '$line'" }
  set name [lindex $words 1]
  if {![regexp {^(PLACED|FIXED):(-?\d+),(-?\d+):N$} [lindex $words 5] -> status x y]} {
    error "pin positions: can't read the place of $name"
  }
  if {![regexp {^(\w+):(-?\d+),(-?\d+),(-?\d+),(-?\d+)$} [lindex $words 6] -> layer x0 y0 x1 y1]} {
    error "pin positions: can't read the shape of $name"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pin positions: $name is in the reference but not a port of [$block getName]" }
  set metal [$tech findLayer $layer]
  if {$metal eq "NULL"} { error "pin positions: no layer $layer for $name" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus $status
  lappend moved $name
}
if {$reference_units != $unit} { error "pin positions: reference in $reference_units units, design in $unit" }
if {[llength $moved] != [llength [lsort -unique $moved]]} { error "pin positions: a pin is listed twice" }

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getName] ni $moved} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pin positions: ports with no place in the reference: $missing" }
puts "pin positions: [llength $moved] signal pins placed as in $::env(PIN_REFERENCE)"
