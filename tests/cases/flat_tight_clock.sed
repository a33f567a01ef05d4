# Top constraints with clk_core at 850 ps in place of 941 ps, which the
# slowest clk_core paths cannot meet
s/^create_clock -name clk_core -period 941 /create_clock -name clk_core -period 850 /
