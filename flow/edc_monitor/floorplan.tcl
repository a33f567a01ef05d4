# Macro placement of edc_monitor, then the scan swap
# The flow sources this inside a procedure, so shared names are global.
global block core_x0 core_y0 core_x1 core_y1
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Origins on a 0.432 um grid keep a block's M3 and M5 tracks on the top's
# tracks and its rows on the top's sites.
proc on_grid {x} {
  return [expr {round($x / 0.432) * 0.432}]
}
proc on_row {y} {
  return [expr {round($y / 0.27) * 0.27}]
}

# Partitions
# Four in a row along the south edge, above a strip of 2.16 um (8 rows) that
# holds the buffers of the PHY ports.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "edc_channel"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 931 "Expected four partitions, found [llength $partitions]."
}
set master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
set channel 8.0
set pitch [expr {ceil(($partition_width + $channel) / 0.432) * 0.432}]
set row_width [expr {3 * $pitch + $partition_width}]
set row_x0 [on_grid [expr {($core_x0 + $core_x1 - $row_width) / 2.0}]]
set row_y0 [on_row [expr {$core_y0 + 2.16}]]

set index 0
foreach inst $partitions {
  set x [expr {$row_x0 + $index * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y0] -orientation R0
  incr index
}

# No rows beside the partitions
# Rows in the partition band are cut back to the stretches west and east of
# the row of partitions, so the channels hold no cells: rows that short would
# get no taps. With PARTITION_BAND_SIDE_ROWS = 0 the band has no rows at all.
set band_y0 [ord::microns_to_dbu $row_y0]
set band_y1 [ord::microns_to_dbu [expr {$row_y0 + $partition_height}]]
set west_end [ord::microns_to_dbu $row_x0]
set east_start [ord::microns_to_dbu [expr {$row_x0 + $row_width}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_y0 || [$box yMin] >= $band_y1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set x_end [$box xMax]
  odb::dbRow_destroy $row
  if {[info exists ::env(PARTITION_BAND_SIDE_ROWS)] && !$::env(PARTITION_BAND_SIDE_ROWS)} {
    continue
  }
  set west_sites [expr {($west_end - $x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL \
      $west_sites $site_width
  }
  set east_x [expr {$x + int(ceil(double($east_start - $x) / $site_width)) * $site_width}]
  set east_sites [expr {($x_end - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL \
      $east_sites $site_width
  }
}

# SRAMs
# Four mirrored pairs around the count arbiter at the middle of the die, the
# pins of each pair facing a controller column of 12 um. The bank logic reads
# the arbiter's queues, so the pairs stay close to it: 40 um for the arbiter
# in the middle and 10 um between neighbouring pairs.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 8} {
  utl::error FLW 932 "Expected eight SRAMs, found [llength $srams]."
}
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set column 12.0
set pair_width [expr {2 * $sram_width + $column}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set arbiter 40.0
set gap 10.0
# The band between the partitions and the SRAMs carries the partitions'
# north ports toward the arbiter, and 6 um of it overflowed in global routing.
set band [expr {[info exists ::env(SRAM_BAND_GAP)] ? $::env(SRAM_BAND_GAP) : 8.5}]
set sram_y [on_row [expr {$row_y0 + $partition_height + $band}]]
set pair_x0 [list \
  [expr {$middle - $arbiter / 2.0 - 2 * $pair_width - $gap}] \
  [expr {$middle - $arbiter / 2.0 - $pair_width}] \
  [expr {$middle + $arbiter / 2.0}] \
  [expr {$middle + $arbiter / 2.0 + $pair_width + $gap}]]
for {set pair 0} {$pair < 4} {incr pair} {
  set x0 [lindex $pair_x0 $pair]
  set west [lindex $srams [expr {2 * $pair}]]
  set east [lindex $srams [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -orientation MY -location [list [on_grid $x0] $sram_y]
  place_macro -macro_name [$east getName] -orientation R0 \
    -location [list [on_grid [expr {$x0 + $sram_width + $column}]] $sram_y]
}

source [file dirname [info script]]/../scan_insert.tcl
