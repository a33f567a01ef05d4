# Leakage of the spare cells and power of the top's remote spare clock branch
# LEVEL (edc_channel or edc_monitor), LAYOUT (the level's layout folder),
# FLOW_BUILD, OUT and ACTIVITY (a VCD, or "default") as in power_ir.tcl.
set level $::env(LEVEL)
set layout $::env(LAYOUT)
set flow_build $::env(FLOW_BUILD)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set activity $::env(ACTIVITY)
file mkdir $out

# Libraries at the typical corner
set corner_name TT
set supply 0.70
set hardened_blocks [expr {$level eq "edc_monitor" ? {edc_channel} : {}}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach block $hardened_blocks {
  read_lef $flow_build/$block/$block.lef
}
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_*.lib*]
    read_liberty $file
    lappend libraries $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach block $hardened_blocks {
  read_liberty $flow_build/$block/${block}_typical.lib
}

# Layout, constraints and parasitics
# ASAP7 has one set of extraction rules, so the typical corner reads the slow
# corner's SPEF, as the project's power analysis does.
read_def $layout/final.def
set ::env(SIGNOFF_CORNER) $corner_name
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $layout/spef/${level}_slow.spef

# Activity
if {$activity eq "default"} {
  set_power_activity -global -activity 0.09 -duty 0.5
  set_power_activity -input -activity 0.09 -duty 0.5
} else {
  read_vcd -scope $::env(ACTIVITY_SCOPE) $activity
}
set corner [sta::cmd_corner]

set report [open $out/spare_cost.rpt w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "$level, corner $corner_name ($supply V), layout $layout/final.def"
say "Activity: $activity"
say "Liberty: [join [lmap file $libraries {file tail $file}] {, }]"
report_activity_annotation

# Level totals
set values [sta::design_power $corner]
set level_leakage [lindex $values 2]
set level_total [lindex $values 3]
set macro_leakage 0.0
set macro_total 0.0
foreach macro [get_cells -quiet -filter "ref_name == fakeram_256x64 || ref_name == edc_channel" *] {
  set power [sta::instance_power $macro $corner]
  set macro_leakage [expr {$macro_leakage + [lindex $power 2]}]
  set macro_total [expr {$macro_total + [lindex $power 3]}]
}
set own_leakage [expr {$level_leakage - $macro_leakage}]
say [format "Level leakage, all cells: %.3f uW (SRAMs and partition views %.3f uW, own cells %.3f uW)" \
       [expr {$level_leakage * 1e6}] [expr {$macro_leakage * 1e6}] [expr {$own_leakage * 1e6}]]
say [format "Level power, own cells: %.3f mW, clock group %.3f mW, sequential group %.3f mW" \
       [expr {($level_total - $macro_total) * 1e3}] [expr {[lindex $values 15] * 1e3}] [expr {[lindex $values 7] * 1e3}]]

# Spare cells by master
set spare_leakage 0.0
set spare_count 0
set by_master {}
foreach cell [get_cells spare*] {
  set master [get_property $cell ref_name]
  set leakage [lindex [sta::instance_power $cell $corner] 2]
  set spare_leakage [expr {$spare_leakage + $leakage}]
  incr spare_count
  dict update by_master $master entry {
    if {![info exists entry]} {
      set entry {0 0.0}
    }
    lassign $entry count sum
    set entry [list [incr count] [expr {$sum + $leakage}]]
  }
}
say ""
say [format "%-26s %6s %12s %12s" "Spare master" count "pW each" "uW"]
foreach master [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $master] count sum
  say [format "%-26s %6d %12.2f %12.4f" $master $count [expr {$sum / $count * 1e12}] [expr {$sum * 1e6}]]
}
say [format "%-26s %6d %12s %12.4f" "All spares" $spare_count "" [expr {$spare_leakage * 1e6}]]
say [format "Spare share of the own cells' leakage: %.2f%%" [expr {100.0 * $spare_leakage / $own_leakage}]]

# Spare flops on the registers' own trees
# Their clock pins load the leaves beside them, which the branch figure
# leaves out.
set flop_power {}
set near_power {0.0 0.0 0.0 0.0}
set near_count 0
foreach cell [get_cells -quiet spare*_SDFH_*] {
  set clock_net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]]
  set power [sta::instance_power $cell $corner]
  dict set flop_power [get_full_name $cell] [list $clock_net $power]
}

