set core_period 941.176
set half_period [expr {2 * $core_period}]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]

set half_gate [get_full_name [get_cells -of_objects [get_pins -hierarchical *half*/GCLK]]]
# clk_half is the lane's own ICG on clk_core, opened on every second cycle, so it rises with clk_core and is high
# for half a clk_core period. It is defined on the gate's output pin, with the gate's clock pin as its source.
create_generated_clock -name clk_half -source [get_pins $half_gate/CLK] -master_clock clk_core \
  -edges {1 2 5} [get_pins $half_gate/GCLK]

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 56 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_half}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the lane's registers, and the top's registers are balanced to
# that arrival. The share left to the top covers its clock-to-output, its wire across the grid and its setup.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set half_outside [at_mean_arrival clk_half]
set top_share 0.6

# West: samples from the top's bus register
set samples [get_ports sc_data*]
set_input_delay {*}$core_outside -max [expr {$top_share * $core_period}] $samples
set_input_delay {*}$core_outside -min 0 $samples

# North: clock enables from the top's clock control, due at the lane's ICGs near the clock root
set enables [get_ports {core_clk_en half_clk_en}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $enables
set_input_delay {*}$core_outside -min 0 $enables

# North: synchronized resets, each from its own domain's synchronizer in the top
set_input_delay {*}$core_outside -max [expr {$top_share * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$half_outside -max [expr {$top_share * $half_period}] [get_ports half_rst_n]
set_input_delay {*}$half_outside -min 0 [get_ports half_rst_n]

# North: tap load, snapshot and register access to and from the top's clk_half logic
set half_inputs [get_ports {tap_load_* tap_snap_req lreg_valid lreg_write lreg_addr* lreg_wdata*}]
set_input_delay {*}$half_outside -max [expr {$top_share * $half_period}] $half_inputs
set_input_delay {*}$half_outside -min 0 $half_inputs
set half_outputs [get_ports {tap_snap_valid tap_snap_index* tap_snap_data* lreg_ack lreg_rdata*}]
set_output_delay {*}$half_outside -max [expr {$top_share * $half_period}] $half_outputs
set_output_delay {*}$half_outside -min 0 $half_outputs

# East: decisions to the top's gather
set decisions [get_ports dec_*]
set_output_delay {*}$half_outside -max [expr {$top_share * $half_period}] $decisions
set_output_delay {*}$half_outside -min 0 $decisions

# South: scan ports, static in this mode
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]

# scan_out carries data only in shift mode, where the tester reads it. The chain ends on a lockup latch that opens
# on the falling clock edge, so it changes half a period after the launching edge and no functional setup budget
# can apply to it. Its hold check stays.
set_false_path -setup -to [get_ports scan_out]
