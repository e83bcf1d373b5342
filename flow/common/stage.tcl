proc save_stage {name {timing 0}} {
  set folder $::env(STAGE_DIR)
  file mkdir $folder
  write_def $folder/$name.def
  write_verilog -remove_cells {TAPCELL*} $folder/$name.v
  if {!$timing} { return }

  estimate_parasitics -placement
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
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set cells 0
  set fast 0
  set area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} { incr fast }
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
  puts $channel [format "placed_cells %d slvt_pct %.1f cell_area_um2 %.1f tap_area_um2 %.1f core_area_um2 %.1f utilization_pct %.1f" \
    $cells [expr {100.0 * $fast / $cells}] $area $tap_area $core_area [expr {100 * ($area + $tap_area) / $core_area}]]
  close $channel
}
