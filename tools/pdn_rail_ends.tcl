# Power grid rebuilt with the rail ends fed (POST_PDN_TCL of the top)
# Beside each SRAM's keep-out the M1 and M2 rails run on past the last M5
# strap and are fed from one side only; clock buffers that land there saw
# two to four times the supply resistance of the rest. The router's own
# -feed_rail_ends puts short M5 straps at such ends. With stock OpenROAD,
# pdn.tcl would need M5 straps at half the pitch instead.
pdngen -ripup
pdngen -feed_rail_ends
