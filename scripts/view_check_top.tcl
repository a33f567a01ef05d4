# Slack at the top's own ports, one mode and corner
# VIEW=flat times the routed top with its partitions, VIEW=liberty a shell
# around the top's hand-off Liberty, both under the hand-off SDC.
source [file join [file dirname [info script]] flat_common.tcl]

set view $::env(VIEW)
if {$view ni {liberty flat}} {
  stop "VIEW must be liberty or flat, not '$view'"
}
puts $report "Slack at the edc_monitor ports, $view view, mode $run(mode), $run(corner)\
  corner ($run(process)), propagated clocks (ps)\n"

# Inputs and netlists
# The Liberty view has no netlist of its own, so a shell with the top's
# ports is written from the hand-off netlist's port list, with one instance
# of the view inside and the ports wired straight to its pins.
proc write_shell {netlist shell} {
  set channel [open $netlist]
  set declarations {}
  set names {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+edc_monitor\s*\(} $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;\s*$} $line -> direction range name]} {
      lappend declarations "  $direction [string trim $range] $name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule|\w+\s+\w+\s*\()} $line]} {
      break
    }
  }
  close $channel
  if {[llength $names] == 0} {
    stop "no port of edc_monitor found in $netlist"
  }
  set channel [open $shell w]
  puts $channel "// Shell around the edc_monitor Liberty view, written by scripts/view_check_top.tcl"
  puts $channel "module edc_monitor_shell ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  edc_monitor u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $channel "endmodule"
  close $channel
  return [llength $names]
}

if {$view eq "liberty"} {
  require_inputs {TOP_NETLIST TOP_LIB SDC REFERENCES}
  read_corner_libraries
  read_liberty $::env(TOP_LIB)
  set model [get_lib_cells -quiet */edc_monitor]
  if {[llength $model] != 1} {
    stop "the top's Liberty holds [llength $model] cells named edc_monitor"
  }
  set library [get_name [get_property $model library]]
  if {$library ne "edc_monitor_$run(corner)"} {
    stop "the top's Liberty is $library, not the view of the $run(corner) corner"
  }
  puts $report [format "%-18s %s" "Liberty library" $library]
  set shell [file rootname $::env(OUT)].v
  set count [write_shell $::env(TOP_NETLIST) $shell]
  puts $report [format "%-18s %s (%d ports)" shell $shell $count]
  read_verilog $shell
  link_design edc_monitor_shell
  check_links
} else {
  require_inputs {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC PARTITION_SDC}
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
  if {[llength $partition_names] != 4} {
    stop "expected four edc_channel instances, found: $partition_names"
  }
  read_spef $::env(TOP_SPEF)
  foreach name $partition_names {
    read_spef -path $name $::env(PARTITION_SPEF)
  }
  check_annotation
}

# Constraints
# The hand-off SDC picks its figures by the global corner.
set ::env(SIGNOFF_CORNER) $run(process)
set ::corner $run(process)
set ::clock_tree_built 1
set sdc_text [read [set channel [open $::env(SDC)]]]
close $channel

