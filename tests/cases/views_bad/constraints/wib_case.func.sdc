create_clock -name clk -period 833 [get_ports clk]
