# ECO detailed route: the router fills in the nets left without wires
set out $::env(ECO_DIR)
read_db $out/7_3_eco_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $out/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1 -or_seed 1

# Antenna repair and another route, as the flow's route step does
set rounds 0
while {[check_antennas -report_file $out/eco_antennas.rpt] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $out/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1 -or_seed 1
  incr rounds
}
puts "ECO detailed route: $rounds antenna rounds"
write_db $out/7_4_eco_route.odb
