source [file join [file dirname [info script]] stage.tcl]

# SPARE CELLS FIXED
# Once legal, the spares keep their places through the clock tree, repair and routing. LOCKED is written as
# FIXED in the DEF.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    incr spares
  }
}
puts "spare cells fixed: $spares"

save_stage 3_5_place_dp placement
