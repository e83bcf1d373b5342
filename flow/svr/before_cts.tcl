# TAP-BANK CLOCKS
# Each of a tap bank's clock pins is driven by its clock gate (tap_bank_ram). The tree builder would put the
# gates on a tree of their own, clocked well before the registers that feed the banks, so each gate's clock pin
# is taken off the tree here and joined in after_cts.tcl at the arrival that keeps the bank's pin about 60 ps
# ahead of those registers. The bank's pin stays on its gate's output net.
set block [ord::get_db_block]
set ::svr_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set gated [$iterm getNet]
    if {$gated eq "NULL"} continue
    set gate ""
    foreach driver [$gated getITerms] {
      if {[$driver isOutputSignal]} { set gate [$driver getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "tap-bank clocks: [$inst getName]/$pin is not driven by a clock gate"
    }
    set clock_iterm [$gate findITerm CLK]
    set net [$clock_iterm getNet]
    if {$net eq "NULL"} { error "tap-bank clocks: [$gate getName]/CLK has no net" }
    lappend ::svr_sram_clocks [list [$inst getName] $pin [$net getName] [$gate getName]]
    $clock_iterm disconnect
  }
}
puts "tap-bank clock gates taken off the tree: [llength $::svr_sram_clocks]"
