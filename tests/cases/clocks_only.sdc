create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name axil_clk -period 16.666 [get_ports axil_clk]
