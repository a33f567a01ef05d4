# Top constraints that look for the partition's rck latency under a name
# that does not exist, so the PHY virtual clocks fall back to 0
s|rck_port_latency_\$corner\.tcl|rck_port_latency_absent.tcl|
