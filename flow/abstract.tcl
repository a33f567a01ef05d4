# Abstract views of a routed level, one corner per session
# With several corners loaded, every timing view takes the slow corner's
# clock-to-output, so each corner runs alone. The SDC has no driving cell,
# which would otherwise count into every arc of the model.
set level $::env(LEVEL)
# The top's SDC sets its own variable named corner, so ours has another name.
set view_corner $::env(CORNER_NAME)
set process [dict get {slow SS typical TT fast FF} $view_corner]
# The top's SDC picks the partition's rck arrival by this corner name.
set ::env(SIGNOFF_CORNER) $process
set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach lib [string map [list "{corner}" $view_corner] $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$level.lef
}
write_timing_model -library_name ${level}_$view_corner -cell_name $level \
  $::env(OUT)/${level}_$view_corner.lib

# Mean rck arrival at the partition's port registers, for the top's virtual clocks
if {$level eq "edc_channel"} {
  source /opt/signoff/sdc.tcl
  set arrival [mean_clock_arrival rck]
  set file [open $::env(OUT)/rck_port_latency_$view_corner.tcl w]
  puts $file "# Mean rck arrival at the port registers, $view_corner corner, in ps"
  puts $file "# Routed partition, extracted parasitics"
  puts $file "set rck_port_latency [format %.1f $arrival]"
  close $file
  puts "Mean rck arrival at the port registers, $view_corner corner: [format %.1f $arrival] ps"
}
