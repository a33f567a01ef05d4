# Leakage of the spare cells and clock power of the spare flops
# LEVEL (edc_channel or edc_monitor), LAYOUT (the level's layout folder),
# FLOW_BUILD, OUT, ACTIVITY and ACTIVITY_SCOPE as in power_ir.tcl.
# SPARE_EDIT names a Tcl file that edits the layout in memory once it is
# read (the bad inputs).
set level $::env(LEVEL)
set layout $::env(LAYOUT)
set flow_build $::env(FLOW_BUILD)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] power_activity.tcl]
file mkdir $out

# Each level's spare flops together may draw this much clock power.
set clock_limit_mw 0.2
set failures {}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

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
set edit [env_or SPARE_EDIT ""]
if {$edit ne ""} {
  source $edit
}
set ::env(SIGNOFF_CORNER) $corner_name
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $layout/spef/${level}_slow.spef

# Workload activity, the power check's
set activity [read_activity [env_or ACTIVITY ""] [env_or ACTIVITY_SCOPE ""] 0.09]
foreach problem [dict get $activity problems] {
  # An edit leaves nets of the file behind it.
  if {$edit ne "" && [string match "* nets that the layout lacks*" $problem]} {
    continue
  }
  lappend failures $problem
}
set corner [sta::cmd_corner]

set report [open $out/spare_cost.rpt w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "$level, corner $corner_name ($supply V), layout $layout/final.def[expr {$edit eq "" ? "" : ", edited by $edit"}]"
say "Activity: [dict get $activity text]"
say "Liberty: [join [lmap file $libraries {file tail $file}] {, }]"
lassign [activity_coverage [env_or ACTIVITY ""]] annotated pins problems
say "Pins with activity of their own: $annotated of $pins"
lappend failures {*}$problems
if {[all_clocks] eq {}} {
  lappend failures "the constraints define no clock, so no clock pin can be told"
}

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
set own_total [expr {$level_total - $macro_total}]
say [format "Level leakage, all cells: %.3f uW (SRAMs and partition views %.3f uW, own cells %.3f uW)" \
       [expr {$level_leakage * 1e6}] [expr {$macro_leakage * 1e6}] [expr {$own_leakage * 1e6}]]
say [format "Level power, own cells: %.3f mW, clock group %.3f mW, sequential group %.3f mW" \
       [expr {$own_total * 1e3}] [expr {[lindex $values 15] * 1e3}] [expr {[lindex $values 7] * 1e3}]]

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

# Spare flops
# A spare flop whose D is not tied low is in use (an ECO made it logic of the
# level) and keeps its clock; make spare-check judges the ties. Every other
# spare flop must be a sink of no clock.
set flops {}
set used {}
foreach cell [get_cells -quiet spare*_SDFH_*] {
  set data [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == D"]]
  set driver [expr {$data eq "" ? "" : [get_pins -quiet -of_objects $data -filter "direction == output"]}]
  if {$driver ne "" && [string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend flops $cell
  } else {
    lappend used [get_full_name $cell]
  }
}
if {$flops eq {}} {
  lappend failures "no spare flops (spare*_SDFH_*) in this level"
}
set on_clock {}
set clock_nets [dict create]
foreach cell $flops {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {$clocks ne {}} {
    set net [get_full_name [get_nets -of_objects $pin]]
    lappend on_clock "[get_full_name $cell] on $net ($clocks)"
    dict incr clock_nets $net
  }
}

# Spare clock cells
# A buffer or inverter whose every load is a spare flop's clock pin, or the
# input of another such cell, serves the spares alone. The search starts at
# the spare flops' clock nets and climbs while that holds, which finds the
# top's spare branch and any spare leaf that the tree builder made.
set spare_sink [dict create]
foreach cell $flops {
  dict set spare_sink [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]] 1
}
set clock_cells [dict create]
set frontier [lmap cell $flops {get_pins -of_objects $cell -filter "lib_pin_name == CLK"}]
while {$frontier ne {}} {
  set next {}
  foreach pin $frontier {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $clock_cells $name]
        || ![regexp {^(BUF|CLKBUF|INV|HB)} [get_property $cell ref_name]]} {
      continue
    }
    set alone 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![dict exists $spare_sink [get_full_name $load]]} {
        set alone 0
        break
      }
    }
    if {$alone && [llength [get_ports -quiet -of_objects $net]] == 0} {
      dict set clock_cells $name $cell
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        dict set spare_sink [get_full_name $input] 1
        lappend next $input
      }
    }
  }
  set frontier $next
}

