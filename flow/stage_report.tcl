# Timing, clock tree and size of a level after a stage, at one corner
set corner $::env(CORNER_NAME)
set process [dict get {slow SS fast FF} $corner]
# The top's SDC picks the partition's rck arrival by this corner name.
set ::env(SIGNOFF_CORNER) $process
set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach lib [string map [list "{corner}" $corner] $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
  }
}

set block [ord::get_db_block]
set report [open $::env(OUT) a]
puts $report "== $::env(STAGE), $::env(CORNER_NAME) corner, parasitics from $::env(PARASITICS) (ps)"

# Worst slack and total negative slack by capturing clock
proc slack_by_clock {delay} {
  set worst [dict create]
  set total [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 1e6] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} {
      continue
    }
    set name [get_name $clock]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    if {$slack < 0} {
      set sum [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
      dict set total $name [expr {$sum + $slack}]
    }
  }
  return [list $worst $total]
}
lassign [slack_by_clock max] setup setup_total
lassign [slack_by_clock min] hold hold_total
puts $report [format "%-10s %10s %10s %10s %10s" clock setup "setup TNS" hold "hold TNS"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set row [list $name]
  foreach table [list $setup $setup_total $hold $hold_total] {
    lappend row [expr {[dict exists $table $name] ? [format %.1f [dict get $table $name]] : "-"}]
  }
  puts $report [format "%-10s %10s %10s %10s %10s" {*}$row]
}

# Clock skew as the timer sees it, derates included
sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set text [sta::redirect_string_end]
puts $report [string trim $text]

# Clock arrival at the registers, without derates
# Port registers are those that a port reaches in one stage. Clock, reset
# and scan ports are left out, because scan_en holds the chains in function.
unset_timing_derate
source /opt/signoff/sdc.tcl
set skipped {scan_en}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
set port_registers [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name in $skipped || [string match {*rst_n} $name] || [string match {scan_*} $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only]
  } else {
    set pins [get_fanin -to $port -startpoints_only]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set instance [get_full_name [get_property $pin instance]]
    foreach clock_pin [get_pins -quiet $instance/CLK] {
      dict set port_registers [get_full_name $clock_pin] 1
    }
  }
}
puts $report [format "%-10s %8s %8s %8s %8s %8s %12s %10s" clock sinks min average max \
  "SDC mean" "port regs" "port skew"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks {}
  set ports {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    # a spare flop's clock pin is tied and has no clock
    set pin_clocks [get_property $pin clocks]
    if {$pin_clocks eq "" || [lsearch -exact [get_name $pin_clocks] $name] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    lappend sinks $arrival
    if {[dict exists $port_registers [get_full_name $pin]]} {
      lappend ports $arrival
    }
  }
  if {[llength $sinks] == 0} {
    puts $report "$name: no register clock pin with an arrival"
    continue
  }
  set port_skew 0.0
  if {[llength $ports] > 0} {
    set port_mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
    foreach arrival $ports {
      set port_skew [expr {max($port_skew, abs($arrival - $port_mean))}]
    }
  }
  puts $report [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f %12d %10.1f" $name [llength $sinks] \
    [tcl::mathfunc::min {*}$sinks] [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}] \
    [tcl::mathfunc::max {*}$sinks] [mean_clock_arrival $name] [llength $ports] $port_skew]
}
puts $report "Rising arrivals at register clock pins, without derates. Port skew is the\nlargest distance of a port register from the mean of the port registers.\nThe SDC mean is the figure that port delays count from."

# Clock pins of macros and hardened blocks, without derates
set block_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $block_masters] {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin clocks] eq ""
        || ![get_property $pin is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      puts $report [format "block clock pin %-40s %8.1f" [get_full_name $pin] $arrival]
    }
  }
}

# Size
# Utilization counts taps, as sign-off does, and the cell count leaves them out.
set cells 0
set area 0
set tap_area 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^TAPCELL} $name]} {
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $report [format "cells %d (buffers %d), cell area %.1f um2, utilization %.1f%%" \
  $cells $buffers [expr {$area / 1e6}] [expr {100.0 * ($area + $tap_area) / $core_area}]]
close $report
