# LOGIC BACK INTO THE HUB
# The blockages outside the hub are soft, and the legalizer and timing repair do not see them. Each logic cell
# (marked in macros.tcl) that ended outside the hub's region is moved to the nearest point inside it, and the
# caller legalizes again. Buffers and inverters stay where they are, since they serve as clock buffers and
# repeaters. The clock controller's inverter of scan_mode had been left at its pin on the south edge, 200 um from
# the root clock mux, which then saw a 346 ps slew, so the controller's cells are all marked.
uplevel #0 [list source $::env(SVR_FLOORPLAN_TCL)]

proc return_logic_to_hub {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  lassign [lmap value $::svr_logic_region { expr {round($value * $unit)} }] x0 y0 x1 y1
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
    if {[odb::dbIntProperty_find $inst svr_hub_logic] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    if {$x >= $x0 && $x + $width <= $x1 && $y >= $y0 && $y + $height <= $y1} continue
    set x [expr {min(max($x, $x0), $x1 - $width)}]
    set y [expr {min(max($y, $y0), $y1 - $height)}]
    $inst setLocation $x $y
    incr moved
  }
  puts "logic cells moved back into the hub: $moved"
  return $moved
}
