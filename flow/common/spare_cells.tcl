# SPARE CELLS
# Clusters of spare gates for metal-only fixes after hand-off. They are added after the first
# global placement, once the chains are stitched, so that no chain passes through them. Every input is tied low by
# the cluster's own tie cell and every output is left open. Detailed placement legalizes them, and they are fixed
# afterwards. The cells and their tie nets are dont_touch, so repair leaves them alone. There is no spare flop,
# because sign-off takes a register whose clock pin is tied as an unclocked register.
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
    set x [expr {min(max($sum_x / [llength $part], $x0 + 3.0), $x1 - 3.0)}]
    set y [expr {min(max($sum_y / [llength $part], $y0 + 1.5), $y1 - 1.5)}]
    # Slices held at the region's edge would line up along it, so every second and third steps back six and
    # twelve rows.
    if {$y == $y1 - 1.5 || $y == $y0 + 1.5} {
      set y [expr {$y + ($y == $y0 + 1.5 ? 1 : -1) * 1.62 * ($slice % 3)}]
    }
    lappend points [list $x $y]
  }
}

# CLUSTERS
# Each cluster stands in one row, its cells side by side from the point, and the legalizer spreads it.
set rows_db [$block getRows]
set site_width [[[lindex $rows_db 0] getSite] getWidth]
set tie_master [[ord::get_db] findMaster $spare_tie]
set cluster 0
foreach point $points {
  lassign $point x y
  set name [format "spare_%03d" $cluster]
  set width 0
  foreach {kind master_name} $spare_kinds {
    set width [expr {$width + [[[ord::get_db] findMaster $master_name] getWidth]}]
  }
  set width [expr {$width + [$tie_master getWidth]}]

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
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
global_connect
puts "spare cells: $cluster clusters, [expr {$cluster * ([llength $spare_kinds] / 2 + 1)}] cells"

