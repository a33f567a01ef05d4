# Bad partition layout for scripts/check_floorplan: a PHY pin on the north
# edge, chain 2 cut after its first flop, and a spare flop's SI taken off its
# tie onto a signal net.
# Run as: IN=placed.def OUT=bad.def openroad -no_init -exit tests/cases/check_floorplan_bad.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(IN)
set block [ord::get_db_block]

# PHY pin moved north
set die [$block getDieArea]
set x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 4}]]
set y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name phy_tap_valid -layer M5 -location [list $x $y] -force_to_die_boundary

# Chain 2 cut
# The port drives its first flop through an input buffer.
set net [[$block findBTerm {scan_in[2]}] getNet]
set flop ""
for {set hop 0} {$hop < 4 && $flop eq ""} {incr hop} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$flop eq "" && $next ne ""} {
    set net $next
  }
}
if {$flop eq ""} {
  error "no first flop on chain 2"
}
[$flop findITerm QN] disconnect

# Spare flop with SI on a signal net
set spare [$block findInst spare000_SDFH_0]
set si [$spare findITerm SI]
$si disconnect
$si connect [[$flop findITerm D] getNet]

write_def $::env(OUT)
