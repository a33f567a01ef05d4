# Regional clock gate at the clk_core pin
# The gate is fixed before global placement, so that the placer pulls its
# enable register in beside it.
set block [ord::get_db_block]
set gate [$block findInst u_core_gate.u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 931 "The regional clock gate u_core_gate.u_icg is missing."
}
set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]

set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set row_box [$top_row getBBox]
set site_width [[$top_row getSite] getWidth]
set width [[$gate getMaster] getWidth]
set x [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]

# Fixed cells of the top row, taps among them
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box yMin] == [$row_box yMin]} {
    lappend fixed [list [$box xMin] [$box xMax]]
  }
}

# Next free place to the east of the pin
set moved 1
while {$moved} {
  set moved 0
  foreach span $fixed {
    lassign $span x0 x1
    if {$x < $x1 && $x0 < $x + $width} {
      set x [expr {[$row_box xMin] + (($x1 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      set moved 1
    }
  }
}

$gate setOrient [$top_row getOrient]
$gate setLocation $x [$row_box yMin]
$gate setPlacementStatus FIRM
utl::info FLW 932 "Regional clock gate fixed at ([ord::dbu_to_microns $x], [ord::dbu_to_microns [$row_box yMin]]) um, clk_core pin at [ord::dbu_to_microns $pin_x] um."
