# METAL-ONLY ECO: CONNECTIONS
# Runs in the router on a level's routed DEF. The level's change list (ECO_CHANGES) builds each new function
# from spare cells and reconnects them. No cell is added, removed, moved or resized. Every net that gains or loses a
# pin loses its wiring here, and is routed again by flow/eco/route_nets.tcl.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set eco_touched [dict create]
set eco_used [dict create]
set eco_rows {}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# The net on a pin of a named instance
proc eco_net {name pin} {
  set net [[eco_iterm [eco_inst $name] $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return [$net getName]
}

# The instance that drives a net
proc eco_driver {net_name} {
  set net [$::block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: no cell drives $net_name"
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

# SPARE SELECTION
# The nearest free spare of a kind to the cell that the new function joins first, by the distance between the
# cells' centres. Its inputs leave the cluster's tie net as they are connected.
proc eco_spare {kind near function} {
  lassign [eco_centre $near] x y
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\[0-9\]+)_$kind\$" $name]} continue
    if {[dict exists $::eco_used $name]} continue
    lassign [eco_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind for $function"
  }
  set name [$best getName]
  dict set ::eco_used $name 1
  regexp {^spare_([0-9]+)_} $name -> cluster
  lappend ::eco_rows [list $cluster $name [[$best getMaster] getName] "\"$function\"" [$near getName] \
    [format %.2f $best_distance]]
  puts [format "eco spare %s (%s) for %s, %.2f um from %s" $name [[$best getMaster] getName] $function \
    $best_distance [$near getName]]
  return $best
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
  return $name
}

# Moves a pin to a net, and marks the nets on both sides for routing
proc eco_connect {inst pin net_name} {
  set iterm [eco_iterm $inst $pin]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# A spare gate with its inputs on the given nets and its output on a new net, which it returns
proc eco_gate {kind near function output inputs} {
  set gate [eco_spare $kind [eco_inst $near] $function]
  foreach {pin net} $inputs {
    eco_connect $gate $pin $net
  }
  eco_connect $gate Y [eco_new_net $output]
  return $output
}

# CHANGES
source $::env(ECO_CHANGES)

# Every input of a used spare must have left its tie net.
foreach name [dict keys $eco_used] {
  foreach iterm [[eco_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[string match spare_*_low [$net getName]]} {
      puts "eco: $name/[[$iterm getMTerm] getName] stays tied low"
    }
  }
}

# WIRING OF THE CHANGED NETS
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $eco_touched] nets to route"

set out [open $::env(ECO_NETS) w]
puts $out [join [lsort [dict keys $eco_touched]] \n]
close $out

set out [open $::env(ECO_SPARES) w]
puts $out "cluster,cell,master,function,joins,distance_um"
foreach row $eco_rows {
  puts $out [join $row ,]
}
close $out

write_def $::env(ECO_OUT_DEF)
