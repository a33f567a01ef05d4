# clk_core skew trace: the latest and earliest sinks of the overall skew
# figure, their clock paths, and the figures by group, flat at one corner.
# Runs from a release's checkout with its own scripts/clock_flat.tcl and
# the inputs of mk/clocks.mk (TOP_NETLIST, CHANNEL_NETLIST, TOP_SPEF,
# CHANNEL_SPEF, CLOCK_CORNER, CLOCK_MODE, CLOCK_OUT).
source scripts/clock_flat.tcl
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir
set report [open $out_dir/skew_trace.rpt w]
proc say {line} {
  puts $::report $line
  puts $line
}
set listed [expr {[info exists ::env(TRACE_COUNT)] ? $::env(TRACE_COUNT) : 12}]

# Sinks as clock_targets groups them
set core_root [port_pin clk_core]
set core [clock_sinks $core_root]
set divider ""
foreach clock_pin [dict get $core gates] {
  set output [gate_output $clock_pin]
  if {[clock_names $output] eq "clk_cfg"} {
    set divider $output
  }
}
set sinks {}
set remote {}
foreach entry [dict get $core flops] {
  lassign $entry pin gate
  if {[string match *clk_trunk_spare* [get_full_name [get_nets -of_objects $pin]]]} {
    lappend remote $pin
    continue
  }
  if {$gate ne "" && $gate eq $divider} {
    continue
  }
  set gate_name [expr {$gate eq "" ? "ungated" : [get_full_name [get_property $gate instance]]}]
  lappend sinks [list $pin [partition_of $pin] $gate_name]
}
foreach entry [dict get $core srams] {
  lassign $entry pin gate
  lappend sinks [list $pin top/SRAM [get_full_name [get_property $gate instance]]]
}
set origin [late_arrival $core_root]

# Clock path of a sink, root first: driver cell, its master and the late
# and early arrival at its output
proc clock_path {pin} {
  set stages {}
  set current $pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} {
      break
    }
    set driver ""
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[get_property $other is_port]} {
        if {[get_property $other direction] eq "input" && [get_full_name $other] eq "clk_core"} {
          set driver $other
        }
      } elseif {[get_property $other direction] eq "output" && [get_property $other is_hierarchical] == 0} {
        set driver $other
      }
    }
    $iterator finish
    if {$driver eq "" || [get_property $driver is_port]} {
      break
    }
    set instance [get_property $driver instance]
    set stages [linsert $stages 0 [list [get_full_name $instance] [get_property $instance ref_name] \
      [expr {[late_arrival $driver] - $::origin}] [expr {[early_arrival $driver] - $::origin}]]]
    set current [lindex [get_pins -of_objects $instance -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"] 0]
  }
  return $stages
}

proc sink_row {entry} {
  lassign $entry pin place gate
  return [format "%-58s %-10s %8.1f %8.1f  %s" [get_full_name $pin] $place \
    [expr {[late_arrival $pin] - $::origin}] [expr {[early_arrival $pin] - $::origin}] $gate]
}

proc path_lines {pin} {
  set lines {}
  foreach stage [clock_path $pin] {
    lassign $stage name master late early
    lappend lines [format "      %-52s %-22s %8.1f %8.1f" $name $master $late $early]
  }
  return $lines
}

set by_late [lsort -real -decreasing -index 1 [lmap entry $sinks {list $entry [late_arrival [lindex $entry 0]]}]]
set by_early [lsort -real -increasing -index 1 [lmap entry $sinks {list $entry [early_arrival [lindex $entry 0]]}]]
set latest [lindex $by_late 0 1]
set earliest [lindex $by_early 0 1]
say "clk_core skew trace, $clock_corner corner, $clock_mode mode (times from the clk_core port, ps)"
say "Netlists: $top_netlist, $channel_netlist"
say "SPEF: $top_spef, $channel_spef"
say [format "Sinks %d (remote spare flops left out: %d, clk_cfg flops left out)" [llength $sinks] [llength $remote]]
say [format "Latest late %.1f, earliest early %.1f, skew %.1f" [expr {$latest - $origin}] \
  [expr {$earliest - $origin}] [expr {$latest - $earliest}]]
say ""
say [format "%-58s %-10s %8s %8s  %s" "Latest sinks" level late early "regional gate"]
foreach item [lrange $by_late 0 [expr {$listed - 1}]] {
  say [sink_row [lindex $item 0]]
}
say ""
say [format "%-58s %-10s %8s %8s  %s" "Earliest sinks" level late early "regional gate"]
foreach item [lrange $by_early 0 [expr {$listed - 1}]] {
  say [sink_row [lindex $item 0]]
}
say ""
say "Clock path of the latest sink (driver, master, late, early)"
foreach line [path_lines [lindex $by_late 0 0 0]] {
  say $line
}
say "Clock path of the earliest sink"
foreach line [path_lines [lindex $by_early 0 0 0]] {
  say $line
}
say ""

