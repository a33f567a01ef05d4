# Bad inputs for the spare check, each made in memory on a good database
# and undone before the next
set spare_check_library 1
source [file dirname [info script]]/../../scripts/spare_check.tcl

foreach name {ODB LEVEL SPARE_CELLS SPARE_REACH OUT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
if {![file readable $::env(ODB)]} {
  puts "FAIL: cannot read $::env(ODB)"
  exit 2
}
file mkdir $::env(OUT_DIR)
read_db $::env(ODB)
set block [ord::get_db_block]

set misses 0
proc run_case {name expected change {used {}}} {
  odb::dbDatabase_beginEco $::block
  uplevel #0 $change
  odb::dbDatabase_endEco $::block
  set started [clock milliseconds]
  set verdict [spare_check $::block $::env(LEVEL) $::env(SPARE_CELLS) $::env(SPARE_REACH) \
    $::env(OUT_DIR)/$name.rpt "$::env(ODB), case $name made in memory" $used]
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  odb::dbDatabase_undoEco $::block
  if {[regexp $expected $verdict]} {
    puts "spare-check-test: $name gives, as it must ($seconds s): $verdict"
  } else {
    puts "spare-check-test: $name gives '$verdict', not '$expected'"
    incr ::misses
  }
}

proc spare_instances {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The flow marks spare cells and their tie nets dont_touch, which the
# database enforces on every edit.
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

set gate_kind ""
foreach {master number} $::env(SPARE_CELLS) {
  set kind [kind_of_master $master]
  if {$kind ni $spare_flop_kinds && $gate_kind eq ""} {
    set gate_kind $kind
    set gate_count $number
  }
}

# Cases
run_case good {^PASS$} {}

# Clusters west of the core's middle taken out, with their ties
run_case west_half_removed {^FAIL: reach exceeds SPARE_REACH \(\d+\)$} {
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set gone {}
  foreach inst [spare_instances {^spare\d{3}_[A-Z0-9]+_\d+$}] {
    regexp {^spare(\d{3})_} [$inst getName] -> index
    dict lappend sums $index [lindex [centre $inst] 0]
  }
  dict for {index xs} $sums {
    if {[tcl::mathop::+ {*}$xs] / [llength $xs] < $middle} {
      lappend gone $index
    }
  }
  foreach inst [spare_instances {^spare\d{3}_}] {
    regexp {^spare(\d{3})_} [$inst getName] -> index
    if {$index in $gone} {
      release $inst
      odb::dbInst_destroy $inst
    }
  }
  puts "spare-check-test: west_half_removed takes out [llength $gone] of [dict size $sums] clusters"
}

# One gate input off its tie
run_case input_untied {^FAIL: spare inputs not tied in their own cluster \(1\)$} {
  set inst [lindex [spare_instances "^spare\\d{3}_${gate_kind}_0\$"] 0]
  set iterm [lindex [signal_inputs $inst] end]
  release $inst
  $iterm disconnect
  $inst setDoNotTouch 1
  puts "spare-check-test: input_untied disconnects [$inst getName]/[[$iterm getMTerm] getName]"
}

# A spare flop's clock pin on the clock net of a register
run_case flop_clocked {^FAIL: spare inputs not tied in their own cluster \(1\)$} {
  set flop_kind [lindex $spare_flop_kinds 0]
  set inst [lindex [spare_instances "^spare\\d{3}_${flop_kind}_0\$"] 0]
  set clock_net "NULL"
  foreach candidate [$block getInsts] {
    set pin [$candidate findITerm CLK]
    if {$pin ne "NULL" && ![string match spare* [$candidate getName]] && [$pin getNet] ne "NULL"} {
      set clock_net [$pin getNet]
      break
    }
  }
  release $inst
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $clock_net
  $inst setDoNotTouch 1
  puts "spare-check-test: flop_clocked puts [$inst getName]/CLK on [$clock_net getName]"
}

# A cluster one gate short
run_case gate_missing {^FAIL: cluster contents differ from SPARE_CELLS \(1\)$} {
  set inst [lindex [spare_instances "^spare\\d{3}_${gate_kind}_[expr {$gate_count - 1}]\$"] end]
  puts "spare-check-test: gate_missing takes out [$inst getName]"
  release $inst
  odb::dbInst_destroy $inst
}

# Spares that an ECO names as used: one wired as an ECO wires it, one
# still on its ties, and one that does not exist
set used_gate [lindex [spare_instances "^spare\\d{3}_${gate_kind}_0\$"] 1]
run_case used_wired {^PASS$} {
  release $used_gate
  set output ""
  foreach iterm [$used_gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  $output connect [odb::dbNet_create $block eco_test_output]
  set iterm [lindex [signal_inputs $used_gate] 0]
  $iterm disconnect
  $iterm connect [odb::dbNet_create $block eco_test_input]
  $used_gate setDoNotTouch 1
} [list [$used_gate getName]]
run_case used_still_tied {^FAIL: used spares not wired \(1\)$} {} [list [$used_gate getName]]
run_case used_unknown {^FAIL: used spares not found \(1\)$} {} {spare999_NAND2_0}

run_case good_after_undo {^PASS$} {}

if {$misses} {
  puts "FAIL: $misses of 9 cases did not give the verdict they must"
  exit 1
}
puts "PASS"
