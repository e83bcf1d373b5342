create_clock -name clk_core -period 941.176 [get_ports clk_core]
