# Synchronizer stages joined by one net, before placement
source [file dirname [info script]]/sync_pairs.tcl

# The kit's plain flops have QN alone, so synthesis puts an inverter between
# the stages of every pair. A first stage whose flop has a twin with Q
# (DFFHQx4 for DFFHQN) is rebuilt as that twin under its own name, and its Q
# takes the inverter's place on the second stage's D. The flop with an
# asynchronous clear has no such twin, so the reset synchronizer's second
# stage holds the complement in the RTL and takes QN directly.
set block [ord::get_db_block]
set pairs [sync_pairs $block]
set rebuilt 0
foreach pair $pairs {
  lassign $pair first inverter second
  if {$inverter eq ""} {
    continue
  }
  set master [$first getMaster]
  set twin [[ord::get_db] findMaster [regsub {^DFFHQNx[0-9]+_} [$master getName] DFFHQx4_]]
  if {$twin eq "NULL" || $twin eq $master} {
    continue
  }
  set name [$first getName]
  set clock [[$first findITerm CLK] getNet]
  set data [[$first findITerm D] getNet]
  set old_net [[$first findITerm QN] getNet]
  set stage_net [[$inverter findITerm Y] getNet]
  odb::dbInst_destroy $inverter
  odb::dbInst_destroy $first
  odb::dbNet_destroy $old_net

  set first [odb::dbInst_create $block $twin $name]
  [$first findITerm CLK] connect $clock
  [$first findITerm D] connect $data
  [$first findITerm Q] connect $stage_net
  incr rebuilt
}

# Stage nets dont_touch
# Repair may then neither buffer a stage net nor load it with anything else.
set pairs [sync_pairs $block]
set inverters 0
foreach pair $pairs {
  lassign $pair first inverter second
  foreach iterm [$first getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  if {$inverter ne ""} {
    [[$inverter findITerm Y] getNet] setDoNotTouch 1
    incr inverters
  }
}
utl::info FLW 985 "Synchronizer pairs: [llength $pairs], $rebuilt first stages rebuilt with Q,\
  $inverters with an inverter between the stages; their stage nets are dont_touch."
