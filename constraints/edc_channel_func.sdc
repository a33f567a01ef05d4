# edc_channel, functional mode (times in ps, loads in fF)

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# rck
create_clock -name rck -period 1000 [get_ports rck]
set_clock_uncertainty -setup 30 [get_clocks rck]
set_clock_uncertainty -hold 8 [get_clocks rck]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable is held low in functional mode, which also keeps the test
# enable of the regional clock gate off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" phy_*]

source /opt/signoff/sdc.tcl
set rck_outside [at_mean_arrival rck]
set core_outside [at_mean_arrival clk_core]

# PHY port, south edge
set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$rck_outside -max 650 $phy_inputs
set_input_delay {*}$rck_outside -min 0 $phy_inputs
set_output_delay {*}$rck_outside -max 650 $phy_outputs
set_output_delay {*}$rck_outside -min 0 $phy_outputs

# Records, retry, configuration and status, north edge
# The top keeps 60% of each cycle for its wires.
set north_inputs [get_ports {rec_ready retry_ready retry_issued retry_accepted track_enable cfg_*}]
set north_outputs [get_ports {rec_valid rec_data retry_valid retry_sequence stat_*}]
set_input_delay {*}$core_outside -max 565 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 565 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# Scan ports, north edge (chains 0 to 3 on rck, 4 to 7 on clk_core)
foreach chain {0 1 2 3} {
  set_input_delay {*}$rck_outside -max 565 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$rck_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$rck_outside -max 565 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$rck_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
foreach chain {4 5 6 7} {
  set_input_delay {*}$core_outside -max 565 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max 565 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# Both reset inputs are asynchronous and enter reset synchronizers only, so
# their delay to the synchronizers' clear pins is bounded instead of timed.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n rck_rst_n}]
# Removal is not checked at those clear pins, because the synchronizers
# release the reset on their own clock.
set_false_path -hold -from [get_ports {core_rst_n rck_rst_n}]

# Crossings between rck and clk_core
# rck to clk_core goes through two-flop synchronizers and Gray pointers, so
# the delay is bounded to keep pointer bits within one core period.
set_max_delay 900 -ignore_clock_latency -from [get_clocks rck] -to [get_clocks clk_core]
# Hold is not checked rck to clk_core, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks rck] -to [get_clocks clk_core]
# clk_core to rck goes through two-flop synchronizers, Gray pointers and
# configuration words held behind a synchronized request, bounded the same way.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rck]
# Hold is not checked clk_core to rck, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rck]
