# Abstract views of the placed partition, one corner per session
# With several corners loaded, every timing view takes the slow corner's
# clock-to-output, so each corner runs alone. The SDC has no driving cell,
# which would otherwise count into every arc of the model.
set corner $::env(CORNER_NAME)
set process [dict get {slow SS fast FF} $corner]
set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
  }
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/edc_channel.lef
}

# Trial clock tree
# The placed partition has no tree yet. A tree is built in this session only,
# not saved, so that the model and the rck arrival below carry an estimate of
# its latency.
clock_tree_synthesis -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name edc_channel_$corner -cell_name edc_channel \
  $::env(OUT)/edc_channel_$corner.lib

# Mean rck arrival at the port registers, for the top's virtual clocks
# The helper counts arrivals only once it is told that the tree is built.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set arrival [mean_clock_arrival rck]
set file [open $::env(OUT)/rck_port_latency_$corner.tcl w]
puts $file "# Mean rck arrival at the port registers, $corner corner, in ps"
puts $file "# Estimate from a trial clock tree on the placed partition"
puts $file "set rck_port_latency [format %.1f $arrival]"
close $file
puts "Mean rck arrival at the port registers, $corner corner: [format %.1f $arrival] ps (trial tree)"
