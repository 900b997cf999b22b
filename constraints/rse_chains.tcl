# Scan chains by clock domain

# One chain for every 600 flops of a domain, rounded up, in scan port order
set scan_chains {lane0_clk 2 lane1_clk 2 lane2_clk 2 lane3_clk 2 cfg_clk 1 core_clk 20}
