# Flat timing of edc_monitor with its edc_channel partitions, one mode and corner
source [file join [file dirname [info script]] flat_common.tcl]

puts $report "Flat timing of edc_monitor, mode $run(mode), $run(corner) corner ($run(process)),\
  propagated clocks (ps)\n"

# Inputs
require_inputs {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC PARTITION_SDC}
set spef_of [dict create]
if {[info exists ::env(INSTANCE_SPEFS)]} {
  set spef_of $::env(INSTANCE_SPEFS)
}
dict for {instance file} $spef_of {
  if {![file readable $file]} {
    stop "SPEF of $instance cannot be read: $file"
  }
  puts $report [format "%-18s %s" "SPEF $instance" $file]
}
read_corner_libraries

# Netlists
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design edc_monitor
check_links
set partition_names {}
foreach partition [get_cells -filter "ref_name == edc_channel" *] {
  if {![get_property $partition is_hierarchical]} {
    stop "partition [get_full_name $partition] has no netlist"
  }
  lappend partition_names [get_full_name $partition]
}
if {[llength $partition_names] != 4} {
  stop "expected four edc_channel instances, found: $partition_names"
}
puts $report "Partitions [join $partition_names {, }]"

# Parasitics, the top's and one file for each partition
read_spef $::env(TOP_SPEF)
foreach instance [dict keys $spef_of] {
  if {$instance ni $partition_names} {
    stop "SPEF given for $instance, which is not a partition instance"
  }
}
foreach name $partition_names {
  if {![dict exists $spef_of $name]} {
    dict set spef_of $name $::env(PARTITION_SPEF)
  }
  read_spef -path $name [dict get $spef_of $name]
}
check_annotation

# Constraints
# The top's SDC picks the partition's rck arrival by this corner name.
set ::env(SIGNOFF_CORNER) $run(process)
set ::clock_tree_built 1
read_constraints [list $::env(SDC) $::env(PARTITION_SDC)] 1
set_propagated_clock [all_clocks]
check_constraints 1

