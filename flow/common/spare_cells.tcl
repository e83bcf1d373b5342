# SPARE CELLS
# Clusters of spare gates and flops for metal-only fixes after hand-off. They are added after the first global
# placement, once the chains are stitched, so that no chain passes through them. Every data input is tied low by
# the cluster's own tie cell and every output is left open. Detailed placement legalizes them, and they are fixed
# afterwards. The gates and the tie nets are dont_touch, so repair leaves them alone.
# An ECO script finds them by name: spare_<cluster>_<kind>, with their tie net spare_<cluster>_low.

source [file join [file dirname [info script]] spare_common.tcl]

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
set spare_clocks [spare_clock_nets $block]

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
set half_width [expr {[spare_cluster_width $spare_kinds $spare_clocks] / 2.0 / $unit}]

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
set cluster [spare_add_clusters $block $points 0 $spare_kinds $spare_clocks]
global_connect
puts "spare cells: $cluster clusters, [expr {$cluster * ([llength $spare_kinds] / 2 + 1 + [dict size $spare_clocks])}] cells"

