# SCAN CHAIN STITCH
# Each chain visits one clock branch at a time, so it needs a lockup latch only where the branch changes and where
# the level's part of the chain ends. The order goes to chains.txt in the stage folder.

proc scan_is_buffer {master} {
  regexp {^(BUFx|HB[0-9])} [$master getName]
}

proc scan_is_inverter {master} {
  regexp {^INV} [$master getName]
}

proc scan_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Driver of a net behind buffers and inverters: an instance pin, or the name of an input port
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
      }
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![scan_is_buffer $master] && ![scan_is_inverter $master]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set net [scan_input_net [$driver getInst]]
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Loads of a net behind buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [scan_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[scan_is_buffer $master] || [scan_is_inverter $master]} {
      lappend sinks {*}[scan_sinks [scan_output_net [$iterm getInst]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Buffers left without a load after a pin is taken off their net
proc scan_prune {net} {
  foreach iterm [scan_loads $net] {
    set inst [$iterm getInst]
    if {![scan_is_buffer [$inst getMaster]]} continue
    set out [scan_output_net $inst]
    if {$out ne "NULL"} {
      scan_prune $out
      if {[llength [scan_loads $out]] || [llength [$out getBTerms]]} continue
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
  }
}

# Takes the constant off an output port's net: the tie cell and any buffers between it and the port
proc scan_release {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {[scan_is_buffer [$inst getMaster]]} {
    set in [scan_input_net $inst]
    odb::dbInst_destroy $inst
    if {$in ne "NULL" && ![llength [scan_loads $in]] && ![llength [$in getBTerms]]} {
      scan_release $in
      odb::dbNet_destroy $in
    }
    return
  }
  if {![string match TIE* [[$inst getMaster] getName]] || [llength [scan_loads $net]]} {
    error "scan stitch: [$inst getName] drives [$net getName], not a tie cell alone"
  }
  $driver disconnect
  odb::dbInst_destroy $inst
}

# Port buffer between a scan port's net and the chain, placed at the pin's point of the core's edge
proc scan_port_buffer {block port name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect [$port getNet]
  }
  return $inner
}

# Bands about one and a half flop spacings high, crossed in alternate directions. The first band is on the side
# nearest the point where the chain arrives.
proc scan_serpentine {flops from} {
  if {[llength $flops] < 2} { return $flops }
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set left [lindex $xs 0]
  set right [lindex $xs end]
  set bottom [lindex $ys 0]
  set top [lindex $ys end]
  set area [expr {double(max($right - $left, 1)) * max($top - $bottom, 1)}]
  set band [expr {max(int(sqrt(2.0 * $area / [llength $flops])), 1)}]

  set upward [expr {[lindex $from 1] <= ($bottom + $top) / 2}]
  set rightward [expr {[lindex $from 0] <= ($left + $right) / 2}]
  set bands [dict create]
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set index [expr {($y - $bottom) / $band}]
    if {!$upward} { set index [expr {-$index}] }
    dict lappend bands $index [list $x $inst]
  }

  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $index]]
    if {!$rightward} { set row [lreverse $row] }
    foreach item $row { lappend order [lindex $item 1] }
    set rightward [expr {!$rightward}]
  }
  return $order
}

# Names as the Verilog netlist spells them, without the database's escapes
proc scan_name {object} {
  string map {\\ ""} [$object getName]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
if {$lockup_master eq "NULL"} { error "scan stitch: no lockup latch cell" }

# SCAN FLOPS AND BLOCKS
set flops {}
set blocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm scan_in] ne "NULL"} {
    if {![regexp {([0-9]+)$} [$inst getName] -> index]} { error "scan stitch: block [$inst getName] has no index" }
    dict set blocks $index $inst
  } elseif {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    lappend flops $inst
  }
}

# CLOCK BRANCHES
# A branch is the cell output (a clock gate, the root mux) or the port that drives the flop's clock pin.
set branch [dict create]
foreach inst $flops {
  dict set branch $inst [string map {\\ ""} [scan_source [[$inst findITerm CLK] getNet]]]
}

