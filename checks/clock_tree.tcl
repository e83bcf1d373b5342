source [file join [file dirname [info script]] load_design.tcl]

# Each line gives a clock pin's latest (late derate) and earliest (early derate) arrival of the rising edge, in ps
set arrivals [open $::env(TIMING_CLOCKS) w]
puts $arrivals "level $::env(TIMING_LEVEL)"
puts $arrivals "mode $::env(TIMING_MODE)"
puts $arrivals "corner $::env(TIMING_CORNER)"

proc arrival_line {kind pin args} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    set late none
    set early none
  }
  puts $::arrivals [join [list $kind [get_full_name $pin] $late $early {*}$args]]
}

# CLOCK ROOT AND BLOCK CLOCK PINS
foreach port [get_ports $::env(TIMING_CLOCK_PORT)] {
  arrival_line port $port
}
foreach copy $block_copies {
  arrival_line block_pin [get_pins $copy/$::env(TIMING_CLOCK_PORT)]
}

# REGISTERS
# Lockup latches and clock gates are no registers of the tree's leaves, and macros are listed below
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[is_macro_cell $cell] || [string match ICG* $master]} continue
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  arrival_line register $pin [join $clocks ,] $master
}

# TAP-BANK CLOCK PINS AND THE REGISTERS THAT DRIVE THEM
# The read port's inputs are timed to rclk and the write port's to wclk
set macros [get_cells -quiet -filter "ref_name == [lindex $macro_masters 0]" *]
foreach macro $macros {
  set name [get_full_name $macro]
  foreach {clock_pin inputs} {rclk {ren_in raddr_in*} wclk {wen_in waddr_in* wdata_in* wmask_in*}} {
    arrival_line macro_pin [get_pins $name/$clock_pin]
    set drivers [get_fanin -to [get_pins [lmap input $inputs { string cat $name / $input }]] -startpoints_only -flat]
    foreach driver $drivers {
      if {[get_property $driver direction] ne "input" || [llength [get_ports -quiet [get_full_name $driver]]]} continue
      puts $arrivals "macro_driver $name/$clock_pin [get_full_name $driver]"
    }
  }
}
puts $arrivals "end"
close $arrivals
