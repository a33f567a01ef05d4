# Placement helpers for clock cells placed by hand

# Fixes an instance on the row nearest y (microns), on the site nearest x,
# moved east past any fixed cell (a tap, say) that it would overlap
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set width [[$inst getMaster] getWidth]

  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + $width} {
      continue
    }
    if {$row eq "" || abs([$box yMin] - $y) < abs([[$row getBBox] yMin] - $y)} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    utl::error FLW 951 "No row holds [$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])."
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]

  set fixed {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other isFixed] && [$other_box yMin] < [$box yMax]
        && [$other_box yMax] > [$box yMin]} {
      lappend fixed [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $fixed {
      lassign $span x0 x1
      if {$x < $x1 && $x0 < $x + $width} {
        set x [expr {[$box xMin] + (($x1 - [$box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }

  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}

# Middle of an instance pin, in microns
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
