source [file join [file dirname [info script]] hub_logic.tcl]

# TAP-BANK CLOCKS
# Each tap bank's clock gate joins the tree net, of the same edge as its old net, whose arrival at the slow
# corner, with the delay through the gate, its wire and the bank's own buffer, is nearest 60 ps ahead of the mean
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

# Only tree nets driven within reach of the bank's pin are taken, so that no net is drawn across the hub. The
# root net is left out: it runs from the clock mux across the hub, and six banks on it gave the mux a slew of
# 730 ps.
set unit [[$block getDb] getDbuPerMicron]
set reach [expr {60 * $unit}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# choose_net: the tree net whose driver's arrival, with the delay from that driver to the bank's pin, lands
# nearest the target; the nearest net when no target is known or none is in reach.
proc choose_net {net_name pin target delay bank_nets reach} {
  set block [ord::get_db_block]
  lassign $pin pin_x pin_y
  set choice [$block findNet $net_name]
  set best ""
  set nearest ""
  foreach item [lrange [tree_nets $choice] 1 end] {
    lassign $item net inversions
    if {$inversions % 2 || [dict exists $bank_nets [$net getName]]} continue
    set location [driver_location $net]
    if {$location eq ""} continue
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set near_net $net
    }
    if {$target eq "" || $distance > $reach} continue
    set arrival [driver_arrival $net]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set gap [expr {abs($arrival + $delay - $target)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set choice $net
    }
  }
  if {$best eq "" && $nearest ne ""} { set choice $near_net }
  return $choice
}

# place_gate: the gate beside the driver of the net that it joins, so that the tree net gains no long wire
proc place_gate {gate net} {
  lassign [driver_location $net] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# WRITE TRUNK
# The clk_half tree starts late: its first buffer's output arrives about 40 ps after the clk_half gate's, and in
# run C8 every tree net within reach of the banks arrived less than 90 ps ahead of the registers that drive the
# write pins, so with the write gate, its wire and the bank's buffer (80 to 103 ps) each wclk pin ended 0 to 135
# ps behind them. The write gates therefore take their clock from a trunk of their own: one BUFx12f beside the
# clk_half gate, on the root net of the clk_half tree, drives a net along the bank row to the eight write gates,
# each beside its bank's pin. A net of its own adds no wire to the tree's nets.
set write_roots [lsort -unique [lmap join $joins { expr {[lindex $join 1] eq "wclk" ? [lindex $join 2] : [continue]} }]]
if {[llength $write_roots] != 1} { error "tap-bank clocks: the write gates sit on [llength $write_roots] nets, not one" }
set write_root [$block findNet [lindex $write_roots 0]]
set trunk_buffer [odb::dbInst_create $block $bank_buffer tap_bank_write_trunk_buffer]
set trunk_net [odb::dbNet_create $block tap_bank_write_trunk]
$trunk_net setSigType CLOCK
dict set bank_nets [$trunk_net getName] 1
[$trunk_buffer findITerm A] connect $write_root
[$trunk_buffer findITerm Y] connect $trunk_net
$trunk_buffer setLocation {*}[driver_location $write_root]
$trunk_buffer setPlacementStatus PLACED
puts "tap-bank clocks: write trunk on [$write_root getName], driven at [driver_location $write_root]"

# FIRST JOIN
# The tree was balanced for its registers alone, so a long wire on a tree net would slow the edges at its
# registers (62.6 ps at one, against 60, in run T-S5). The gate stands beside the driver of the net that it joins
# and drives the wire to the bank; the bank's buffer stands at the bank's pin, so its short wire keeps the pin's
# slew low (a buffer beside the tree driver gave the rclk pins 77 to 82 ps at SS across the strip). The first
# choice takes the gate's 35 ps, the buffer's 20 and 15 ps of wire.
set first_delay [expr {$gate_ps + $buffer_ps + 15.0}]
set placed {}
foreach join $joins {
  lassign $join name clock_pin net_name target gate_name
  set gate [$block findInst $gate_name]
  set macro_pin [[$block findInst $name] findITerm $clock_pin]
  set pin [pin_centre $macro_pin]
  if {$clock_pin eq "wclk"} {
    set choice $trunk_net
  } else {
    set choice [choose_net $net_name $pin $target $first_delay $bank_nets $reach]
  }
  set gated_net [$macro_pin getNet]
  set buffer [odb::dbInst_create $block $bank_buffer ${name}_${clock_pin}_buffer]
  set bank_net [odb::dbNet_create $block ${name}_${clock_pin}_clock]
  $bank_net setSigType CLOCK
  $gated_net setSigType CLOCK
  dict set bank_nets [$bank_net getName] 1
  dict set bank_nets [$gated_net getName] 1
  [$gate findITerm CLK] connect $choice
  $macro_pin disconnect
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $bank_net
  $macro_pin connect $bank_net
  if {$clock_pin eq "wclk"} {
    $gate setLocation {*}$pin
    $gate setPlacementStatus PLACED
  } else {
    place_gate $gate $choice
  }
  $buffer setLocation {*}$pin
  $buffer setPlacementStatus PLACED
  lappend placed [list $name $clock_pin $net_name $target $gate_name $choice]
}
global_connect
estimate_parasitics -placement

# SECOND JOIN
# Each bank's own delay from the tree driver to its read pin, as now placed, replaces the first guess, and the
# read gate moves to the net that this delay puts nearest the target.
foreach item $placed {
  lassign $item name clock_pin net_name target gate_name choice
  set gate [$block findInst $gate_name]
  set macro_pin [[$block findInst $name] findITerm $clock_pin]
  set delay [expr {[get_property [get_pins $name/$clock_pin] arrival_max_rise] - [driver_arrival $choice]}]
  if {$clock_pin eq "wclk"} {
    puts [format "%s/%s: target %s ps, delay from the write trunk's driver %.1f ps" $name $clock_pin $target $delay]
    continue
  }
  [$gate findITerm CLK] disconnect
  set second [choose_net $net_name [pin_centre $macro_pin] $target $delay $bank_nets $reach]
  [$gate findITerm CLK] connect $second
  place_gate $gate $second
  puts [format "%s/%s: target %s ps, delay from the tree driver %.1f ps, joined %s (first %s)" $name $clock_pin \
    $target $delay [$second getName] [$choice getName]]
}
estimate_parasitics -placement
foreach join $joins {
  lassign $join name clock_pin net_name target
  set pin [get_pins $name/$clock_pin]
  puts [format "%s/%s arrival %s ps, target %s ps, slew %s ps" $name $clock_pin \
    [get_property $pin arrival_max_rise] $target [get_property $pin slew_max_rise]]
}

source [file join [file dirname [info script]] .. common after_cts.tcl]
