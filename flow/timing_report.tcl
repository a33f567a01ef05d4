# Setup timing of a placed level at the slow corner, clocks ideal
set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(OUT) w]
puts $report "Setup slack after detailed placement, slow corner, placement parasitics"
# Worst slack by capturing clock, over all path groups, and again without
# the paths from scan_en, which changes only between shift and capture
proc worst_by_clock {args} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100 \
                  -endpoint_path_count 1 {*}$args] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} {
      continue
    }
    set name [get_name $clock]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return $worst
}
set all [worst_by_clock]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set functional [worst_by_clock -from $inputs]
set functional_registers [worst_by_clock -from [all_registers]]
puts $report [format "%-12s %10s %10s %12s" clock "period ps" "slack ps" "not scan_en"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set row [list $name [format %.1f [get_property $clock period]]]
  foreach table [list $all $functional $functional_registers] {
    lappend row [expr {[dict exists $table $name] ? [format %.1f [dict get $table $name]] : "none"}]
  }
  set other [lrange $row 3 4]
  set best "none"
  foreach value $other {
    if {$value ne "none" && ($best eq "none" || $value < $best)} {
      set best $value
    }
  }
  puts $report [format "%-12s %10s %10s %12s" [lindex $row 0] [lindex $row 1] [lindex $row 2] $best]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 >> $::env(OUT)
report_tns -digits 1 >> $::env(OUT)
