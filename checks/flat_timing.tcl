source [file join [file dirname [info script]] load_design.tcl]

set results [open $::env(TIMING_RESULTS) w]
puts $results "level $::env(TIMING_LEVEL)"
puts $results "mode $::env(TIMING_MODE)"
puts $results "corner $::env(TIMING_CORNER)"
puts $results "block_copies [llength $block_copies]"
if {[llength $block_copies]} {
  puts $results "block_half_gates [llength $block_half_gates] defined $::block_half_defined"
}

# PARASITICS
# A driver that the files miss is timed without wires. One with no load (an unused adder output) does not matter.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set section ""
foreach line [split $annotation "\n"] {
  if {[string match "Found * unannotated drivers*" $line]} {
    set section unannotated
    continue
  }
  if {[string match "Found *" $line]} {
    set section ""
    continue
  }
  if {$section ne "unannotated" || [string trim $line] eq ""} continue
  set driver [get_pins -quiet [string trim $line]]
  if {![llength $driver]} {
    set driver [get_ports -quiet [string trim $line]]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
    puts $results "unannotated_loaded_driver [string trim $line]"
  }
}
puts $results "unannotated_loaded_drivers $missing"

# SLACK
# Each check is counted over all path groups. Slack is in the library's time unit, picoseconds on this kit.
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc worst_slack {paths} {
  set worst [worst_path $paths]
  expr {$worst eq "" ? "" : [get_property $worst slack]}
}

foreach {check delay} {setup max hold min} {
  set worst [worst_path [find_timing_paths -path_delay $delay -group_path_count 1]]
  set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  if {$worst eq ""} {
    puts $results [format "%s_wns_ps none %s_failing_endpoints %d" $check $check [llength $failing]]
    continue
  }
  puts $results [format "%s_wns_ps %.1f %s_failing_endpoints %d" $check [get_property $worst slack] $check \
    [llength $failing]]
  puts $results [format "%s_worst_path %s %s" $check [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

# PATH GROUPS
# The requirement's four groups for hold: the two directions between clk_core and clk_half, the tap-bank macro
# pins, and every path of scan shift. Each level's figure counts the paths that end in its own registers, so in a
# flat run the block copies' registers are left out.
proc in_block {name} {
  foreach copy $::block_copies {
    if {[string match $copy/* $name]} {
      return 1
    }
  }
  return 0
}

set own_inputs [dict create]
foreach clock_pin [all_registers -clock_pins] {
  if {[in_block [get_full_name $clock_pin]]} continue
  set cell [get_cells -of_objects $clock_pin]
  if {[is_macro_cell $cell]} continue
  foreach clock [get_property $clock_pin clocks] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {$pin ne $clock_pin} {
        dict lappend own_inputs [get_name $clock] $pin
      }
    }
  }
}

proc group_hold {name args} {
  set worst [worst_slack [find_timing_paths -path_delay min -group_path_count 1 {*}$args]]
  puts $::results [format "group %s hold_ps %s" $name [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
}

proc own_inputs_of {clock} {
  if {![dict exists $::own_inputs $clock]} {
    error "no register of this level is clocked by $clock"
  }
  dict get $::own_inputs $clock
}

if {$::env(TIMING_MODE) eq "shift"} {
  group_hold scan_shift -to [own_inputs_of scan_clk]
} else {
  group_hold core_to_half -from [get_clocks clk_core] -to [own_inputs_of clk_half]
  group_hold half_to_core -from [get_clocks clk_half] -to [own_inputs_of clk_core]
  set macros [get_cells -quiet -filter "ref_name == [lindex $macro_masters 0]" *]
  if {[llength $macros]} {
    group_hold sram_pins -to [get_pins -of_objects $macros -filter "direction == input"]
  } else {
    puts $results "group sram_pins hold_ps none"
  }
}
puts $results "end"
close $results

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(TIMING_PATHS)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(TIMING_PATHS)
