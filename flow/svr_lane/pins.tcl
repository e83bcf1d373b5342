# PIN SIDES
# Samples enter on the west, decisions leave on the east, taps, registers, clocks and resets face the top's hub
# on the north, and scan runs along the south. Every port must fall on exactly one side.
set sides {
  left   {sc_data*}
  right  {dec_*}
  top    {*_clk_en *_rst_n tap_* lreg_*}
  bottom {scan_*}
}

set placed {}
dict for {side patterns} $sides {
  set names [lmap port [get_ports $patterns] { get_name $port }]
  set_io_pin_constraint -pin_names $names -region $side:*
  lappend placed {*}$names
}

# The clock enters at the middle of the north edge, above the lane's two clock gates
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $unit}]
set_io_pin_constraint -pin_names clk_core -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
lappend placed clk_core

set missing [lmap port [get_ports *] { expr {[get_name $port] in $placed ? [continue] : [get_name $port]} }]
if {[llength $missing]} { error "ports without a side: $missing" }
if {[llength $placed] != [llength [lsort -unique $placed]]} { error "ports on two sides" }
