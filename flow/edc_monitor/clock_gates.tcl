# Clock gates at the hub
# The histogram gate and the clk_cfg divider gate are fixed at the clock hub
# before global placement, so that the placer pulls their enable registers
# in beside them.
source [file dirname [info script]]/../place_util.tcl
source [file dirname [info script]]/hub.tcl
set block [ord::get_db_block]
lassign [hub_location] hub_x hub_y
foreach {name offset} {u_clock_control.u_hist_gate.u_icg -1.5 u_clock_control.u_cfg_gate.u_icg 0.5} {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 941 "Clock gate $name is missing."
  }
  place_fixed $gate [expr {$hub_x + $offset}] [expr {$hub_y - 0.54}]
}
utl::info FLW 942 "Clock gates fixed at the hub ($hub_x, $hub_y) um."
