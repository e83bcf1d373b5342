source [file join [file dirname [info script]] load_design.tcl]

set count $::env(COMPARE_COUNT)
set depth $::env(COMPARE_DEPTH)
set out [open $::env(COMPARE_RESULTS).tmp w]
puts $out [join [list meta level $::env(TIMING_LEVEL)] "\t"]
puts $out [join [list meta side $::env(COMPARE_SIDE)] "\t"]
puts $out [join [list meta corner $::env(TIMING_CORNER)] "\t"]
puts $out [join [list meta sdc $::env(TIMING_SDC)] "\t"]
puts $out [join [list meta spef $::env(TIMING_SPEF)] "\t"]
puts $out [join [list meta count $count] "\t"]

# PARASITICS
# A loaded driver that the file misses is timed without its wire, so the comparison names it.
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
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
    puts $out [join [list unannotated $name] "\t"]
  }
}
puts $out [join [list meta unannotated_loaded_drivers $missing] "\t"]

# WORST SETUP PATHS
# The report is read back stage by stage. Paths are written for the worst endpoints of every group down to the
# given depth, and for each endpoint that the other side's session listed among its worst, so that the two files
# can be joined by endpoint.
proc is_number {word} {
  string is double -strict $word
}

# One record a path: header fields, stage lines and other lines (clock edge, latency, margins) in report order
proc read_report {report} {
  set paths {}
  set state none
  foreach line [split $report "\n"] {
    set trimmed [string trim $line]
    if {[regexp {^Startpoint: (\S+)(.*)$} $trimmed -> name rest]} {
      set path [dict create startpoint_name $name startpoint_kind [string trim $rest] group "" rows {} \
        arrival "" required "" slack ""]
      set state header
      continue
    }
    if {$state eq "none"} continue
    if {[regexp {^Path Group: (.+)$} $trimmed -> group]} {
      dict set path group $group
      continue
    }
    if {$state eq "header"} {
      if {[string match "-----*" $trimmed]} {
        set state arrival
      }
      continue
    }
    if {$trimmed eq "" || [string match "-----*" $trimmed]} continue
    set words [regexp -all -inline {\S+} $trimmed]
    set numbers {}
    while {[llength $words] && [is_number [lindex $words 0]]} {
      lappend numbers [lindex $words 0]
      set words [lrange $words 1 end]
    }
    set edge ""
    if {[lindex $words 0] in {^ v}} {
      set edge [expr {[lindex $words 0] eq "^" ? "rise" : "fall"}]
      set words [lrange $words 1 end]
    }
    set text [join $words " "]
    if {$text eq "data arrival time" && [llength $numbers] == 1} {
      if {$state eq "arrival"} {
        dict set path arrival [lindex $numbers 0]
        set state required
      }
      continue
    }
    if {$text eq "data required time" && [llength $numbers] == 1} {
      if {$state eq "required"} {
        dict set path required [lindex $numbers 0]
        set state summary
      }
      continue
    }
    if {[regexp {^slack \((MET|VIOLATED)\)$} $text] && [llength $numbers] == 1} {
      dict set path slack [lindex $numbers 0]
      lappend paths $path
      set state none
      continue
    }
    if {$state eq "summary"} continue
    if {[regexp {^(\S+) \(([^()\s]+)\)$} $text -> pin cell] && [llength $numbers] in {3 5}} {
      if {[llength $numbers] == 5} {
        lassign $numbers fanout cap slew delay time
        set kind cell
      } else {
        lassign $numbers slew delay time
        set fanout ""
        set cap ""
        set kind net
      }
      dict lappend path rows [list stage $state $pin $cell $edge $fanout $cap $slew $delay $time $kind]
      continue
    }
    if {[llength $numbers] == 2} {
      dict lappend path rows [list term $state $text [lindex $numbers 0] [lindex $numbers 1]]
      continue
    }
    error "unparsed report line: $line"
  }
  if {$state ne "none"} {
    error "the report ends inside a path"
  }
  return $paths
}

set report_options {-path_delay max -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 -no_line_splits}
with_output_to_variable report { report_checks -group_path_count $depth {*}$report_options }
set paths [read_report $report]

proc pin_or_port {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  return $object
}

