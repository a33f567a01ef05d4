# Trunk report: the clock gates of clk_core and the timing of their enables
source [file dirname [info script]]/clock_flat.tcl
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir
set name trunk_${clock_corner}_$clock_mode
set report [open $out_dir/$name.rpt w]
puts $report "Clock gates of clk_core, $clock_corner corner, $clock_mode mode, flat design with extracted parasitics"

# Placement of cells in a layout, from its COMPONENTS section
proc placements {variable wanted} {
  if {![info exists ::env($variable)]} {
    unreadable "$variable is not set"
  }
  set path [input_file $::env($variable)]
  set channel [open $path]
  set found [dict create]
  set units ""
  set section 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} {
      continue
    }
    if {[regexp {^\s*COMPONENTS\s+\d+\s*;} $line]} {
      set section 1
      continue
    }
    if {!$section} {
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    if {![regexp {^\s*-\s+(\S+)\s} $line -> instance] || $instance ni $wanted} {
      continue
    }
    if {![regexp {^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;} \
            $line -> master x y orient]} {
      unreadable "placement of $instance not understood in $path: '$line'"
    }
    dict set found $instance [list $master $x $y $orient]
  }
  close $channel
  if {$units eq ""} {
    unreadable "no distance units in $path"
  }
  foreach instance $wanted {
    if {![dict exists $found $instance]} {
      unreadable "$instance is not placed in $path"
    }
  }
  dict for {instance entry} $found {
    lassign $entry master x y orient
    dict set found $instance [list $master [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
  }
  return $found
}

# Gates on the clk_core tree
set core_root [port_pin clk_core]
set core [clock_sinks $core_root]
set gates [dict get $core gates]
if {[llength $gates] == 0} {
  unreadable "no clock gate on the clk_core tree"
}

# Places of the gates, in the top's coordinates
set top_cells {}
set channel_cells {}
foreach clock_pin $gates {
  set instance [get_full_name [get_property $clock_pin instance]]
  if {[regexp {^(u_channel\d+)/(.*)$} $instance -> partition local]} {
    lappend top_cells $partition
    lappend channel_cells $local
  } else {
    lappend top_cells $instance
  }
}
set top_places [placements TOP_DEF [lsort -unique $top_cells]]
set channel_places [placements CHANNEL_DEF [lsort -unique $channel_cells]]

proc place_of {instance} {
  if {![regexp {^(u_channel\d+)/(.*)$} $instance -> partition local]} {
    lassign [dict get $::top_places $instance] master x y
    return [format "(%.2f, %.2f)" $x $y]
  }
  lassign [dict get $::top_places $partition] master origin_x origin_y orient
  lassign [dict get $::channel_places $local] master x y
  if {$orient ne "N"} {
    return [format "(%.2f, %.2f) in %s, placed %s" $x $y $partition $orient]
  }
  return [format "(%.2f, %.2f)" [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
}

# Each gate: place, insertion to its output and the arrivals at its sinks
# Arrivals count from the clk_core port, with the constraints' derates.
# Sink skew is the latest late less the earliest early arrival.
set gate_rows {}
set fewest ""
foreach clock_pin $gates {
  set output [gate_output $clock_pin]
  set instance [get_full_name [get_property $clock_pin instance]]
  set fanout [clock_sinks $output]
  set pins [lmap entry [concat [dict get $fanout flops] [dict get $fanout srams]] {lindex $entry 0}]
  set count [llength $pins]
  if {$fewest eq "" || $count < $fewest} {
    set fewest $count
  }
  set row [list $instance [get_property [get_property $clock_pin instance] ref_name] [place_of $instance] \
    [llength [dict get $fanout flops]] [llength [dict get $fanout srams]]]
  if {$count > 0} {
    set figures [arrival_figures $pins $core_root]
    set insertion [expr {[late_arrival $output] - [late_arrival $core_root]}]
    lappend row [format %.1f $insertion] [format %.1f [dict get $figures min]] \
      [format %.1f [dict get $figures max]] [format %.1f [dict get $figures skew]] \
      [format %.1f [dict get $figures spread]]
  }
  lappend gate_rows $row
}
set gate_rows [lsort -index 0 $gate_rows]
puts $report ""
puts $report [format "%-36s %-18s %-18s %6s %5s %9s %8s %8s %8s %8s" gate cell "place (um)" \
  flops SRAMs insertion "sink min" "sink max" skew spread]
foreach row $gate_rows {
  puts $report [format "%-36s %-18s %-18s %6s %5s %9s %8s %8s %8s %8s" {*}$row {*}[lrepeat 5 ""]]
}
target "sinks behind every clk_core gate, $clock_corner $clock_mode" "at least 1" \
  "fewest $fewest, [llength $gates] gates" [expr {$fewest > 0}]

# Enable timing
# The test enable pin has no check in either mode, because scan_en is a
# constant there by case analysis.
proc compare_instances {first second} {
  return [string compare [get_full_name [get_property $first instance]] \
    [get_full_name [get_property $second instance]]]
}

proc enable_path {enable delay} {
  set paths [find_timing_paths -to $enable -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    return ""
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set clock [get_property $path startpoint_clock]
  return [list [get_property $path slack] [get_full_name $start] \
    [expr {$clock eq "" ? "none" : [get_name $clock]}]]
}

puts $report ""
puts $report [format "%-36s %-6s %8s  %-8s %s" gate check slack "from" startpoint]
set worst [dict create setup "" hold ""]
set unchecked {}
foreach clock_pin [lsort -command compare_instances $gates] {
  set instance [get_property $clock_pin instance]
  set enable [get_pins -of_objects $instance -filter "lib_pin_name == ENA"]
  foreach {check delay} {setup max hold min} {
    set result [enable_path $enable $delay]
    if {$result eq ""} {
      lappend unchecked "[get_full_name $enable] $check"
      puts $report [format "%-36s %-6s %8s" [get_full_name $instance] $check "no path"]
      continue
    }
    lassign $result slack start clock
    puts $report [format "%-36s %-6s %8.1f  %-8s %s" [get_full_name $instance] $check $slack $clock $start]
    set previous [dict get $worst $check]
    if {$previous eq "" || $slack < [lindex $previous 0]} {
      dict set worst $check [list $slack [get_full_name $instance]]
    }
  }
}
foreach check {setup hold} {
  set entry [dict get $worst $check]
  if {$entry eq ""} {
    target "gate enables, $check, $clock_corner $clock_mode" "slack at least 0 ps" "no path" 0
    continue
  }
  lassign $entry slack instance
  target "gate enables, $check, $clock_corner $clock_mode" "slack at least 0 ps" \
    [format "%.1f ps at %s" $slack $instance] [expr {$slack >= 0 && [llength $unchecked] == 0}]
}
if {[llength $unchecked] > 0} {
  puts $report "\nEnables without a timed path: [join $unchecked {, }]"
}

close $report
write_summary $out_dir/$name.summary
