# edc_monitor, functional mode (times in ps, loads in fF)

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
# clk_cfg is every second clk_core pulse, passed by the divider's clock gate
# in clock_control, so it is declared on that gate's output.
set cfg_gate [get_cells -hierarchical -filter {ref_name =~ ICG* && full_name =~ *u_clock_control*u_cfg_gate*} *]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins -of_objects $cfg_gate -filter "direction == output"]
set_clock_uncertainty -setup 28 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# rck0 to rck3
foreach device {0 1 2 3} {
  create_clock -name rck$device -period 1000 [get_ports rck$device]
}
set_clock_uncertainty -setup 30 [get_clocks {rck0 rck1 rck2 rck3}]
set_clock_uncertainty -hold 8 [get_clocks {rck0 rck1 rck2 rck3}]

# PHY clocks rck0_phy to rck3_phy
# The PHY port registers sit inside the partitions' timing views, so each
# device's PHY ports are timed against a virtual clock whose source latency
# is the mean rck arrival at the partition's rck registers, counted from the
# top's rckN port. make phy-latency measures it flat on the routed layout of
# both levels and writes one file for each corner.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
} else {
  set corner SS
}
if {[info exists ::env(PHY_LATENCY_ESTIMATE)] && $::env(PHY_LATENCY_ESTIMATE) eq "1"} {
  # CI times the top before any layout. The estimate is the mean over the
  # four devices that make phy-latency measured on the last routed layout (R2).
  set estimate [dict get {SS 145.3 TT 107.7 FF 87.4} $corner]
  foreach device {0 1 2 3} {
    set rck_phy_latency($device) $estimate
  }
  puts "PHY clocks: estimated latency of $estimate ps at $corner, not a measured figure"
} else {
  # A build's figures lie under its own folder: build, or build/l8 for the
  # eight-lane derivative (EDC_BUILD).
  set build_root [expr {[info exists ::env(EDC_BUILD)] ? $::env(EDC_BUILD) : "build"}]
  set latency_file $build_root/flow/edc_monitor/rck_phy_latency_$corner.tcl
  if {![file readable $latency_file]} {
    error "$latency_file is missing: run make phy-latency once both levels are routed"
  }
  source $latency_file
}
foreach device {0 1 2 3} {
  create_clock -name rck${device}_phy -period 1000
  set_clock_latency -source $rck_phy_latency($device) [get_clocks rck${device}_phy]
}
set_clock_uncertainty -setup 30 [get_clocks {rck0_phy rck1_phy rck2_phy rck3_phy}]
set_clock_uncertainty -hold 8 [get_clocks {rck0_phy rck1_phy rck2_phy rck3_phy}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it takes 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan enable is held low in functional mode, which also keeps the test
# enable of every clock gate, the clk_cfg divider's too, off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" phy*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# PHY ports, south edge
foreach device {0 1 2 3} {
  set phy_inputs [get_ports -filter "direction == input" phy${device}_*]
  set phy_outputs [get_ports -filter "direction == output" phy${device}_*]
  set_input_delay -clock rck${device}_phy -max 650 $phy_inputs
  set_input_delay -clock rck${device}_phy -min 0 $phy_inputs
  set_output_delay -clock rck${device}_phy -max 650 $phy_outputs
  set_output_delay -clock rck${device}_phy -min 0 $phy_outputs
}

# Scheduler retry port, north edge
set_input_delay {*}$core_outside -max 470 [get_ports -filter "direction == input" sched_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" sched_*]
set_output_delay {*}$core_outside -max 470 [get_ports -filter "direction == output" sched_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" sched_*]

# cfg_phase tells the AXI master, which runs on clk_core, which core edge is a
# clk_cfg edge. It has no budget of its own and takes the scheduler port's.
set_output_delay {*}$core_outside -max 470 [get_ports cfg_phase]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_phase]

# AXI4-Lite, north edge
set_input_delay {*}$cfg_outside -max 847 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$cfg_outside -max 847 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# Scan ports, north edge
# Bit 8N+k is chain k of partition N (0 to 3 on rckN, 4 to 7 on clk_core),
# and bits 32 to 35 are the top's own clk_core chains.
foreach device {0 1 2 3} {
  foreach chain {0 1 2 3 4 5 6 7} {
    set bit [expr {8 * $device + $chain}]
    if {$chain < 4} {
      set outside [list -clock rck${device}_phy]
    } else {
      set outside $core_outside
    }
    set_input_delay {*}$outside -max 470 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max 470 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
  }
}
foreach bit {32 33 34 35} {
  set_input_delay {*}$core_outside -max 470 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$core_outside -max 470 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$bit\]"]
}

# Resets
# Every reset input is asynchronous and enters reset synchronizers only, at
# the top or in a partition, so its delay there is bounded instead of timed.
set reset_ports [get_ports {core_rst_n cfg_rst_n rck0_rst_n rck1_rst_n rck2_rst_n rck3_rst_n}]
# The bound counts the clock latency at the synchronizers, because the
# partitions' timing views carry their own latency in their reset pins' arcs
# and would otherwise read up to 150 ps better than the layout.
set_max_delay 900 -from $reset_ports
# Removal is not checked at the synchronizers' clear pins, because they
# release the reset on their own clock.
set_false_path -hold -from $reset_ports
# The partitions' timing views give their reset pins a check against the
# pin's own clock, which an unclocked input leaves unconstrained. Each reset
# is therefore launched by its own clock, and the bound above still replaces
# the cycle.
set_input_delay 0 -clock clk_core [get_ports {core_rst_n cfg_rst_n}]
foreach device {0 1 2 3} {
  set_input_delay 0 -clock rck$device [get_ports rck${device}_rst_n]
}
