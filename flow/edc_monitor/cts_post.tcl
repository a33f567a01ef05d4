# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin. Hung on the leaf
# nets, those buffers' long wires slowed the leaves that share them and left
# the SRAMs 20 ps behind the bank registers. They are fed one level earlier
# instead, from the histogram tree's first net, through a buffer for each
# side placed at that net's driver, so an SRAM sits three buffers behind the
# gate like the registers and no leaf net carries its wire.
set block [ord::get_db_block]
set gate [$block findInst u_clock_control.u_hist_gate.u_icg]
set first_buffers {}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if {![$iterm isOutputSignal] && [regexp {^(BUF|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
    lappend first_buffers [$iterm getInst]
  }
}
if {[llength $first_buffers] != 1} {
  utl::error FLW 944 "The histogram gate drives [llength $first_buffers] tree buffers, not one."
}
set first_buffer [lindex $first_buffers 0]
set first_net [[$first_buffer findITerm Y] getNet]
set gate_x [ord::dbu_to_microns [[$gate getBBox] xMin]]
lassign [list [ord::dbu_to_microns [[$first_buffer getBBox] xMin]] \
  [ord::dbu_to_microns [[$first_buffer getBBox] yMin]]] first_x first_y

set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

# One feed buffer a side, beside the first tree buffer
set feeds {}
foreach side {west east} offset {-2.0 2.0} {
  set feed [odb::dbInst_create $block $master clk_sram_$side]
  [$feed findITerm A] connect $first_net
  set net [odb::dbNet_create $block clk_sram_${side}_out]
  $net setSigType CLOCK
  [$feed findITerm Y] connect $net
  place_fixed $feed [expr {$first_x + $offset}] [expr {$first_y - 0.27}]
  $feed setPlacementStatus PLACED
  dict set feeds $side $net
}

# A buffer beside each SRAM's clock pin
set index 0
foreach {pin old_net} $::sram_clock_pins {
  lassign [pin_center $pin] x y
  set side [expr {$x < $gate_x ? "west" : "east"}]
  set buffer [odb::dbInst_create $block $master clk_sram$index]
  [$buffer findITerm A] connect [dict get $feeds $side]
  set net [odb::dbNet_create $block clk_sram${index}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  place_fixed $buffer $x [expr {$y + 1.0}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 945 "[[$pin getInst] getName] clocked by clk_sram$index, fed from the $side side of [$first_buffer getName]."
  incr index
}
global_connect

source [file dirname [info script]]/../cts_post.tcl
