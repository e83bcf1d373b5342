# SLOTS FROM THE GENERATED FLOORPLAN
source $::env(SVR_FLOORPLAN_TCL)
set block [ord::get_db_block]
set unit [[$block getDb] getDbuPerMicron]

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc place_in_slots {names slots} {
  if {[llength $names] != [llength $slots]} {
    error "[llength $names] macros for [llength $slots] slots"
  }
  foreach name $names slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}

# LANES
# Lane k takes slot k, counted row by row from the north-west corner.
place_in_slots [instances_of $block svr_lane] $svr_lane_slots

# TAP BANKS
# Bank k takes slot k from the west end of the hub's north edge.
place_in_slots [instances_of $block fakeregfile_64x64] $svr_sram_slots

# HUB LOGIC
# The synthesized logic is marked, so that hub_logic.tcl can tell it from the buffers that the tree builder and
# repair add later. Synthesized buffers and inverters are left free to serve as repeaters, except in the clock
# controller, whose cells belong at the root of the tree.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[regexp {^(BUF|INV|HB)} $master] && ![string match u_clock_ctrl.* [$inst getName]]} continue
  odb::dbIntProperty_create $inst svr_hub_logic 1
}

# PLACEMENT BLOCKAGES
# The top's logic stays in the hub and the channels on its north, south and east sides, as floorplan.py derives.
# The blockages over the rest are soft: global placement keeps logic out of them, while clock buffers and
# repeaters may stand in the channels and the ring, so that the branches to the outer lanes' clock pins are
# buffered on their way. Logic that legalization or repair moves out is put back (hub_logic.tcl).
foreach box $svr_blockages {
  lassign [lmap value $box { expr {round($value * $unit)} }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
