# Summary table of the flat timing sessions beside each level's own figures
lassign $argv directory partition_report top_report
set problems {}

proc read_lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split [string trim $text] \n]
}

# Session tables
# Flat sessions are named MODE_CORNER, the partition's own alone_MODE_CORNER.
# The typical corner has no bar and is only recorded.
set groups {}
set sessions {}
foreach kind {flat alone} {
  foreach mode {func shift} {
    foreach corner {slow typical fast} {
      set session [expr {$kind eq "flat" ? "" : "alone_"}]${mode}_$corner
      lappend sessions $session
      set file $directory/$session.tsv
      if {![file readable $file]} {
        lappend problems "no table from session $session"
        continue
      }
      foreach line [read_lines $file] {
        set fields [split $line \t]
        if {[llength $fields] != 9} {
          lappend problems "unparsed line in $file: $line"
          continue
        }
        lassign $fields mode corner group clock check count wns tns violators
        switch -glob -- $group {
          session {
            set run($session) [list $wns $tns]
          }
          "latency *" {
            set latency($mode,$corner,[lindex $group 1]) [list $wns $tns]
          }
          "reference *" {
            set reference($mode,$corner,$clock) $wns
          }
          default {
            if {$kind eq "flat" && $group ni $groups} {
              lappend groups $group
            }
            set figure($mode,$corner,$group,$clock,$check) [list $wns $tns $violators]
          }
        }
      }
      if {![info exists run($session)]} {
        lappend problems "session $session did not finish"
      }
    }
  }
}

# Figures of each level alone, from its own report after routing: worst
# slack by clock, then the clock arrivals with the mean that port budgets
# count from
proc level_figures {file name} {
  upvar 1 level level problems problems
  if {![file readable $file]} {
    lappend problems "no report of $name: $file"
    return
  }
  set corner ""
  set number {(-?[\d.]+|-)}
  foreach line [read_lines $file] {
    if {[regexp {^== final, (\w+) corner} $line -> corner]} {
      continue
    }
    if {[regexp "^(\\S+)\\s+$number\\s+$number\\s+$number\\s+$number\$" $line -> clock setup \
           setup_tns hold hold_tns]} {
      set level($name,$corner,$clock) [list $setup $hold]
    } elseif {[regexp {^(\S+)\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+\d+\s+[\d.]+$} $line \
                 -> clock mean]} {
      set level($name,$corner,$clock,mean) $mean
    }
  }
  if {[llength [array names level $name,*]] == 0} {
    lappend problems "no slack table in $file"
  }
}
level_figures $partition_report partition
level_figures $top_report top

proc cell {mode corner group clock check} {
  upvar 1 figure figure
  set key $mode,$corner,$group,$clock,$check
  if {![info exists figure($key)]} {
    return [format "%20s" "not run"]
  }
  lassign $figure($key) wns tns violators
  return [format "%8s %7s %4s" $wns $tns $violators]
}

# Worst slack over the matching groups and capturing clocks
proc worst {mode corner group clock check} {
  upvar 1 figure figure
  set result -
  foreach key [array names figure $mode,$corner,$group,$clock,$check] {
    set wns [lindex $figure($key) 0]
    if {$wns ne "-" && ($result eq "-" || $wns < $result)} {
      set result $wns
    }
  }
  return $result
}

proc difference {flat alone} {
  if {![string is double -strict $flat] || ![string is double -strict $alone]} {
    return -
  }
  return [format %.1f [expr {$flat - $alone}]]
}

puts "Flat timing of edc_monitor with its four partitions (ps)"
puts "Each cell is WNS, TNS and the number of violating endpoints. Setup holds every late"
puts "check (setup, recovery, clock gating, max delay), hold every early one. The typical"
puts "corner is recorded with no bar."
foreach mode {func shift} {
  puts "\nMode $mode"
  puts [format "%-28s %20s %20s %20s %20s %20s %20s" group "setup, slow" "setup, typical" \
    "setup, fast" "hold, slow" "hold, typical" "hold, fast"]
  foreach group $groups {
    set row [format "%-28s" $group]
    foreach {check corner} {setup slow setup typical setup fast hold slow hold typical hold fast} {
      append row " " [cell $mode $corner $group all $check]
    }
    puts $row
  }
}

