# Pin placement of edc_monitor
source [file dirname [info script]]/../pin_util.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]

# Ports of one partition
# A port whose net reaches exactly one partition pin (the PHY and rck ports,
# and the scan ports of that partition's chains) sits straight across from
# that pin on the nearer die edge, on the same layer, so its buffer and wire
# run straight.
set placed 0
set shared {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set targets {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "edc_channel"} {
      lappend targets $iterm
    }
  }
  if {[llength $targets] != 1} {
    lappend shared $name
    continue
  }
  set target [lindex $targets 0]
  set box [$target getBBox]
  set partition [[$target getInst] getBBox]
  set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set south [expr {[$box yMin] - [$partition yMin] < [$partition yMax] - [$box yMax]}]
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list $x [expr {$south ? $die_y0 : $die_y1}]]
  incr placed
}
utl::info FLW 942 "$placed ports placed across from their partition pins."

# North edge: AXI to the west, the scheduler to the east, clk_core between
set middle [expr {($die_x0 + $die_x1) / 2.0}]
place_pin -pin_name clk_core -layer M5 -location [list [track_x M5 $middle] $die_y1] \
  -force_to_die_boundary

set axi {}
set others {}
foreach name $shared {
  if {$name eq "clk_core"} {
    continue
  } elseif {[string match s_axi_* $name]} {
    lappend axi $name
  } else {
    lappend others $name
  }
}
set axi [lsort -dictionary $axi]
set others [lsort -dictionary $others]
place_row $axi [expr {$middle - 60.0}] [expr {$middle - 1.0}] $die_y1
place_row $others [expr {$middle + 1.0}] [expr {$middle + 80.0}] $die_y1
