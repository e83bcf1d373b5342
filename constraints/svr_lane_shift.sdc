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
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max [expr {0.5 * $scan_period}] $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max [expr {0.5 * $scan_period}] [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
