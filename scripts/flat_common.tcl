# Steps shared by the flat timing session and the partition's own session

# The SDCs run in the global scope and set names such as corner and device,
# so the run's own settings are kept in an array of their own.
set run(start) [clock milliseconds]
set run(mode) $::env(MODE)
set run(corner) $::env(CORNER_NAME)
set run(process) [dict get {slow SS typical TT fast FF} $run(corner)]
# The typical corner is recorded with no bar: its slack and latency figures
# fail nothing, while its inputs and constraints are checked as at the others.
set run(judged) [expr {$run(corner) ne "typical"}]
set report [open $::env(OUT) w]
set table [open $::env(TABLE) w]
set failures {}
set worst_paths {}
set check_of {max setup min hold}

# Stops at an input that can't be read, since nothing after it would count.
proc stop {reason} {
  global report table
  puts $report "\nFAIL: $reason"
  close $report
  close $table
  puts "FAIL: $reason"
  exit 1
}

proc require_inputs {names} {
  global report
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      stop "input $name cannot be read"
    }
    puts $report [format "%-18s %s" $name $::env($name)]
  }
}

# Libraries of the corner
# The releases are those that the layout flow reads. The kit also holds a
# later SIMPLE release at FF, a link to the same file.
proc read_corner_libraries {} {
  global run
  set platform $::env(PLATFORM_DIR)
  set release {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {L R SL} {
      set stem asap7sc7p5t_${group}_${vt}VT_$run(process)_nldm_[dict get $release $group]
      set files [glob -nocomplain $platform/lib/NLDM/$stem.lib $platform/lib/NLDM/$stem.lib.gz]
      if {[llength $files] != 1} {
        stop "expected one library $stem, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}

# Every leaf must have a Liberty cell.
proc check_links {} {
  global report
  set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
  set unlinked {}
  foreach cell $leaves {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  if {[llength $unlinked] > 0} {
    stop "[llength $unlinked] cells without a timing model: [join [lrange $unlinked 0 9] {, }]"
  }
  puts $report "\nLinked [llength $leaves] leaf cells"
}

# Constraints, read in the global scope
# A warning raised while a file is read (an object that matches nothing, an
# exception that does nothing) fails the session where binding is 1, as a
# gap that check_setup lists does; check_setup does not see these. The
# files' own messages go to the log.
proc read_constraints {files binding} {
  global report failures
  set warnings {}
  foreach file $files {
    sta::redirect_string_begin
    set status [catch {uplevel #0 [list read_sdc $file]} message]
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^\[WARNING [^]]+\] } $line]} {
        lappend warnings "[file tail $file]: $line"
      } elseif {[string trim $line] ne ""} {
        puts $line
      }
    }
    if {$status} {
      stop "the SDC stops: $message"
    }
  }
  puts $report "Constraints read: [llength $files] files, [llength $warnings] warnings while read"
  foreach warning $warnings {
    puts $report "  $warning"
  }
  if {[llength $warnings] > 0 && $binding} {
    lappend failures "warnings while the constraints were read: [llength $warnings], first [lindex $warnings 0]"
  }
}

# Every driver must have parasitics.
# A driver whose net has no load (an adder's unused carry) is not routed and
# has nothing to annotate, but the report still lists it, so such drivers
# are counted apart. A pin that the timer links to no net (a spare gate's
# open output, or a pin of a cell that has only a Liberty view, such as an
# SRAM or a partition read from its abstract) is one of them. A Liberty-only
# cell's pin on a loaded net needs the net's parasitics like any other.
proc check_annotation {} {
  global report
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set expected [dict create]
  set listed [dict create unannotated {} partial {}]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set expected $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set expected $section $count
    } elseif {$section ne "" && [llength [get_pins -quiet $line]] == 1} {
      dict lappend listed $section $line
    } else {
      stop "unparsed line in the annotation report: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $expected $section]
        || [dict get $expected $section] != [llength [dict get $listed $section]]} {
      stop "annotation report: the $section count and its list disagree"
    }
  }
  set unloaded 0
  set liberty_only 0
  set missing {}
  foreach name [concat [dict get $listed unannotated] [dict get $listed partial]] {
    set model [get_property [get_cells -of_objects [get_pins $name]] liberty_cell]
    if {$model ni {"" NULL} && ![string match asap7sc7p5t_* [get_name [get_property $model library]]]} {
      incr liberty_only
    }
  }
  foreach name [dict get $listed unannotated] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL} || ([llength [get_pins -quiet -of_objects $net]] == 1
                              && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  set partial [dict get $listed partial]
  puts $report "Parasitics: [llength $missing] unannotated and [llength $partial] partly\
    annotated drivers; $unloaded drivers without a load; $liberty_only of the listed drivers\
    on cells with only a Liberty view"
  if {[llength $missing] > 0 || [llength $partial] > 0} {
    stop "parasitics missing at [join [concat [lrange $missing 0 9] [lrange $partial 0 9]] { }]"
  }
}

