# CLOCK GATES
# The clk_core and clk_half gates stand side by side just inside the north edge, below the clk_core pin, so both
# branches start at one point. Detailed placement legalizes them there. They are found by their RTL names; the
# register clock gates that synthesis adds are left to placement.
set block [ord::get_db_block]
set gates {}
foreach name {u_clocks.u_core_gate.u_icg u_clocks.u_half_gate.u_icg} {
  set gate [$block findInst $name]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} { error "no clock gate $name in the lane" }
  lappend gates $gate
}

set pin [[[$block findBTerm clk_core] getBPins] getBBox]
set core [$block getCoreArea]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {[$core yMax] - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set x [expr {$x + [[$gate getMaster] getWidth]}]
}
