# PIN SIDES
# The converter, clk_core and the core reset enter on the west, decisions and their clock leave on the east, the
# AXI4-Lite port, its clock and the half reset face the configuration fabric on the north, and scan runs along the
# south. Every port must fall on exactly one side.
set sides {
  left   {core_rst_n adc_*}
  right  {fec_*}
  top    {axi_clk half_rst_n s_axi_*}
  bottom {scan_*}
}

set placed {}
dict for {side patterns} $sides {
  set names [lmap port [get_ports $patterns] { get_name $port }]
  set_io_pin_constraint -pin_names $names -region $side:*
  lappend placed {*}$names
}

# The clock enters at the middle of the west edge, level with the hub's centre, where the root of the tree stands
# (clock_root.tcl). From the edge's south end it had 130 um more of trunk to the root.
source $::env(SVR_FLOORPLAN_TCL)
set centre [expr {([lindex $svr_hub 1] + [lindex $svr_hub 3]) / 2}]
set_io_pin_constraint -pin_names clk_core -region left:[expr {$centre - 4}]-[expr {$centre + 4}]
lappend placed clk_core

set missing [lmap port [get_ports *] { expr {[get_name $port] in $placed ? [continue] : [get_name $port]} }]
if {[llength $missing]} { error "ports without a side: $missing" }
if {[llength $placed] != [llength [lsort -unique $placed]]} { error "ports on two sides" }
