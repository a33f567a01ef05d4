# clk_core trunk of edc_monitor, built ahead of the tree builder
# The tree builder is then given only the nets behind the tap buffer and the
# two gates, because without that list it buffers the trunk again.
source [file dirname [info script]]/../cts_pre.tcl
source [file dirname [info script]]/../place_util.tcl
source [file dirname [info script]]/hub.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(CTS_BUF_LIST)]
global delay_master
set delay_master [$db findMaster $::env(CLOCK_DELAY_CELL)]

# Buffer whose input is on net, fixed at x, y; returns its output net
proc trunk_buffer {name master net x y {status FIRM}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  place_fixed $inst $x $y
  $inst setPlacementStatus $status
  return $output
}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own. They are
# hung on the register tree's leaves after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins $pin [$pin getNet]
    $pin disconnect
  }
}

# Hub, at the middle of the SRAM band
lassign [hub_location] hub_x hub_y
set root [$block findNet clk_core]
set hub [trunk_buffer clk_trunk_hub $trunk_master $root [expr {$hub_x - 0.5}] $hub_y]

# H-tree to the partitions
# Each branch buffer stands midway between its two partitions' pins, so both
# get the same wire.
set pins {}
foreach index {0 1 2 3} {
  set pin [[$block findInst u_channel$index] findITerm clk_core]
  $pin disconnect
  lappend pins $pin
}
set branch_y [expr {[lindex [pin_center [lindex $pins 0]] 1] + 2.0}]
foreach {side first second} [list west [lindex $pins 0] [lindex $pins 1] \
                                  east [lindex $pins 2] [lindex $pins 3]] {
  set branch_x [expr {([lindex [pin_center $first] 0] + [lindex [pin_center $second] 0]) / 2.0}]
  set repeater [trunk_buffer clk_trunk_${side}_repeater $trunk_master $hub \
    [expr {($hub_x + $branch_x) / 2.0}] $branch_y]
  set branch [trunk_buffer clk_trunk_$side $trunk_master $repeater $branch_x $branch_y]
  $first connect $branch
  $second connect $branch
}

# Chain of delay cells from net; returns its last net
# The cells are only placed near the hub, and legalization spreads them.
proc delay_chain {prefix net count x y} {
  global delay_master
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [trunk_buffer $prefix$stage $delay_master $net $x $y PLACED]
  }
  return $net
}

# Delay chain at the hub
# It holds the top's own registers back to the insertion of the registers
# inside the partitions. The tap and the clk_cfg gate get a few more cells,
# because their trees are shallower than the histogram gate's.
set late [delay_chain clk_trunk_delay $hub $::env(CLOCK_DELAY_CELLS) \
  [expr {$hub_x + 1.0}] [expr {$hub_y + 0.27}]]
set branch_delays [dict merge {tap 0} $::env(CLOCK_BRANCH_DELAY_CELLS)]

# Gates and ungated registers behind the chain
set sinks [$root getITerms]
set tap_input [delay_chain clk_trunk_tap_delay $late [dict get $branch_delays tap] \
  [expr {$hub_x + 2.0}] [expr {$hub_y - 0.27}]]
set tap [trunk_buffer clk_trunk_tap $trunk_master $tap_input [expr {$hub_x + 2.5}] $hub_y]
set tree_nets [list [$tap getName]]

foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_trunk_hub"} {
    continue
  }
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set count [expr {[dict exists $branch_delays [$inst getName]] \
      ? [dict get $branch_delays [$inst getName]] : 0}]
    $iterm connect [delay_chain clk_trunk_gate[llength $tree_nets]_delay $late $count \
      [expr {$hub_x - 1.0}] [expr {$hub_y - 0.27}]]
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } else {
    $iterm connect $tap
  }
}

foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_connect

set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
utl::info FLW 943 "clk_core trunk built: hub at ($hub_x, $hub_y) um, $::env(CLOCK_DELAY_CELLS) delay cells, trees on [join $tree_nets {, }]."
