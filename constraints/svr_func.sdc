# CLOCKS
create_clock -name clk_core -period 941.176 [get_ports clk_core]

# Every top clk_half branch is an ICG on clk_core that opens on alternate cycles, so its rising edges are
# clk_core's and it is high for half a clk_core period (edges 1, 2 and 5). The ICGs of the forwarded clocks
# are branches too.
set half_gates [get_pins {u_clock_ctrl.u_half_gate.u_icg/GCLK u_clock_ctrl.u_fec_gate.u_icg/GCLK
                          u_clock_ctrl.u_axi_gate.u_icg/GCLK}]
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} $half_gates

# The FEC decoder samples the decisions with this copy of clk_half, so output data counts from the fec_clk pin.
create_generated_clock -name fec_clk -source [get_pins u_clock_ctrl.u_fec_gate.u_icg/GCLK] -master_clock clk_half \
  -divide_by 1 [get_ports fec_clk]

# The configuration fabric runs its AXI4-Lite master on this copy of clk_half, so both directions count from the
# axi_clk pin.
create_generated_clock -name axi_clk -source [get_pins u_clock_ctrl.u_axi_gate.u_icg/GCLK] -master_clock clk_half \
  -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 56 [get_clocks {clk_half fec_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_half fec_clk axi_clk}]

# MODE
# The root clock mux passes clk_core in functional mode.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional mode, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The tap-bank macro has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CONVERTER
source /opt/signoff/sdc.tcl
set converter_inputs [get_ports {adc_s1_data* adc_s2_data* adc_s3_data*}]
set_input_delay {*}[at_mean_arrival clk_core] -max 376 $converter_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $converter_inputs

# FEC
set fec_outputs [get_ports {fec_data* fec_valid*}]
set_output_delay {*}[at_mean_arrival fec_clk] -max 850 $fec_outputs
set_output_delay {*}[at_mean_arrival fec_clk] -min 0 $fec_outputs

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}[at_mean_arrival axi_clk] -max 1035 $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 1035 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_outputs

# SCAN PORTS
# The tester reads scan_out only in shift mode. Each chain ends on a lockup latch that opens on the falling edge
# and leaves from a lane up to 200 um away, so in functional mode the port keeps a token budget of 10 ps.
set_input_delay {*}[at_mean_arrival clk_core] -max 470 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk_core] -max 10 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_out*]

# RESETS
# core_rst_n is asynchronous and enters only the clk_core reset synchronizer. The bound keeps the wire from the
# west pin to the first stage short, and hold has no meaning for an asynchronous input.
set_max_delay 470 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# half_rst_n is asynchronous and enters only the clk_half reset synchronizer, bounded for the same reason.
set_max_delay 470 -ignore_clock_latency -from [get_ports half_rst_n]
set_false_path -hold -from [get_ports half_rst_n]
