proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# The first library gives the units and the main threshold flavour.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
flow_source [setting SYNTH_RC]
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN RULES
# Registers keep their names and polarity, and none is merged or dropped as constant, so that the netlist pairs
# register by register with the RTL in the equivalence and RTL checks of sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[setting SYNTH_BY_MODULE 0]} {
  set_keep_hierarchy -all
}

# CLOCK GATING
# The enable groups of the named instances get a clock gate in place of their multiplexers, and only groups of at
# least the minimum size (tools/flow.mk gives the cell, the size and the reason for both). The gate is freed here
# because every other ICG stays barred. The hints of a gated netlist tell the equivalence check which registers
# sit behind which gate.
set gated_instances [setting SYNTH_CLOCK_GATING_SCOPE]
if {$gated_instances ne ""} {
  set gate_cell [setting SYNTH_CLOCK_GATE_CELL]
  unset_dont_use $gate_cell
  set_clock_gating -cells $gate_cell -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS] {*}$gated_instances
}

# SOURCES
set files {}
set channel [open [setting SYNTH_FILELIST] r]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line ne ""} { lappend files $line }
}
close $channel
set parameters {}
foreach assignment [setting SYNTH_PARAMS] {
  lappend parameters -parameter $assignment
}
read_rtl -top [setting SYNTH_TOP] -ignore_assertions {*}$parameters {*}$files

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# BUILD
set build_options {}
if {[setting SYNTH_STAGES] ne ""} {
  lappend build_options -stages [setting SYNTH_STAGES]
}
synthesize -effort [setting SYNTH_EFFORT 2] {*}$build_options
if {$gated_instances ne "" && [setting SYNTH_HINTS] ne ""} {
  write_hints [setting SYNTH_HINTS]
}

# REPORTS
report_results
report_cell_usage {*}[expr {[setting SYNTH_BY_MODULE 0] ? {} : {-flat}}]
report_checks -path_count 5 -format end

write_netlist -flat [setting SYNTH_OUT]
