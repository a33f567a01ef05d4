# Paths inside edc_channel timed alone, the baseline for its copies in the flat run
source [file join [file dirname [info script]] flat_common.tcl]

puts $report "edc_channel alone, mode $run(mode), $run(corner) corner ($run(process)),\
  propagated clocks (ps)\n"

require_inputs {PARTITION_NETLIST PARTITION_SPEF SDC}
read_corner_libraries
read_verilog $::env(PARTITION_NETLIST)
link_design edc_channel
check_links
read_spef $::env(PARTITION_SPEF)
check_annotation

# Gaps and warnings in the partition's own constraints are listed but do not
# fail this session, which only gives the baseline.
set ::clock_tree_built 1
read_constraints [list $::env(SDC)] 0
set_propagated_clock [all_clocks]
check_constraints 0

# Register to register only, since the port paths count against budgets
# here and against real registers in the flat run.
group_header "Slack inside the partition"
set cells [get_cells *]
time_group "alone edc_channel" [list [list -from $cells -to $cells]]

report_worst_paths ""
finish
