source [file join [file dirname [info script]] load_design.tcl]

set results [open $::env(MODELS_RESULTS) w]
puts $results "session $::env(MODELS_SESSION)"
puts $results "mode $::env(TIMING_MODE)"
puts $results "corner $::env(TIMING_CORNER)"
puts $results "sdc $::env(TIMING_SDC)"
puts $results "block_copies [llength $block_copies]"

set clock [get_clocks $::env(MODELS_CLOCK)]
set period [get_property $clock period]
puts $results [format "clock %s period %.3f" [get_name $clock] $period]

proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc port_index {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

proc sorted_ports {pattern} {
  lsort -integer -index 0 [lmap port [get_ports $pattern] { list [port_index [get_full_name $port]] $port }]
}

# LANES
# A flat session has the lanes as hierarchical copies, a session with their views as leaf cells.
if {[llength $block_copies]} {
  set lanes $block_copies
} else {
  set lanes [lsort [lmap cell [get_cells -filter "ref_name == $::env(MODELS_LANE)" *] { get_full_name $cell }]]
}
puts $results "lanes [llength $lanes]"

# SCAN PORTS
# The ports are timed as the model's arcs are: delays of 0 at the clock pin, no uncertainty, the SDC's derates.
# Setup is then the period less the setup slack and hold the negative hold slack. Clock to output counts from the
# falling edge, half a period, since scan_out leaves from the lanes' lockup latches.
if {"ports" in $::env(MODELS_MEASURE)} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set_input_delay 0 -clock $clock [get_ports scan_in*]
  set_output_delay 0 -clock $clock [get_ports scan_out*]

  foreach entry [sorted_ports scan_in*] {
    set port [lindex $entry 1]
    foreach edge {rise fall} {
      set setup [worst_path -path_delay max -${edge}_from $port]
      set hold [worst_path -path_delay min -${edge}_from $port]
      if {$setup eq "" || $hold eq ""} {
        puts $results "port [get_full_name $port] $edge none"
        continue
      }
      puts $results [format "port %s %s setup_ps %.3f hold_ps %.3f endpoint %s" [get_full_name $port] $edge \
        [expr {$period - [get_property $setup slack]}] [expr {-[get_property $hold slack]}] \
        [get_full_name [get_property $setup endpoint]]]
    }
  }

  foreach entry [sorted_ports scan_out*] {
    set port [lindex $entry 1]
    foreach edge {rise fall} {
      set late [worst_path -path_delay max -${edge}_to $port]
      set early [worst_path -path_delay min -${edge}_to $port]
      if {$late eq "" || $early eq ""} {
        puts $results "port [get_full_name $port] $edge none"
        continue
      }
      puts $results [format "port %s %s late_ps %.3f early_ps %.3f startpoint %s" [get_full_name $port] $edge \
        [expr {[get_property $late arrival] - $period / 2}] [expr {[get_property $early arrival] - $period / 2}] \
        [get_full_name [get_property $late startpoint]]]
    }
  }
}

# LANE SCAN PORTS
# Into each lane: from the top's lockup latch to the lane's first scan flop, which the lane's view replaces by
# setup and hold at its scan_in pin. Out of each lane: the arrival at the top's scan_out port.
if {"lanes" in $::env(MODELS_MEASURE)} {
  foreach lane $lanes {
    set scan_in [get_pins $lane/scan_in]
    set scan_out [get_pins $lane/scan_out]
    set ends [expr {[llength $block_copies] ? "-through" : "-to"}]
    set words [list lane $lane]
    foreach {check delay} {setup max hold min} {
      set into [worst_path -path_delay $delay $ends $scan_in]
      lappend words into_${check}_slack_ps [expr {$into eq "" ? "none" : [format %.3f [get_property $into slack]]}]
    }
    set chain_end none
    foreach {kind delay} {late max early min} {
      set out [worst_path -path_delay $delay -through $scan_out -to [get_ports scan_out*]]
      lappend words out_${kind}_ps [expr {$out eq "" ? "none" : [format %.3f [get_property $out arrival]]}]
      if {$out ne ""} {
        set chain_end [get_full_name [get_property $out endpoint]]
      }
    }
    lappend words port $chain_end
    puts $results [join $words]
  }
}

# CLOCK ARRIVAL AT REGISTERS
# The mean over each clock's rising-edge registers, midway between the early and the late arrival, as the port
# budgets take it. Lockup latches, clock gates and the tap banks are left out. A flat session also gives the lanes'
# registers apart and all registers together.
proc in_block {name} {
  foreach copy $::block_copies {
    if {[string match $copy/* $name]} {
      return 1
    }
  }
  return 0
}

if {"clocks" in $::env(MODELS_MEASURE)} {
  foreach name $::env(MODELS_MEAN_CLOCKS) {
    set sums [dict create top 0.0 lanes 0.0 all 0.0]
    set counts [dict create top 0 lanes 0 all 0]
    # The registers of a clock include those of the clocks generated from it, so each pin's own clocks decide
    foreach pin [all_registers -rise_clock [get_clocks $name] -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[is_macro_cell $cell] || [string match ICG* [get_property $cell ref_name]]} continue
      if {$name ni [lmap own [get_property $pin clocks] { get_name $own }]} continue
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} continue
      set group [expr {[in_block [get_full_name $pin]] ? "lanes" : "top"}]
      foreach key [list $group all] {
        dict set sums $key [expr {[dict get $sums $key] + ($late + $early) / 2.0}]
        dict incr counts $key
      }
    }
    foreach key {top lanes all} {
      set count [dict get $counts $key]
      if {$count} {
        puts $results [format "mean %s %s registers %d ps %.3f" $name $key $count [expr {[dict get $sums $key] / $count}]]
      }
    }
  }

  # Forwarded clocks at their output pins, rising edge
  foreach name $::env(MODELS_FORWARDED) {
    set early [get_property [get_ports $name] arrival_min_rise]
    set late [get_property [get_ports $name] arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      puts $results "forwarded $name none"
      continue
    }
    puts $results [format "forwarded %s early_ps %.3f late_ps %.3f" $name $early $late]
  }
}
puts $results "end"
close $results
