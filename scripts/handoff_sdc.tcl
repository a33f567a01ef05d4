# One SDC on a routed level at one corner: what it resolves, and the slack that it gives

proc stop {reason} {
  puts "FAIL: $reason"
  exit 1
}

foreach name {LEVEL PROCESS ODB SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set process $::env(PROCESS)
if {$process ni {SS TT FF}} {
  stop "PROCESS must be SS, TT or FF, not $process"
}
set inputs [list $::env(ODB) $::env(SPEF) $::env(SDC)]
if {[info exists ::env(EXTRA_LIBS)]} {
  lappend inputs {*}$::env(EXTRA_LIBS)
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "input cannot be read: $file"
  }
}

# Libraries of the corner, the partition's view at the top
set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ODB)

# Constraints, read between two readings of the SPEF as sign-off reads them
# The source SDC picks its corner from SIGNOFF_CORNER, the hand-off copy from
# the variable corner.
read_spef $::env(SPEF)
set ::env(SIGNOFF_CORNER) $process
set corner $process
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "the SDC stops: $message"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(SPEF)

# Port budget references and PHY clock latencies as the SDC resolved them
# Each reference is written as the pattern that the hand-off copy gives
# get_pins, and that pattern must find the same pin again.
if {[info exists ::env(RESOLVED)]} {
  set sdc_file [open $::env(SDC)]
  set text [read $sdc_file]
  close $sdc_file
  set file [open $::env(RESOLVED) w]
  set references 0
  foreach line [split $text \n] {
    if {[string first at_mean_arrival $line] < 0 || [regexp {^\s*#} $line]} {
      continue
    }
    if {![regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      stop "at_mean_arrival in a line of another form: $line"
    }
    set words [set ::$variable]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock
        || [lindex $words 2] ne "-reference_pin"} {
      stop "$variable is '$words', not a clock with a reference pin"
    }
    set name [get_full_name [lindex $words 3]]
    if {[regexp {[{}\\\s]} $name]} {
      stop "reference pin $name cannot stand in braces"
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set found [get_pins -quiet $pattern]
    if {[llength $found] != 1 || [get_full_name $found] ne $name} {
      stop "the pattern $pattern does not find $name alone"
    }
    puts $file [join [list reference $clock $pattern] \t]
    incr references
  }
  if {$references == 0} {
    stop "the SDC resolves no at_mean_arrival"
  }
  if {[array exists ::rck_phy_latency]} {
    foreach device [lsort [array names ::rck_phy_latency]] {
      puts $file [join [list latency $device $::rck_phy_latency($device)] \t]
    }
  }
  close $file
  puts "Resolved $references references at $process"
}

# Worst slack of every endpoint and capturing clock
if {[info exists ::env(SLACK)]} {
  set worst [dict create]
  foreach {delay check} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 \
                    -endpoint_path_count 1 -slack_max 1e9] {
      set clock [get_property $path endpoint_clock]
      set key [list $check [get_full_name [get_property $path endpoint]] \
                 [expr {$clock eq "" ? "none" : [get_name $clock]}]]
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  if {[dict size $worst] == 0} {
    stop "no timed endpoint"
  }
  set file [open $::env(SLACK) w]
  dict for {key slack} $worst {
    puts $file [join [list {*}$key [format %.4f $slack]] \t]
  }
  close $file
  puts "Slack of [dict size $worst] endpoints and clocks at $process"
}
