# Synchronizer pairs side by side, after detailed placement
source [file dirname [info script]]/sync_pairs.tcl

# The flow sources this inside a procedure, so the stage keeps its state in
# a namespace of its own.
namespace eval sync_place {
  set block [ord::get_db_block]
  set pairs [sync_pairs $block]

  # Rows by their lower edge, and the spans that no second stage may take:
  # fixed and firm cells, and every first stage
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken [dict create]
  proc take {inst} {
    variable taken
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      take $inst
    }
  }
  foreach pair $pairs {
    take [lindex $pair 0]
  }

  # Row orientation if x0 to x1 at y lies in a row and is free, else ""
  proc free_slot {y x0 x1} {
    variable rows
    variable taken
    if {![dict exists $rows $y]} {
      return ""
    }
    set orient ""
    foreach segment [dict get $rows $y] {
      lassign $segment row_x0 row_x1 row_orient
      if {$row_x0 <= $x0 && $x1 <= $row_x1} {
        set orient $row_orient
      }
    }
    if {$orient eq "" || ![dict exists $taken $y]} {
      return $orient
    }
    foreach span [dict get $taken $y] {
      lassign $span span_x0 span_x1
      if {$x0 < $span_x1 && $span_x0 < $x1} {
        return ""
      }
    }
    return $orient
  }

  # The second stage, behind its inverter where one stays, goes to the free
  # slot nearest the first stage: abutting it in its row where that is free,
  # else a few sites off or a row or two above or below, within the limit.
  # The pairs' cells are firm while detailed placement moves the cells they
  # overlap, and placed again after it, so that the later stages may still
  # move them a little.
  set site [[lindex [$block getRows] 0] getSite]
  set limit [ord::microns_to_dbu $::env(SYNC_PAIR_LIMIT)]
  foreach pair $pairs {
    lassign $pair first inverter second
    set chain [expr {$inverter eq "" ? [list $second] : [list $inverter $second]}]
    set width 0
    foreach cell $chain {
      incr width [[$cell getMaster] getWidth]
    }
    set box [$first getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set slots {}
    foreach rows_off {0 1 -1 2 -2} {
      set y [expr {[$box yMin] + $rows_off * [$site getHeight]}]
      set reach [expr {(($limit + $width) / [$site getWidth] + 1) * [$site getWidth]}]
      for {set x [expr {[$box xMin] - $reach}]} {$x <= [$box xMax] + $reach} {incr x [$site getWidth]} {
        set reversed [expr {$x + $width / 2 < $centre}]
        set second_x [expr {$reversed ? $x : $x + $width - [[$second getMaster] getWidth]}]
        set span [expr {abs($second_x + [[$second getMaster] getWidth] / 2 - $centre) + abs($y - [$box yMin])}]
        if {$span <= $limit} {
          lappend slots [list $span $x $y $reversed]
        }
      }
    }
    set slot ""
    foreach candidate [lsort -integer -index 0 $slots] {
      lassign $candidate span x y reversed
      set orient [free_slot $y $x [expr {$x + $width}]]
      if {$orient ne ""} {
        set slot $candidate
        break
      }
    }
    if {$slot eq ""} {
      utl::error FLW 989 "No free slot within $::env(SYNC_PAIR_LIMIT) um of synchronizer stage [$first getName]."
    }
    if {$reversed} {
      set chain [lreverse $chain]
    }
    foreach cell $chain {
      $cell setOrient $orient
      $cell setLocation $x $y
      take $cell
      incr x [[$cell getMaster] getWidth]
    }
    foreach cell [concat [list $first] $chain] {
      $cell setPlacementStatus FIRM
    }
  }
  # The pairs stay FIRM, so that the legalization after the clock tree and
  # after repair moves no stage away from its partner.
  detailed_placement
  utl::info FLW 986 "Placement violations [check_placement -verbose]."

  # Distance limit
  # Stage to stage, centre to centre, Manhattan, in um; the level's settings
  # derive SYNC_PAIR_LIMIT. An inverter between the stages must lie within
  # it of both.
  proc distance {a b} {
    set a [$a getBBox]
    set b [$b getBBox]
    return [ord::dbu_to_microns [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2
      + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2}]]
  }
  set worst 0.0
  set worst_pair ""
  set far {}
  foreach pair $pairs {
    lassign $pair first inverter second
    set span [distance $first $second]
    if {$span > $worst} {
      set worst $span
      set worst_pair [$first getName]
    }
    if {$span > $::env(SYNC_PAIR_LIMIT)} {
      lappend far "[$first getName] ([format %.3f $span] um)"
    }
    if {$inverter ne "" && max([distance $first $inverter], [distance $inverter $second]) > $::env(SYNC_PAIR_LIMIT)} {
      lappend far "[$first getName] (its inverter)"
    }
  }
  if {[llength $far] > 0} {
    utl::error FLW 987 "[llength $far] synchronizer pairs stand more than $::env(SYNC_PAIR_LIMIT) um apart:\
      [join $far {, }]."
  }
  utl::info FLW 988 "Synchronizer pairs side by side: [llength $pairs], the farthest\
    [format %.3f $worst] um ($worst_pair)."
}
