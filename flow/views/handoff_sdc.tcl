# ROUTED LEVEL AT EVERY CORNER
# All corners are loaded together, so each port budget's reference pin is the register that stays nearest the
# mean clock arrival at SS, TT and FF at once.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(HANDOFF_DEF)

# The port budgets are measured while the SDC is read, so the wires must be there first.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# CONSTRAINTS AS THE TIMER HOLDS THEM
set body $::env(HANDOFF_OUT).body
write_sdc -no_timestamp -digits 6 $body
set file [open $body]
set text [read $file]
close $file
file delete $body
set lines [split [string trimright [string map [list "\\\n" ""] $text] \n] \n]

# REFERENCE PINS
# The pin's clock arrival at each corner, midway between the early and the late edge, against that corner's mean.
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at $pin at $corner"
  }
  expr {($early + $late) / 2}
}

set references {}
foreach line $lines {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
set notes {}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "$clock has [dict size $pins] reference pins: [dict keys $pins]"
  }
  set pin [lindex [dict keys $pins] 0]
  set figures {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set arrival [rise_arrival $pin $clock $corner]
    lappend figures [format "%s %.1f (mean %.1f)" $corner $arrival $mean]
    puts [format "reference %s %s %s arrival %.3f mean %.3f" $clock $pin $corner $arrival $mean]
  }
  lappend notes "#   $clock at $pin: [join $figures {, }]"
}

# PLAIN SDC
# Only commands of the SDC standard go into the hand-off file, each under its heading. A port command that the
# writer repeats for every port is written once for all the ports that share it.
set sections {
  CLOCKS {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
          set_propagated_clock set_clock_groups set_clock_sense set_sense}
  MODE {set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc}
  DERATES {set_timing_derate}
  {DRIVERS AND LOADS} {set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance
                       set_max_fanout set_fanout_load}
  {PORT BUDGETS} {set_input_delay set_output_delay}
  EXCEPTIONS {set_false_path set_max_delay set_min_delay set_multicycle_path}
}
set merged {set_input_delay set_output_delay set_driving_cell set_input_transition set_load set_case_analysis}

# Numbers without the writer's trailing zeros
proc plain_numbers {line} {
  regsub -all {(\s-?[0-9]+\.[0-9]*[1-9])0+(?=\s|$)} $line {\1} line
  regsub -all {(\s-?[0-9]+)\.0+(?=\s|$)} $line {\1} line
  return $line
}

set body {}
set ports {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set command [lindex [split $line] 0]
  if {$command in {current_design set_units}} continue
  set section ""
  foreach {name commands} $sections {
    if {$command in $commands} {
      set section $name
    }
  }
  if {$section eq ""} {
    error "not a plain SDC command: $line"
  }
  # A library's name belongs to one corner's file, so the lines leave it out and hold at every corner. The writer
  # gives a line for each corner's copy of a library cell, which is then the same line.
  if {$command eq "set_driving_cell"} {
    regsub { -library \S+} $line {} line
  }
  regsub -all {\[get_lib_cells \{[^/\}]+/([^\}]+)\}\]} $line {[get_lib_cells {*/\1}]} line
  regsub -all { {2,}} [plain_numbers $line] { } line
  set key $line
  set port ""
  if {$command in $merged && [regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> key port]} {
    if {![dict exists $ports $key]} {
      dict lappend body $section [list $key]
    }
    dict lappend ports $key $port
  } elseif {![dict exists $body $section] || [list $line] ni [dict get $body $section]} {
    dict lappend body $section [list $line]
  }
}

# A bus whose bits are all listed is named by its pattern, and a long list goes on lines of its own.
proc port_list {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      dict incr buses $bus
    }
  }
  set words {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]
        && [dict get $buses $bus] == [llength [get_ports -quiet "$bus\\\[*\\\]"]]} {
      set name "$bus\[*\]"
    }
    if {$name ni $words} {
      lappend words $name
    }
  }
  set rows {}
  set row ""
  foreach word $words {
    if {$row ne "" && [string length "$row $word"] > 100} {
      lappend rows $row
      set row $word
    } else {
      set row [string trimleft "$row $word"]
    }
  }
  lappend rows $row
  if {[llength $rows] == 1} {
    return "\[get_ports {$row}\]"
  }
  return "\\\n  \[get_ports {[join $rows " \\\n   "]}\]"
}

# HAND-OFF FILE
set out [open $::env(HANDOFF_OUT).tmp w]
puts $out "# Generated by flow/views/handoff_sdc.tcl from $::env(HANDOFF_SOURCE), the sign-off SDC, read on the routed"
puts $out "# layout [file tail $::env(HANDOFF_DEF)] with its parasitics [file tail $::env(HANDOFF_SPEF)] and propagated\
  clocks at the corners [join $corners {, }],"
puts $out "# and written back as plain SDC. Times in ps, capacitances in fF."
if {[llength $notes]} {
  puts $out "# Each port budget counts from the clock arrival at its reference pin, the register clock pin that stays"
  puts $out "# nearest the mean arrival of its clock at the registers at every corner. Arrival at the pin, in ps:"
  puts $out [join $notes \n]
}
puts $out "set_units -time ps -capacitance fF"
set written 0
foreach {name commands} $sections {
  if {![dict exists $body $name]} continue
  puts $out "\n# $name"
  foreach key [dict get $body $name] {
    set key [lindex $key 0]
    if {[dict exists $ports $key]} {
      puts $out "$key [port_list [dict get $ports $key]]"
    } else {
      puts $out $key
    }
    incr written
  }
}
close $out
file rename -force $::env(HANDOFF_OUT).tmp $::env(HANDOFF_OUT)
puts "wrote $written constraints to $::env(HANDOFF_OUT)"
