# Top netlist with one spare flop's clock pin taken off its tie and onto a
# net that carries no clock (the scan enable), so that it is an unclocked
# register that no tie explains
s/^ SDFHx1_ASAP7_75t_L spare000_SDFH_0 (.CLK(spare000_lo[0-9]*),/ SDFHx1_ASAP7_75t_L spare000_SDFH_0 (.CLK(scan_en),/
