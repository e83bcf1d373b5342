# SPARE CELLS
# Clusters of spare gates and flops for metal-only fixes after hand-off. They are added after the first global
# placement, once the chains are stitched, so that no chain passes through them. Every data input is tied low by
# the cluster's own tie cell and every output is left open. Detailed placement legalizes them, and they are fixed
# afterwards. The gates and the tie nets are dont_touch, so repair leaves them alone.
# An ECO script finds them by name: spare_<cluster>_<kind>, with their tie net spare_<cluster>_low.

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
set spare_tie TIELOx1_ASAP7_75t_L

# Each cluster has a flop on each domain's free-running branch: SPARE_CLOCKS names the cell output that starts the
# branch (the root, or the domain's own clock gate), and the clock pin joins that net before the tree is built, so
# the tree builder balances the flop with the registers. D, SI and SE are tied low, so the flop is out of the
# chains and captures 0 in both modes. It is a scan flop so that a fix which uses it can also join a chain with
# metal alone. The flops are not dont_touch, because the tree builder must move their clock pins onto its nets.
set spare_flop SDFHx1_ASAP7_75t_L

proc spare_box_um {box unit} {
  list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]
}

# REGION
# The level names the area that takes spares: its core, or a box that its floorplan script defines. A macro row
# along the region's north or south edge is cut off with its halo. No spare stands between the macros of such a
# row, because in the top the strips between the tap banks hold the tap control's clock leaves.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set halo 2.0
if {$::env(SPARE_REGION) eq "core"} {
  set region [spare_box_um [$block getCoreArea] $unit]
} else {
  uplevel #0 [list source $::env(SPARE_REGION_FILE)]
  set region [set ::$::env(SPARE_REGION)]
}
lassign $region x0 y0 x1 y1
set middle [expr {($y0 + $y1) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [spare_box_um [$inst getBBox] $unit] mx0 my0 mx1 my1
  if {$mx1 <= $x0 || $mx0 >= $x1 || $my1 <= $y0 || $my0 >= $y1} continue
  if {$my0 > $middle} {
    set y1 [expr {min($y1, $my0 - $halo)}]
  } else {
    set y0 [expr {max($y0, $my1 + $halo)}]
  }
}
puts [format "spare region %.2f %.2f %.2f %.2f um" $x0 $y0 $x1 $y1]

# CLOCK ROOTS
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

# CLUSTER POINTS
# An even grid over the region, and more clusters next to the logic that is most likely to change, each at the
# centre of one slice (by x) of that logic's registers, moved into the region where that logic lies outside it.
set points {}
lassign $::env(SPARE_GRID) columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
      [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
  }
}
foreach {pattern count} $::env(SPARE_FOCUS) {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lassign [spare_box_um [$inst getBBox] $unit] ix0 iy0 ix1 iy1
      lappend found [list [expr {($ix0 + $ix1) / 2}] [expr {($iy0 + $iy1) / 2}]]
    }
  }
  if {[llength $found] < $count} {
    error "spare cells: $pattern matches [llength $found] placed cells, fewer than its $count clusters"
  }
  set found [lsort -real -index 0 $found]
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $found [expr {$slice * [llength $found] / $count}] \
      [expr {($slice + 1) * [llength $found] / $count - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $part {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    # The point stands 3.5 um inside the region's north and south sides: the legalizer moved the cells of a
    # cluster held 1.5 um inside up to 2.7 um further, past the side (run C-8). The focus check wants the
    # cluster within 5 um of its registers, which can all stand on that side.
    set x [expr {min(max($sum_x / [llength $part], $x0 + 3.0), $x1 - 3.0)}]
    set y [expr {min(max($sum_y / [llength $part], $y0 + 3.5), $y1 - 3.5)}]
    # Slices held at the region's edge would line up along it, so every second and third steps back two and
    # four rows.
    if {$y == $y1 - 3.5 || $y == $y0 + 3.5} {
      set y [expr {$y + ($y == $y0 + 3.5 ? 1 : -1) * 0.54 * ($slice % 3)}]
    }
    lappend points [list $x $y]
  }
}

# Every cluster has the same cells, so the same width
set tie_master [[ord::get_db] findMaster $spare_tie]
set flop_master [[ord::get_db] findMaster $spare_flop]
set width [expr {[$tie_master getWidth] + [dict size $spare_clocks] * [$flop_master getWidth]}]
foreach {kind master_name} $spare_kinds {
  set width [expr {$width + [[[ord::get_db] findMaster $master_name] getWidth]}]
}
set half_width [expr {$width / 2.0 / $unit}]

# COVER
# Where SPARE_COVER gives a reach and patterns, clusters are added until every placed register of those patterns
# lies within the reach (x plus y, centre to cluster point) of one. Each new point is the register position that
# brings the most uncovered registers within reach, so it stands among that logic, also between the macros. Global
# placement leaves some registers over the lanes or in the ring, which the flow later moves to the nearest point of
# the logic's region (SPARE_COVER_REGION, from the region file), so they count at that point, held half a
# cluster's width inside the region's sides so that a row there can take the cluster.
set cover [expr {[info exists ::env(SPARE_COVER)] ? $::env(SPARE_COVER) : ""}]
if {[llength $cover]} {
  set reach [lindex $cover 0]
  set fence {-1e9 -1e9 1e9 1e9}
  if {[info exists ::env(SPARE_COVER_REGION)] && $::env(SPARE_COVER_REGION) ne ""} {
    uplevel #0 [list source $::env(SPARE_REGION_FILE)]
    set fence [set ::$::env(SPARE_COVER_REGION)]
  }
  lassign $fence fx0 fy0 fx1 fy1
  set fx0 [expr {$fx0 + $half_width}]
  set fx1 [expr {$fx1 - $half_width}]
  set targets {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach pattern [lrange $cover 1 end] {
      if {[string match $pattern $name]} {
        lassign [spare_box_um [$inst getBBox] $unit] ix0 iy0 ix1 iy1
        lappend targets [list [expr {min(max(($ix0 + $ix1) / 2, $fx0), $fx1)}] \
          [expr {min(max(($iy0 + $iy1) / 2, $fy0), $fy1)}]]
        break
      }
    }
  }
  if {![llength $targets]} { error "spare cells: SPARE_COVER patterns match no placed register" }
  set open {}
  foreach target $targets {
    lassign $target tx ty
    set far 1
    foreach point $points {
      if {abs([lindex $point 0] - $tx) + abs([lindex $point 1] - $ty) <= $reach} {
        set far 0
        break
      }
    }
    if {$far} { lappend open $target }
  }
  set count [llength $open]
  set reachable {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $open $i] tx ty
    set within {}
    for {set j 0} {$j < $count} {incr j} {
      lassign [lindex $open $j] ox oy
      if {abs($ox - $tx) + abs($oy - $ty) <= $reach} { lappend within $j }
    }
    lappend reachable $within
  }
  set gain [lmap within $reachable { llength $within }]
  set covered [lrepeat $count 0]
  set uncovered $count
  set added 0
  while {$uncovered > 0} {
    set best 0
    for {set i 1} {$i < $count} {incr i} {
      if {[lindex $gain $i] > [lindex $gain $best]} { set best $i }
    }
    lappend points [lindex $open $best]
    incr added
    foreach j [lindex $reachable $best] {
      if {[lindex $covered $j]} continue
      lset covered $j 1
      incr uncovered -1
      foreach k [lindex $reachable $j] { lset gain $k [expr {[lindex $gain $k] - 1}] }
    }
  }
  puts [format "spare cells: %d registers to cover within %g um, %d beyond the other clusters, %d clusters added" \
    [llength $targets] $reach $count $added]
}

# CLUSTERS
# Each cluster stands in one row, its cells side by side from the point, and the legalizer spreads it.
set rows_db [$block getRows]
set site_width [[[lindex $rows_db 0] getSite] getWidth]
set middle_kind [lindex $spare_kinds [expr {[llength $spare_kinds] / 4 * 2}]]
set cluster 0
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
global_connect
puts "spare cells: $cluster clusters, [expr {$cluster * ([llength $spare_kinds] / 2 + 1 + [dict size $spare_clocks])}] cells"

