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

# Hardened blocks are every other macro. Their timing views refer every pin to the block's clock pin, whatever
# register inside captures or launches it.
set blocks [dict create]
foreach cell [get_cells *] {
  if {[is_macro_cell $cell] && [get_property $cell ref_name] ni $macro_masters} {
    dict set blocks [get_full_name $cell] 1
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

proc at_block {pin} {
  set name [get_full_name $pin]
  dict exists $::blocks [string range $name 0 [expr {[string last / $name] - 1}]]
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

# clk_half reaches the FEC decoder and the AXI4-Lite master as fec_clk and axi_clk, which count with it.
set half_family [get_clocks -quiet {clk_half fec_clk axi_clk}]

if {$::env(TIMING_MODE) eq "shift"} {
  write_group scan_shift [endpoint_paths -to [get_clocks scan_clk]]
  write_group all_paths [endpoint_paths]
} else {
  # A path that starts or ends at a block pin is left out of both crossing groups, since the block's view names
  # clk_core for pins that its clk_half registers serve. Those paths are reported as a group of their own.
  set core [get_clocks clk_core]
  set core_to_half [endpoint_paths -from $core -to $half_family]
  set half_to_core [endpoint_paths -from $half_family -to $core]
  write_group core_to_half [block_paths $core_to_half 0]
  write_group half_to_core [block_paths $half_to_core 0]
  set every [endpoint_paths]
  write_group all_paths $every
  if {[dict size $blocks]} {
    write_group block_pins [block_paths $every 1]
  }

  # Tap-bank pins, split by the macro clock pin that checks them: rclk for the read port, wclk for the write port
  set read_paths {}
  set write_paths {}
  set other_paths {}
  if {[llength $tap_banks]} {
    set bank_inputs [get_pins -of_objects $tap_banks -filter "direction == input"]
    foreach path [endpoint_paths -to $bank_inputs] {
      switch [get_name [get_property $path endpoint_clock_pin]] {
        rclk { lappend read_paths $path }
        wclk { lappend write_paths $path }
        default { lappend other_paths $path }
      }
    }
  }
  write_group sram_pins [concat $read_paths $write_paths $other_paths]
  write_group sram_read $read_paths
  write_group sram_write $write_paths
  puts $results "sram_other_endpoints [llength $other_paths]"
}
puts $results "end"
close $results
close $paths
