# Bad partition layout for scripts/check_floorplan: a PHY pin on the north
# edge and chain 2 cut after its first flop.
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
set net [[$block findBTerm {scan_in[2]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set flop [$iterm getInst]
  }
}
[$flop findITerm QN] disconnect

write_def $::env(OUT)
