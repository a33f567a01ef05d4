# Clock hub of edc_monitor: the middle of the SRAM band, between the two
# middle pairs of SRAMs
proc hub_location {} {
  set block [ord::get_db_block]
  set y0 ""
  set y1 ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set box [$inst getBBox]
    if {$y0 eq "" || [$box yMin] < $y0} {
      set y0 [$box yMin]
    }
    if {$y1 eq "" || [$box yMax] > $y1} {
      set y1 [$box yMax]
    }
  }
  set die [$block getDieArea]
  return [list [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
}
