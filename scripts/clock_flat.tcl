# Flat timing session of edc_monitor with its four partitions at one corner
proc unreadable {message} {
  puts "FAIL: $message"
  exit 2
}

foreach name {CLOCK_CORNER CLOCK_MODE CLOCK_OUT TOP_NETLIST CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    unreadable "$name is not set"
  }
}
set clock_corner $::env(CLOCK_CORNER)
set clock_mode $::env(CLOCK_MODE)
if {![dict exists {slow SS fast FF} $clock_corner] || $clock_mode ni {func shift}} {
  unreadable "unknown corner '$clock_corner' or mode '$clock_mode'"
}
set process [dict get {slow SS fast FF} $clock_corner]

# The top's constraints pick the partition's rck arrival by this name.
set ::env(SIGNOFF_CORNER) $process

proc input_file {path} {
  set path [string map [list "{corner}" $::clock_corner] $path]
  if {![file readable $path] || [file size $path] == 0} {
    unreadable "cannot read $path"
  }
  return $path
}

set top_netlist [input_file $::env(TOP_NETLIST)]
set channel_netlist [input_file $::env(CHANNEL_NETLIST)]
set top_spef [input_file $::env(TOP_SPEF)]
set channel_spef [input_file $::env(CHANNEL_SPEF)]
set sdc [input_file constraints/edc_monitor_$clock_mode.sdc]

# Libraries
set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [input_file [lindex [glob -nocomplain \
      $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*] 0]]
  }
}
read_liberty [input_file $platform/lib/NLDM/fakeram_256x64.lib]

# Netlists, joined at the partition instances
read_verilog $channel_netlist
read_verilog $top_netlist
link_design edc_monitor

set partitions {}
foreach index {0 1 2 3} {
  set instance [get_cells -quiet u_channel$index]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "edc_channel"} {
    unreadable "u_channel$index is not an edc_channel instance"
  }
  lappend partitions u_channel$index
}

# Parasitics of each level
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $channel_spef
}

# Constraints, with the derates of the project's constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Results
# Every target gives one summary line. A script exits 1 when any line fails
# and 2 when something could not be read.
set summary_lines {}
proc target {name limit measured ok} {
  lappend ::summary_lines [list $name $limit $measured [expr {$ok ? "PASS" : "FAIL"}]]
}

proc write_summary {path} {
  set channel [open $path w]
  foreach line $::summary_lines {
    puts $channel [join $line "\t"]
  }
  close $channel
  foreach line $::summary_lines {
    lassign $line name limit measured verdict
    puts [format "%-4s  %-44s %-18s %s" $verdict $name $limit $measured]
  }
  foreach line $::summary_lines {
    if {[lindex $line 3] ne "PASS"} {
      exit 1
    }
  }
}

# Loaded nets without parasitics
# The timer lists drivers whose nets it found no parasitics for. A driver
# with no load there (the unused carry outputs of adders) changes no delay.
proc unannotated_loaded_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set loaded {}
  set listed 0
  set total ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> total]} {
      continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $line]
    }
    if {[llength $pin] != 1} {
      unreadable "parasitic annotation line not understood: '$line'"
    }
    incr listed
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set iterator [$net connected_pin_iterator]
    set loads 0
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[get_property $other direction] eq "input" && ![get_property $other is_port]} {
        incr loads
      }
    }
    $iterator finish
    if {$loads > 0} {
      lappend loaded $line
    }
  }
  if {$total eq "" || $total != $listed} {
    unreadable "parasitic annotation report: $listed drivers listed, count '$total'"
  }
  return $loaded
}

