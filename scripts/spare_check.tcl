# Spare cell clusters of one level: contents, ties and reach

# Spare kinds
set spare_kinds {NAND2 NOR2 AOI21 OAI21 AOI22 OAI22 INV AO22 XOR2 AO32 SDFH}
set spare_flop_kinds {SDFH}

proc kind_of_master {master} {
  set found ""
  foreach kind $::spare_kinds {
    if {[string match ${kind}x* $master] && [string length $kind] > [string length $found]} {
      set found $kind
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::spare_dbu}]]
}

# Driver of a net, or "" unless there is exactly one
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers $bterm
    }
  }
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Greatest distance from the cells to their nearest spare, with cells and
# spares as flat lists of name, x and y. Both are bucketed on one grid of
# SIZE. Each cell bucket takes the spares of every bucket that could hold
# the nearest one, sorted by distance from the bucket centre, and a cell
# stops at the first spare that the bucket's own size shows cannot be nearer.
proc farthest_cell {cells spares size limit} {
  if {[llength $spares] == 0} {
    error "no spares to measure to"
  }
  set grid [dict create]
  foreach {name x y} $spares {
    dict lappend grid [expr {$x / $size}],[expr {$y / $size}] $name $x $y
  }
  set cell_grid [dict create]
  foreach {name x y} $cells {
    dict lappend cell_grid [expr {$x / $size}],[expr {$y / $size}] $name $x $y
  }
  set worst -1
  set worst_cell {}
  set beyond 0
  dict for {key members} $cell_grid {
    lassign [split $key ,] bx by
    set ring 0
    while {1} {
      set ring_buckets {}
      for {set step -$ring} {$step <= $ring} {incr step} {
        lappend ring_buckets $step -$ring $step $ring
      }
      for {set step [expr {1 - $ring}]} {$step < $ring} {incr step} {
        lappend ring_buckets -$ring $step $ring $step
      }
      set hit 0
      foreach {dx dy} $ring_buckets {
        if {[dict exists $grid [expr {$bx + $dx}],[expr {$by + $dy}]]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
      incr ring
    }
    set centre_x [expr {($bx + 0.5) * $size}]
    set centre_y [expr {($by + 0.5) * $size}]
    set rings [expr {2 * $ring + 2}]
    set candidates {}
    for {set dx -$rings} {$dx <= $rings} {incr dx} {
      for {set dy -$rings} {$dy <= $rings} {incr dy} {
        set other [expr {$bx + $dx}],[expr {$by + $dy}]
        if {![dict exists $grid $other]} {
          continue
        }
        foreach {spare_name spare_x spare_y} [dict get $grid $other] {
          lappend candidates [list [expr {abs($spare_x - $centre_x) + abs($spare_y - $centre_y)}] \
            $spare_x $spare_y $spare_name]
        }
      }
    }
    set candidates [lsort -real -index 0 $candidates]
    foreach {name x y} $members {
      set best Inf
      set nearest ""
      foreach candidate $candidates {
        lassign $candidate from_centre spare_x spare_y spare_name
        if {$from_centre - $size >= $best} {
          break
        }
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $spare_name
        }
      }
      if {$best > $limit} {
        incr beyond
      }
      if {$best > $worst} {
        set worst $best
        set worst_cell [list $name $x $y $nearest]
      }
    }
  }
  return [list $worst $worst_cell $beyond]
}

proc spare_check {block level cells_text reach_text out_path source {used_names {}}} {
  set ::spare_dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set faults [dict create]
  set started [clock milliseconds]

  # Expected contents
  set expected [dict create]
  if {[catch {llength $cells_text} length] || $length == 0 || $length % 2} {
    dict lappend faults "SPARE_CELLS cannot be parsed" "'$cells_text' is not a list of master and count pairs"
  } else {
    foreach {master count} $cells_text {
      set kind [kind_of_master $master]
      if {$kind eq "" || ![string is digit -strict $count] || [dict exists $expected $kind]} {
        dict lappend faults "SPARE_CELLS cannot be parsed" \
          "'$master $count' is not a spare master and a count, or repeats a kind"
      } elseif {[$db findMaster $master] eq "NULL"} {
        dict lappend faults "SPARE_CELLS cannot be parsed" "$master is not in the database's libraries"
      } else {
        dict set expected $kind [list $master $count]
      }
    }
  }
  if {![string is double -strict $reach_text] || $reach_text <= 0} {
    dict lappend faults "SPARE_REACH cannot be parsed" "'$reach_text' is not a distance in um"
    set reach_dbu 0
  } else {
    set reach_dbu [expr {round($reach_text * $::spare_dbu)}]
  }
  if {[$block getName] ne $level} {
    dict lappend faults "database is not of $level" "its block is [$block getName]"
  }

  # Spares, and the cells they must reach
  set clusters [dict create]
  set ties [dict create]
  set measured {}
  set measured_types [dict create]
  set left_out [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare(\d{3})_([A-Z0-9]+)_\d+$} $name -> index kind]} {
      if {$kind ni $::spare_kinds} {
        dict lappend faults "spare names cannot be parsed" "$name is of no spare kind"
        continue
      }
      dict lappend clusters $index $inst
      continue
    }
    if {[regexp {^spare(\d{3})_tie\d+$} $name -> index]} {
      dict lappend ties $index $inst
      continue
    }
    if {[string match spare* $name]} {
      dict lappend faults "spare names cannot be parsed" $name
      continue
    }
    set type [$master getType]
    set master_name [$master getName]
    if {![string match CORE* $type]} {
      dict incr left_out "not a standard cell, $type $master_name"
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} {
      dict incr left_out "filler or decap, $type $master_name"
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
      dict incr left_out "tap, $type $master_name"
    } elseif {![$inst isPlaced]} {
      dict incr left_out "not placed, $type $master_name"
    } else {
      lappend measured $name {*}[centre $inst]
      dict incr measured_types $type
    }
  }
  if {[dict size $clusters] == 0} {
    dict lappend faults "no spare clusters" "no instance is named spareNNN_KIND_i"
  }

  # Spares that an ECO has put to use
  set used [dict create]
  foreach name $used_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare\d{3}_([A-Z0-9]+)_\d+$} $name]} {
      dict lappend faults "used spares not found" $name
    } else {
      dict set used $name $inst
    }
  }
  foreach index [dict keys $ties] {
    if {![dict exists $clusters $index]} {
      dict lappend faults "tie cells without a cluster" "spare${index}_tie*"
    }
  }

  # Each cluster
  set report [open $out_path w]
  puts $report "Spare cells of $level, from $source"
  set expected_text {}
  dict for {kind entry} $expected {
    lappend expected_text "$kind:[lindex $entry 1] ([lindex $entry 0])"
  }
  puts $report "Expected in each cluster: [join $expected_text {, }]"
  puts $report ""
  puts $report "Clusters (um)"
  puts $report [format "%-5s %9s %9s  %-39s %-s" index centre_x centre_y "box" "contents, ties, clock nets"]
  set totals [dict create]
  set area 0
  set tie_count 0
  set tie_area 0
  set statuses [dict create]
  dict for {index members} [lsort -stride 2 -index 0 $clusters] {
    set cluster_ties [expr {[dict exists $ties $index] ? [dict get $ties $index] : {}}]
    set counts [dict create]
    set clock_names {}
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst [concat $members $cluster_ties] {
      set name [$inst getName]
      set master [$inst getMaster]
      dict incr statuses [$inst getPlacementStatus]
      if {[$inst isPlaced]} {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      } else {
        dict lappend faults "spare cells not placed" $name
      }
      if {![regexp {^spare\d{3}_([A-Z0-9]+)_\d+$} $name -> kind]} {
        incr tie_count
        set tie_area [expr {$tie_area + [$master getWidth] * [$master getHeight]}]
        if {[$master getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
          dict lappend faults "tie cells of the wrong master" "$name is [$master getName]"
        }
        if {![$inst isDoNotTouch]} {
          dict lappend faults "gates or ties not dont_touch" $name
        }
        continue
      }
      dict incr counts $kind
      dict incr totals $kind
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      if {[dict exists $expected $kind] && [$master getName] ne [lindex [dict get $expected $kind] 0]} {
        dict lappend faults "cluster contents differ from SPARE_CELLS" \
          "$name is [$master getName], not [lindex [dict get $expected $kind] 0]"
      }
      set flop [expr {$kind in $::spare_flop_kinds}]
      if {![$inst isDoNotTouch]} {
        dict lappend faults "gates or ties not dont_touch" $name
      }

      # A used spare drives its new logic, and at least one input has left
      # the ties.
      if {[dict exists $used $name]} {
        set driving 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driving 1
          }
        }
        set joined 0
        foreach iterm [signal_inputs $inst] {
          set net [$iterm getNet]
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $net eq "NULL"} {
            continue
          }
          set driver [net_driver $net]
          if {$driver eq "" || [string match *dbBTerm* $driver]
              || [[[$driver getInst] getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
            set joined 1
          }
        }
        if {!$driving || !$joined} {
          dict lappend faults "used spares not wired" $name
        }
        if {$flop} {
          set clock [[$inst findITerm CLK] getNet]
          lappend clock_names [expr {$clock eq "NULL" ? "-" : [$clock getName]}]
        }
        continue
      }

      # Tied inputs, the clock pin of a flop included: an unused spare is a
      # sink of no clock tree
      foreach iterm [signal_inputs $inst] {
        set pin $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        if {$driver eq "" || [string match *dbBTerm* $driver]
            || ![regexp "^spare${index}_tie\\d+\$" [[$driver getInst] getName]]
            || [[[$driver getInst] getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
          dict lappend faults "spare inputs not tied in their own cluster" \
            "$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      }
      if {!$flop} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend faults "gate outputs connected" \
              "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
          }
        }
      }
    }

    # Contents against the settings
    set contents {}
    set kinds [lsort -unique [concat [dict keys $expected] [dict keys $counts]]]
    foreach kind $::spare_kinds {
      if {$kind ni $kinds} {
        continue
      }
      set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      set wanted [expr {[dict exists $expected $kind] ? [lindex [dict get $expected $kind] 1] : 0}]
      lappend contents $kind:$count
      if {$count != $wanted} {
        dict lappend faults "cluster contents differ from SPARE_CELLS" \
          "cluster $index has $kind:$count, not $wanted"
      }
    }
    set clock_text [expr {[llength $clock_names] ? [join [lsort -unique $clock_names] ,] : "-"}]
    set summary "[join $contents] ties:[llength $cluster_ties] clock:$clock_text"
    if {$x0 eq "Inf"} {
      puts $report [format "%-5s %9s %9s  %-39s %s" $index - - - $summary]
      continue
    }
    puts $report [format "%-5s %9s %9s  %-39s %s" $index \
      [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] \
      "[um $x0] [um $y0] [um $x1] [um $y1]" $summary]
  }
  puts $report ""
  puts $report "Totals"
  puts $report "clusters [dict size $clusters]"
  set by_kind {}
  set spare_count 0
  foreach kind $::spare_kinds {
    if {[dict exists $totals $kind]} {
      lappend by_kind $kind:[dict get $totals $kind]
      incr spare_count [dict get $totals $kind]
    }
  }
  puts $report "spare cells $spare_count: [join $by_kind]"
  set left_by_kind {}
  foreach kind $::spare_kinds {
    if {[dict exists $totals $kind]} {
      set taken 0
      dict for {name inst} $used {
        if {[regexp "^spare\\d{3}_${kind}_\\d+\$" $name]} {
          incr taken
        }
      }
      lappend left_by_kind $kind:[expr {[dict get $totals $kind] - $taken}]
    }
  }
  puts $report "used by an ECO [dict size $used]: [join [lsort [dict keys $used]]]"
  puts $report "left $left_by_kind"
  set square [expr {double($::spare_dbu) * $::spare_dbu}]
  puts $report [format "spare cell area %.3f um2, gates and flops" [expr {$area / $square}]]
  puts $report [format "tie cells %d, %.3f um2" $tie_count [expr {$tie_area / $square}]]
  puts $report "placement of spares and ties: $statuses"

  # Reach of each kind
  puts $report ""
  puts $report "Reach (um, Manhattan, cell centre to spare centre, limit $reach_text, unused spares only)"
  set types {}
  dict for {type count} [lsort -stride 2 -index 0 $measured_types] {
    lappend types "$type $count"
  }
  puts $report "measured: [expr {[llength $measured] / 3}] placed standard cells ([join $types {, }])"
  dict for {group count} [lsort -stride 2 -index 0 $left_out] {
    puts $report "left out: $group, $count"
  }
  puts $report "left out: spares and their tie cells, [expr {$spare_count + $tie_count}]"
  set positions [dict create]
  dict for {index members} $clusters {
    foreach inst $members {
      regexp {^spare\d{3}_([A-Z0-9]+)_\d+$} [$inst getName] -> kind
      if {[$inst isPlaced] && ![dict exists $used [$inst getName]]} {
        dict lappend positions $kind [$inst getName] {*}[centre $inst]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  puts $report [format "%-6s %9s %7s  %-18s %-20s %s" kind greatest beyond "at (x y)" "nearest spare" cell]
  if {[llength $measured] == 0} {
    dict lappend faults "reach cannot be evaluated" "no placed cells of class CORE to measure"
  }
  foreach kind $::spare_kinds {
    if {![dict exists $expected $kind] && ![dict exists $positions $kind]} {
      continue
    }
    if {![dict exists $positions $kind]} {
      dict lappend faults "reach cannot be evaluated" "no placed spare of $kind"
      continue
    }
    if {[llength $measured] == 0 || $reach_dbu == 0} {
      continue
    }
    set spare_list [dict get $positions $kind]
    set size [expr {max($::spare_dbu, int(sqrt($core_area / [dict size $clusters]) / 2))}]
    lassign [farthest_cell $measured $spare_list $size $reach_dbu] worst where beyond
    lassign $where cell x y nearest
    puts $report [format "%-6s %9s %7d  %-18s %-20s %s" $kind [um $worst] $beyond \
      "[um $x] [um $y]" $nearest $cell]
    if {$worst > $reach_dbu} {
      dict lappend faults "reach exceeds SPARE_REACH" \
        "$kind: [um $worst] um at $cell, $beyond cells beyond [um $reach_dbu] um"
    }
  }

  # Verdict
  puts $report ""
  puts $report "Faults"
  if {[dict size $faults] == 0} {
    puts $report "none"
  }
  set reasons {}
  dict for {reason details} $faults {
    lappend reasons "$reason ([llength $details])"
    foreach detail $details {
      puts $report "$reason: $detail"
    }
  }
  puts $report ""
  puts $report [format "Run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
  set verdict [expr {[llength $reasons] ? "FAIL: [join $reasons {; }]" : "PASS"}]
  puts $report $verdict
  close $report
  return $verdict
}

# The bad-input test sources this file for its procedures alone.
if {[info exists spare_check_library]} {
  return
}

# A report left open by a check that stopped is closed first, so that the
# verdict stays its last line.
proc give_up {message} {
  foreach channel [file channels file*] {
    catch {close $channel}
  }
  if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
    catch {
      file mkdir [file dirname $::env(OUT)]
      set channel [open $::env(OUT) a]
      puts $channel "FAIL: $message"
      close $channel
    }
  }
  puts "FAIL: $message"
  exit 2
}

foreach name {ODB LEVEL SPARE_CELLS SPARE_REACH OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
}
if {![file readable $::env(ODB)]} {
  give_up "cannot read $::env(ODB)"
}
file mkdir [file dirname $::env(OUT)]
if {[catch {read_db $::env(ODB)} message]} {
  give_up "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $::env(ODB)"
}
# An ECO's spare report names the spares it used, third on each line.
set used_names {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {[catch {open $::env(SPARE_USED)} channel]} {
    give_up "cannot read $::env(SPARE_USED)"
  }
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 6 && ![string match #* $line]} {
      lappend used_names [lindex $fields 2]
    }
  }
  close $channel
  if {[llength $used_names] == 0} {
    give_up "no used spare in $::env(SPARE_USED)"
  }
}
if {[catch {spare_check $block $::env(LEVEL) $::env(SPARE_CELLS) $::env(SPARE_REACH) $::env(OUT) \
    $::env(ODB) $used_names} verdict]} {
  give_up "spare check did not finish: $verdict"
}
puts $verdict
exit [expr {$verdict eq "PASS" ? 0 : 1}]
