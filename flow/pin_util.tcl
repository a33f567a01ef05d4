# Pin placement helpers shared by both levels

# Nearest track of a vertical layer, in microns
proc track_x {layer_name x} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set track [expr {round(double([ord::microns_to_dbu $x] - $origin) / $step)}]
  return [ord::dbu_to_microns [expr {$origin + $track * $step}]]
}

# Spreads pins evenly over x0 to x1 on edge y, alternating two vertical layers
proc place_row {names x0 x1 y {layers {M3 M5}}} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($x1 - $x0) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x [track_x $layer [expr {$x0 + ($index + 0.5) * $step}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Port names of bits first to last
proc bits {port first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}
