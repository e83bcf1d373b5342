# CLOCKS
create_clock -name scan_clk -period 8000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# The root clock mux passes scan_clk to every branch in scan mode.
set_case_analysis 1 [get_ports scan_mode]
# Scan shift: every scan flop takes its chain input, and every ICG is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The tap-bank macro has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN PORTS
# The tester takes a quarter of the scan_clk period on either side of every port.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# fec_clk and axi_clk carry scan_clk through their held-open gates here, and are timed as data.
set functional_inputs [get_ports {adc_s1_data* adc_s2_data* adc_s3_data* s_axi_awaddr* s_axi_awprot* s_axi_awvalid
                                  s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot*
                                  s_axi_arvalid s_axi_rready}]
set functional_outputs [get_ports {fec_clk fec_data* fec_valid* axi_clk s_axi_awready s_axi_wready s_axi_bresp*
                                   s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 $functional_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 $functional_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_outputs

# RESETS
# core_rst_n is asynchronous and enters only its reset synchronizer. The bound keeps the wire from the west pin
# to the first stage short, and hold has no meaning for an asynchronous input.
set_max_delay 470 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# half_rst_n is asynchronous and enters only its reset synchronizer, bounded for the same reason.
set_max_delay 470 -ignore_clock_latency -from [get_ports half_rst_n]
set_false_path -hold -from [get_ports half_rst_n]
