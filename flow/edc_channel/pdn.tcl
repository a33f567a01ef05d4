# Power grid of edc_channel
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps on the slice boundaries
# Each M5 pair is centred on a boundary of the 33 pin slices, so the pins
# between them reach the core without a jog. The M5 straps are the supply
# pins that the top joins from M6.
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set slice [expr {$core_width / 33.0}]
set strap_width 0.12
set strap_spacing 0.072
set pair_offset [expr {$slice - $strap_width - $strap_spacing / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M4 straps run parallel to the rails, so they join the M5 straps only. They
# are thin and sit midway between two rails: a wider strap, or one over a
# rail, blocks the rails' via stacks up to M5 for a micron around it.
add_pdn_stripe -grid core -layer M4 -width 0.024 -spacing 0.246 \
  -pitch 5.4 -offset 2.823
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $slice -offset $pair_offset -number_of_straps 32

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}
