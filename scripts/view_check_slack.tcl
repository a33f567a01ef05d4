# Slack across the partition pins, Liberty view against flat timing
# tclsh view_check_slack.tcl REPORT OPTIMISTIC PESSIMISTIC SESSIONS TABLE...
# SESSIONS lists the mode_corner pairs that must be present in both views.
if {[llength $argv] < 5} {
  puts "FAIL: usage: view_check_slack.tcl REPORT OPTIMISTIC PESSIMISTIC SESSIONS TABLE..."
  exit 2
}
set tables [lassign $argv report_file optimistic pessimistic sessions]
set failures {}
set problems {}

# Session tables
# A table is whole only when its session reached the end and wrote its run
# time, so a crashed session can't pass on the rows it wrote first.
set slack [dict create]
set pins [dict create]
set whole [dict create]
foreach file $tables {
  if {![file readable $file]} {
    lappend problems "table $file cannot be read"
    continue
  }
  set channel [open $file]
  set number 0
  set file_views {}
  set runtime ""
  set runtime_line 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] == 9 && [lindex $fields 2] eq "session" && [lindex $fields 4] eq "runtime"} {
      set file_session [lindex $fields 0]_[lindex $fields 1]
      set runtime [lindex $fields 6]
      set runtime_line $number
      continue
    }
    if {[llength $fields] != 11} {
      lappend problems "$file line $number not understood: $line"
      continue
    }
    lassign $fields mode corner view class direction device check count value
    if {$view ni {liberty flat} || $direction ni {input output} || $check ni {setup hold}
        || ![string is integer -strict $count]
        || ($value ne "-" && ![string is double -strict $value])} {
      lappend problems "$file line $number not understood: $line"
      continue
    }
    lappend file_views $view
    set key [list $class $direction $device $check]
    if {[dict exists $slack ${mode}_$corner $view $key]} {
      lappend problems "$file line $number repeats $key"
      continue
    }
    dict set slack ${mode}_$corner $view $key $value
    dict set pins ${mode}_$corner $view $key $count
  }
  close $channel
  set views [lsort -unique $file_views]
  if {[llength $views] != 1} {
    lappend problems "$file holds rows of [llength $views] views"
  } elseif {$runtime ne "" && $runtime_line == $number} {
    dict set whole $file_session [lindex $views 0] $runtime
  }
}

# Comparison of each group
set report [open $report_file w]
puts $report "Slack across the edc_channel pins: the top with the partition's hand-off Liberty\
  against flat timing (ps)"
puts $report "A difference is the Liberty view's slack less the flat slack. The Liberty view may\
  be at most $optimistic ps\noptimistic (larger) and at most $pessimistic ps pessimistic (smaller)."
set direction_name {input "top to partition" output "partition to top"}
set worst_by_class [dict create]
foreach session $sessions {
  foreach view {liberty flat} {
    if {![dict exists $slack $session $view]} {
      lappend problems "no $view table for $session"
    } elseif {![dict exists $whole $session $view]} {
      lappend problems "the $view table for $session is not whole (no run time at its end)"
    }
  }
  if {![dict exists $whole $session liberty] || ![dict exists $whole $session flat]} {
    continue
  }
  lassign [split $session _] mode corner
  puts $report "\n$mode mode, $corner corner"
  puts $report [format "%-14s %-17s %-10s %-6s %5s %9s %9s %7s  %s" class direction partition \
    check pins Liberty flat diff verdict]
  set liberty_groups [dict get $slack $session liberty]
  set flat_groups [dict get $slack $session flat]
  foreach key [lsort [dict keys [dict merge $liberty_groups $flat_groups]]] {
    lassign $key class direction device check
    set label [format "%-14s %-17s %-10s %-6s" $class [dict get $direction_name $direction] \
      u_channel$device $check]
    set name "$class, [dict get $direction_name $direction], u_channel$device, $check, $mode $corner"
    if {![dict exists $liberty_groups $key] || ![dict exists $flat_groups $key]} {
      set missing [expr {[dict exists $liberty_groups $key] ? "flat" : "Liberty"}]
      lappend failures "$name: no such group in the $missing view"
      puts $report "$label  missing in the $missing view"
      continue
    }
    set liberty_pins [dict get $pins $session liberty $key]
    set flat_pins [dict get $pins $session flat $key]
    set liberty_slack [dict get $liberty_groups $key]
    set flat_slack [dict get $flat_groups $key]
    if {$liberty_pins != $flat_pins} {
      lappend failures "$name: $liberty_pins pins in the Liberty view, $flat_pins flat"
    }
    if {$liberty_slack eq "-" && $flat_slack eq "-"} {
      puts $report [format "%s %5d %9s %9s %7s  %s" $label $liberty_pins - - - "no path in either"]
      continue
    }
    if {$liberty_slack eq "-" || $flat_slack eq "-"} {
      set timed [expr {$liberty_slack eq "-" ? "flat" : "Liberty"}]
      lappend failures "$name: timed in the $timed view only"
      puts $report [format "%s %5d %9s %9s %7s  %s" $label $liberty_pins $liberty_slack \
        $flat_slack - "timed in the $timed view only"]
      continue
    }
    set difference [expr {$liberty_slack - $flat_slack}]
    set verdict ok
    if {$difference > $optimistic} {
      set verdict "FAIL, optimistic"
      lappend failures "$name: Liberty view [format %.1f $liberty_slack] ps, flat\
        [format %.1f $flat_slack] ps, optimistic by [format %.1f $difference] ps"
    } elseif {$difference < -$pessimistic} {
      set verdict "FAIL, pessimistic"
      lappend failures "$name: Liberty view [format %.1f $liberty_slack] ps, flat\
        [format %.1f $flat_slack] ps, pessimistic by [format %.1f [expr {-$difference}]] ps"
    }
    puts $report [format "%s %5d %9.1f %9.1f %7.1f  %s" $label $liberty_pins $liberty_slack \
      $flat_slack $difference $verdict]
    set class_key [list $class $direction]
    if {![dict exists $worst_by_class $class_key]} {
      dict set worst_by_class $class_key [list $difference $difference 0]
    }
    lassign [dict get $worst_by_class $class_key] low high count
    dict set worst_by_class $class_key [list [expr {min($low, $difference)}] \
      [expr {max($high, $difference)}] [incr count]]
  }
  puts $report [format "Run time: Liberty view %s s, flat %s s" \
    [dict get $whole $session liberty] [dict get $whole $session flat]]
}

# Range of the differences by class
puts $report "\nDifferences by class over every partition, check, mode and corner (ps)"
puts $report [format "%-14s %-17s %6s %9s %9s" class direction groups lowest highest]
foreach key [lsort [dict keys $worst_by_class]] {
  lassign $key class direction
  lassign [dict get $worst_by_class $key] low high count
  puts $report [format "%-14s %-17s %6d %9.1f %9.1f" $class [dict get $direction_name $direction] \
    $count $low $high]
}

foreach problem $problems {
  lappend failures $problem
}
if {[llength $failures] > 0} {
  puts $report "\nFAIL, [llength $failures] findings"
  foreach failure $failures {
    puts $report "  $failure"
    puts "FAIL: $failure"
  }
  close $report
  exit 1
}
puts $report "\nPASS"
close $report
puts "PASS: every group within the tolerance"
