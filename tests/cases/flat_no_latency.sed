# Top constraints that look for the PHY clock latency under a name that does
# not exist, so the SDC must stop
s|rck_phy_latency_\$corner\.tcl|rck_phy_latency_absent.tcl|
