# Top constraints with device 2's PHY clock latency 5 ps above the measured
# figure
/^  source \$latency_file$/a\
  set rck_phy_latency(2) [expr {$rck_phy_latency(2) + 5}]
