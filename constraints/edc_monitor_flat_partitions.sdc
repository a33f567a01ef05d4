# Partition exceptions for flat timing of edc_monitor (times in ps)

# The top's own constraints see each partition through its timing view, so
# they carry none of the partition's internal exceptions. These repeat the
# crossing bounds of the partition's constraints, in both modes, with its rck
# renamed to the rckN that reaches copy N.

# Crossings between rckN and clk_core
foreach device {0 1 2 3} {
  # rckN to clk_core goes through two-flop synchronizers and Gray pointers,
  # so the delay is bounded to keep pointer bits within one core period.
  set_max_delay 900 -ignore_clock_latency -from [get_clocks rck$device] -to [get_clocks clk_core]
  # Hold is not checked rckN to clk_core, because the clocks are asynchronous.
  set_false_path -hold -from [get_clocks rck$device] -to [get_clocks clk_core]
  # clk_core to rckN goes through two-flop synchronizers, Gray pointers and
  # configuration words held behind a synchronized request, bounded the same way.
  set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rck$device]
  # Hold is not checked clk_core to rckN, because the clocks are asynchronous.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rck$device]
}
