source [file join [file dirname [info script]] load_design.tcl]

set results [open $::env(HOLD_RESULTS) w]
set paths [open $::env(HOLD_PATHS) w]
puts $results "level $::env(TIMING_LEVEL)"
puts $results "mode $::env(TIMING_MODE)"
puts $results "corner $::env(TIMING_CORNER)"
puts $results "sdc $::env(TIMING_SDC)"
puts $results "spef $::env(TIMING_SPEF)"

# CLOCKS
foreach clock [all_clocks] {
  puts $results [format "clock %s propagated %d" [get_name $clock] [get_property $clock is_propagated]]
}

# MACROS
# Every macro master with its instance count. A level with any of them is timed on views that are not the kit's
# own characterized cells, so its figures are estimates.
set macro_count [dict create]
foreach cell [get_cells *] {
  if {[is_macro_cell $cell]} {
    dict incr macro_count [get_property $cell ref_name]
  }
}
dict for {master count} $macro_count {
  puts $results "macro $master $count"
}
set tap_banks [get_cells -quiet -filter "ref_name == [lindex $macro_masters 0]" *]
puts $results "tap_banks [llength $tap_banks]"
set banks [dict create]
foreach bank $tap_banks {
  dict set banks [get_full_name $bank] 1
  puts $results "tap_bank [get_full_name $bank]"
}

# Hardened blocks are every other macro. Their timing views refer every pin to the block's clock pin, whatever
# register inside captures or launches it.
set blocks [dict create]
foreach cell [get_cells *] {
  if {[is_macro_cell $cell] && [get_property $cell ref_name] ni $macro_masters} {
    dict set blocks [get_full_name $cell] 1
    puts $results "block [get_full_name $cell]"
  }
}

# PARASITICS
# A loaded driver that the extracted file misses would be timed without its wire.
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
  }
}
puts $results "unannotated_loaded_drivers $missing"

# PATH GROUPS
# One line a group: the worst hold path with its ends and clocks, and the count of failing endpoints.
proc write_group {name paths} {
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts $::results "group $name none"
    return
  }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  puts $::results [format "group %s slack_ps %.1f failing_endpoints %d from %s to %s launch %s capture %s" $name \
    [get_property $worst slack] $failing [get_full_name $start] [get_full_name $end] \
    [get_name [get_property $worst startpoint_clock]] [get_name [get_property $worst endpoint_clock]]]

  with_output_to_variable text {
    report_checks -path_delay min -through $start -to $end -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1
  }
  puts $::paths "WORST HOLD PATH OF $name\n$text"
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  string range $name 0 [expr {[string last / $name] - 1}]
}

proc at_block {pin} {
  dict exists $::blocks [instance_of $pin]
}

proc at_macro {pin} {
  set instance [instance_of $pin]
  expr {[dict exists $::blocks $instance] || [dict exists $::banks $instance]}
}

proc block_paths {paths keep} {
  lmap path $paths {
    set touches [expr {[at_block [get_property $path startpoint]] || [at_block [get_property $path endpoint]]}]
    if {$touches != $keep} continue
    set path
  }
}

proc endpoint_paths {args} {
  find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$args
}

# Register clock pins and input ports of the level's own logic, where a crossing path may start
proc own_starts {} {
  set starts [all_inputs -no_clocks]
  foreach clock_pin [all_registers -clock_pins] {
    if {![is_macro_cell [get_cells -of_objects $clock_pin]]} {
      lappend starts $clock_pin
    }
  }
  return $starts
}

# A crossing path starts and ends in the level's own logic. Where the worst path to an endpoint starts at a
# macro pin, the endpoint is timed again from the own logic's starts alone, so that a path behind it is not lost.
proc crossing_paths {from to} {
  set names [lmap clock $from { get_name $clock }]
  set kept {}
  set again {}
  foreach path [endpoint_paths -from $from -to $to] {
    if {[at_macro [get_property $path endpoint]]} continue
    if {[at_macro [get_property $path startpoint]]} {
      lappend again [get_property $path endpoint]
    } else {
      lappend kept $path
    }
  }
  if {[llength $again]} {
    foreach path [endpoint_paths -from [own_starts] -to $again] {
      if {[get_name [get_property $path startpoint_clock]] in $names} {
        lappend kept $path
      }
    }
  }
  return $kept
}

# clk_half reaches the FEC decoder and the AXI4-Lite master as fec_clk and axi_clk, which count with it.
set half_family [get_clocks -quiet {clk_half fec_clk axi_clk}]

if {$::env(TIMING_MODE) eq "shift"} {
  write_group scan_shift [endpoint_paths -to [get_clocks scan_clk]]
  write_group all_paths [endpoint_paths]
} else {
  # The crossing groups leave out every path that starts or ends at a macro pin. A tap-bank pin's path is in the
  # tap-bank group, the read address from clk_half registers too. A block's view names clk_core for pins that its
  # clk_half registers serve, so block-pin paths are reported as a group of their own.
  set core [get_clocks clk_core]
  write_group core_to_half [crossing_paths $core $half_family]
  write_group half_to_core [crossing_paths $half_family $core]
  set every [endpoint_paths]
  write_group all_paths $every
  if {[dict size $blocks]} {
    write_group block_pins [block_paths $every 1]
  }

  # Tap-bank inputs, split by the macro clock pin that checks them: rclk for the read port, wclk for the write
  # port. The read data leaves the bank at rclk.
  set read_paths {}
  set write_paths {}
  set other_paths {}
  set output_paths {}
  if {[llength $tap_banks]} {
    set bank_inputs [get_pins -of_objects $tap_banks -filter "direction == input"]
    foreach path [endpoint_paths -to $bank_inputs] {
      switch [get_name [get_property $path endpoint_clock_pin]] {
        rclk { lappend read_paths $path }
        wclk { lappend write_paths $path }
        default { lappend other_paths $path }
      }
    }
    set output_paths [endpoint_paths -from $tap_banks]
  }
  write_group sram_pins [concat $read_paths $write_paths $other_paths $output_paths]
  write_group sram_read $read_paths
  write_group sram_write $write_paths
  write_group sram_output $output_paths
  puts $results "sram_other_endpoints [llength $other_paths]"
}
puts $results "end"
close $results
close $paths
