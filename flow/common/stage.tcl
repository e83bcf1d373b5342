proc save_stage {name {parasitics ""}} {
  set folder $::env(STAGE_DIR)
  file mkdir $folder
  write_def $folder/$name.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/$name.v
  if {$parasitics eq ""} { return }
  estimate_parasitics -$parasitics
  report_stage $name
}

proc report_stage {name} {
  set folder $::env(STAGE_DIR)
  set channel [open $folder/$name.timing.txt w]
  foreach clock [all_clocks] {
    set ends [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_delay max -to $clock -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0}]
    set tns 0.0
    foreach end $ends { set tns [expr {$tns + [get_property $end slack]}] }
    puts $channel [format "clock %s wns_ps %.1f tns_ps %.1f failing_endpoints %d" [get_name $clock] $wns $tns [llength $ends]]
    report_checks -path_delay max -to $clock -group_path_count 5 -fields {fanout cap slew} -digits 1 \
      > $folder/$name.[get_name $clock].paths.txt
  }

  # Hold at each corner, once the clocks are propagated
  set propagated [llength [lsearch -all -inline [lmap clock [all_clocks] { get_property $clock is_propagated }] 1]]
  if {$propagated} {
    foreach scene [stage_scenes] {
      foreach clock [all_clocks] {
        set ends [find_timing_paths -path_delay min -scenes $scene -to $clock -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0]
        set worst [find_timing_paths -path_delay min -scenes $scene -to $clock -group_path_count 1]
        set whs [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0}]
        set late [find_timing_paths -path_delay max -scenes $scene -to $clock -group_path_count 1]
        set wns [expr {[llength $late] ? [get_property [lindex $late 0] slack] : 0}]
        puts $channel [format "scene %s clock %s setup_wns_ps %.1f hold_wns_ps %.1f hold_failing_endpoints %d" \
          $scene [get_name $clock] $wns $whs [llength $ends]]
      }
    }
    foreach scene [stage_scenes] {
      foreach launch [all_clocks] {
        foreach capture [all_clocks] {
          set worst [find_timing_paths -path_delay min -scenes $scene -from $launch -to $capture -group_path_count 1]
          if {![llength $worst]} continue
          puts $channel [format "scene %s from %s to %s hold_wns_ps %.1f" $scene [get_name $launch] \
            [get_name $capture] [get_property [lindex $worst 0] slack]]
        }
      }
    }
    report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $folder/$name.hold.paths.txt
    report_clock_latency -digits 1 > $folder/$name.clock.txt
    foreach scene [stage_scenes] {
      set clock_file [open $folder/$name.clock.txt a]
      puts $clock_file "scene $scene"
      close $clock_file
      report_clock_latency -scenes $scene -digits 1 >> $folder/$name.clock.txt
      report_clock_skew -scenes $scene -digits 1 >> $folder/$name.clock.txt
    }
  }

  # Cells, flavours and hold buffers
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set cells 0
  set fast 0
  set area 0.0
  set tap_area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr fast }
    set area [expr {$area + $size}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
  puts $channel [format "placed_cells %d slvt_pct %.1f cell_area_um2 %.1f tap_area_um2 %.1f core_area_um2 %.1f utilization_pct %.1f" \
    $cells [expr {100.0 * $fast / $cells}] $area $tap_area $core_area [expr {100 * ($area + $tap_area) / $core_area}]]
  puts $channel [format "hold_buffers %d hold_buffer_area_um2 %.1f hold_buffer_pct %.2f" \
    $hold_count $hold_area [expr {100 * $hold_area / $area}]]
  close $channel
}

proc stage_scenes {} {
  lmap scene [sta::scenes] { $scene name }
}
