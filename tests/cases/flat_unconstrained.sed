# Top constraints without the output delays of cfg_phase, which leaves that
# port untimed
/^set_output_delay .*\[get_ports cfg_phase\]$/d
