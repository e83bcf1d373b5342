# SPARE CELLS: WHAT A CLUSTER HOLDS AND HOW IT IS ADDED
# Sourced by spare_cells.tcl, which adds the clusters after the first global placement, and by spare_cover.tcl,
# which adds clusters after detailed placement where registers that spares must reach have none near. Hooks are
# sourced inside a procedure, so the cell names that the procedures below share are global.

set spare_kinds {
  inv   INVx2_ASAP7_75t_L
  buf   BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  mux2  AO22x1_ASAP7_75t_L
}
set ::spare_tie TIELOx1_ASAP7_75t_L

# Each cluster has a flop on each domain's free-running branch: SPARE_CLOCKS names the cell output that starts the
# branch (the root, or the domain's own clock gate), and the clock pin joins that net before the tree is built, so
# the tree builder balances the flop with the registers. D, SI and SE are tied low, so the flop is out of the
# chains and captures 0 in both modes. It is a scan flop so that a fix which uses it can also join a chain with
# metal alone. The flops are not dont_touch, because the tree builder must move their clock pins onto its nets.
set ::spare_flop SDFHx1_ASAP7_75t_L

proc spare_box_um {box unit} {
  list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]
}

# The width of one cluster in database units: every cluster has the same cells.
proc spare_cluster_width {spare_kinds spare_clocks} {
  global spare_tie spare_flop
  set width [expr {[[[ord::get_db] findMaster $spare_tie] getWidth] + [dict size $spare_clocks] * [[[ord::get_db] findMaster $spare_flop] getWidth]}]
  foreach {kind master_name} $spare_kinds {
    set width [expr {$width + [[[ord::get_db] findMaster $master_name] getWidth]}]
  }
  return $width
}

# The clock net of each domain's spare flops: SPARE_CLOCKS names, for each domain, the cell output that starts its
# free-running branch. Returns {domain net}.
proc spare_clock_nets {block} {
  set spare_clocks {}
  foreach {domain pin} $::env(SPARE_CLOCKS) {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "spare cells: no cell [string range $pin 0 [expr {$split - 1}]] for the $domain clock" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      error "spare cells: $pin is no driven output for the $domain clock"
    }
    dict set spare_clocks $domain [$iterm getNet]
    puts "spare cells: $domain flops on [[$iterm getNet] getName], driven by $pin"
  }
  if {[dict size $spare_clocks] == 0} { error "spare cells: SPARE_CLOCKS names no clock" }
  return $spare_clocks
}

# Adds a cluster at each point {x y} (um), named from spare_<first> on. Each cluster stands in one row, its cells
# side by side from the point, and the legalizer spreads it. Returns the number of the next cluster.
proc spare_add_clusters {block points first spare_kinds spare_clocks} {
  global spare_tie spare_flop
  set unit [$block getDbUnitsPerMicron]
  set tie_master [[ord::get_db] findMaster $spare_tie]
  set flop_master [[ord::get_db] findMaster $spare_flop]
  set width [spare_cluster_width $spare_kinds $spare_clocks]
  set rows_db [$block getRows]
  set site_width [[[lindex $rows_db 0] getSite] getWidth]
  set middle_kind [lindex $spare_kinds [expr {[llength $spare_kinds] / 4 * 2}]]
  set cluster $first
  foreach point $points {
    lassign $point x y
    set name [format "spare_%03d" $cluster]

    # Rows are cut around macros and lanes, so the row is the nearest segment that holds the point's x.
    set row_at ""
    set best 0
    set px [expr {round($x * $unit)}]
    set py [expr {round($y * $unit)}]
    foreach row $rows_db {
      set box [$row getBBox]
      if {$px < [$box xMin] || $px >= [$box xMax] || [$box xMax] - [$box xMin] < $width} continue
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
      if {$row_at eq "" || $distance < $best} {
        set row_at $row
        set best $distance
      }
    }
    if {$row_at eq ""} { error "spare cells: no row at $x $y" }
    set box [$row_at getBBox]
    set left [expr {min($px - $width / 2, [$box xMax] - $width)}]
    set left [expr {max($left, [$box xMin])}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site_width * $site_width}]

    set tie_net [odb::dbNet_create $block ${name}_low]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {kind master_name} $spare_kinds {
      # The flops stand in the middle of the row, nearest the cluster's point
      if {$kind eq $middle_kind} {
        dict for {domain clock_net} $spare_clocks {
          set flop [odb::dbInst_create $block $flop_master ${name}_flop_$domain]
          foreach pin {D SI SE} { [$flop findITerm $pin] connect $tie_net }
          [$flop findITerm CLK] connect $clock_net
          lappend cells $flop
        }
      }
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend cells $inst
    }
    foreach inst $cells {
      $inst setOrient [$row_at getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth]}]
      if {[$inst getMaster] ne $flop_master} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    incr cluster
  }
  return $cluster
}
