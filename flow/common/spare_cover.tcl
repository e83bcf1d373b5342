# SPARE COVER AFTER LEGALIZATION
# spare_cells.tcl places the clusters that cover the registers of SPARE_COVER after global placement, where some of
# those registers still stand outside their region and count at its nearest point. Legalization then spread the
# registers that had piled up at the region's edge along its edge row, one of them 29 um, and the spare-flop check
# found it 39.6 um from the nearest spare flop, against a reach of 20 um (run F-2). Here, on the legal placement,
# every register of those patterns that lacks a spare flop of each domain within SPARE_COVER_LEGAL_REACH (x plus
# y, centre to centre, as the check measures) gets a cluster among its neighbours, chosen as spare_cells.tcl
# chooses them. The registers keep their places from here on but for the ECO's small moves, so this reach may be
# wider than the one kept ahead of legalization. The caller legalizes the new cells; ::spare_cover_added tells it
# how many clusters came.
source [file join [file dirname [info script]] spare_common.tcl]

set ::spare_cover_added 0
set cover [expr {[info exists ::env(SPARE_COVER)] ? $::env(SPARE_COVER) : ""}]
if {[llength $cover]} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set reach $::env(SPARE_COVER_LEGAL_REACH)
  set spare_clocks [spare_clock_nets $block]

  # Spare flops of each domain, and the number of the next cluster
  set flops {}
  set next 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_tie$} $name -> number]} {
      set next [expr {max($next, [scan $number %d] + 1)}]
    }
    if {![regexp {^spare_\d+_flop_(\w+)$} $name -> domain]} continue
    lassign [spare_box_um [$inst getBBox] $unit] ix0 iy0 ix1 iy1
    dict lappend flops $domain [list [expr {($ix0 + $ix1) / 2}] [expr {($iy0 + $iy1) / 2}]]
  }
  foreach domain [dict keys $spare_clocks] {
    if {![dict exists $flops $domain]} { error "spare cover: no spare flop of the $domain domain in the layout" }
  }

  # Registers that lack a flop of some domain within the reach
  set open {}
  set count 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set match 0
    foreach pattern [lrange $cover 1 end] {
      if {[string match $pattern $name]} { set match 1; break }
    }
    if {!$match} continue
    incr count
    lassign [spare_box_um [$inst getBBox] $unit] ix0 iy0 ix1 iy1
    set tx [expr {($ix0 + $ix1) / 2}]
    set ty [expr {($iy0 + $iy1) / 2}]
    foreach domain [dict keys $spare_clocks] {
      set near 0
      foreach point [dict get $flops $domain] {
        if {abs([lindex $point 0] - $tx) + abs([lindex $point 1] - $ty) <= $reach} { set near 1; break }
      }
      if {!$near} {
        lappend open [list $tx $ty]
        break
      }
    }
  }
  if {!$count} { error "spare cover: SPARE_COVER patterns match no placed register" }

  # Each new point is the open register that brings the most open registers within reach
  set points {}
  set total [llength $open]
  set reachable {}
  for {set i 0} {$i < $total} {incr i} {
    lassign [lindex $open $i] tx ty
    set within {}
    for {set j 0} {$j < $total} {incr j} {
      lassign [lindex $open $j] ox oy
      if {abs($ox - $tx) + abs($oy - $ty) <= $reach} { lappend within $j }
    }
    lappend reachable $within
  }
  set gain [lmap within $reachable { llength $within }]
  set covered [lrepeat $total 0]
  set uncovered $total
  while {$uncovered > 0} {
    set best 0
    for {set i 1} {$i < $total} {incr i} {
      if {[lindex $gain $i] > [lindex $gain $best]} { set best $i }
    }
    lappend points [lindex $open $best]
    foreach j [lindex $reachable $best] {
      if {[lindex $covered $j]} continue
      lset covered $j 1
      incr uncovered -1
      foreach k [lindex $reachable $j] { lset gain $k [expr {[lindex $gain $k] - 1}] }
    }
  }
  if {[llength $points]} {
    set last [spare_add_clusters $block $points $next $spare_kinds $spare_clocks]
    set ::spare_cover_added [expr {$last - $next}]
    global_connect
  }
  puts [format "spare cover: %d registers, %d without spare flops within %g um on the legal placement, %d clusters added" \
    $count $total $reach $::spare_cover_added]
}
