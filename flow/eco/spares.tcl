# Metal-only ECO on the routed top: spares rewired as the mapping says
source $::env(ECO_MAPPING)
set out $::env(ECO_DIR)
set reach_um $::env(ECO_SPARE_REACH)

read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $eco_signal_layers -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 0.25

# The router follows every edit from here on, so it starts before them.
global_route -start_incremental

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

set changed_nets [dict create]
proc mark_changed {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

# Existing nets
set existing [dict create]
foreach {role name function} $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name for $role"
  }
  dict set existing $role $net
}

# A tie net is driven by a tie cell; an unused spare has every input on one
# and its outputs open.
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net $net])} {
      return 0
    }
  }
  return 1
}

# Spares by kind, as their names give it
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare[0-9]+_([A-Z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
    dict lappend spares $kind $inst
  }
}
set used [dict create]

proc nearest_spares {kind point} {
  global spares used
  set candidates {}
  if {![dict exists $spares $kind]} {
    error "ECO: no spare of kind $kind"
  }
  foreach inst [dict get $spares $kind] {
    if {![dict exists $used [$inst getName]] && [is_unused $inst]} {
      lappend candidates [list [distance [center $inst] $point] $inst]
    }
  }
  return [lsort -integer -index 0 $candidates]
}

# The tree builder names its nets after the root, so the first net up the
# tree that is not one of its own is the root.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && [string match clknet_* [$net getName]]} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return [$net getName]
}

# The flop
set report_lines {}
array set flop_setting $eco_flop
set anchor [find_inst $flop_setting(anchor)]
set anchor_root [clock_root $anchor]
set anchor_point [center $anchor]
set flop ""
set moved_clock ""
set nearest ""
foreach candidate [nearest_spares $flop_setting(kind) $anchor_point] {
  lassign $candidate gap inst
  if {$nearest eq ""} {
    set nearest $inst
  }
  if {[clock_root $inst] eq $anchor_root} {
    set flop $inst
    break
  }
}
if {$flop eq "" || [distance [center $flop] $anchor_point] > [ord::microns_to_dbu $reach_um]} {
  # None on the anchor's tree within reach: the nearest moves onto the
  # anchor's leaf.
  # From release 3.0 every spare flop's clock pin is on a tie net, which is
  # dont_touch like the flop, so both flags are lifted for the move.
  set flop $nearest
  set clock_pin [$flop findITerm CLK]
  set old_clock [$clock_pin getNet]
  set flop_keep [$flop isDoNotTouch]
  $flop setDoNotTouch 0
  if {$old_clock ne "NULL"} {
    mark_changed $old_clock
    set old_keep [$old_clock isDoNotTouch]
    $old_clock setDoNotTouch 0
    $clock_pin disconnect
    $old_clock setDoNotTouch $old_keep
  }
  $clock_pin connect [[$anchor findITerm CLK] getNet]
  $flop setDoNotTouch $flop_keep
  mark_changed [[$anchor findITerm CLK] getNet]
  set moved_clock [[$anchor findITerm CLK] getNet]
  puts "ECO: [$flop getName] moves its clock pin to [$moved_clock getName]"
}
dict set used [$flop getName] $flop
lappend report_lines [list $flop_setting(role) [[$flop getMaster] getName] [$flop getName] \
  [um [distance [center $flop] $anchor_point]] $flop_setting(anchor) [clock_root $flop]]
if {$nearest ne $flop} {
  puts "ECO: nearest spare flop [$nearest getName] is on [clock_root $nearest], not $anchor_root"
}

# ECO nets and where their picked cells stand
set eco_net_of [dict create]
set eco_points [dict create]
proc eco_net {name} {
  global eco_net_of block eco_name
  if {![dict exists $eco_net_of $name]} {
    set net [odb::dbNet_create $block "${eco_name}_$name"]
    dict set eco_net_of $name $net
    mark_changed $net
  }
  return [dict get $eco_net_of $name]
}
proc moved_points {} {
  global eco_moves
  set points [dict create]
  foreach {name pin net} $eco_moves {
    dict lappend points $net [center [find_inst $name]]
  }
  return $points
}
set eco_points [moved_points]

