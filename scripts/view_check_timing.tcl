# Slack of the paths across the partition pins, one mode and corner
# VIEW=liberty times the top with the partition's hand-off Liberty, and
# VIEW=flat the top with both netlists and their parasitics.
source [file join [file dirname [info script]] flat_common.tcl]

set view $::env(VIEW)
if {$view ni {liberty flat}} {
  stop "VIEW must be liberty or flat, not '$view'"
}
puts $report "Slack across the edc_channel pins, $view view, mode $run(mode), $run(corner)\
  corner ($run(process)), propagated clocks (ps)\n"

# Every loaded net must have parasitics
# This is check_annotation of the flat timing, except that a pin without a
# net is also taken when the timer names that net NULL, as it does once a
# partition is linked to its Liberty.
proc check_loaded_annotation {} {
  global report
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set counts [dict create]
  set listed [dict create unannotated {} partial {}]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$section ne "" && [llength [get_pins -quiet $line]] == 1} {
      dict lappend listed $section $line
    } else {
      stop "unparsed line in the annotation report: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]
        || [dict get $counts $section] != [llength [dict get $listed $section]]} {
      stop "annotation report: the $section count and its list disagree"
    }
  }
  set unloaded 0
  set missing {}
  foreach name [dict get $listed unannotated] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL} || ([llength [get_pins -quiet -of_objects $net]] == 1
                              && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  set partial [dict get $listed partial]
  puts $report "Parasitics: [llength $missing] unannotated and [llength $partial] partly\
    annotated drivers; $unloaded drivers without a load"
  if {[llength $missing] > 0 || [llength $partial] > 0} {
    stop "parasitics missing at [join [concat [lrange $missing 0 9] [lrange $partial 0 9]] { }]"
  }
}

# Inputs and netlists
if {$view eq "liberty"} {
  require_inputs {TOP_NETLIST TOP_SPEF PARTITION_LIB SDC}
  read_corner_libraries
  read_liberty $::env(PARTITION_LIB)
  set model [get_lib_cells -quiet */edc_channel]
  if {[llength $model] != 1} {
    stop "the partition Liberty holds [llength $model] cells named edc_channel"
  }
  set library [get_name [get_property $model library]]
  if {$library ne "edc_channel_$run(corner)"} {
    stop "the partition Liberty is $library, not the view of the $run(corner) corner"
  }
  puts $report [format "%-18s %s" "Liberty library" $library]
  read_verilog $::env(TOP_NETLIST)
} else {
  require_inputs {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC PARTITION_SDC}
  read_corner_libraries
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
}
link_design edc_monitor
check_links

set partition_names {}
foreach partition [get_cells -filter "ref_name == edc_channel" *] {
  set hierarchical [get_property $partition is_hierarchical]
  if {$hierarchical != ($view eq "flat")} {
    stop "partition [get_full_name $partition] is not linked to its $view view"
  }
  lappend partition_names [get_full_name $partition]
}
if {[llength $partition_names] != 4} {
  stop "expected four edc_channel instances, found: $partition_names"
}
puts $report "Partitions [join $partition_names {, }]"

# Parasitics
read_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
  foreach name $partition_names {
    read_spef -path $name $::env(PARTITION_SPEF)
  }
}
check_loaded_annotation

# Constraints
# The project's SDCs pick their figures of the corner by SIGNOFF_CORNER, the
# hand-off SDC by the global corner.
set ::env(SIGNOFF_CORNER) $run(process)
set ::corner $run(process)
set ::clock_tree_built 1

# Port budgets that count from the mean clock arrival take the register
# nearest that mean as their reference. Flat, the partitions' registers move
# the mean, and with it the budgets of the ports, so the flat session takes
# the reference registers that the Liberty session found.
set sdc_text [read [set channel [open $::env(SDC)]]]
close $channel
set referenced_clocks [lsort -unique [regexp -all -inline -- {\[at_mean_arrival \w+\]} $sdc_text]]
set referenced_clocks [lmap call $referenced_clocks {string range [lindex $call 1] 0 end-1}]
set sdc $::env(SDC)
if {$view eq "flat"} {
  require_inputs {REFERENCES}
  set references [read [set channel [open $::env(REFERENCES)]]]
  close $channel
  foreach clock $referenced_clocks {
    if {![dict exists $references $clock]} {
      stop "no reference register of $clock in $::env(REFERENCES)"
    }
    set reference [dict get $references $clock]
    set sdc_text [string map [list "\[at_mean_arrival $clock\]" \
      "\[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"] $sdc_text]
    puts $report [format "%-18s %s" "reference $clock" $reference]
  }
  set sdc [file rootname $::env(OUT)].sdc
  set channel [open $sdc w]
  puts -nonewline $channel $sdc_text
  close $channel
}

