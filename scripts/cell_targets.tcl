# SLVT share, starting utilization and channel widths of one level
proc unreadable {message} {
  puts "FAIL: $message"
  exit 2
}

foreach name {CELLS_LEVEL CELLS_DEF CELLS_SYNTH CLOCK_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    unreadable "$name is not set"
  }
}
set level $::env(CELLS_LEVEL)
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir

proc input_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    unreadable "cannot read $path"
  }
  return $path
}

# Plan of each level
# The top's utilization counts the partitions and SRAMs as cells, and a
# starting figure within one point of the plan passes.
set plans {
  edc_channel {utilization 54 partitions 0}
  edc_monitor {utilization 52 partitions 4}
}
if {![dict exists $plans $level]} {
  unreadable "unknown level '$level'"
}
set plan [dict get $plans $level]
set utilization_tolerance 1.0
set max_slvt 25.0
set max_channel 12.0

set summary_lines {}
proc target {name limit measured ok} {
  lappend ::summary_lines [list $name $limit $measured [expr {$ok ? "PASS" : "FAIL"}]]
}

# Layout
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef [input_file $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [input_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [input_file $lef_dir/fakeram_256x64.lef]
if {[dict get $plan partitions] > 0} {
  read_lef [input_file $::env(CHANNEL_LEF)]
}
read_def [input_file $::env(CELLS_DEF)]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  unreadable "no design in $::env(CELLS_DEF)"
}
set db [ord::get_db]

proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc physical_only {master} {
  return [expr {[regexp {WELLTAP|SPACER|ENDCAP} [$master getType]] \
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set report [open $out_dir/cells_$level.rpt w]
puts $report "Cells of $level, from $::env(CELLS_DEF) and $::env(CELLS_SYNTH)"

# Threshold voltage of the standard cells
# Taps, fill and decap are left out, and so are SRAMs and partitions.
set by_vt [dict create L 0 R 0 SL 0]
set cells 0
set placed_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} {
    continue
  }
  set placed_area [expr {$placed_area + [area_um2 $master]}]
  if {[$master isBlock]} {
    if {[$master getName] eq "edc_channel"} {
      lappend partitions $inst
    }
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    unreadable "threshold voltage of [$master getName] not known"
  }
  dict incr by_vt $vt
  incr cells
}
if {$cells == 0} {
  unreadable "no standard cells in $::env(CELLS_DEF)"
}
set slvt [dict get $by_vt SL]
puts $report [format "Standard cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $by_vt L] [dict get $by_vt R] $slvt [expr {100.0 * $slvt / $cells}]]
target "SLVT share, $level" "at most 25%" \
  [format "%.1f%% (%d of %d)" [expr {100.0 * $slvt / $cells}] $slvt $cells] \
  [expr {100.0 * $slvt / $cells <= $max_slvt}]
set counts [open $out_dir/cells_$level.counts w]
puts $counts "cells $cells slvt $slvt"
close $counts

# Share over every level
# Each partition instance counts with the partition's own cells, which its
# session wrote before this one.
if {[dict get $plan partitions] > 0} {
  set path [input_file $::env(CHANNEL_COUNTS)]
  set channel [open $path]
  set line [string trim [read $channel]]
  close $channel
  if {![regexp {^cells (\d+) slvt (\d+)$} $line -> channel_cells channel_slvt] || $channel_cells == 0} {
    unreadable "cell counts in $path not understood: '$line'"
  }
  set copies [llength $partitions]
  if {$copies != [dict get $plan partitions]} {
    unreadable "$copies partitions placed, not [dict get $plan partitions]"
  }
  set all_cells [expr {$cells + $copies * $channel_cells}]
  set all_slvt [expr {$slvt + $copies * $channel_slvt}]
  set share [expr {100.0 * $all_slvt / $all_cells}]
  puts $report [format "All levels, %d partitions: %d of %d standard cells SLVT (%.1f%%)" \
    $copies $all_slvt $all_cells $share]
  target "SLVT share, all levels" "at most 25%" \
    [format "%.1f%% (%d of %d)" $share $all_slvt $all_cells] [expr {$share <= $max_slvt}]
}

# Starting utilization
# The plan sizes the core from the synthesized cells, before the scan swap,
# taps and repair add to them. The core is set at the floorplan and kept to
# the end, so the final layout's core stands for it.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set path [input_file $::env(CELLS_SYNTH)]
set channel [open $path]
set synthesized_area 0.0
set synthesized_cells 0
# A statement that spans lines is skipped to its end: ';' for the header,
# declarations and assignments, ');' for a cell's connections.
set statement_end ""
while {[gets $channel line] >= 0} {
  set text [string trim $line]
  if {$statement_end ne ""} {
    if {[string match "*$statement_end" $text]} {
      set statement_end ""
    }
    continue
  }
  if {$text eq "" || [string match "//*" $text] || [regexp {^/\*.*\*/$} $text] || $text eq "endmodule"} {
    continue
  }
  if {[regexp {^(module|input|output|inout|wire|assign)\M} $text]} {
    if {![string match "*;" $text]} {
      set statement_end ";"
    }
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)$} $text -> master_name instance rest]} {
    unreadable "line of $path not understood: '$text'"
  }
  if {![string match "*);" $rest]} {
    set statement_end ");"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    unreadable "cell $master_name of $path has no view"
  }
  set synthesized_area [expr {$synthesized_area + [area_um2 $master]}]
  incr synthesized_cells
}
close $channel
if {$synthesized_cells == 0} {
  unreadable "no cells in $path"
}
set starting [expr {100.0 * $synthesized_area / $core_area}]
set final [expr {100.0 * $placed_area / $core_area}]
puts $report [format "Core %.1f um2. Synthesized %d cells, %.1f um2 (%.1f%%). Final layout %.1f um2 (%.1f%%)." \
  $core_area $synthesized_cells $synthesized_area $starting $placed_area $final]
set planned [dict get $plan utilization]
target "starting utilization, $level" "${planned}% within 1 point" [format "%.1f%%" $starting] \
  [expr {abs($starting - $planned) <= $utilization_tolerance}]

# Channels between partitions
if {[dict get $plan partitions] > 0} {
  set row {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend row [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [$inst getName]]
  }
  set row [lsort -real -index 0 $row]
  set widths {}
  for {set index 1} {$index < [llength $row]} {incr index} {
    set left [lindex $row [expr {$index - 1}]]
    set right [lindex $row $index]
    set width [expr {[lindex $right 0] - [lindex $left 1]}]
    lappend widths $width
    puts $report [format "Channel %s to %s: %.2f um" [lindex $left 2] [lindex $right 2] $width]
  }
  set widest [tcl::mathfunc::max {*}$widths]
  set narrowest [tcl::mathfunc::min {*}$widths]
  target "channels between partitions" "at most 12 um" \
    [format "%.2f to %.2f um" $narrowest $widest] [expr {$widest <= $max_channel && $narrowest > 0}]
}
close $report

set channel [open $out_dir/cells_$level.summary w]
foreach line $summary_lines {
  puts $channel [join $line "\t"]
  lassign $line name limit measured verdict
  puts [format "%-4s  %-44s %-18s %s" $verdict $name $limit $measured]
}
close $channel
foreach line $summary_lines {
  if {[lindex $line 3] ne "PASS"} {
    exit 1
  }
}