# Remote spare clock branch
# Everything from the clk_trunk_spare buffer down to the sink pins: the
# buffer and the tree builder's buffers with their output nets, and the
# spare flops' clock pins (their whole power, since D, SI and SE are tied).
set branch_root [get_cells -quiet clk_trunk_spare]
if {$branch_root eq ""} {
  say ""
  say "No clk_trunk_spare buffer in this level"
  set near_power {0.0 0.0 0.0 0.0}
  dict for {name entry} $flop_power {
    set near_power [lmap a $near_power b [lindex $entry 1] {expr {$a + $b}}]
  }
  say [format "Spare flops (%d, on the registers' trees), uW: internal %.3f switching %.3f leakage %.4f total %.3f" \
    [dict size $flop_power] {*}[lmap value $near_power {expr {$value * 1e6}}]]
  close $report
  exit 0
}
set buffers {}
set sinks {}
set frontier [list $branch_root]
while {$frontier ne {}} {
  set next {}
  foreach cell $frontier {
    lappend buffers $cell
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      set load_master [get_property $load_cell ref_name]
      if {[regexp {^(BUF|CLKBUF|INV|HB)} $load_master]} {
        lappend next $load_cell
      } else {
        lappend sinks $load
      }
    }
  }
  set frontier $next
}
set buffer_power {0.0 0.0 0.0 0.0}
foreach cell $buffers {
  set power [sta::instance_power $cell $corner]
  set buffer_power [lmap a $buffer_power b $power {expr {$a + $b}}]
}
set sink_power {0.0 0.0 0.0 0.0}
set sink_masters {}
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  dict incr sink_masters "[get_property $cell ref_name]/[lindex [split [get_full_name $pin] /] end]"
  set power [sta::instance_power $cell $corner]
  set sink_power [lmap a $sink_power b $power {expr {$a + $b}}]
}

# The root buffer's input pin loads the hub's delay chain, whose driver
# counts that switching: C V^2 f for a clock.
set root_input [get_pins -of_objects $branch_root -filter "direction == input"]
set root_port "[get_property $branch_root ref_name]/[lindex [split [get_full_name $root_input] /] end]"
set input_cap [expr {[get_property [lindex [get_lib_pins $root_port] 0] capacitance] * 1e-15}]
set frequency [expr {1.0 / ([get_property [get_clocks clk_core] period] * 1e-12)}]
set input_power [expr {$input_cap * $supply * $supply * $frequency}]

say ""
say "Remote spare clock branch from clk_trunk_spare"
say "Buffers: [llength $buffers] ([join [lsort -unique [lmap cell $buffers {get_property $cell ref_name}]] {, }])"
say "Sinks: [llength $sinks], [llength [lsearch -all -inline -not -glob [lmap pin $sinks {get_full_name [get_cells -of_objects $pin]}] spare*]] not spare"
dict for {key count} $sink_masters {
  say "  $key $count"
}
say [format "%-44s %10s %10s %10s %10s" "" internal switching leakage total]
say [format "%-44s %10.3f %10.3f %10.4f %10.3f" "Buffers and their nets (uW)" {*}[lmap value $buffer_power {expr {$value * 1e6}}]]
say [format "%-44s %10.3f %10.3f %10.4f %10.3f" "Spare flops (uW)" {*}[lmap value $sink_power {expr {$value * 1e6}}]]
say [format "Root buffer's input on the delay chain: %.3f fF, %.3f uW" [expr {$input_cap * 1e15}] [expr {$input_power * 1e6}]]
set branch_names [lmap pin $sinks {get_full_name [get_cells -of_objects $pin]}]
dict for {name entry} $flop_power {
  if {[lsearch -exact $branch_names $name] < 0} {
    incr near_count
    set near_power [lmap a $near_power b [lindex $entry 1] {expr {$a + $b}}]
  }
}
say [format "%-44s %10.3f %10.3f %10.4f %10.3f" "Other spare flops ($near_count, own trees) (uW)" {*}[lmap value $near_power {expr {$value * 1e6}}]]
set branch_total [expr {[lindex $buffer_power 3] + [lindex $sink_power 3] + $input_power}]
say [format "Branch total: %.3f uW (%.3f%% of the own cells' %.3f mW)" [expr {$branch_total * 1e6}] \
       [expr {100.0 * $branch_total / ($level_total - $macro_total)}] [expr {($level_total - $macro_total) * 1e3}]]
say [format "clk_core at %.4f GHz" [expr {$frequency / 1e9}]]
close $report
