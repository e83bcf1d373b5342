# METAL-ONLY ECO: ROUTING
# Routes the nets that the ECO changed, and nothing else, in a scratch copy of the edited design. The router moves
# routed neighbours to make way, so every other net whose wiring lies near a changed net becomes a special net
# here, its wires fixed shapes that can be neither moved nor crossed. Nets farther away are taken out of the
# scratch copy. flow/eco/splice_def.py then copies the changed nets' wiring into the edited DEF.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set instances [llength [$block getInsts]]

set changed [dict create]
set in [open $::env(ECO_NETS)]
foreach name [split [string trim [read $in]] \n] {
  dict set changed $name 1
}
close $in

# GUIDES
# Each changed net gets the box around its pins, widened by ECO_GUIDE_MARGIN, on every routing layer of the ECO.
set die [$block getDieArea]
set margin [expr {round($::env(ECO_GUIDE_MARGIN) * $unit)}]
set guides {}
set out [open $::env(ECO_GUIDES) w]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    error "eco route: net $name has [llength $boxes] pins"
  }
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set x0 [expr {max([$die xMin], $x0 - $margin)}]
  set y0 [expr {max([$die yMin], $y0 - $margin)}]
  set x1 [expr {min([$die xMax], $x1 + $margin)}]
  set y1 [expr {min([$die yMax], $y1 + $margin)}]
  lappend guides [list $x0 $y0 $x1 $y1]
  puts $out $name
  puts $out "("
  foreach layer $::env(ECO_GUIDE_LAYERS) {
    puts $out "$x0 $y0 $x1 $y1 $layer"
  }
  puts $out ")"
}
close $out

# HELD NETS
# Wiring within ECO_HOLD_MARGIN of a guide is copied shape by shape into special wiring.
set hold [expr {round($::env(ECO_HOLD_MARGIN) * $unit)}]
proc near_guides {box} {
  foreach guide $::guides {
    lassign $guide x0 y0 x1 y1
    if {[$box xMax] >= $x0 - $::hold && [$box xMin] <= $x1 + $::hold &&
        [$box yMax] >= $y0 - $::hold && [$box yMin] <= $y1 + $::hold} {
      return 1
    }
  }
  return 0
}

set held 0
set patches 0
set dropped 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || ![near_guides [$wire getBBox]]} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  # The path iterator leaves out the router's patches, which the decoder gives relative to the last point.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 4 || $opcode == 5} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == 8} {
      lassign [$decoder getRect] dx0 dy0 dx1 dy1
      odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] \
        [expr {$y + $dy1}] NONE
      incr patches
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: [dict size $changed] nets to route, $held held as special nets with $patches patches, $dropped set aside"

# ROUTE
read_guides $::env(ECO_GUIDES)
detailed_route -bottom_routing_layer [lindex $::env(ECO_GUIDE_LAYERS) 1] \
  -top_routing_layer [lindex $::env(ECO_GUIDE_LAYERS) end] -no_timing -bridge_antennas \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1

if {[llength [$block getInsts]] != $instances} {
  error "eco route: the router changed the cell count from $instances to [llength [$block getInsts]]"
}
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco route: net $name has no wiring"
  }
}
write_def $::env(ECO_ROUTED_DEF)
