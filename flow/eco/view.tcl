# Picture of an ECO's area, with the nets it changed highlighted
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The ECO's nets and spares, as its spare report lists them
set channel [open $::env(SPARES)]
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "net"} {
    select -type Net -name [lindex $fields 1] -highlight 0
  } elseif {[llength $fields] == 6 && ![string match #* $line]} {
    select -type Inst -name [lindex $fields 2] -highlight 1
  }
}
close $channel
source $::env(ECO_VIEW)
save_image -area $eco_view_area -resolution 0.05 $::env(OUT)
