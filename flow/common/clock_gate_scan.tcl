# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it infers low. Each tied one is joined to scan_en here, so
# that scan shift clocks every flop behind it, and a tie cell left without loads is removed. The RTL's own gates
# already take scan_en, directly or through buffers. A test enable driven by anything else is an error.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc gate_test_source {net} {
  # The net that drives a test enable, followed back through buffers
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
}

proc gate_test_tied {net} {
  # A net without a driver, or driven by a tie cell
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [string match TIE* [[[$iterm getInst] getMaster] getName]] }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

set joined 0
set gates 0
set released {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [gate_test_source $net] eq $scan_enable} continue
  if {$net ne "NULL" && ![gate_test_tied $net]} continue
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend released $net
  }
  $test_enable connect $scan_enable
  incr joined
}

set removed 0
foreach net [lsort -unique $released] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie; incr removed }
    odb::dbNet_destroy $net
  }
}

set tied {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [gate_test_source $net] ne $scan_enable} { lappend tied [$inst getName] }
}
puts "clock gate test enables: $gates gates, $joined joined to scan_en, $removed tie cells removed"
if {[llength $tied]} { error "clock gates whose test enable is not scan_en: [join [lrange $tied 0 9] {, }]" }
