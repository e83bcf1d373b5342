source [file join [file dirname [info script]] hub_logic.tcl]

# TAP-BANK CLOCKS
# Each tap bank's clock gate joins the tree net, of the same edge as its old net, whose arrival at the slow
# corner, with the gate's 35 ps and the 20 ps of the bank's own buffer, is nearest 60 ps ahead of the mean
# arrival at the registers that drive the bank's inputs. The gate drives the buffer and the buffer the bank's
# pin, since a gate driving the 25 fF pin alone would give it about 150 ps of slew at SS.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lead_ps 60.0
set bank_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffer_ps 20.0
set gate_ps 35.0
set bank_nets {}

proc tree_nets {net} {
  # Nets below a clock net through buffers and inverters, with the count of inverters on the way
  set found [list [list $net 0]]
  set index 0
  while {$index < [llength $found]} {
    lassign [lindex $found $index] current inversions
    incr index
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {![string match BUF* $name] && ![string match INV* $name]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [expr {[string match INV* $name] ? $inversions + 1 : $inversions}]
        lappend found [list [$output getNet] $next]
      }
    }
  }
  return $found
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return ""
}

# Targets first, since every join moves the arrivals that later ones would read
set joins {}
foreach entry $::svr_sram_clocks {
  lassign $entry name clock_pin net_name gate_name
  set inputs [expr {$clock_pin eq "rclk" ? {ren_in raddr_in*} : {wen_in waddr_in* wdata_in* wmask_in*}}]
  set starts [get_fanin -to [get_pins [lmap input $inputs { string cat $name / $input }]] -startpoints_only -flat]
  set arrivals {}
  foreach start $starts {
    if {[get_property $start direction] ne "input" || [llength [get_ports -quiet [get_full_name $start]]]} continue
    set arrival [get_property $start arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend arrivals $arrival }
  }
  set target ""
  if {[llength $arrivals]} {
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead_ps}]
  }
  lappend joins [list $name $clock_pin $net_name $target $gate_name]
}

# Only tree nets driven within reach of the bank are taken, so that no net is drawn across the hub.
set reach [expr {25 * [[$block getDb] getDbuPerMicron]}]
foreach join $joins {
  lassign $join name clock_pin net_name target gate_name
  lassign [[$block findInst $name] getLocation] macro_x macro_y
  set choice [$block findNet $net_name]
  set best ""
  set nearest ""
  # The root net is left out: it runs from the clock mux across the hub, and six banks on it gave the mux a
  # slew of 730 ps.
  foreach item [lrange [tree_nets $choice] 1 end] {
    lassign $item net inversions
    if {$inversions % 2 || [dict exists $bank_nets [$net getName]]} continue
    set location [driver_location $net]
    if {$location eq ""} continue
    set distance [expr {abs([lindex $location 0] - $macro_x) + abs([lindex $location 1] - $macro_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set near_net $net
    }
    if {$target eq "" || $distance > $reach} continue
    set arrival [driver_arrival $net]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set gap [expr {abs($arrival + $gate_ps + $buffer_ps - $target)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set choice $net
    }
  }
  if {$best eq "" && $nearest ne ""} { set choice $near_net }
  puts "$name/$clock_pin: target $target ps, joined [$choice getName]"

  # The tree was balanced for its registers alone, so the bank's wire, up to 25 um across the strip, would slow
  # the edges at the registers of the net that it joins (62.6 ps at one, against 60, in run T-S5). The gate and
  # the bank's buffer stand beside that net's driver, and the buffer drives the long wire.
  set gate [$block findInst $gate_name]
  set macro_pin [[$block findInst $name] findITerm $clock_pin]
  set gated_net [$macro_pin getNet]
  set buffer [odb::dbInst_create $block $bank_buffer ${name}_${clock_pin}_buffer]
  set bank_net [odb::dbNet_create $block ${name}_${clock_pin}_clock]
  $bank_net setSigType CLOCK
  $gated_net setSigType CLOCK
  dict set bank_nets [$bank_net getName] 1
  [$gate findITerm CLK] connect $choice
  $macro_pin disconnect
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $bank_net
  $macro_pin connect $bank_net
  lassign [driver_location $choice] x y
  foreach cell [list $gate $buffer] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
global_connect
estimate_parasitics -placement
foreach join $joins {
  lassign $join name clock_pin net_name target
  set arrival [get_property [get_pins $name/$clock_pin] arrival_max_rise]
  puts [format "%s/%s arrival %s ps, target %s ps" $name $clock_pin $arrival $target]
}

source [file join [file dirname [info script]] .. common after_cts.tcl]
