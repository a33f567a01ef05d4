# Activity of the loaded level for the power analysis, shared by power_ir.tcl
# and spare_cost.tcl

# Sets the activity and returns the text for the report and the problems,
# each a failure of the check. ACTIVITY is "default", a VCD file of the
# cells' pins or a SAIF file of the level's nets, and SCOPE is the level's
# instance in the file, with slashes.
proc read_activity {activity scope data_activity} {
  set problems {}
  if {$activity eq ""} {
    lappend problems "no activity given (ACTIVITY names a VCD or SAIF file, or 'default')"
    set activity default
  }
  if {$activity eq "default"} {
    # Without a workload, clocks run at their own frequency everywhere, gated
    # branches included, and every other pin toggles at the data rate.
    set_power_activity -global -activity $data_activity -duty 0.5
    set_power_activity -input -activity $data_activity -duty 0.5
    set text "default: clocks at their frequency, data $data_activity per clk_core cycle"
  } elseif {![file readable $activity]} {
    lappend problems "activity file $activity cannot be read"
    set text "missing ($activity)"
  } elseif {[string match *.saif $activity]} {
    lassign [read_net_activity $activity $scope] text found
    lappend problems {*}$found
  } else {
    if {[catch {read_vcd -scope $scope $activity} message]} {
      lappend problems "activity file $activity was not read: $message"
    }
    set text "$activity, scope $scope"
  }
  return [dict create text $text problems $problems]
}

# Pins with activity of their own, and the problems: with a file, at least
# 95% of the pins must take their activity from it.
proc activity_coverage {activity} {
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set unannotated 0
  set annotated 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
      if {$origin eq "unannotated"} {
        set unannotated $count
      } else {
        incr annotated $count
      }
    }
  }
  set pins [expr {$annotated + $unannotated}]
  set problems {}
  if {$pins == 0} {
    lappend problems "activity annotation report could not be read: [string trim $text]"
  } elseif {$activity ne "default"} {
    set share [expr {100.0 * $annotated / $pins}]
    if {$share < 95.0} {
      lappend problems [format "activity file annotates %.1f%% of %d pins (at least 95%%)" $share $pins]
    }
  }
  return [list $annotated $pins $problems]
}

proc saif_name {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

# Nets of a SAIF file
# The simulator writes one entry for each net of a scope and none for the
# pins of the cells inside, so every pin on a net takes the net's transitions
# and share of time high. Entries of deeper scopes (the insides of SRAM
# models and partitions) have no counterpart in the level and are skipped.
# A net of the scope that the layout lacks fails the check, since the file
# then belongs to another netlist.
proc read_net_activity {file scope} {
  set problems {}
  set wanted [split $scope /]
  set path {}
  set closing {}
  set unit ""
  set duration ""
  set nets 0
  set pins 0
  set inside 0
  set missing {}
  set unparsed {}
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)(?:\s+\(IG \d+\))?\)$} \
           $line -> name low high unknown transitions]} {
      if {$path ne $wanted} {
        incr inside
        continue
      }
      if {$unit eq "" || $duration eq "" || $duration == 0} {
        lappend unparsed "net entry ahead of TIMESCALE and DURATION: $line"
        continue
      }
      set name [saif_name $name]
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        lappend missing $name
        continue
      }
      incr nets
      set density [expr {double($transitions) / ($duration * $unit)}]
      set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
      set net_pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
      if {$net_pins ne ""} {
        set_power_activity -pins $net_pins -density $density -duty $duty
        incr pins [llength $net_pins]
      }
      set port [get_ports -quiet $name]
      if {$port ne "" && [get_property $port direction] eq "input" && ![dict exists $clock_ports $name]} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend path [saif_name $name]
      lappend closing instance
    } elseif {$line eq "(NET"} {
      lappend closing net
    } elseif {$line eq ")"} {
      if {[lindex $closing end] eq "instance"} {
        set path [lrange $path 0 end-1]
      }
      set closing [lrange $closing 0 end-1]
    } elseif {[regexp {^\(TIMESCALE\s+(1|10|100)\s*(fs|ps|ns)\)$} $line -> number name]} {
      # Transitions per time unit of the timer, which is the picosecond here
      set unit [expr {$number * [dict get {fs 0.001 ps 1.0 ns 1000.0} $name]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
    } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
      lappend unparsed $line
    }
  }
  close $channel
  if {$unparsed ne {}} {
    lappend problems "activity file $file has [llength $unparsed] unparsed lines, first: [lindex $unparsed 0]"
  }
  if {$nets == 0} {
    lappend problems "activity file $file holds no net of scope $scope"
  }
  if {$missing ne {}} {
    lappend problems "activity file $file names [llength $missing] nets that the layout lacks:\
      [join [lrange $missing 0 4] {, }]"
  }
  set seconds [expr {$duration eq "" || $unit eq "" ? 0 : $duration * $unit * 1e-12}]
  set text [format "%s, scope %s: %d nets over %.1f ns, %d pins; %d entries of deeper scopes skipped" \
              $file $scope $nets [expr {$seconds * 1e9}] $pins $inside]
  return [list $text $problems]
}