# Clock sinks behind a driver pin
# The net is followed through buffers and inverters down to register clock
# pins (flops and SRAMs), clock gates and anything else that it feeds.
proc clock_fanout {driver} {
  set found [dict create flops {} srams {} gates {} others {}]
  set queue [list $driver]
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      dict lappend found others "[get_full_name $pin] (unconnected)"
      continue
    }
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set load [$iterator next]
      if {[get_property $load is_port]} {
        if {[get_property $load direction] ne "input"} {
          dict lappend found others [get_full_name $load]
        }
        continue
      }
      if {[get_property $load direction] ne "input"} {
        continue
      }
      set instance [get_property $load instance]
      set reference [get_property $instance ref_name]
      set cell [get_lib_cells -quiet -of_objects $instance]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        lappend queue {*}[get_pins -of_objects $instance -filter "direction == output"]
      } elseif {[string match ICG* $reference] && [get_property $load lib_pin_name] eq "CLK"} {
        dict lappend found gates $load
      } elseif {[get_property $load is_register_clock]} {
        if {[string match fakeram* $reference]} {
          dict lappend found srams $load
        } else {
          dict lappend found flops $load
        }
      } else {
        dict lappend found others [get_full_name $load]
      }
    }
    $iterator finish
  }
  return $found
}

# Output pin of a clock gate, from its clock pin
proc gate_output {clock_pin} {
  set instance [get_property $clock_pin instance]
  return [get_pins -of_objects $instance -filter "lib_pin_name == GCLK"]
}

# Late and early rising arrival at a pin, with the derates of the constraints
proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    unreadable "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc early_arrival {pin} {
  set value [get_property $pin arrival_min_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    unreadable "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Arrival figures of a group of clock pins, counted from the arrival at the
# root pin: count, earliest early arrival (min), earliest late arrival,
# mean and latest late arrival (max), spread of the late arrivals, and skew
# as max less min, which takes no credit for the common part of the tree.
proc arrival_figures {pins root} {
  if {[llength $pins] == 0} {
    unreadable "empty group of clock pins"
  }
  set origin [late_arrival $root]
  set earliest ""
  set first ""
  set latest ""
  set sum 0.0
  foreach pin $pins {
    set late [expr {[late_arrival $pin] - $origin}]
    set early [expr {[early_arrival $pin] - $origin}]
    set sum [expr {$sum + $late}]
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    if {$first eq "" || $late < $first} {
      set first $late
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  return [dict create count [llength $pins] min $earliest min_late $first \
    mean [expr {$sum / [llength $pins]}] max $latest spread [expr {$latest - $first}] \
    skew [expr {$latest - $earliest}]]
}

proc figures_row {name figures} {
  return [format "%-30s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name [dict get $figures count] \
    [dict get $figures min] [dict get $figures min_late] [dict get $figures mean] \
    [dict get $figures max] [dict get $figures spread] [dict get $figures skew]]
}

proc figures_header {} {
  return [format "%-30s %7s %8s %8s %8s %8s %8s %8s" group sinks min "min late" mean max \
    spread skew]
}

# Clocks that the timer gives a pin
proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc partition_of {pin} {
  if {[regexp {^(u_channel\d+)/} [get_full_name $pin] -> partition]} {
    return $partition
  }
  return top
}

# Pin of a top-level port, as the timer lists it on the port's net
proc port_pin {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    unreadable "no port $name"
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    unreadable "port $name has no net"
  }
  set iterator [$net connected_pin_iterator]
  set found ""
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin is_port] && [get_full_name $pin] eq $name} {
      set found $pin
    }
  }
  $iterator finish
  if {$found eq ""} {
    unreadable "port $name is not on its own net"
  }
  return $found
}

# Sinks of a clock root, with the regional gate that each sits behind
# Returns a dict: flops and srams as lists of {pin gate}, where gate is the
# output pin of the nearest clock gate or "" for none, gates as the clock
# pins of every gate found, and others.
proc clock_sinks {root} {
  set result [dict create flops {} srams {} gates {} others {}]
  set pending [list [list $root ""]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry driver gate
    set fanout [clock_fanout $driver]
    foreach kind {flops srams} {
      foreach pin [dict get $fanout $kind] {
        dict lappend result $kind [list $pin $gate]
      }
    }
    dict lappend result others {*}[dict get $fanout others]
    foreach clock_pin [dict get $fanout gates] {
      dict lappend result gates $clock_pin
      lappend pending [list [gate_output $clock_pin] [gate_output $clock_pin]]
    }
  }
  return $result
}
