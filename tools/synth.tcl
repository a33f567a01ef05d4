# Synthesis of one level for the layout flow, at the slow corner.
# Run as: gatesyn tools/synth.tcl TOP SDC OUT_DIR SOURCES [BLACKBOXES]
lassign $argv top sdc out_dir sources blackboxes

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]
file mkdir $out_dir

# Slow-corner libraries
# RVT comes first, so it sets the units (ps, fF). The SRAM view is in ns and
# goes last for that reason.
foreach vt {R L SL} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram_256x64.lib
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
  foreach lib $::env(SYNTH_EXTRA_LIBS) {
    read_liberty $lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and latches have none either. Scan
# flops, clock gates and the platform's small cells are left to the layout flow.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DHLx* DLLx*
  SDF* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written
# Registers that are constant or equal from reset on stay, so the sign-off
# register check and the equivalence checker find every one by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
# Macros of the build, such as its lane count (SYNTH_DEFINES="NAME=VALUE ...")
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend read_options -define $define
  }
}
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources
link_design

set sdc_options [list -read_dir /opt/signoff]
if {[info exists ::env(SYNTH_SDC_DIRS)]} {
  foreach dir $::env(SYNTH_SDC_DIRS) {
    lappend sdc_options -read_dir $dir
  }
}
read_sdc {*}$sdc_options $sdc

# Instantiated clock gates, all inside the clock_gate wrapper
set gates [get_cells -hierarchical *.u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

set_thread_count $threads
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/net.v
