# Latency of the PHY virtual clocks, flat across both routed levels, one corner
source [file join [file dirname [info script]] flat_common.tcl]

# TT has no parasitics of its own and times on the slow SPEF, so the
# libraries follow PROCESS and the SPEF files follow CORNER_NAME.
set run(process) $::env(PROCESS)
if {$run(process) ni {SS TT FF}} {
  stop "PROCESS must be SS, TT or FF, not $run(process)"
}
puts $report "Mean rck arrival at the partitions' rck registers and port registers from the\
  top's rckN ports, $run(process) libraries, $run(corner) parasitics (ps)\n"

# Inputs
require_inputs {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC PARTITION_LATENCY}
read_corner_libraries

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
if {[lsort $partition_names] ne {u_channel0 u_channel1 u_channel2 u_channel3}} {
  stop "expected u_channel0 to u_channel3, found: $partition_names"
}

read_spef $::env(TOP_SPEF)
foreach name $partition_names {
  read_spef -path $name $::env(PARTITION_SPEF)
}
check_annotation

# Constraints
# The sign-off SDCs read the figures that this session writes, so it reads
# the flow SDC, whose rck clocks, drivers and derates are theirs as well.
# Before the tree that SDC counts no top part in the PHY clocks' latency,
# which moves only those virtual clocks, and they reach no register.
set ::env(SIGNOFF_CORNER) $run(process)
set ::clock_tree_built 0
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "the SDC stops: $message"
}
set_propagated_clock [all_clocks]

# The partition's own figure, from its rck pin
set rck_port_latency ""
source $::env(PARTITION_LATENCY)
if {![string is double -strict $rck_port_latency]} {
  stop "no rck_port_latency in $::env(PARTITION_LATENCY)"
}
set partition_latency $rck_port_latency

# Mean arrival at the rck registers of each partition
# The set is the one that the partition's figure averages over: registers
# that capture on the rising edge, without macros and without cells that
# drive a clock (gates and dividers). Each register counts midway between
# its early and late arrival, from the rising edge at 0.
proc midway_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    stop "no rck arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

puts $report "\n[format "%-12s %9s %10s %10s %10s %10s %10s" partition registers \
  "partition" "flat mean" difference min max]"
set counts {}
foreach name $partition_names {
  set device [string index $name end]
  set clock [get_clocks rck$device]
  set arrivals {}
  set outside 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match $name/* [get_full_name $pin]]} {
      incr outside
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    lappend arrivals [midway_arrival $pin]
  }
  if {[llength $arrivals] == 0} {
    stop "no rck$device register found in $name"
  }
  lappend counts [llength $arrivals]
  set mean [mean $arrivals]
  set register_mean($device) $mean
  puts $report [format "%-12s %9d %10.1f %10.1f %10.1f %10.1f %10.1f" $name [llength $arrivals] \
    $partition_latency $mean [expr {$mean - $partition_latency}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  puts $table [join [list $run(mode) $run(process) "registers $name" rck$device mean \
    [llength $arrivals] [format %.1f $partition_latency] [format %.1f $mean] -] \t]
  if {$outside > 0} {
    puts $report "  $outside rck$device registers outside $name are left out"
  }
}
if {[llength [lsort -unique $counts]] != 1} {
  stop "the partitions count different numbers of rck registers: $counts"
}

# Mean arrival at the port registers of each partition
# The PHY budgets count from the port registers alone: each register that a
# PHY input reaches and each that drives a PHY output, found as flat timing
# finds them.
set phy_inputs [get_ports -filter "direction == input" phy*]
set phy_outputs [get_ports -filter "direction == output" phy*]
set port_clock_pins [dict create]
foreach {search end} [list [list -from $phy_inputs] endpoint [list -to $phy_outputs] startpoint] {
  foreach path [find_timing_paths -path_delay max {*}$search -group_path_count 10000000 \
                  -endpoint_path_count 1 -slack_max 1e9] {
    set instance [get_property [get_pins [get_full_name [get_property $path $end]]] instance]
    foreach pin [get_pins -of_objects $instance -filter "is_register_clock == 1"] {
      dict set port_clock_pins [get_full_name $pin] 1
    }
  }
}
puts $report "\nPort registers: each counts midway between its early and late arrival, and\
  the mean goes into the SDCs"
puts $report [format "%-12s %9s %10s %10s %10s %10s" partition registers "flat mean" \
  "vs all rck" min max]
set counts {}
foreach name $partition_names {
  set device [string index $name end]
  set arrivals {}
  foreach pin [dict keys $port_clock_pins] {
    if {[string match $name/* $pin]} {
      lappend arrivals [midway_arrival [get_pins $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    stop "no PHY port registers found in $name"
  }
  lappend counts [llength $arrivals]
  set mean [mean $arrivals]
  set flat_latency($device) [format %.1f $mean]
  puts $report [format "%-12s %9d %10.1f %10.1f %10.1f %10.1f" $name [llength $arrivals] $mean \
    [expr {$mean - $register_mean($device)}] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
  puts $table [join [list $run(mode) $run(process) "latency $name" rck$device mean \
    [llength $arrivals] [format %.1f $partition_latency] $flat_latency($device) -] \t]
}
if {[llength [lsort -unique $counts]] != 1} {
  stop "the partitions count different numbers of port registers: $counts"
}

# Figures for the SDCs
set file [open $::env(LATENCY) w]
puts $file "# Generated by scripts/phy_latency.tcl (make phy-latency); do not edit"
puts $file "# Mean rck arrival at the [lindex $counts 0] PHY port registers of each partition from\
  the top's rckN port, midway between early and late,"
puts $file "# $run(process) corner, flat on the routed netlists and parasitics of both levels (ps)"
foreach device [lsort [array names flat_latency]] {
  puts $file "set rck_phy_latency($device) $flat_latency($device)"
}
close $file
puts $report "\nWritten to $::env(LATENCY)"

finish