# RESET REGISTERS
# A register that takes a reset port, and the register after it when that is its only load, form a synchronizer.
# Its first stage must feed the second stage alone, so the pair stays together in a chain, and neither starts nor
# ends a branch's part of it.
set second_stage [dict create]
set reset_stage [dict create]
foreach inst $flops {
  set source [scan_source [[$inst findITerm D] getNet]]
  if {![string match *rst_n $source]} continue
  dict set reset_stage $inst 1
  set loads {}
  foreach iterm [scan_sinks [[$inst findITerm QN] getNet]] {
    if {[[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
  set next [[lindex $loads 0] getInst]
  if {[lsearch -exact $flops $next] >= 0 && [dict get $branch $next] eq [dict get $branch $inst]} {
    dict set second_stage $inst $next
  }
}
set followers [dict values $second_stage]

# CHAINS
set chains {}
if {[$block findBTerm scan_in] ne "NULL"} {
  lappend chains [list 0 [$block findBTerm scan_in] [$block findBTerm scan_out] ""]
} else {
  foreach index [lsort -integer [dict keys $blocks]] {
    lappend chains [list $index [$block findBTerm scan_in\[$index\]] [$block findBTerm scan_out\[$index\]] \
      [dict get $blocks $index]]
  }
}
foreach chain $chains {
  lassign $chain index scan_in scan_out
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan stitch: chain $index has no scan ports" }
}

# SHARES OF THE TOP
# The top's flops are sorted by angle around their centre and cut into equal runs, one for each lane, turned so
# that each run lies as near as it can to the angle of its lane's scan input.
set share [dict create]
if {[llength $chains] == 1} {
  dict set share 0 $flops
} else {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [scan_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $flops]}]
  set center_y [expr {$sum_y / [llength $flops]}]
  set pi [expr {acos(-1)}]

  set around {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    lappend around [list [expr {atan2($y - $center_y, $x - $center_x)}] $inst]
  }
  set around [lsort -real -index 0 $around]
  set targets {}
  foreach chain $chains {
    set pin [[[lindex $chain 3] findITerm scan_in] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lappend targets [list [expr {atan2($y - $center_y, $x - $center_x)}] [lindex $chain 0]]
  }
  set targets [lsort -real -index 0 $targets]

  set count [llength $around]
  set parts [llength $targets]
  set best_cost inf
  for {set offset 0} {$offset < $count / $parts} {incr offset [expr {max($count / ($parts * 32), 1)}]} {
    set cost 0.0
    for {set part 0} {$part < $parts} {incr part} {
      set middle [expr {($offset + ($part * $count + $count / 2) / $parts) % $count}]
      set angle [expr {abs([lindex $around $middle 0] - [lindex $targets $part 0])}]
      set cost [expr {$cost + min($angle, 2 * $pi - $angle)}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_offset $offset
    }
  }
  for {set part 0} {$part < $parts} {incr part} {
    set members {}
    for {set step [expr {$part * $count / $parts}]} {$step < ($part + 1) * $count / $parts} {incr step} {
      lappend members [lindex $around [expr {($best_offset + $step) % $count}] 1]
    }
    dict set share [lindex $targets $part 1] $members
  }

  # A synchronizer's second stage joins its first stage's chain
  foreach first [dict keys $second_stage] {
    set second [dict get $second_stage $first]
    foreach index [dict keys $share] {
      set members [dict get $share $index]
      set at [lsearch -exact $members $second]
      if {$at >= 0} { dict set share $index [lreplace $members $at $at] }
    }
    foreach index [dict keys $share] {
      if {[lsearch -exact [dict get $share $index] $first] >= 0} { dict lappend share $index $second }
    }
  }
}

# STITCH
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "."}]
file mkdir $stage_dir
set listing [open [file join $stage_dir chains.txt] w]
puts $listing "# chain position instance cell clock_branch inverting"
set latch_count 0

foreach chain $chains {
  lassign $chain index scan_in scan_out target
  set members [dict get $share $index]

  if {[$scan_in getNet] eq "NULL"} { $scan_in connect [odb::dbNet_create $block [scan_name $scan_in]] }
  if {$target ne ""} {
    [$target findITerm scan_in] disconnect
    scan_prune [$scan_in getNet]
  }
  set head [scan_port_buffer $block $scan_in scan_port_in_$index]
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set here $start

  # Branches in the order that keeps the chain short
  set groups [dict create]
  foreach inst $members { dict lappend groups [dict get $branch $inst] $inst }
  set pending [dict keys $groups]
  set ordered {}
  while {[llength $pending]} {
    set nearest ""
    foreach name $pending {
      set distance inf
      foreach inst [dict get $groups $name] {
        set distance [expr {min($distance, [scan_distance $here [scan_center $inst]])}]
      }
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    set order [scan_serpentine [dict get $groups $nearest] $here]

    # Synchronizers stay in pairs and off the ends of the branch's run
    set paired {}
    foreach inst $order {
      if {[lsearch -exact $followers $inst] >= 0} continue
      lappend paired $inst
      if {[dict exists $second_stage $inst]} { lappend paired [dict get $second_stage $inst] }
    }
    set order $paired
    set plain {}
    foreach inst $order {
      if {![dict exists $reset_stage $inst] && [lsearch -exact $followers $inst] < 0} { lappend plain $inst }
    }
    if {[llength $plain] >= 2} {
      set first [lindex $plain 0]
      set last [lindex $plain end]
      set order [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $first] $last]
      set order [list $first {*}$order $last]
    }

    lappend ordered [list $nearest $order]
    set here [scan_center [lindex $order end]]
    set pending [lsearch -all -inline -not -exact $pending $nearest]
  }

  set position 0
  set previous $head
  set previous_branch ""
  set previous_clock NULL
  set previous_inst ""
  set length 0
  set flop_count 0
  set chain_latches 0
  set here $start

  foreach group [concat $ordered [list [list boundary {}]]] {
    lassign $group name order

    # Lockup latch, transparent while the launching branch's clock is low
    if {$previous_branch ne "" && $previous_branch ne $name} {
      set latch_name scan_lockup_${index}_$chain_latches
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set output [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $output
      $latch setLocation {*}[[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
      $latch setPlacementStatus PLACED
      # The latch is logic of its launching flop's region: where the top marks its hub logic, so that repair puts
      # back what placement moved out, the latch is marked too. Unmarked, one followed a lane-bound net 55 um into
      # the keep-out channel west of the hub (run C-8).
      set mark [odb::dbIntProperty_find $previous_inst svr_hub_logic]
      if {$mark ne "NULL"} { odb::dbIntProperty_create $latch svr_hub_logic [$mark getValue] }
      puts $listing "$index $position $latch_name [$lockup_master getName] $previous_branch 0"
      incr position
      incr chain_latches
      incr latch_count
      set previous $output
    }

    # The scan flop has only QN, so the data is inverted at every flop of the chain
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      set previous_clock [[$inst findITerm CLK] getNet]
      set previous_inst $inst
      set previous_branch $name
      set length [expr {$length + [scan_distance $here [scan_center $inst]]}]
      set here [scan_center $inst]
      puts $listing "$index $position [scan_name $inst] [[$inst getMaster] getName] $name 1"
      incr position
      incr flop_count
    }
  }

  # Chain end: into the block and from its scan output to the port, or straight to the port
  scan_release [$scan_out getNet]
  set tail [scan_port_buffer $block $scan_out scan_port_out_$index]
  if {$target ne ""} {
    [$target findITerm scan_in] connect $previous
    set lane_out [$target findITerm scan_out]
    set old [$lane_out getNet]
    $lane_out disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $lane_out connect $tail
    puts $listing "$index $position [scan_name $target] [[$target getMaster] getName] [scan_name $target] -"
  } else {
    set driver [$previous getFirstOutput]
    $driver disconnect
    $driver connect $tail
    odb::dbNet_destroy $previous
  }
  puts [format "scan stitch: chain %d, %d flops, %d lockup latches, %.0f um from the scan input to the last flop" \
    $index $flop_count $chain_latches [expr {double($length) / $unit}]]
}
close $listing

# CHECK
# Every scan flop must sit in exactly one chain.
set unstitched 0
foreach inst $flops {
  set source [[$inst findITerm SI] getNet]
  if {$source eq [[$inst findITerm QN] getNet]} { incr unstitched }
}
puts "scan stitch: [llength $flops] scan flops, $latch_count lockup latches, $unstitched unstitched"
if {$unstitched} { error "scan stitch: $unstitched scan flops are left out of the chains" }

# New latches and buffers join the supply nets by the floorplan's rules
global_connect
