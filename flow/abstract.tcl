# Abstract views of the routed partition, one corner per session
# With several corners loaded, every timing view takes the slow corner's
# clock-to-output, so each corner runs alone. The SDC has no driving cell,
# which would otherwise count into every arc of the model.
set corner $::env(CORNER_NAME)
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
  }
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/edc_channel.lef
}
write_timing_model -library_name edc_channel_$corner -cell_name edc_channel \
  $::env(OUT)/edc_channel_$corner.lib

# Mean rck arrival at the port registers, for the top's virtual clocks
source /opt/signoff/sdc.tcl
set arrival [mean_clock_arrival rck]
set file [open $::env(OUT)/rck_port_latency_$corner.tcl w]
puts $file "# Mean rck arrival at the port registers, $corner corner, in ps"
puts $file "# Routed partition, extracted parasitics"
puts $file "set rck_port_latency [format %.1f $arrival]"
close $file
puts "Mean rck arrival at the port registers, $corner corner: [format %.1f $arrival] ps"