# Start and end sets
set top_cells [get_cells -filter "ref_name != edc_channel" *]
set partition_cells {}
foreach name $partition_names {
  set cells_of($name) [get_cells $name/*]
  lappend partition_cells {*}$cells_of($name)
}
set phy_input_ports [get_ports -filter "direction == input" phy*]
set phy_output_ports [get_ports -filter "direction == output" phy*]
set interface_input_ports [get_ports -filter "direction == input" {sched_* s_axi_*}]
set interface_output_ports [get_ports -filter "direction == output" {sched_* s_axi_* cfg_phase}]
set other_input_ports [get_ports -filter "direction == input" {scan_* *_rst_n}]
set other_output_ports [get_ports -filter "direction == output" scan_*]

# Every port that is not a clock must fall in exactly one of the sets.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set classified {}
foreach port [concat $phy_input_ports $phy_output_ports $interface_input_ports \
                $interface_output_ports $other_input_ports $other_output_ports] {
  lappend classified [get_full_name $port]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set count [llength [lsearch -all -exact $classified $name]]
  if {$name ni $clock_ports && $count != 1} {
    stop "port $name is in $count of the port sets"
  }
}

# Groups
group_header "Slack by group"
foreach name $partition_names {
  time_group "inside $name" [list [list -from $cells_of($name) -to $cells_of($name)]]
}
time_group "partition to top" [list [list -from $partition_cells -to $top_cells]]
time_group "top to partition" [list [list -from $top_cells -to $partition_cells]]
time_group "top internal" [list [list -from $top_cells -to $top_cells]]
time_group "PHY inputs" [list [list -from $phy_input_ports]]
time_group "PHY outputs" [list [list -to $phy_output_ports]]
time_group "scheduler and AXI ports" [list [list -from $interface_input_ports] \
  [list -to $interface_output_ports]]
time_group "scan and reset ports" [list [list -from $other_input_ports] \
  [list -to $other_output_ports]]
time_group "all paths" [list {}]

# Paths that no group holds
# Each endpoint's worst path is placed by where it starts and ends. A path
# between two partitions belongs to no group above.
set stray {}
dict for {endpoint entry} [endpoint_worst max [list {}]] {
  set startpoint [lindex $entry 1]
  if {[regexp {^(u_channel\d+)/} $startpoint -> from] && [regexp {^(u_channel\d+)/} $endpoint -> to]
      && $from ne $to} {
    lappend stray "$startpoint to $endpoint"
  }
}
puts $report "\nWorst paths between two partitions: [llength $stray]"
foreach path [lrange $stray 0 9] {
  puts $report "  $path"
}

# PHY port registers
# The top's SDC times device N's PHY ports against the virtual clock rckN_phy,
# whose latency is the mean rck arrival at the partition's port registers,
# each register midway between its early and late arrival. Here the real
# registers are timed, so the same mean in the flat design is compared with
# that latency, and the PHY groups are timed again with the virtual clocks
# moved to it. The early and late means are reported beside it: they differ
# by the derates and the pins' capacitance ranges, and every PHY check
# already carries half of that spread through its real register.
foreach device {0 1 2 3} {
  if {![info exists ::rck_phy_latency($device)] || $::rck_phy_latency($device) <= 0} {
    stop "the SDC found no PHY clock latency for device $device"
  }
}
set port_registers {}
dict for {endpoint entry} [endpoint_worst max [list [list -from $phy_input_ports]]] {
  lappend port_registers $endpoint
}
dict for {endpoint entry} [endpoint_worst max [list [list -to $phy_output_ports]]] {
  lappend port_registers [lindex $entry 1]
}
set port_clock_pins [dict create]
foreach name $port_registers {
  set instance [get_property [get_pins $name] instance]
  foreach pin [get_pins -of_objects $instance -filter "is_register_clock == 1"] {
    dict set port_clock_pins [get_full_name $pin] 1
  }
}

# The SDC's figure must lie within 2 ps of the flat mean.
set latency_tolerance 2.0
puts $report "\nPHY port registers: mean rck arrival at their clock pins, derates included,\
  each register midway between early and late"
puts $report [format "%-12s %10s %12s %10s %10s %10s %10s %10s %10s" partition registers \
  "SDC latency" "flat mean" difference early late min max]
foreach name $partition_names {
  set device [string range $name end end]
  set arrivals {}
  set early_arrivals {}
  set late_arrivals {}
  foreach pin [dict keys $port_clock_pins] {
    if {[string match $name/* $pin]} {
      set early [get_property [get_pins $pin] arrival_min_rise]
      set late [get_property [get_pins $pin] arrival_max_rise]
      lappend early_arrivals $early
      lappend late_arrivals $late
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  if {[llength $arrivals] == 0} {
    stop "no PHY port registers found in $name"
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set flat_latency($device) $mean
  set difference [expr {$mean - $::rck_phy_latency($device)}]
  puts $report [format "%-12s %10d %12.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $name $count \
    $::rck_phy_latency($device) $mean $difference \
    [expr {[tcl::mathop::+ {*}$early_arrivals] / $count}] \
    [expr {[tcl::mathop::+ {*}$late_arrivals] / $count}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  puts $table [join [list $run(mode) $run(corner) "latency $name" rck$device latency \
    $count [format %.1f $::rck_phy_latency($device)] [format %.1f $mean] -] \t]
  if {abs($difference) > $latency_tolerance && $run(judged)} {
    lappend failures "PHY clock latency of rck${device}_phy: SDC\
      [format %.1f $::rck_phy_latency($device)] ps, flat mean [format %.1f $mean] ps,\
      [format %.1f [expr {abs($difference)}]] ps apart (tolerance $latency_tolerance)"
  }
}

foreach device [array names flat_latency] {
  set_clock_latency -source $flat_latency($device) [get_clocks rck${device}_phy]
}
group_header "PHY ports with each virtual clock at the flat mean arrival"
time_group "PHY inputs, flat mean" [list [list -from $phy_input_ports]]
time_group "PHY outputs, flat mean" [list [list -to $phy_output_ports]]
foreach device [array names flat_latency] {
  set_clock_latency -source $::rck_phy_latency($device) [get_clocks rck${device}_phy]
}

report_worst_paths "*flat mean"

# Port budget references
# The top's SDC counts the scheduler, AXI and core scan budgets from the mean
# clock arrival at the port registers, and the flat design takes that mean
# over registers that the top alone does not see. It is given without
# derates, as the level's own report gives it, so the derates go last.
unset_timing_derate
puts $report "\nMean clock arrival that the port budgets count from, without derates"
foreach clock {clk_core clk_cfg} {
  set mean [mean_clock_arrival $clock]
  puts $report [format "%-10s %8.1f" $clock $mean]
  puts $table [join [list $run(mode) $run(corner) "reference $clock" $clock mean - \
    [format %.1f $mean] - -] \t]
}

finish
