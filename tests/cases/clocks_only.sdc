create_clock -name clk -period 909 [get_ports clk]
create_clock -name clk_csr -period 20000 [get_ports clk_csr]
set_clock_groups -asynchronous -group clk -group clk_csr
