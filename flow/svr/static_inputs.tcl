# STATIC TEST INPUTS
# scan_mode enters on the south edge and selects the root clock mux, 200 um away in the hub. Both sign-off modes
# hold it by case analysis, so the flow's port buffering and slew repair leave its wire alone, and its slew at
# the mux reached 380 ps. Repeaters are put along the straight way from the pin to its loads, about every 50 um.
proc buffer_static_input {port_name} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set box [$port getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  set loads 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {!$loads} { error "$port_name drives no placed cell" }
  set load_x [expr {$sum_x / $loads}]
  set load_y [expr {$sum_y / $loads}]
  set length [expr {(abs($load_x - $pin_x) + abs($load_y - $pin_y)) / $unit}]
  set count [expr {int($length / 50.0)}]

  set net_name [$net getName]
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / ($count + 1)}]
    set x [expr {($pin_x + ($load_x - $pin_x) * $share) / $unit}]
    set y [expr {($pin_y + ($load_y - $pin_y) * $share) / $unit}]
    set buffer [insert_buffer -net [get_nets $net_name] -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name ${port_name}_repeater -net_name ${port_name}_wire]
    set net_name [get_name [get_nets -of_objects [get_pins [get_name $buffer]/Y]]]
  }
  puts [format "%s: %d repeaters over %.0f um" $port_name $count $length]
}
