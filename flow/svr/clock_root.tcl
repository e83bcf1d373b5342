# ROOT OF THE CLOCK TREE
# The root clock mux and the three clock gates behind it stand side by side at the centre of the hub, just below
# the tap banks, so that the tree starts level with the middle of the west edge, where clk_core enters, and at
# equal distance from the north and south lanes. Detailed placement legalizes them there.
proc place_clock_root {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $::svr_hub hub_x0 hub_y0 hub_x1 hub_y1
  set bank_bottom [lindex [lindex $::svr_sram_slots 0] 1]
  set x [expr {round(($hub_x0 + $hub_x1) / 2 * $unit)}]
  set y [expr {round($bank_bottom * $unit) - 3 * $row_height}]
  foreach name {u_clock_ctrl.u_root_mux.u_select u_clock_ctrl.u_half_gate.u_icg u_clock_ctrl.u_fec_gate.u_icg
                u_clock_ctrl.u_axi_gate.u_icg} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock root: no cell $name" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
