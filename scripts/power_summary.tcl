# Summary of the power and IR runs of make power-ir, by level and mode
set directory [lindex $argv 0]
set problems {}

puts "Power (mW) and static IR drop (% of the supply) at the power corner"
puts [format "%-12s %-6s %-6s %10s %8s %8s %6s  %-8s %s" level mode corner power VDD VSS limit verdict activity]
foreach {mode folder} {func . shift shift} {
  foreach level {edc_channel edc_monitor} {
    set file [file join $directory $folder $level figures.txt]
    if {![file readable $file]} {
      lappend problems "no figures of $level in $mode ($file)"
      puts [format "%-12s %-6s %10s" $level $mode "not run"]
      continue
    }
    set channel [open $file]
    set figures [dict create {*}[read $channel]]
    close $channel
    set drops {}
    foreach net {VDD VSS} {
      if {[dict exists $figures ir_drop_pct_$net]} {
        lappend drops [format %.3f [dict get $figures ir_drop_pct_$net]]
      } else {
        lappend drops -
        lappend problems "$level in $mode: no $net drop"
      }
    }
    set verdict [dict get $figures verdict]
    if {$verdict ne "pass"} {
      lappend problems "$level in $mode: $verdict"
    }
    if {[dict get $figures mode] ne $mode} {
      lappend problems "$level: the $mode run is in mode [dict get $figures mode]"
    }
    puts [format "%-12s %-6s %-6s %10.3f %8s %8s %6s  %-8s %s" $level $mode [dict get $figures corner] \
      [dict get $figures power_mw] {*}$drops [dict get $figures ir_limit_pct] $verdict \
      [file tail [lindex [split [dict get $figures activity] ,] 0]]]
  }
}
if {$problems ne {}} {
  puts "\nFAIL"
  foreach problem $problems {
    puts "  $problem"
  }
  exit 1
}
puts "\nPASS"
