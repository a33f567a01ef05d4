# Top constraints with clk_core at 880 ps in place of 941 ps, which the
# SRAM read-modify-write paths of the top cannot meet
s/^create_clock -name clk_core -period 941 /create_clock -name clk_core -period 880 /
