# Scan flop swap, after the floorplan
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, under
# the same name. Flops whose names match SCAN_EXCLUDE (reset and two-flop
# synchronizers) stay plain. The scan input is joined when the chains are
# stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
      break
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFH${drive}_${suffix}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master_name ($name)."
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 902 "Scan swap: $swapped flops swapped, $kept synchronizer flops kept plain."
