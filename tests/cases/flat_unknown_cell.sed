# Top netlist with the clock hub buffer made a cell that no library holds
s/^ BUFx12f_ASAP7_75t_L clk_trunk_hub (/ BUFx12f_ASAP7_75t_Q clk_trunk_hub (/
