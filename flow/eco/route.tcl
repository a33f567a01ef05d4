# ECO detailed route: the router fills in the nets left without wires
set out $::env(ECO_DIR)
read_db $out/7_3_eco_grt.odb
set block [ord::get_db_block]
set signal_layers $::env(ECO_SIGNAL_LAYERS)
if {$::env(ECO_METAL_ONLY)} {
  source $::env(ECO_MAPPING)
  set signal_layers $eco_signal_layers
}
set_routing_layers -signal $signal_layers -clock $::env(ECO_CLOCK_LAYERS)

# In a metal-only change every net that the ECO did not touch is held as
# fixed wiring, so the router clears its violations on the ECO's own nets
# and the rerouted nets are exactly those of the mapping.
set held {}
if {$::env(ECO_METAL_ONLY)} {
  set touched [dict create]
  set channel [open $out/eco_spares.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^net\t(.*)$} $line -> name]} {
      dict set touched $name 1
    }
  }
  close $channel
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
      lappend held [list $net [$net getWireType]]
      $net setWireType FIXED
    }
  }
  puts "ECO detailed route: [dict size $touched] nets to route, [llength $held] held"
}

detailed_route -output_drc $out/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1 -or_seed 1
foreach entry $held {
  lassign $entry net type
  $net setWireType $type
}

# Antenna repair and another route, as the flow's route step does. A
# metal-only ECO can add no diode, so there the check only reports.
set rounds 0
set antennas [check_antennas -report_file $out/eco_antennas.rpt]
while {$antennas && $rounds < 3 && !$::env(ECO_METAL_ONLY)} {
  repair_antennas
  detailed_route -output_drc $out/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1 -or_seed 1
  incr rounds
  set antennas [check_antennas -report_file $out/eco_antennas.rpt]
}
puts "ECO detailed route: $rounds antenna rounds, antenna violations: $antennas"
write_db $out/7_4_eco_route.odb
