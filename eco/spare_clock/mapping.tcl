# Clock of a spare flop taken by a metal-only change, shown once on a copy
# of the routed 3.0 top
#
# From release 3.0 every spare flop's clock pin is tied low in its cluster.
# A change that puts one to use cuts that tie and joins the clock pin to
# the clock net of the register that its new logic stands beside, here the
# retry merge's retry_stall register on the ungated clk_core leaf. No data
# pin moves: the flop keeps D, SI and SE tied and drives nothing, so the
# function is that of 3.0, and the run shows the clock move alone (the
# nets changed, the routed leaf and its timing).
set eco_name spare_clock

# The leaf and the tie net are routed below M6, as a real change would be.
set eco_signal_layers M2-M5

set eco_nets {}

set eco_flop {
  role clock_demo
  kind SDFH
  anchor {u_retry_merge.retry_stall$_SDFFE_PP0P_}
  pins {}
}

set eco_gates {}

set eco_moves {}
