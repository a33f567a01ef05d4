# ECO on the routed database: new cone, dead logic swept, new cells placed
# beside their registers, then an incremental global route of the nets whose
# pins changed. A database is written after each step.
source $::env(ECO_SETTINGS)
source $::env(CONE)
set platform $::env(PLATFORM_DIR)
set out $::env(ECO_DIR)

read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The router follows every edit from here on, so it starts before them.
global_route -start_incremental

# Registers and macros by the name that synthesis gave them
proc plain_name {name} {
  return [string map {\\ ""} $name]
}
set named [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set named [plain_name [$inst getName]] $inst
  }
}
proc named_inst {name} {
  global named
  set key [plain_name $name]
  if {![dict exists $named $key]} {
    error "ECO: no register or macro $key in the database"
  }
  return [dict get $named $key]
}

# A port's signal is taken behind its input buffers.
proc port_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      return $net
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

set changed_nets [dict create]
proc mark_changed {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

# Step 1: the cone's nets
set net_of [dict create]
dict for {signal source} $cone_sources {
  lassign $source kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "ECO: no port $name"
    }
    set net [port_net $bterm]
  } else {
    set iterm [[named_inst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create $block "${eco_name}_net_[plain_name $name]_$pin"]
      $iterm connect $net
    }
  }
  dict set net_of $signal $net
  mark_changed $net
}
set index 0
set new_cells {}
dict for {name cell} $cone_cells {
  lassign $cell master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master "${eco_name}_cell_$index"]
  incr index
  lappend new_cells $inst
  foreach {pin signal} $pins {
    if {![dict exists $net_of $signal]} {
      set net [odb::dbNet_create $block "${eco_name}_net_[llength [dict keys $net_of]]"]
      dict set net_of $signal $net
      mark_changed $net
    }
    [$inst findITerm $pin] connect [dict get $net_of $signal]
  }
}

# The changed registers take the new next state.
set dead_nets {}
foreach root $cone_roots {
  lassign $root name pin signal
  set iterm [[named_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_of $signal]
  mark_changed $old
  lappend dead_nets $old
}

# Gates that drive nothing any more
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set removed {}
# A net can come round twice (two removed gates share it), so destroyed
# nets are remembered.
set destroyed [dict create]
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[dict exists $destroyed $net] || [has_loads $net]} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      mark_changed $input
      lappend dead_nets $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed_nets [$net getName]
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}
# Nets of removed cells that still have loads stay; empty ones go.
dict for {name net} $changed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset changed_nets $name
    odb::dbNet_destroy $net
  }
}

set report [open $out/eco_netlist.rpt w]
puts $report "# ECO netlist step on [file tail $::env(START_ODB)], written by flow/eco/apply.tcl"
puts $report "cells_added\t[llength $new_cells]"
puts $report "cells_removed\t[llength $removed]"
puts $report "nets_changed\t[dict size $changed_nets]"
foreach cell $removed {
  puts $report "removed\t[join $cell \t]"
}
foreach inst $new_cells {
  puts $report "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
dict for {name net} $changed_nets {
  puts $report "net\t$name"
}
close $report
puts "ECO netlist: [llength $new_cells] cells added, [llength $removed] removed, [dict size $changed_nets] nets changed"
write_db $out/7_1_eco_netlist.odb

# Step 2: placement
# The new cells start at the centre of the cells and ports they connect to;
# fillers there make room, and every other cell is locked while the detailed
# placer legalizes them.
set x 0
set y 0
set count 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[lsearch -exact $new_cells $peer] < 0} {
        lassign [$peer getLocation] px py
        incr x $px
        incr y $py
        incr count
      }
    }
  }
}
if {$count == 0} {
  error "ECO: the new cells connect to no placed cell"
}
set cx [expr {$x / $count}]
set cy [expr {$y / $count}]
set area 0
foreach inst $new_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}

# Fillers in a growing square around the centre, until they free three
# times the new cells' area
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] fx fy
    lappend fillers [list [expr {max(abs($fx - $cx), abs($fy - $cy))}] $inst]
  }
}
set freed 0
set taken {}
foreach entry [lsort -integer -index 0 $fillers] {
  lassign $entry distance inst
  if {$freed >= 3 * $area} {
    break
  }
  set master [$inst getMaster]
  set freed [expr {$freed + double([$master getWidth]) * [$master getHeight]}]
  lappend taken $inst
}
set filler_count [llength $taken]
foreach inst $taken {
  odb::dbInst_destroy $inst
}

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement

set moved 0
foreach inst $new_cells {
  lassign [$inst getLocation] nx ny
  set moved [expr {max($moved, abs($nx - $cx) + abs($ny - $cy))}]
}
set report [open $out/eco_place.rpt w]
puts $report "# ECO placement step, written by flow/eco/apply.tcl"
puts $report "centre_um\t[ord::dbu_to_microns $cx]\t[ord::dbu_to_microns $cy]"
puts $report "fillers_removed\t$filler_count"
puts $report "largest_distance_um\t[ord::dbu_to_microns $moved]"
close $report
puts "ECO placement: centre ([ord::dbu_to_microns $cx], [ord::dbu_to_microns $cy]) um, $filler_count fillers removed, new cells within [ord::dbu_to_microns $moved] um"
write_db $out/7_2_eco_place.odb

# Step 3: incremental global route
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      mark_changed [$iterm getNet]
    }
  }
}
set rerouted 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
set report [open $out/eco_route.rpt w]
puts $report "# ECO global route step, written by flow/eco/apply.tcl"
puts $report "nets_rerouted\t$rerouted"
dict for {name net} $changed_nets {
  puts $report "net\t$name"
}
close $report
puts "ECO global route: $rerouted nets"
write_db $out/7_3_eco_grt.odb
