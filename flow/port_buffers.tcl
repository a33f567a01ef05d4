# Input buffers the port buffering left out
# buffer_ports passes by some inputs (the partition's rck_rst_n, whose loads
# are only a reset synchronizer's clear pins), and the sign-off command
# wants a buffer or pad at every port. Each bare input that is no clock's
# source gets one beside its pin, before repair sizes it.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
      || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || ([llength $loads] == 1
      && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]]), [ord::dbu_to_microns [$core xMax]] - 1.0)}]
  set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]]), [ord::dbu_to_microns [$core yMax]] - 1.0)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net
  lappend added [$bterm getName]
}
utl::info FLW 971 "Input buffers added at [llength $added] bare ports: [join $added {, }]."

# Input buffers beside their pins
# Global placement puts a port's buffer anywhere along the wire to its
# loads, up to 97 um from the pin in the partition. The wire from the pin to
# the buffer is then driven from the level above, and a timing view lumps it
# into the pin's capacitance: the driver above reads slower than the
# distributed wire, and hold across the pin reads optimistic in the view
# (7.4 ps at 97 um on a scan input of release 2.0, 0.3 ps at 35 um). A
# buffer farther than PORT_BUFFER_REACH (um) from its pin moves beside it,
# clamped into the core, before repair sizes it and detailed placement
# legalizes it.
if {[info exists ::env(PORT_BUFFER_REACH)] && $::env(PORT_BUFFER_REACH) ne ""} {
  set reach $::env(PORT_BUFFER_REACH)
  set core [$block getCoreArea]
  set moved {}
  set farthest 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
        || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set ibox [$inst getBBox]
    set ix [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
    set iy [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
    set distance [ord::dbu_to_microns [expr {abs($ix - $px) + abs($iy - $py)}]]
    if {$distance <= $reach} {
      set farthest [expr {max($farthest, $distance)}]
      continue
    }
    set x [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved "[$bterm getName] ([format %.1f $distance] um)"
  }
  utl::info FLW 972 "Input buffers moved beside their pins, beyond $reach um: [llength $moved]\
    ([join $moved {, }]); the farthest left in place stands [format %.1f $farthest] um off."
}