# Two parts of the SDC name objects inside the top, which the Liberty view
# does not have. clk_cfg is declared on the divider's gate, so in the view it
# is declared on the clk_core port, where the view's AXI arcs start, with
# the same edges. The port budgets count from the clock arrival at a
# reference register, so in the view each budget takes that register's
# arrival in the flat session as a fixed offset: late for an input's maximum
# and an output's minimum, early for the other two, as the timer takes them.
set sdc $::env(SDC)
if {$view eq "liberty"} {
  set cfg_target {[get_pins -of_objects $cfg_gate -filter "direction == output"]}
  if {[string first $cfg_target $sdc_text] < 0} {
    stop "the SDC does not declare clk_cfg on the divider's gate as expected"
  }
  set sdc_text [string map [list $cfg_target {-add -master_clock clk_core [get_ports clk_core]}] \
    $sdc_text]
  set count [regsub -all {\-reference_pin \[get_pins \[dict get \$reference_pins (\w+)\]\]} \
    $sdc_text {-reference_arrival \1} sdc_text]
  if {[string first -reference_pin $sdc_text] >= 0} {
    stop "the SDC names a reference pin in a form this check does not know"
  }
  puts $report "Reference registers replaced by offsets: $count"

  set reference_arrival [dict create]
  set channel [open $::env(REFERENCES)]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]
        || ![string is double -strict [lindex $line 3]]} {
      stop "line not understood in $::env(REFERENCES): $line"
    }
    lassign $line clock pin early late
    dict set reference_arrival $clock [list $early $late]
    puts $report [format "%-18s %s, early %.2f, late %.2f" "reference $clock" $pin $early $late]
  }
  close $channel

  proc port_delay {command direction arguments} {
    set at [lsearch -exact $arguments -reference_arrival]
    if {$at < 0} {
      return [uplevel 1 [list $command {*}$arguments]]
    }
    set clock [lindex $arguments $at+1]
    set arguments [lreplace $arguments $at $at+1]
    if {![dict exists $::reference_arrival $clock]} {
      stop "no flat arrival at the reference register of $clock"
    }
    lassign [dict get $::reference_arrival $clock] early late
    set maximum [expr {"-max" in $arguments}]
    if {$maximum == ("-min" in $arguments)} {
      stop "$command with a reference register needs exactly one of -max and -min: $arguments"
    }
    if {$direction eq "input"} {
      set offset [expr {$maximum ? $late : $early}]
    } else {
      set offset [expr {$maximum ? -$early : -$late}]
    }
    set value [lindex $arguments end-1]
    if {![string is double -strict $value]} {
      stop "$command: delay not found in $arguments"
    }
    set arguments [lreplace $arguments end-1 end-1 [expr {$value + $offset}]]
    return [uplevel 1 [list $command {*}$arguments]]
  }
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay {args} {
    port_delay sdc_set_input_delay input $args
  }
  proc set_output_delay {args} {
    port_delay sdc_set_output_delay output $args
  }

  set sdc [file rootname $::env(OUT)].sdc
  set channel [open $sdc w]
  puts -nonewline $channel $sdc_text
  close $channel
}
if {[catch {read_sdc $sdc} message]} {
  stop "the SDC stops: $message"
}
if {$view eq "flat"} {
  read_sdc $::env(PARTITION_SDC)
} else {
  # Both clocks reach the view's clk_core pin, so each arc is checked
  # against both, although a register of the flat top is on one of them.
  # The crossings between the two are left out, and the clock table below
  # shows that no port path needs them.
  set_false_path -from [get_clocks clk_core] -to [get_clocks clk_cfg]
  set_false_path -from [get_clocks clk_cfg] -to [get_clocks clk_core]
}
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
  check_constraints 1
} else {
  # The view can't carry scan_en's constant inside, and its clk_core pin
  # takes clk_cfg as well, as declared above.
  check_constraints 1 {{warning: tied pins may make gates within a model switch as one,*u_block/scan_en.}
    {register/latch pin with multiple clocks: u_block/clk_core}}
}

# Reference registers of the budgets, for the Liberty session
if {$view eq "flat"} {
  if {![info exists ::reference_pins]} {
    stop "the SDC names no reference registers (reference_pins)"
  }
  set channel [open $::env(REFERENCES) w]
  dict for {clock name} $::reference_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      stop "reference register of $clock not found: $name"
    }
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      stop "no $clock arrival at $name"
    }
    puts $channel [list $clock $name $early $late]
    puts $report [format "%-18s %s, early %.2f, late %.2f" "reference $clock" $name $early $late]
  }
  close $channel
}

# Ports by group
# Every port but the clocks must fall in exactly one group, so that a new
# port is not left out unseen.
set groups {
  "PHY inputs" input phy*
  "PHY outputs" output phy*
  "scheduler inputs" input sched_*
  "scheduler outputs" output {sched_* cfg_phase}
  "AXI inputs" input s_axi_*
  "AXI outputs" output s_axi_*
  "scan inputs" input scan_in*
  "scan outputs" output scan_out*
  "scan enable" input scan_en
  "reset inputs" input *_rst_n
}
set clock_ports {clk_core rck0 rck1 rck2 rck3}
set group_of [dict create]
set ports_of [dict create]
foreach {group direction patterns} $groups {
  dict set ports_of $group {}
  foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
    set name [get_full_name $port]
    if {[dict exists $group_of $name]} {
      stop "port $name is in both [dict get $group_of $name] and $group"
    }
    dict set group_of $name $group
    dict lappend ports_of $group $port
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![dict exists $group_of $name]} {
    stop "port $name is in no group"
  }
}

