# LIBRARIES
# One corner a session, so no view takes another corner's delays. The cell LEFs are needed only by a timer that
# builds a database from the netlist.
if {[info exists ::env(TIMING_LEFS)] && [info commands read_lef] ne ""} {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

# The tap-bank macro's Liberty does not mark it as a macro, so it is named here
set macro_masters {fakeregfile_64x64}

proc is_macro_cell {cell} {
  expr {[get_property $cell is_macro] || [get_property $cell ref_name] in $::macro_masters}
}

# NETLISTS
# The hardened block's netlist is read ahead of the top's, so each copy links to its gates and not to a view.
foreach netlist $::env(TIMING_NETLISTS) {
  if {![file readable $netlist]} {
    error "netlist $netlist cannot be read"
  }
  read_verilog $netlist
}
link_design -hier $::env(TIMING_TOP)

# PARASITICS
# The top's file covers its own nets; each block copy takes the block's file under its instance.
read_spef $::env(TIMING_SPEF)
set block_copies {}
if {[info exists ::env(TIMING_BLOCK)] && $::env(TIMING_BLOCK) ne ""} {
  # A timer that keeps the hierarchy may give each copy a module name of its own, the block's name and a suffix
  foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    set module [get_property $cell ref_name]
    if {$module eq $::env(TIMING_BLOCK) || [string match "$::env(TIMING_BLOCK)_*" $module]} {
      lappend block_copies [get_full_name $cell]
    }
  }
  set block_copies [lsort $block_copies]
  if {![llength $block_copies]} {
    error "no instance of $::env(TIMING_BLOCK) in $::env(TIMING_TOP)"
  }
  foreach copy $block_copies {
    read_spef -path $copy $::env(TIMING_BLOCK_SPEF)
  }
}

# CONSTRAINTS
# Each block copy makes its own clk_half with an ICG, which only the block's SDC defines. Flat, those gate outputs
# join the top's clk_half definition, so the block's crossings keep the waveform that its own sign-off gave them.
set ::clock_tree_built 1
if {[llength $block_copies]} {
  set block_half_gates [get_pins [lmap copy $block_copies { string cat $copy {/*half*/GCLK} }]]
  rename create_generated_clock create_generated_clock_of_mode
  proc create_generated_clock {args} {
    set at [lsearch -exact $args -name]
    if {$at >= 0 && [lindex $args $at+1] eq "clk_half"} {
      lset args end [concat [lindex $args end] $::block_half_gates]
      incr ::block_half_defined
    }
    uplevel 1 [list create_generated_clock_of_mode {*}$args]
  }
  set ::block_half_defined 0
}
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
