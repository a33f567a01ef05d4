# Power grid of edc_monitor
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 straps cross the partitions and M7 straps cross the M6 ones. The M6 to
# M7 vias need a cut pitch of 78 nm, as pdngen's default breaks V6 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 pairs must clear the M6 access of the partitions' north pins, so
# PDN_M6_OFFSET moves them with the partition's height.
set m6_offset [expr {[info exists ::env(PDN_M6_OFFSET)] ? $::env(PDN_M6_OFFSET) : 0.513}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Partitions
# Their supply pins are their M5 straps, which the M6 straps join.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {^edc_channel$} \
  -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs, one grid each
# Their supply pins run along M4, so M5 straps over each macro join them to
# the M6 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {^fakeram_256x64$} \
  -halo {1.0 0.0 1.0 0.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