# A listed endpoint may come with the other side's path to it, each pin with its edge. That path is timed here
# as well, pin by pin, so that both sides' delays can be compared on the same stages.
set retimed {}
if {[info exists ::env(COMPARE_ENDPOINTS)] && $::env(COMPARE_ENDPOINTS) ne ""} {
  set listed [open $::env(COMPARE_ENDPOINTS)]
  set objects {}
  foreach line [split [string trim [read $listed]] "\n"] {
    set words [split $line "\t"]
    set name [lindex $words 0]
    set object [pin_or_port $name]
    if {![llength $object]} {
      error "listed endpoint $name is not in the netlist"
    }
    lappend objects $object
    if {[llength $words] < 5} continue
    set through {}
    set last [expr {[llength $words] - 2}]
    for {set at 1} {$at <= $last} {incr at 2} {
      set pin [pin_or_port [lindex $words $at]]
      set edge [lindex $words $at+1]
      if {![llength $pin] || $edge ni {rise fall}} {
        error "listed path to $name: pin [lindex $words $at] or edge $edge unknown"
      }
      if {$at == 1} {
        lappend through -${edge}_[expr {[llength [get_ports -quiet [lindex $words $at]]] ? "from" : "through"}] $pin
      } elseif {$at == $last} {
        lappend through -${edge}_to $pin
      } else {
        lappend through -${edge}_through $pin
      }
    }
    with_output_to_variable report {
      report_checks {*}$through -group_path_count 1 {*}$report_options
    }
    set found_paths [read_report $report]
    if {[llength $found_paths] != 1} {
      error "listed path to $name: [llength $found_paths] paths found"
    }
    lappend retimed [lindex $found_paths 0]
  }
  close $listed
  if {[llength $objects]} {
    with_output_to_variable report {
      report_checks -to $objects -group_path_count [llength $objects] {*}$report_options
    }
    lappend paths {*}[read_report $report]
  }
}

# One path for each endpoint, the worst, in slack order
proc endpoint_of {path} {
  set last ""
  foreach row [dict get $path rows] {
    if {[lindex $row 0] eq "stage" && [lindex $row 1] eq "arrival"} {
      set last [lindex $row 2]
    }
  }
  return $last
}

set seen [dict create]
set kept {}
foreach path [lsort -real -index end [lmap path $paths { list $path [dict get $path slack] }]] {
  set path [lindex $path 0]
  set endpoint [endpoint_of $path]
  if {$endpoint eq "" || [dict exists $seen $endpoint]} continue
  dict set seen $endpoint 1
  lappend kept $path
}

# The worst endpoints from the timer's own path search must be the report's, or the report was misread
set found {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  lappend found [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
set found [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]]
foreach item $found {
  lassign $item endpoint slack
  if {![dict exists $seen $endpoint]} {
    error "endpoint $endpoint (slack $slack) of the path search is not in the report"
  }
}

proc net_of {pin} {
  set object [pin_or_port $pin]
  if {![llength $object]} {
    return ""
  }
  set net [get_nets -quiet -of_objects $object]
  expr {[llength $net] && $net ne "NULL" ? [get_full_name $net] : ""}
}

set rank 0
foreach path [concat $kept $retimed] {
  incr rank
  set path_kind [expr {$rank <= [llength $kept] ? "worst" : "other_side"}]
  set startpoint_name [dict get $path startpoint_name]
  set port_start [string match "(input port*" [dict get $path startpoint_kind]]
  # Stages up to the launching register's clock pin are its clock path; a port launches at its own pin
  set launch_end -1
  if {!$port_start} {
    set index 0
    foreach row [dict get $path rows] {
      if {[lindex $row 0] eq "stage" && [lindex $row 1] eq "arrival" && [lindex $row 10] eq "cell" && \
        [string first "$startpoint_name/" [lindex $row 2]] == 0} {
        set launch_end $index
        break
      }
      incr index
    }
  }
  set sums [dict create data_net 0 data_cell 0 launch_clock 0 capture_clock 0 clock_net 0]
  set startpoint ""
  set lines {}
  set index 0
  foreach row [dict get $path rows] {
    if {[lindex $row 0] eq "term"} {
      lassign $row - section text delay time
      lappend lines [list term $rank $section $text $delay $time]
      incr index
      continue
    }
    lassign $row - section pin cell edge fanout cap slew delay time kind
    if {$section eq "required"} {
      set part capture_clock
    } elseif {$index < $launch_end} {
      set part launch_clock
    } else {
      set part data
      if {$startpoint eq ""} {
        set startpoint $pin
      }
    }
    if {$part eq "data"} {
      dict set sums data_$kind [expr {[dict get $sums data_$kind] + $delay}]
    } else {
      dict set sums $part [expr {[dict get $sums $part] + $delay}]
      if {$kind eq "net"} {
        dict set sums clock_net [expr {[dict get $sums clock_net] + $delay}]
      }
    }
    lappend lines [list stage $rank $part $pin $cell $edge $fanout $cap $slew $delay $time $kind [net_of $pin]]
    incr index
  }
  puts $out [join [list path $rank [endpoint_of $path] $startpoint [dict get $path group] [dict get $path slack] \
    [dict get $path arrival] [dict get $path required] \
    [format %.3f [dict get $sums data_net]] [format %.3f [dict get $sums data_cell]] \
    [format %.3f [dict get $sums launch_clock]] [format %.3f [dict get $sums capture_clock]] \
    [format %.3f [dict get $sums clock_net]] $path_kind] "\t"]
  foreach line $lines {
    puts $out [join $line "\t"]
  }
}
puts $out [join [list end $rank] "\t"]
close $out
file rename -force $::env(COMPARE_RESULTS).tmp $::env(COMPARE_RESULTS)