# Rewire one input or output of a spare
# Spares and their ties are dont_touch against repair, so the flag is
# lifted while their pins move.
proc join_pin {inst pin target} {
  global existing
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_changed $old
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_keep
  }
  if {[string index $target 0] eq "@"} {
    set net [dict get $existing [string range $target 1 end]]
  } else {
    set net [eco_net $target]
  }
  set net_keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_keep
  $inst setDoNotTouch $keep
  mark_changed $net
}

foreach {pin net} $flop_setting(pins) {
  join_pin $flop $pin $net
  dict lappend eco_points $net [center $flop]
}

# Gates, each the nearest unused spare of its kind to the pins it joins
proc net_point {target} {
  global existing eco_points
  if {[string index $target 0] eq "@"} {
    set net [dict get $existing [string range $target 1 end]]
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] px py
      incr x $px
      incr y $py
      incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  if {![dict exists $eco_points $target]} {
    return ""
  }
  set points [dict get $eco_points $target]
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

foreach {role kind pins} $eco_gates {
  set x 0
  set y 0
  set count 0
  foreach target [lsort -unique [dict values $pins]] {
    set point [net_point $target]
    if {$point ne ""} {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
      incr count
    }
  }
  set target_point [list [expr {$x / $count}] [expr {$y / $count}]]
  set candidates [nearest_spares $kind $target_point]
  if {[llength $candidates] == 0} {
    error "ECO: no unused $kind left"
  }
  lassign [lindex $candidates 0] gap inst
  dict set used [$inst getName] $inst
  foreach {pin net} $pins {
    join_pin $inst $pin $net
  }
  foreach net [lsort -unique [dict values $pins]] {
    if {[string index $net 0] ne "@"} {
      dict lappend eco_points $net [center $inst]
    }
  }
  lappend report_lines [list $role [[$inst getMaster] getName] [$inst getName] [um $gap] \
    "([um [lindex $target_point 0]], [um [lindex $target_point 1]])" ""]
}

# Existing pins onto ECO nets
foreach {name pin net} $eco_moves {
  join_pin [find_inst $name] $pin $net
}

# Scan: the flop goes into its anchor's chain ahead of the next flop. A
# mapping without eco_scan leaves the flop off the chains.
if {[info exists eco_scan]} {
  array set scan $eco_scan
  join_pin $flop SI $scan(SI)
  join_pin $flop SE $scan(SE)
  set next [find_inst $scan(next)]
  set output [[$flop findITerm QN] getNet]
  set next_in [$next findITerm SI]
  mark_changed [$next_in getNet]
  $next_in disconnect
  $next_in connect $output
}

# Nets left with no pins go, and no spare input is left open.
dict for {name net} $changed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset changed_nets $name
    odb::dbNet_destroy $net
  }
}
dict for {name inst} $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "ECO: $name/[[$iterm getMTerm] getName] is open"
    }
  }
}

set report [open $out/eco_spares.rpt w]
puts $report "# Spares of the metal-only ECO on [file tail $::env(START_ODB)], written by flow/eco/spares.tcl"
puts $report "# role\tkind\tspare\tdistance_um\tnear\tclock_root"
foreach line $report_lines {
  puts $report [join $line \t]
}
if {$moved_clock ne ""} {
  puts $report "clock_moved\t[$flop getName]\t[$moved_clock getName]"
}
puts $report "nets_changed\t[dict size $changed_nets]"
dict for {name net} $changed_nets {
  puts $report "net\t$name"
}
close $report
foreach line $report_lines {
  puts "ECO spare: [join $line { }]"
}
puts "ECO netlist: [dict size $used] spares used, [dict size $changed_nets] nets changed, no cell added or removed"
write_db $out/7_1_eco_netlist.odb

# Incremental global route of every touched net
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
puts "ECO global route: [dict size $changed_nets] nets"
write_db $out/7_3_eco_grt.odb
