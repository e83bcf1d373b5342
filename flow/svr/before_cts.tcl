# TAP-BANK CLOCKS
# The tree builder would put the tap banks on a macro tree of their own, clocked well before the registers that
# feed them, so their clock pins are taken off here and joined to the register tree in after_cts.tcl.
set block [ord::get_db_block]
set ::svr_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::svr_sram_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "tap-bank clock pins taken off the tree: [llength $::svr_sram_clocks]"
