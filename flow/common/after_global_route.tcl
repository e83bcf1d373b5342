source [file join [file dirname [info script]] stage.tcl]

# POWER RECOVERY
# A level that sets RECOVER_FLAVOURS moves cells off the critical paths to a higher threshold flavour, for each
# pair of library suffixes in turn (SL L takes SLVT to LVT). Cells are tried one at a time, most slack first, and a
# move stays only if every path through the cell and through the drivers of its inputs keeps RECOVER_SETUP_MARGIN,
# and their hold slack does not fall or stays at least RECOVER_HOLD_FLOOR. A flavour keeps the cell's footprint, so
# placement and global routes stand. A register's clock pin load shifts its clock leaf's arrival, so for a register
# the paths into and out of every register on that leaf are checked as well. Clock tree cells keep their flavour.
proc recover_threshold {from to setup_margin hold_floor} {
  set leaf_pins [leaf_register_pins]
  set candidates {}
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![string match *_$from $cell]} continue
    set target [lindex [get_lib_cells -quiet */[string range $cell 0 end-[string length $from]]$to] 0]
    if {$target eq "" || [get_property $target dont_use]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch] || [drives_clock $db_inst]} continue
    set pins [concat [get_pins -of_objects $inst] [input_drivers $inst]]
    if {[get_property [lindex [get_lib_cells */$cell] 0] is_sequential]} {
      set clock_net [[$db_inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || ![dict exists $leaf_pins [$clock_net getName]]} continue
      lappend pins {*}[dict get $leaf_pins [$clock_net getName]]
    }
    set slack [path_slack $pins]
    if {$slack < $setup_margin} continue
    lappend candidates [list $slack $inst [lindex [get_lib_cells */$cell] 0] $target $pins]
  }

  set moved 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack inst original target pins
    if {[path_slack $pins] < $setup_margin} continue
    set hold_before [hold_slack $pins]
    replace_cell $inst $target
    set keep [expr {[path_slack $pins] >= $setup_margin}]
    if {$keep} {
      set hold_after [hold_slack $pins]
      set keep [expr {$hold_after >= $hold_before || $hold_after >= $hold_floor}]
    }
    if {$keep} {
      incr moved
    } else {
      replace_cell $inst $original
    }
  }
  puts "threshold recovery $from to $to: [llength $candidates] candidates, $moved moved"
}

proc path_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc hold_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc input_drivers {inst} {
  set drivers {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"] }
  }
  return $drivers
}

proc drives_clock {db_inst} {
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Pins other than the clock of the registers on each clock net
proc leaf_register_pins {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set inst [sta::db_inst_to_sta [$iterm getInst]]
      lappend pins {*}[get_pins -of_objects $inst -filter "name != CLK"]
    }
    dict set leaves [$net getName] $pins
  }
  return $leaves
}

if {[info exists ::env(RECOVER_FLAVOURS)] && $::env(RECOVER_FLAVOURS) ne ""} {
  foreach {from to} $::env(RECOVER_FLAVOURS) {
    recover_threshold $from $to $::env(RECOVER_SETUP_MARGIN) $::env(RECOVER_HOLD_FLOOR)
  }
}

save_stage 5_1_grt global_routing
