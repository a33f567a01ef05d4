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