# Inputs on nets that also feed other cells (a spare flop on a register's
# leaf, the root of a spare branch) count their capacitance's share of the
# net's switching power, C V^2 / 2 a transition.
proc pin_share {pin} {
  set cell [get_cells -of_objects $pin]
  set port "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
  set capacitance [expr {[get_property [lindex [get_lib_pins $port] 0] capacitance] * 1e-15}]
  set density [lindex [get_property $pin activity] 0]
  return [expr {0.5 * $capacitance * $::supply * $::supply * $density}]
}
set boundary_power 0.0
set boundary_count 0
set root_power 0.0
foreach name [dict keys $spare_sink] {
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne "" && [dict exists $clock_cells [get_full_name [get_cells -of_objects $driver]]]} {
    continue
  }
  set share [pin_share $pin]
  set boundary_power [expr {$boundary_power + $share}]
  incr boundary_count
  if {[dict exists $clock_cells [get_full_name [get_cells -of_objects $pin]]]} {
    set root_power [expr {$root_power + $share}]
  }
}

proc power_sum {cells} {
  set sum {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set sum [lmap a $sum b [sta::instance_power $cell $::corner] {expr {$a + $b}}]
  }
  return $sum
}
set behind {}
set shared {}
foreach cell $flops {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
  set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
  if {$driver ne "" && [dict exists $clock_cells [get_full_name [get_cells -of_objects $driver]]]} {
    lappend behind $cell
  } else {
    lappend shared $cell
  }
}
set cell_power [power_sum [dict values $clock_cells]]
set behind_power [power_sum $behind]
set shared_power [power_sum $shared]
set roots {}
dict for {name cell} $clock_cells {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {$driver eq "" || ![dict exists $clock_cells [get_full_name [get_cells -of_objects $driver]]]} {
    lappend roots "$name ([get_property $cell ref_name])"
  }
}
set clock_mw [expr {1e3 * ([lindex $cell_power 3] + [lindex $behind_power 3] + [lindex $shared_power 3] \
                           + $boundary_power)}]

say ""
say "Spare flops: [llength $flops][expr {$used eq {} ? "" : ", and in use with D not tied: [join $used {, }]"}]"
say "Spare flops on a clock: [llength $on_clock], on [dict size $clock_nets] nets"
foreach line [lrange $on_clock 0 9] {
  say "  $line"
}
if {[llength $on_clock] > 10} {
  say "  and [expr {[llength $on_clock] - 10}] more"
}
say "Clock cells that serve spares alone: [dict size $clock_cells][expr {$roots eq {} ? "" : ", from [join [lsort $roots] {, }]"}]"
say [format "%-44s %6s %10s %10s %10s %10s" "Clock power of the spares (uW)" count internal switching leakage total]
say [format "%-44s %6d %10.3f %10.3f %10.4f %10.3f" "Clock cells serving spares alone, with nets" \
       [dict size $clock_cells] {*}[lmap value $cell_power {expr {$value * 1e6}}]]
say [format "%-44s %6d %10.3f %10.3f %10.4f %10.3f" "Spare flops behind those cells" \
       [llength $behind] {*}[lmap value $behind_power {expr {$value * 1e6}}]]
say [format "%-44s %6d %10.3f %10.3f %10.4f %10.3f" "Spare flops on shared nets or tied" \
       [llength $shared] {*}[lmap value $shared_power {expr {$value * 1e6}}]]
say [format "%-44s %6d %10s %10.3f %10s %10.3f" "Their inputs' share of the nets they are on" $boundary_count "" \
       [expr {$boundary_power * 1e6}] "" [expr {$boundary_power * 1e6}]]
say [format "Spare clock power: %.3f mW (limit %.1f mW), %.2f%% of the own cells' %.3f mW" \
       $clock_mw $clock_limit_mw [expr {100.0 * $clock_mw / ($own_total * 1e3)}] [expr {$own_total * 1e3}]]
if {$clock_cells ne {}} {
  say [format "Of that, the tree that serves spares alone, the flops behind it and its root's input: %.3f mW" \
         [expr {1e3 * ([lindex $cell_power 3] + [lindex $behind_power 3] + $root_power)}]]
}
say "The flops' whole power counts, since D, SI and SE are tied, and an input on a net that also\
  feeds other cells counts C V^2 / 2 a transition."

if {$clock_mw > $clock_limit_mw} {
  lappend failures [format "spare clock power %.3f mW exceeds %.1f mW" $clock_mw $clock_limit_mw]
}
if {$on_clock ne {}} {
  lappend failures "spare flops on a clock: [llength $on_clock] (first [lindex $on_clock 0])"
}
say ""
foreach failure $failures {
  say "FAIL: $failure"
}
say [expr {$failures eq {} ? "PASS" : "FAIL"}]
close $report
exit [expr {$failures eq {} ? 0 : 1}]
