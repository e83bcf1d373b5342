create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
  [get_pins u_half_gate/GCLK]
set_input_delay -clock clk_core 100 [get_ports {d half_clk_en}]
set_output_delay -clock clk_core 100 [get_ports q]
