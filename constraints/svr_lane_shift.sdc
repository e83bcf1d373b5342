set scan_period 8000

# CLOCKS
# In shift mode the top's root mux puts scan_clk on the lane's clk_core pin.
create_clock -name scan_clk -period $scan_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# scan_en is high for the whole shift: every scan flop takes its scan input and both ICGs pass every clock edge.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Half of the shift period is left to the top's chain segments and lockup latches on either side of the lane.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set other_inputs [get_ports [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_name $port }] scan_in]]
set_input_delay {*}$scan_outside -max [expr {0.5 * $scan_period}] $other_inputs
set_input_delay {*}$scan_outside -min 0 $other_inputs
set other_outputs [get_ports [lsearch -all -inline -not -exact [lmap port [all_outputs] { get_name $port }] scan_out]]
set_output_delay {*}$scan_outside -max [expr {0.5 * $scan_period}] $other_outputs
set_output_delay {*}$scan_outside -min 0 $other_outputs

# Chain ends
# The top's lockup latch drives scan_in and the lane's own latch drives scan_out. Both open on the falling edge,
# half a period after the clock, so scan_in arrives within 5 ns and scan_out leaves 3 ns to the top, whose side of
# that path is one wire to its port.
set_input_delay {*}$scan_outside -max [expr {0.625 * $scan_period}] [get_ports scan_in]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in]
set_output_delay {*}$scan_outside -max [expr {0.375 * $scan_period}] [get_ports scan_out]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out]