# Worst slack at each port
# The timer keeps the worst slack of every path through a port, so one
# update gives them all. A port with no timed path reads INF.
proc port_slacks {} {
  global ports_of
  set slacks [dict create]
  dict for {group ports} $ports_of {
    foreach port $ports {
      set name [get_full_name $port]
      foreach {check property} {setup slack_max hold slack_min} {
        set value [get_property $port $property]
        if {[string is double -strict $value] && abs($value) < 1e6} {
          dict set slacks $name $check [format %.2f $value]
        } elseif {[string match -nocase *inf* $value] || ([string is double -strict $value]
                                                           && abs($value) >= 1e6)} {
          dict set slacks $name $check -
        } else {
          stop "slack at $name not understood: $value"
        }
      }
    }
  }
  return $slacks
}

# Flat, the output budgets that count from a reference register get a
# reconvergence credit for the clock path that the launching register shares
# with that register. The view's outputs start at its clk_core pin, so it
# can't have that credit, and the comparison is made without it. The slack
# with the credit, as sign-off reads it, is kept beside.
set slacks [port_slacks]
set signoff_slacks $slacks
if {$view eq "flat"} {
  sta::set_crpr_enabled 0
  set slacks [port_slacks]
  sta::set_crpr_enabled 1
}

puts $report [format "\n%-18s %6s %-6s %10s %10s  %s" group ports check worst "no path" "worst port"]
set timed 0
dict for {group ports} $ports_of {
  foreach check {setup hold} {
    set worst ""
    set untimed 0
    foreach port $ports {
      set name [get_full_name $port]
      set value [dict get $slacks $name $check]
      puts $table [join [list $run(mode) $run(corner) $view $group $name $check $value \
        [dict get $signoff_slacks $name $check]] \t]
      if {$value eq "-"} {
        incr untimed
        continue
      }
      incr timed
      if {$worst eq "" || $value < [lindex $worst 0]} {
        set worst [list $value $name]
      }
    }
    if {$worst eq ""} {
      puts $report [format "%-18s %6d %-6s %10s %10d" $group [llength $ports] $check - $untimed]
    } else {
      puts $report [format "%-18s %6d %-6s %10.2f %10d  %s" $group [llength $ports] $check \
        [lindex $worst 0] $untimed [lindex $worst 1]]
    }
  }
}
if {$timed == 0} {
  stop "no path reaches a port"
}

# Clocks of the port paths
# The worst path of each group and clock pair. In the view both clocks
# reach the clk_core pin, and the crossings between them are left out above,
# which gives the flat relation for every pair but one while clk_cfg is
# divided: a port budget on clk_cfg with its register on clk_core, which flat
# has one core period and the view two. Flat, such a path fails the session.
set cfg_divided [expr {[get_property [get_clocks clk_cfg] period]
                       != [get_property [get_clocks clk_core] period]}]
puts $report "\nWorst path of each group and clock pair, with the reconvergence credit"
puts $report [format "%-18s %-6s %-10s %-10s %10s" group check launch capture slack]
dict for {group ports} $ports_of {
  set output [string match *outputs $group]
  set direction [expr {$output ? "-to" : "-from"}]
  foreach {check delay} {setup max hold min} {
    set pairs [dict create]
    foreach path [find_timing_paths $direction $ports -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
      set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
      set slack [get_property $path slack]
      set pair [list $launch $capture]
      if {![dict exists $pairs $pair] || $slack < [dict get $pairs $pair]} {
        dict set pairs $pair $slack
      }
    }
    foreach pair [lsort [dict keys $pairs]] {
      puts $report [format "%-18s %-6s %-10s %-10s %10.2f" $group $check {*}$pair \
        [dict get $pairs $pair]]
      if {$view eq "flat" && $cfg_divided
          && $pair eq [expr {$output ? {clk_core clk_cfg} : {clk_cfg clk_core}}]} {
        lappend failures "$group: a $check path from [lindex $pair 0] to [lindex $pair 1],\
          which the Liberty view times on the other clock's edges"
      }
    }
  }
}

finish
