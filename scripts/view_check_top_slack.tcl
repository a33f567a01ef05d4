# Slack at the top's ports, the top's Liberty view against flat timing
# tclsh view_check_top_slack.tcl REPORT OPTIMISTIC PESSIMISTIC SESSIONS TABLE...
# SESSIONS lists the mode_corner pairs that must be present in both views.
if {[llength $argv] < 5} {
  puts "FAIL: usage: view_check_top_slack.tcl REPORT OPTIMISTIC PESSIMISTIC SESSIONS TABLE..."
  exit 2
}
set tables [lassign $argv report_file optimistic pessimistic sessions]
set failures {}
set problems {}

# Session tables
# A table is whole only when its session reached the end and wrote its run
# time, so a crashed session can't pass on the rows it wrote first.
set slack [dict create]
set signoff [dict create]
set group_of [dict create]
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
    if {[llength $fields] != 8} {
      lappend problems "$file line $number not understood: $line"
      continue
    }
    lassign $fields mode corner view group port check value with_credit
    if {$view ni {liberty flat} || $check ni {setup hold}
        || ($value ne "-" && ![string is double -strict $value])
        || ($with_credit ne "-" && ![string is double -strict $with_credit])} {
      lappend problems "$file line $number not understood: $line"
      continue
    }
    lappend file_views $view
    set key [list $port $check]
    if {[dict exists $slack ${mode}_$corner $view $key]} {
      lappend problems "$file line $number repeats $key"
      continue
    }
    dict set slack ${mode}_$corner $view $key $value
    dict set signoff ${mode}_$corner $view $key $with_credit
    dict set group_of $port $group
  }
  close $channel
  set views [lsort -unique $file_views]
  if {[llength $views] != 1} {
    lappend problems "$file holds rows of [llength $views] views"
  } elseif {$runtime ne "" && $runtime_line == $number} {
    dict set whole $file_session [lindex $views 0] $runtime
  }
}

# Comparison of each port
# Each group keeps, per check, its port count, the worst slack of each view,
# the lowest and highest difference with their ports, and the largest
# reconvergence credit that flat sign-off gives and the view can't.
set report [open $report_file w]
puts $report "Slack at the edc_monitor ports: the top's hand-off Liberty against flat timing of the\
  routed top (ps)"
puts $report "A difference is the Liberty view's slack less the flat slack, both without the\
  reconvergence credit\nof the reference registers. The Liberty view may be at most $optimistic ps\
  optimistic (larger) and at\nmost $pessimistic ps pessimistic (smaller)."
set overall [dict create]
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
  set liberty_ports [dict get $slack $session liberty]
  set flat_ports [dict get $slack $session flat]
  set figures [dict create]
  foreach key [lsort [dict keys [dict merge $liberty_ports $flat_ports]]] {
    lassign $key port check
    set name "$port, $check, $mode $corner"
    if {![dict exists $liberty_ports $key] || ![dict exists $flat_ports $key]} {
      set missing [expr {[dict exists $liberty_ports $key] ? "flat" : "Liberty"}]
      lappend failures "$name: no such port in the $missing view"
      continue
    }
    set group [dict get $group_of $port]
    set entry [list $group $check]
    if {![dict exists $figures $entry]} {
      dict set figures $entry [dict create ports 0 untimed 0 liberty {} flat {} low {} high {} \
        credit 0.0]
    }
    set figure [dict get $figures $entry]
    dict incr figure ports
    set liberty_slack [dict get $liberty_ports $key]
    set flat_slack [dict get $flat_ports $key]
    if {$liberty_slack eq "-" && $flat_slack eq "-"} {
      dict incr figure untimed
      dict set figures $entry $figure
      continue
    }
    if {$liberty_slack eq "-" || $flat_slack eq "-"} {
      set timed [expr {$liberty_slack eq "-" ? "flat" : "Liberty"}]
      lappend failures "$name: timed in the $timed view only"
      dict set figures $entry $figure
      continue
    }
    set difference [expr {$liberty_slack - $flat_slack}]
    if {$difference > $optimistic} {
      lappend failures "$name: Liberty view [format %.1f $liberty_slack] ps, flat\
        [format %.1f $flat_slack] ps, optimistic by [format %.1f $difference] ps"
    } elseif {$difference < -$pessimistic} {
      lappend failures "$name: Liberty view [format %.1f $liberty_slack] ps, flat\
        [format %.1f $flat_slack] ps, pessimistic by [format %.1f [expr {-$difference}]] ps"
    }
    foreach {field value} [list liberty $liberty_slack flat $flat_slack] {
      if {[dict get $figure $field] eq "" || $value < [dict get $figure $field]} {
        dict set figure $field $value
      }
    }
    if {[dict get $figure low] eq "" || $difference < [lindex [dict get $figure low] 0]} {
      dict set figure low [list $difference $port]
    }
    if {[dict get $figure high] eq "" || $difference > [lindex [dict get $figure high] 0]} {
      dict set figure high [list $difference $port]
    }
    set with_credit [dict get $signoff $session flat $key]
    if {$with_credit ne "-" && $with_credit - $flat_slack > [dict get $figure credit]} {
      dict set figure credit [expr {$with_credit - $flat_slack}]
    }
    dict set figures $entry $figure
  }

  puts $report "\n$mode mode, $corner corner"
  puts $report [format "%-18s %-6s %6s %9s %9s %8s %-24s %8s %-24s %7s" group check ports Liberty \
    flat lowest "(port)" highest "(port)" credit]
  foreach entry [lsort [dict keys $figures]] {
    lassign $entry group check
    set figure [dict get $figures $entry]
    if {[dict get $figure low] eq ""} {
      puts $report [format "%-18s %-6s %6d %9s %9s %8s %-24s %8s %-24s %7s" $group $check \
        [dict get $figure ports] - - - "no path in either" - "" -]
      continue
    }
    lassign [dict get $figure low] low low_port
    lassign [dict get $figure high] high high_port
    puts $report [format "%-18s %-6s %6d %9.1f %9.1f %8.1f %-24s %8.1f %-24s %7.1f" $group $check \
      [dict get $figure ports] [dict get $figure liberty] [dict get $figure flat] $low $low_port \
      $high $high_port [dict get $figure credit]]
    foreach {field value} [list low $low high $high] {
      set overall_key [list $group $corner $field]
      if {![dict exists $overall $overall_key]
          || ($field eq "low" && $value < [dict get $overall $overall_key])
          || ($field eq "high" && $value > [dict get $overall $overall_key])} {
        dict set overall $overall_key $value
      }
    }
  }
  puts $report [format "Run time: Liberty view %s s, flat %s s" \
    [dict get $whole $session liberty] [dict get $whole $session flat]]
}

# Range of the differences by group and corner
set corners [lsort -unique [lmap session $sessions {lindex [split $session _] 1}]]
puts $report "\nDifferences by group and corner over every port, check and mode (ps): lowest, highest"
puts $report [format "%-18s %s" group [join [lmap corner $corners {format %17s $corner}] " "]]
foreach group [lsort -unique [lmap key [dict keys $overall] {lindex $key 0}]] {
  set cells {}
  foreach corner $corners {
    if {[dict exists $overall [list $group $corner low]]} {
      lappend cells [format "%8.1f %8.1f" [dict get $overall [list $group $corner low]] \
        [dict get $overall [list $group $corner high]]]
    } else {
      lappend cells [format "%17s" "no path"]
    }
  }
  puts $report [format "%-18s %s" $group [join $cells " "]]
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
puts "PASS: every port within the tolerance"
