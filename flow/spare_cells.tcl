# Spare cell clusters, after global placement and before the clock tree

# The flow sources this inside a procedure, so the stage keeps its state
# in a namespace of its own.
namespace eval spare {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set spare_pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
  set spare_cells $::env(SPARE_CELLS)
  set tie_master [$db findMaster $::env(SPARE_TIE)]
  set tie_load $::env(SPARE_TIE_LOAD)
  if {$tie_master eq "NULL"} {
    utl::error FLW 961 "Tie cell $::env(SPARE_TIE) is not in the libraries."
  }
  set spare_masters {}
  foreach {name count} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 962 "Spare cell $name is not in the libraries."
    }
    if {![regexp {^([A-Z]+[0-9]*)x} $name -> kind]} {
      utl::error FLW 963 "No kind in the spare cell name $name."
    }
    lappend spare_masters [list $master $kind $count]
  }

  proc spare_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Blocked spans of each row: fixed and firm cells, blockages
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set row_blocked [dict create]
  foreach entry $rows {
    dict set row_blocked [lindex $entry 0] {}
  }
  proc spare_block_box {x0 y0 x1 y1} {
    variable rows; variable row_blocked
    foreach entry $rows {
      lassign $entry row rx0 ry0 rx1 ry1
      if {$y0 < $ry1 && $ry0 < $y1 && $x0 < $rx1 && $rx0 < $x1} {
        dict lappend row_blocked $row [list $x0 $x1]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # Free site nearest x in a row for a cell of width w, or "" if none
  proc spare_free_x {row rx0 rx1 x w} {
    variable row_blocked
    set site [[$row getSite] getWidth]
    set spans [lsort -integer -index 0 [dict get $row_blocked $row]]
    set best ""
    set start $rx0
    foreach span [concat $spans [list [list $rx1 $rx1]]] {
      lassign $span b0 b1
      set end $b0
      if {$end - $start >= $w} {
        set lo [expr {$rx0 + (($start - $rx0 + $site - 1) / $site) * $site}]
        set hi [expr {$rx0 + (($end - $w - $rx0) / $site) * $site}]
        if {$lo <= $hi} {
          set want [expr {$rx0 + ((max($x - $w / 2, $rx0) - $rx0) / $site) * $site}]
          set pick [expr {min(max($want, $lo), $hi)}]
          if {$best eq "" || abs($pick + $w / 2 - $x) < abs($best + $w / 2 - $x)} {
            set best $pick
          }
        }
      }
      set start [expr {max($start, $b1)}]
    }
    return $best
  }

  # Places inst on the free site nearest x, y
  proc spare_place {inst x y} {
    variable rows
    set w [[$inst getMaster] getWidth]
    set best ""
    set reach [ord::microns_to_dbu 4.0]
    foreach entry $rows {
      lassign $entry row rx0 ry0 rx1 ry1
      set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
      if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
        continue
      }
      set fx [spare_free_x $row $rx0 $rx1 $x $w]
      if {$fx eq ""} {
        continue
      }
      set cost [expr {$dy + abs($fx + $w / 2 - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $fx $ry0]
      }
    }
    if {$best eq ""} {
      return 0
    }
    lassign $best cost row fx ry0
    $inst setOrient [$row getOrient]
    $inst setLocation $fx $ry0
    $inst setPlacementStatus FIRM
    spare_block_box $fx $ry0 [expr {$fx + $w}] [expr {$ry0 + 1}]
    return 1
  }

  # Sample points over the rows, every 2 um along every other row, in
  # buckets of the pitch. Coverage is judged on them rather than on the
  # placed cells, because repair and the tree add cells later, anywhere on
  # the rows (the tree's buffers in the SRAM band's empty rows, say).
  proc spare_bucket {x y} {
    variable spare_pitch
    return "[expr {$x / $spare_pitch}],[expr {$y / $spare_pitch}]"
  }
  proc spare_neighbours {x y} {
    variable spare_pitch
    set i [expr {$x / $spare_pitch}]
    set j [expr {$y / $spare_pitch}]
    set keys {}
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        lappend keys "[expr {$i + $di}],[expr {$j + $dj}]"
      }
    }
    return $keys
  }
  set step [ord::microns_to_dbu 2.0]
  set points {}
  set point_buckets [dict create]
  set row_count 0
  foreach entry [lsort -integer -index 2 $rows] {
    lassign $entry row rx0 ry0 rx1 ry1
    if {[incr row_count] % 2} {
      continue
    }
    set y [expr {($ry0 + $ry1) / 2}]
    for {set x $rx0} {1} {incr x $step} {
      set x [expr {min($x, $rx1)}]
      lappend points [list $x $y]
      dict lappend point_buckets [spare_bucket $x $y] [list $x $y]
      if {$x >= $rx1} {
        break
      }
    }
  }

  # Nearest sample point to x, y within the pitch, or ""
  proc spare_nearest_point {x y} {
    variable point_buckets; variable spare_pitch
    set best ""
    foreach key [spare_neighbours $x $y] {
      if {![dict exists $point_buckets $key]} {
        continue
      }
      foreach point [dict get $point_buckets $key] {
        lassign $point px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d <= $spare_pitch && ($best eq "" || $d < [lindex $best 0])} {
          set best [list $d $px $py]
        }
      }
    }
    return $best
  }

  # Grid centres
  # The rows of centres run on the core's edges and evenly between them, at
  # most SPARE_PITCH apart, so that the edge bands are covered as well. A
  # row's last centre stands on the core's edge unless one is already near.
  set core [$block getCoreArea]
  set height [expr {[$core yMax] - [$core yMin]}]
  set steps [expr {max(1, int(ceil(double($height) / $spare_pitch)))}]
  set pitch_y [expr {$height / $steps}]
  set centers {}
  for {set row_index 0} {$row_index <= $steps} {incr row_index} {
    set y [expr {[$core yMin] + $row_index * $pitch_y}]
    set x [expr {[$core xMin] + ($row_index % 2) * $pitch_y}]
    set last ""
    while {$x < [$core xMax]} {
      lappend centers [list $x $y]
      set last $x
      incr x [expr {2 * $pitch_y}]
    }
    if {$last eq "" || [$core xMax] - $last > $pitch_y} {
      lappend centers [list [$core xMax] $y]
    }
  }

  # A centre off the rows (over a macro) drops, and the points that it
  # would have covered get clusters of their own below
  set kept {}
  set center_buckets [dict create]
  proc spare_keep {x y origin} {
    variable kept; variable center_buckets
    lappend kept [list $x $y $origin]
    dict lappend center_buckets [spare_bucket $x $y] [list $x $y]
  }
  proc spare_covered {x y} {
    variable center_buckets; variable spare_pitch
    foreach key [spare_neighbours $x $y] {
      if {![dict exists $center_buckets $key]} {
        continue
      }
      foreach center [dict get $center_buckets $key] {
        if {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y) <= $spare_pitch} {
          return 1
        }
      }
    }
    return 0
  }
  foreach center $centers {
    lassign $center x y
    set nearest [spare_nearest_point $x $y]
    if {$nearest eq ""} {
      continue
    }
    if {[lindex $nearest 0] > $step} {
      continue
    }
    spare_keep $x $y grid
  }
  set grid_count [llength $kept]

  # Points out of reach of every centre get clusters of their own. Each
  # goes where it covers most of them, among the points that cover the
  # first one left.
  proc spare_far_buckets {far} {
    set buckets [dict create]
    foreach point $far {
      dict lappend buckets [spare_bucket {*}$point] $point
    }
    return $buckets
  }
  proc spare_count_near {buckets x y} {
    variable spare_pitch
    set count 0
    foreach key [spare_neighbours $x $y] {
      if {[dict exists $buckets $key]} {
        foreach point [dict get $buckets $key] {
          if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $spare_pitch} {
            incr count
          }
        }
      }
    }
    return $count
  }
  set far {}
  foreach point $points {
    if {![spare_covered {*}$point]} {
      lappend far $point
    }
  }
  while {[llength $far] > 0} {
    set buckets [spare_far_buckets $far]
    lassign [lindex $far 0] fx fy
    set best [list $fx $fy]
    set best_count 0
    foreach key [spare_neighbours $fx $fy] {
      if {![dict exists $point_buckets $key]} {
        continue
      }
      foreach point [dict get $point_buckets $key] {
        lassign $point px py
        if {abs($px - $fx) + abs($py - $fy) > $spare_pitch} {
          continue
        }
        set count [spare_count_near $buckets $px $py]
        if {$count > $best_count} {
          set best $point
          set best_count $count
        }
      }
    }
    spare_keep {*}$best fill
    set still {}
    foreach point $far {
      if {![spare_covered {*}$point]} {
        lappend still $point
      }
    }
    set far $still
  }

  # Clusters
  set index 0
  set made 0
  set area 0.0
  set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
  puts $report [format "%-8s %-5s %9s %9s" cluster kind x_um y_um]
  foreach center $kept {
    lassign $center x y origin
    set name [format spare%03d $index]
    set ties {}
    set tie_net "NULL"
    set tie_pins $tie_load
    set members {}
    foreach entry $spare_masters {
      lassign $entry master kind count
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$i]
        lappend members $inst
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {$tie_pins >= $tie_load} {
            set tie [odb::dbInst_create $block $tie_master ${name}_tie[llength $ties]]
            set tie_net [odb::dbNet_create $block ${name}_lo[llength $ties]]
            [$tie findITerm L] connect $tie_net
            $tie setDoNotTouch 1
            lappend ties $tie
            lappend members $tie
            set tie_pins 0
          }
          $iterm connect $tie_net
          incr tie_pins
        }
        $inst setDoNotTouch 1
      }
    }
    foreach tie $ties {
      [[$tie findITerm L] getNet] setDoNotTouch 1
    }
    foreach inst $members {
      if {![spare_place $inst $x $y]} {
        utl::error FLW 964 "No free site for [$inst getName] near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um."
      }
      set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
      incr made
    }
    puts $report [format "%-8s %-5s %9.2f %9.2f" $name $origin [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y]]
    incr index
  }
  close $report
  global_connect

  utl::info FLW 965 "Spare cells: $index clusters ($grid_count on the grid), $made cells, [format %.1f $area] um2."
}
