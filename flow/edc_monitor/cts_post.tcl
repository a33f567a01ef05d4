# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer of the histogram tree, so it is clocked
# with the bank registers. Its pin takes 25 fF, which on a leaf net slows the
# registers' edges and leaves the SRAM late.
set block [ord::get_db_block]
set nets [list [[[$block findInst u_clock_control.u_hist_gate.u_icg] findITerm GCLK] getNet]]
set leaves {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net [$iterm getInst]]
      }
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 944 "The histogram clock tree has no leaf net."
}
set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
foreach {pin old_net} $::sram_clock_pins {
  lassign [pin_center $pin] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    set box [$driver getBBox]
    set distance [expr {abs([ord::dbu_to_microns [$box xMin]] - $x) \
      + abs([ord::dbu_to_microns [$box yMin]] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set name clk_sram[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clk_sram*]]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  place_fixed $buffer $x [expr {$y + 1.0}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 945 "[[$pin getInst] getName] clocked by $name, beside [$best getName]."
}
global_connect

source [file dirname [info script]]/../cts_post.tcl
