# Top constraints with a load on a port name that matches nothing (cfg_phaze
# for cfg_phase), which only a warning shows while the file is read
/^set_output_delay .*-max .*\[get_ports cfg_phase\]$/a\
set_load 4 [get_ports cfg_phaze]