# A Liberty view can't carry a constant on its pins inside. The timer warns
# once (STA-3793), in whichever command first updates timing, so the warning
# is silenced here and the pins are listed below instead.
if {$view eq "liberty"} {
  suppress_message STA 3793
}
read_sdc $sdc
if {$view eq "flat"} {
  read_sdc $::env(PARTITION_SDC)
}
set_propagated_clock [all_clocks]
check_constraints 1

if {$view eq "liberty"} {
  set channel [open $::env(REFERENCES) w]
  foreach clock $referenced_clocks {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      stop "no reference register for the budgets of $clock"
    }
    set reference [get_full_name [lindex $words $at+1]]
    puts $channel [list $clock $reference]
    puts $report [format "%-18s %s" "reference $clock" $reference]
  }
  close $channel
}

# Partition pins held by case analysis
# Flat, the constant reaches the partition's cells, and the comparison with
# the Liberty view shows what it changes there. The timer gives the value of
# leaf pins only, so the list is made in the Liberty view.
if {$view eq "liberty"} {
  report_checks -path_delay max -format end > /dev/null
  set held {}
  foreach name $partition_names {
    foreach pin [get_pins $name/*] {
      set value [sta::pin_sim_logic_value $pin]
      if {$value in {0 1}} {
        lappend held "[get_full_name $pin]=$value"
      }
    }
  }
  puts $report "Partition pins held constant, which the Liberty view can't carry inside:\
    [llength $held] ([join [lrange $held 0 11] {, }])"
}

# Partition pins by class and direction
# Every pin but the two clocks must fall in one class, so that a new port
# of the partition is not left out unseen.
set classes {
  rec rec_* retry retry_* stat stat_* cfg cfg_* track_enable track_enable
  scan scan_* phy phy_* reset *_rst_n
}
set clock_pins {clk_core rck}
set groups [dict create]
foreach name $partition_names {
  set device [string range $name end end]
  set pins [get_pins $name/*]
  if {[llength $pins] == 0} {
    stop "no pins found on $name"
  }
  foreach pin $pins {
    set port [string range [get_full_name $pin] [string length $name/] end]
    if {$port in $clock_pins} {
      continue
    }
    set class ""
    foreach {candidate pattern} $classes {
      if {[string match $pattern $port]} {
        set class $candidate
        break
      }
    }
    if {$class eq ""} {
      stop "partition pin $name/$port is in no class"
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      stop "partition pin $name/$port has direction $direction"
    }
    dict lappend groups [list $class $direction $device] $pin
  }
}

# Worst slack of each group
# Only the worst path of each path group is needed, since the worst of all
# the paths through a set of pins is the worst of some path group.
puts $report [format "\n%-14s %-7s %-6s %-6s %6s %10s  %s" class pins device check count slack \
  "worst path"]
set timed 0
foreach key [lsort [dict keys $groups]] {
  lassign $key class direction device
  set pins [dict get $groups $key]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1 -slack_max 1e9] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      puts $report [format "%-14s %-7s %-6s %-6s %6d %10s" $class $direction $device $check \
        [llength $pins] "no path"]
      puts $table [join [list $run(mode) $run(corner) $view $class $direction $device $check \
        [llength $pins] - - -] \t]
      continue
    }
    incr timed
    lassign $worst slack startpoint endpoint
    puts $report [format "%-14s %-7s %-6s %-6s %6d %10.1f  %s to %s" $class $direction $device \
      $check [llength $pins] $slack $startpoint $endpoint]
    puts $table [join [list $run(mode) $run(corner) $view $class $direction $device $check \
      [llength $pins] [format %.2f $slack] $startpoint $endpoint] \t]
  }
}
if {$timed == 0} {
  stop "no path crosses a partition pin"
}

finish