# A pin whose net a tie cell drives, as a spare flop's clock pin is
proc tied_pin {name} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net in {"" NULL}} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIE* [get_property [get_property $driver instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Constraint gaps, which fail the session where binding is 1
# Input ports that drive nothing are listed as unconstrained endpoints
# although nothing is timed from them, so they are counted apart. A gap that
# matches one of the expected patterns is listed as expected and fails
# nothing.
proc check_constraints {binding {expected {}}} {
  global report failures
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set category ""
  set unread {}
  set tied {}
  set gaps {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line -> count category]} {
      continue
    }
    if {[regexp {^\[WARNING \S+\] (.+)$} $line -> message]} {
      lappend gaps "warning: $message"
      continue
    }
    if {$category eq ""} {
      stop "unparsed line from check_setup: $line"
    }
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {$category eq "unclocked register/latch pins" && [tied_pin $name]} {
      lappend tied $name
      continue
    }
    if {$category eq "unconstrained endpoints" && [llength $port] == 1
        && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      lappend unread $name
    } else {
      lappend gaps "$category: $name"
    }
  }
  set accepted {}
  foreach pattern $expected {
    foreach gap [lsearch -all -inline -glob $gaps $pattern] {
      lappend accepted $gap
    }
  }
  set remaining {}
  foreach gap $gaps {
    if {$gap ni $accepted} {
      lappend remaining $gap
    }
  }
  set gaps $remaining
  puts $report "Constraint check: [llength $gaps] gaps; [llength $unread] unread inputs, not\
    timed ([join $unread { }]); [llength $tied] register clock pins tied (spare flops)"
  foreach gap $gaps {
    puts $report "  $gap"
  }
  if {[llength $accepted] > 0} {
    puts $report "Expected in this view: [llength $accepted]"
    foreach gap $accepted {
      puts $report "  $gap"
    }
  }
  if {[llength $gaps] > 0 && $binding} {
    lappend failures "[llength $gaps] constraint gaps, first: [lindex $gaps 0]"
  }
}

# Worst slack of each endpoint over a set of path searches
# Each search returns paths that the next one frees, so only names and
# numbers are kept.
proc endpoint_worst {delay searches} {
  set worst [dict create]
  foreach search $searches {
    foreach path [find_timing_paths -path_delay $delay {*}$search -group_path_count 10000000 \
                    -endpoint_path_count 1 -slack_max 1e9] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
        continue
      }
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
      dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]] $clock]
    }
  }
  return $worst
}

# Endpoints, worst slack, total negative slack and violators of a group,
# whole and by capturing clock
proc group_figures {worst} {
  set figures [dict create]
  dict for {endpoint entry} $worst {
    lassign $entry slack startpoint clock
    foreach key [list all $clock] {
      if {![dict exists $figures $key]} {
        dict set figures $key [list 0 1e30 0.0 0 {}]
      }
      lassign [dict get $figures $key] count wns tns violators path
      incr count
      if {$slack < $wns} {
        set wns $slack
        set path [list $startpoint $endpoint]
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr violators
      }
      dict set figures $key [list $count $wns $tns $violators $path]
    }
  }
  return $figures
}

proc group_header {title} {
  global report
  puts $report "\n$title"
  puts $report "Setup counts every late check (setup, recovery, clock gating, max delay), hold\
    every early one.\nEndpoints are pins, and TNS adds each endpoint's worst negative slack."
  puts $report [format "%-28s %-6s %-10s %8s %10s %12s %10s" group check clock endpoints WNS \
    TNS violators]
}

# Slack of one group, written to the report and the table; a violator fails
# the session.
proc time_group {group searches} {
  global report table run failures check_of worst_paths
  foreach delay {max min} {
    set check [dict get $check_of $delay]
    set figures [group_figures [endpoint_worst $delay $searches]]
    if {[dict size $figures] == 0} {
      puts $report [format "%-28s %-6s %-10s %8d" $group $check all 0]
      puts $table [join [list $run(mode) $run(corner) $group all $check 0 - - 0] \t]
      continue
    }
    foreach key [lsort [dict keys $figures]] {
      lassign [dict get $figures $key] count wns tns violators path
      if {$key ne "all" && [dict size $figures] == 2} {
        continue
      }
      puts $report [format "%-28s %-6s %-10s %8d %10.1f %12.1f %10d" $group $check $key $count \
        $wns $tns $violators]
      puts $table [join [list $run(mode) $run(corner) $group $key $check $count \
        [format %.1f $wns] [format %.1f $tns] $violators] \t]
    }
    lassign [dict get $figures all] count wns tns violators path
    lappend worst_paths [list $group $delay $wns {*}$path]
    if {$violators > 0 && $run(judged)} {
      lappend failures "$group: $violators $check violators, worst [format %.1f $wns] ps"
    }
  }
}

# Worst path of each group
proc report_worst_paths {skipped} {
  global report check_of worst_paths
  foreach entry $worst_paths {
    lassign $entry group delay slack startpoint endpoint
    if {[string match $skipped $group]} {
      continue
    }
    set from [expr {[string first / $startpoint] < 0 ? [get_ports $startpoint] \
                      : [get_pins $startpoint]}]
    set to [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
    puts $report "\n== $group, [dict get $check_of $delay], worst [format %.1f $slack] ps"
    sta::redirect_string_begin
    report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
    puts $report [string trim [sta::redirect_string_end]]
  }
}

# Run time, memory and verdict
proc finish {} {
  global report table run failures
  set seconds [expr {([clock milliseconds] - $run(start)) / 1000.0}]
  set megabytes 0
  foreach line [split [exec cat /proc/[pid]/status] \n] {
    if {[regexp {^VmHWM:\s+(\d+) kB} $line -> kilobytes]} {
      set megabytes [expr {$kilobytes / 1024}]
    }
  }
  puts $report "\nRun time [format %.1f $seconds] s, peak memory $megabytes MB"
  puts $table [join [list $run(mode) $run(corner) session - runtime - [format %.1f $seconds] \
    $megabytes -] \t]
  if {[llength $failures] > 0} {
    puts $report "\nFAIL"
    foreach failure $failures {
      puts $report "  $failure"
      puts "FAIL: $failure"
    }
    close $report
    close $table
    exit 1
  }
  puts $report "\nPASS"
  close $report
  close $table
}
