# CLOCK GATES
# The clk_core and clk_half gates stand side by side just inside the north edge, below the clk_core pin, so both
# branches start at one point. Detailed placement legalizes them there.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
if {[llength $gates] != 2} { error "the lane has [llength $gates] clock gates, not two" }

set pin [[[$block findBTerm clk_core] getBPins] getBBox]
set core [$block getCoreArea]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {[$core yMax] - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set x [expr {$x + [[$gate getMaster] getWidth]}]
}
