# ECO 1: the write response answers SLVERR for read-only registers
set eco_name eco1
set eco_registers {u_axi_registers.s_axi_bresp[1]}
set eco_data_pins {D}
