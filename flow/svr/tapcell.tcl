# ROWS UNDER BLOCKAGES
# The tap pass ignores placement blockages, and the detailed placer refuses a fixed cell under one. Rows are
# therefore cut where the hard blockages lie, on the site grid, so that taps and end caps stand only in rows that
# can hold logic.
set block [ord::get_db_block]
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    if {[$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} continue
    set kept {}
    foreach span $spans {
      lassign $span start end
      if {[$area xMax] <= $start || [$area xMin] >= $end} {
        lappend kept $span
        continue
      }
      if {[$area xMin] > $start} { lappend kept [list $start [$area xMin]] }
      if {[$area xMax] < $end} { lappend kept [list [$area xMax] $end] }
    }
    set spans $kept
  }
  if {$spans eq [list [list [$box xMin] [$box xMax]]]} continue

  set site [$row getSite]
  set pitch [$site getWidth]
  set origin [$box xMin]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span start end
    set start [expr {$origin + int(ceil(double($start - $origin) / $pitch)) * $pitch}]
    set sites [expr {($end - $start) / $pitch}]
    if {$sites < 2} continue
    odb::dbRow_create $block ${name}_$part $site $start $y $orient HORIZONTAL $sites $pitch
    incr part
  }
}

# TAPS
# Taps every 25 um in each row keep every cell within 30 um of a tap. Rows stop 1 um short of each macro.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0
