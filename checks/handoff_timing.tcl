# LIBRARIES
# Each corner of the session with its own libraries. The cell LEFs are needed only by a timer that builds a
# database from the netlist.
if {[info commands read_lef] ne ""} {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
}
set corners $::env(TIMING_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(TIMING_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# NETLIST, PARASITICS AND CONSTRAINTS
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_spef $::env(TIMING_SPEF)

# The sign-off SDC measures the clock arrival at the registers while it is read, which needs the wires and the
# tree. The hand-off SDC must time alone: nothing is sourced for it, and its own lines must propagate the clocks.
if {$::env(TIMING_KIND) ne "handoff"} {
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(TIMING_SDC)
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      error "the hand-off SDC defined $command"
    }
  }
}

set results [open $::env(TIMING_RESULTS) w]
puts $results "level $::env(TIMING_TOP)"
puts $results "mode $::env(TIMING_MODE)"
puts $results "kind $::env(TIMING_KIND)"
puts $results "sdc $::env(TIMING_SDC)"
puts $results "netlist $::env(TIMING_NETLIST)"
puts $results "spef $::env(TIMING_SPEF)"
puts $results "corners $corners"
foreach clock [all_clocks] {
  puts $results [format "clock %s propagated %d" [get_name $clock] [get_property $clock is_propagated]]
}

# WORST SLACK
# Setup at the corners named for it and hold at every corner, in ps, or none where no constrained path is found.
set checks {}
foreach corner $corners {
  if {$corner in $::env(TIMING_SETUP_CORNERS)} {
    lappend checks [list setup max $corner]
  }
}
foreach corner $corners {
  lappend checks [list hold min $corner]
}

proc worst {paths} {
  set least ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  expr {$least eq "" ? "none" : [format %.2f $least]}
}

proc figures {args} {
  set words {}
  foreach check $::checks {
    lassign $check name delay corner
    set paths {}
    foreach ends $args {
      if {![llength $ends] || [llength [lindex $ends 1]]} {
        lappend paths {*}[find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
          -endpoint_path_count 1 {*}$ends]
      }
    }
    lappend words "${name}_$corner" [worst $paths]
  }
  return $words
}

puts $results "worst all [figures {}]"

# PORT GROUPS
# Each group is a list of port patterns. Every port but a clock's own that starts or ends a timed path must fall in
# one.
set grouped {}
foreach group $::env(TIMING_GROUPS) {
  lassign [split $group :] name patterns
  set ports [get_ports -quiet [split $patterns ,]]
  if {![llength $ports]} {
    error "port group $name matches no port"
  }
  set inputs [get_ports -quiet -filter "direction == input" [split $patterns ,]]
  set outputs [get_ports -quiet -filter "direction == output" [split $patterns ,]]
  foreach port [concat $inputs $outputs] {
    dict set grouped [get_full_name $port] $name
  }
  puts $results "group $name [figures [list -from $inputs] [list -to $outputs]]"
}

set loose 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $grouped $name]} continue
  set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach check $checks {
    lassign $check - delay corner
    if {[llength [find_timing_paths -path_delay $delay -scenes $corner $ends $port -group_path_count 1]]} {
      puts $results "ungrouped $name"
      incr loose
      break
    }
  }
}
puts $results "end"
close $results
if {$loose} {
  error "$loose timed ports in no group"
}