puts "\nInside the partition: alone and the worst of the four copies flat, register to register"
puts [format "%-8s %-7s %-10s %-6s %10s %10s %10s" mode corner clock check alone flat difference]
foreach mode {func shift} {
  foreach corner {slow typical fast} {
    foreach {clock flat_clock} {clk_core clk_core rck rck*} {
      foreach check {setup hold} {
        set alone [worst $mode $corner "alone edc_channel" $clock $check]
        set flat [worst $mode $corner "inside u_channel*" $flat_clock $check]
        puts [format "%-8s %-7s %-10s %-6s %10s %10s %10s" $mode $corner $clock $check $alone \
          $flat [difference $flat $alone]]
      }
    }
  }
}

puts "\nEach level's own report against flat, mode func"
puts "A level's own worst slack includes its port paths against their budgets. Flat, those"
puts "paths run between real registers and fall in the crossing and port groups."
puts [format "%-34s %10s %10s   %s" figure "own report" flat "flat group"]
set comparisons {
  {partition clk_core setup slow {"inside u_channel*" clk_core}}
  {partition clk_core setup slow {"partition to top" all}}
  {partition clk_core setup slow {"top to partition" all}}
  {partition rck setup slow {"inside u_channel*" rck*}}
  {partition rck setup slow {"PHY inputs" all}}
  {partition rck setup slow {"PHY outputs" all}}
  {partition clk_core hold fast {"inside u_channel*" clk_core}}
  {partition clk_core hold fast {"partition to top" all}}
  {partition clk_core hold fast {"top to partition" all}}
  {partition rck hold fast {"inside u_channel*" rck*}}
  {partition rck hold fast {"PHY inputs" all}}
  {partition rck hold fast {"PHY outputs" all}}
  {top clk_core setup slow {"top internal" clk_core}}
  {top clk_core setup slow {"scheduler and AXI ports" clk_core}}
  {top clk_cfg setup slow {"top internal" clk_cfg}}
  {top clk_cfg setup slow {"scheduler and AXI ports" clk_cfg}}
  {top rck0 setup slow {"PHY inputs" rck0}}
  {top rck0_phy setup slow {"PHY outputs" rck0_phy}}
  {top clk_core hold fast {"top internal" clk_core}}
  {top clk_core hold fast {"scheduler and AXI ports" clk_core}}
  {top clk_cfg hold fast {"top internal" clk_cfg}}
  {top clk_cfg hold fast {"scheduler and AXI ports" clk_cfg}}
  {top rck0 hold fast {"PHY inputs" rck0}}
  {top rck0_phy hold fast {"PHY outputs" rck0_phy}}
}
foreach comparison $comparisons {
  lassign $comparison name clock check corner flat
  lassign $flat group flat_clock
  set own -
  if {[info exists level($name,$corner,$clock)]} {
    set own [lindex $level($name,$corner,$clock) [expr {$check eq "setup" ? 0 : 1}]]
  }
  puts [format "%-34s %10s %10s   %s" "$name $clock $check, $corner" $own \
    [worst func $corner $group $flat_clock $check] "$group, $flat_clock"]
}

puts "\nMean clock arrival that the top's port budgets count from, without derates"
puts [format "%-8s %-7s %-10s %10s %10s %10s" mode corner clock "top alone" flat difference]
foreach key [lsort [array names reference]] {
  lassign [split $key ,] mode corner clock
  set alone -
  if {[info exists level(top,$corner,$clock,mean)]} {
    set alone $level(top,$corner,$clock,mean)
  }
  puts [format "%-8s %-7s %-10s %10s %10s %10s" $mode $corner $clock $alone $reference($key) \
    [difference $reference($key) $alone]]
}

puts "\nPHY port registers: mean rck arrival, midway between early and late, against the\
  SDC's virtual clock latency"
puts [format "%-8s %-7s %-12s %10s %10s %10s" mode corner partition SDC flat difference]
foreach key [lsort [array names latency]] {
  lassign [split $key ,] mode corner partition
  lassign $latency($key) sdc flat
  puts [format "%-8s %-7s %-12s %10s %10s %10s" $mode $corner $partition $sdc $flat \
    [difference $flat $sdc]]
}

puts "\nSessions"
puts [format "%-18s %10s %12s" session "time (s)" "memory (MB)"]
foreach session $sessions {
  if {[info exists run($session)]} {
    lassign $run($session) seconds megabytes
    puts [format "%-18s %10s %12s" $session $seconds $megabytes]
  }
}

if {[llength $problems] > 0} {
  puts "\nIncomplete:"
  foreach problem $problems {
    puts "  $problem"
  }
  exit 1
}