# Figures by group: level, gate, spare or register
set groups [dict create]
foreach entry $sinks {
  lassign $entry pin place gate
  set kind [expr {[regexp {(^|/)spare[0-9]+_SDFH_[0-9]+/} [get_full_name $pin]] ? "spare" : "register"}]
  set level [expr {[string match u_channel* $place] ? "partition" : $place}]
  set gate_kind [expr {$gate eq "ungated" ? "ungated" : [regsub {^u_channel\d+/} $gate {}]}]
  dict lappend groups [list $level $gate_kind $kind] $pin
}
say [format "%-60s %6s %8s %8s %8s %8s" group sinks "min ea" "min la" "mean la" "max la"]
foreach key [lsort [dict keys $groups]] {
  set pins [dict get $groups $key]
  set lates [lmap pin $pins {expr {[late_arrival $pin] - $origin}}]
  set earlies [lmap pin $pins {expr {[early_arrival $pin] - $origin}}]
  set sum 0.0
  foreach value $lates {
    set sum [expr {$sum + $value}]
  }
  say [format "%-60s %6d %8.1f %8.1f %8.1f %8.1f" [join $key " / "] [llength $pins] \
    [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::min {*}$lates] [expr {$sum / [llength $pins]}] \
    [tcl::mathfunc::max {*}$lates]]
}
say ""

# Skew with every spare flop left out
set registers [lsearch -all -inline -not -regexp [lmap entry $sinks {get_full_name [lindex $entry 0]}] {(^|/)spare[0-9]+_SDFH_[0-9]+/}]
set register_pins {}
foreach entry $sinks {
  if {![regexp {(^|/)spare[0-9]+_SDFH_[0-9]+/} [get_full_name [lindex $entry 0]]]} {
    lappend register_pins [lindex $entry 0]
  }
}
set figures [arrival_figures $register_pins $core_root]
say [format "Without any spare flop: %d sinks, max late %.1f, min early %.1f, skew %.1f" \
  [llength $register_pins] [dict get $figures max] [dict get $figures min] [dict get $figures skew]]
set all_pins [lmap entry $sinks {lindex $entry 0}]
set figures [arrival_figures $all_pins $core_root]
say [format "As clock_targets counts: %d sinks, max late %.1f, min early %.1f, skew %.1f (late spread %.1f)" \
  [llength $all_pins] [dict get $figures max] [dict get $figures min] [dict get $figures skew] [dict get $figures spread]]

# Trunk points
say ""
say "Trunk points (late, early)"
foreach name {clk_trunk_hub clk_trunk_west_repeater clk_trunk_west clk_trunk_east clk_trunk_tap clk_trunk_spare} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    say [format "  %-44s not in this netlist" $name]
    continue
  }
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  say [format "  %-44s %8.1f %8.1f" $name [expr {[late_arrival $pin] - $origin}] [expr {[early_arrival $pin] - $origin}]]
}
foreach clock_pin [dict get $core gates] {
  set output [gate_output $clock_pin]
  say [format "  %-44s %8.1f %8.1f" "[get_full_name [get_property $clock_pin instance]] GCLK" \
    [expr {[late_arrival $output] - $origin}] [expr {[early_arrival $output] - $origin}]]
}
foreach index {0 1 2 3} {
  set pin [get_pins -quiet u_channel$index/clk_core]
  if {$pin ne ""} {
    say [format "  %-44s %8.1f %8.1f" "u_channel$index/clk_core" [expr {[late_arrival $pin] - $origin}] \
      [expr {[early_arrival $pin] - $origin}]]
  }
}

# Load of the hub chain's last stage and of the histogram gate
foreach net {clk_trunk_delay5_out} {
  say ""
  sta::redirect_string_begin
  report_net -digits 2 $net
  say [string trim [sta::redirect_string_end]]
}
set hist_gate [get_cells -quiet u_clock_control.u_hist_gate.u_icg]
if {$hist_gate ne ""} {
  sta::redirect_string_begin
  report_net -digits 2 [get_nets -of_objects [get_pins -of_objects $hist_gate -filter "lib_pin_name == GCLK"]]
  say [string trim [sta::redirect_string_end]]
}

# Without derates: the same extremes with the 5% derates taken off
say ""
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set origin [late_arrival $core_root]
set figures [arrival_figures $all_pins $core_root]
say [format "Without derates: max late %.1f, min early %.1f, skew %.1f" \
  [dict get $figures max] [dict get $figures min] [dict get $figures skew]]
close $report
