# Clock insertion, skew and regional gating of the flat design
source [file dirname [info script]]/clock_flat.tcl
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir
set report [open $out_dir/clock_targets.rpt w]
puts $report "Clock targets, $clock_corner corner, $clock_mode mode, flat design with extracted parasitics"
puts $report "Times in ps, counted from the clock's root port, with the constraints' 5% derates."
puts $report "min is the earliest early arrival, min late, mean and max are late arrivals,"
puts $report "spread is max less min late, and skew is max less min, a bound that takes no"
puts $report "credit for the common part of the tree. Limits are judged on max and skew.\n"

# Parasitics
set missing [unannotated_loaded_nets]
target "parasitics on every loaded net" "none missing" "[llength $missing] missing" \
  [expr {[llength $missing] == 0}]
if {[llength $missing] > 0} {
  puts $report "Loaded nets without parasitics: [lrange $missing 0 9]\n"
}

# Sinks by root
set core_root [port_pin clk_core]
set core [clock_sinks $core_root]
set rck_roots {}
set rck_sinks {}
foreach index {0 1 2 3} {
  dict set rck_roots $index [port_pin rck$index]
  dict set rck_sinks $index [clock_sinks [dict get $rck_roots $index]]
}

# Gates on the clk_core tree
# The clk_cfg divider is the gate whose output carries clk_cfg. Every other
# gate is a regional gate.
set divider ""
set regional {}
foreach clock_pin [dict get $core gates] {
  set output [gate_output $clock_pin]
  if {[clock_names $output] eq "clk_cfg"} {
    set divider $output
  } else {
    lappend regional $output
  }
}
set regional_names [lsort [lmap pin $regional {get_full_name [get_property $pin instance]}]]
puts $report "Regional gates: [join $regional_names {, }]"
puts $report "clk_cfg divider: [expr {$divider eq "" ? "not found" : [get_full_name [get_property $divider instance]]}]\n"
if {$divider eq "" || [llength $regional] == 0} {
  unreadable "clock gates on the clk_core tree not found"
}

# Sinks by group
# Spare flops keep their clock pins tied until a change puts one to use, so
# any spare flop found on a tree is counted against the plan.
set groups [dict create]
set unexpected_clock {}
set spare_on_tree {}
foreach entry [dict get $core flops] {
  lassign $entry pin gate
  set place [partition_of $pin]
  if {[regexp {(^|/)spare[0-9]+_SDFH_[0-9]+/} [get_full_name $pin]]} {
    lappend spare_on_tree [get_full_name $pin]
    continue
  }
  if {$gate eq $divider} {
    set group "clk_cfg flops"
    set expected clk_cfg
  } else {
    set group "$place flops"
    set expected clk_core
    dict lappend groups "$place [expr {$gate eq "" ? "ungated" : "gated"}] flops" $pin
  }
  dict lappend groups $group $pin
  if {[clock_names $pin] ne $expected} {
    lappend unexpected_clock [get_full_name $pin]
  }
}
foreach entry [dict get $core srams] {
  lassign $entry pin gate
  dict lappend groups SRAMs $pin
  if {[clock_names $pin] ne "clk_core"} {
    lappend unexpected_clock [get_full_name $pin]
  }
}
foreach index {0 1 2 3} {
  foreach entry [dict get $rck_sinks $index srams] {
    lappend unexpected_clock [get_full_name [lindex $entry 0]]
  }
  foreach entry [dict get $rck_sinks $index flops] {
    set pin [lindex $entry 0]
    dict lappend groups "rck$index [partition_of $pin] flops" $pin
    if {[clock_names $pin] ne "rck$index"} {
      lappend unexpected_clock [get_full_name $pin]
    }
  }
}

# Every register clock pin is reached from a clock port
set reached [expr {[llength [dict get $core flops]] + [llength [dict get $core srams]]}]
foreach index {0 1 2 3} {
  incr reached [llength [dict get $rck_sinks $index flops]]
  incr reached [llength [dict get $rck_sinks $index srams]]
}
# Spare flops hold their clock pins on a tie until a change puts one to use
# (the spare check judges the ties), so they are no sinks.
set all_clock_pins 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  if {![regexp {(^|/)spare\d+_} [get_full_name $pin]]} {
    incr all_clock_pins
  }
}
set others [dict get $core others]
foreach index {0 1 2 3} {
  lappend others {*}[dict get $rck_sinks $index others]
}
target "register clock pins reached from a clock port" "all $all_clock_pins" "$reached" \
  [expr {$reached == $all_clock_pins && $reached > 0}]
target "clock sinks on their planned clock" "all" "[llength $unexpected_clock] not" \
  [expr {[llength $unexpected_clock] == 0}]
target "clock nets feeding other cells" "none" "[llength $others]" [expr {[llength $others] == 0}]
if {[llength $unexpected_clock] > 0} {
  puts $report "Sinks on another clock: [lrange $unexpected_clock 0 9]"
}
if {[llength $others] > 0} {
  puts $report "Clock nets feed: [lrange $others 0 9]"
}

# clk_core insertion and skew
# Top flops include those behind the histogram gate, and each partition's
# flops those behind its own gate.
puts $report "clk_core from the clk_core port"
puts $report [figures_header]
set partitions {}
foreach pin [dict get $core gates] {
  if {[partition_of $pin] ne "top"} {
    lappend partitions [partition_of $pin]
  }
}
set partitions [lsort $partitions]
set core_groups [list "top ungated flops" "top gated flops" "top flops" SRAMs]
foreach partition $partitions {
  lappend core_groups "$partition ungated flops" "$partition gated flops" "$partition flops"
}
set core_pins {}
foreach group $core_groups {
  if {![dict exists $groups $group]} {
    unreadable "no sinks in group '$group'"
  }
  puts $report [figures_row $group [arrival_figures [dict get $groups $group] $core_root]]
  if {![string match "*gated flops" $group]} {
    lappend core_pins {*}[dict get $groups $group]
  }
}
set overall [arrival_figures $core_pins $core_root]
puts $report [figures_row "all flops and SRAMs" $overall]
puts $report [format "Spare flops on the clk_core tree: %d (plan: none).\n" [llength $spare_on_tree]]
target "clk_core insertion, port to flops and SRAMs" "at most 595 ps" \
  [format "%.1f ps" [dict get $overall max]] [expr {[dict get $overall max] <= 595}]
target "spare flops off every clock tree" "none on a tree" \
  "[llength $spare_on_tree] on clk_core" [expr {[llength $spare_on_tree] == 0}]
target "clk_core skew, overall" "at most 100 ps" \
  [format "%.1f ps" [dict get $overall skew]] [expr {[dict get $overall skew] <= 100}]
if {[llength $partitions] != 4} {
  unreadable "found [llength $partitions] partitions with a clk_core gate, not 4"
}
foreach partition $partitions {
  set figures [arrival_figures [dict get $groups "$partition flops"] $core_root]
  target "clk_core skew, $partition" "at most 80 ps" \
    [format "%.1f ps" [dict get $figures skew]] [expr {[dict get $figures skew] <= 80}]
}

# clk_cfg insertion and skew to the core flops it exchanges data with
# Partners are clk_core flops with a timing path into a clk_cfg flop's D pin
# or out of its output. Scan inputs are left out, because the chains join
# the two clocks only while shifting.
set cfg_pins [dict get $groups "clk_cfg flops"]
set cfg_cells [lmap pin $cfg_pins {get_property $pin instance}]
set core_by_cell [dict create]
foreach pin $core_pins {
  dict set core_by_cell [get_full_name [get_property $pin instance]] $pin
}
set partners [dict create]
set data_pins [get_pins -of_objects $cfg_cells -filter "lib_pin_name == D"]
foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
  if {[get_property $start is_port]} {
    continue
  }
  set cell [get_full_name [get_property $start instance]]
  if {[dict exists $core_by_cell $cell]} {
    dict set partners $cell [dict get $core_by_cell $cell]
  }
}
set outputs [get_pins -of_objects $cfg_cells -filter "direction == output"]
foreach end [get_fanout -from $outputs -endpoints_only -flat] {
  if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "D"} {
    continue
  }
  set cell [get_full_name [get_property $end instance]]
  if {[dict exists $core_by_cell $cell]} {
    dict set partners $cell [dict get $core_by_cell $cell]
  }
}
if {[dict size $partners] == 0} {
  unreadable "no clk_core flop exchanges data with a clk_cfg flop"
}
set partner_pins [dict values $partners]
set partner_places [dict create]
foreach pin $partner_pins {
  dict incr partner_places [partition_of $pin]
}
set cfg_figures [arrival_figures $cfg_pins $core_root]
set partner_figures [arrival_figures $partner_pins $core_root]
# The skew between the two groups is the larger of the two ways round, each
# a late arrival less an early one.
set cross_skew [expr {max([dict get $cfg_figures max] - [dict get $partner_figures min], \
  [dict get $partner_figures max] - [dict get $cfg_figures min])}]
puts $report "clk_cfg from the clk_core port"
puts $report [figures_header]
puts $report [figures_row "clk_cfg flops" $cfg_figures]
puts $report [figures_row "clk_core partner flops" $partner_figures]
puts $report [format "Skew between the groups %.1f ps. Partner flops by level: %s\n" $cross_skew $partner_places]
target "clk_cfg insertion" "at most 420 ps" [format "%.1f ps" [dict get $cfg_figures max]] \
  [expr {[dict get $cfg_figures max] <= 420}]
target "clk_cfg skew to its clk_core partners" "at most 80 ps" \
  [format "%.1f ps (%d partners)" $cross_skew [llength $partner_pins]] [expr {$cross_skew <= 80}]

# rck insertion and skew
# The partition's rck pin hangs on the top's rck port with no cell between,
# so the figures count from the port and include the top's wire to the pin.
puts $report "rck from each rck port"
puts $report [figures_header]
foreach index {0 1 2 3} {
  set group "rck$index u_channel$index flops"
  if {![dict exists $groups $group]} {
    unreadable "no sinks in group '$group'"
  }
  set figures [arrival_figures [dict get $groups $group] [dict get $rck_roots $index]]
  puts $report [figures_row $group $figures]
  target "rck$index insertion, partition pin to flops" "at most 350 ps" \
    [format "%.1f ps" [dict get $figures max]] [expr {[dict get $figures max] <= 350}]
  target "rck$index skew" "at most 80 ps" \
    [format "%.1f ps" [dict get $figures skew]] [expr {[dict get $figures skew] <= 80}]
}
dict for {group pins} $groups {
  if {[string match "rck? top flops" $group]} {
    puts $report [figures_row $group [arrival_figures $pins [dict get $rck_roots [string index $group 3]]]]
  }
}
puts $report ""

# Regional gating
# Every flop on the clk_core tree counts, the clk_cfg flops among them as
# flops behind no regional gate.
set gated 0
set total 0
puts $report "clk_core flops behind a regional gate"
foreach place [concat top $partitions] {
  set behind [expr {[dict exists $groups "$place gated flops"] ? [llength [dict get $groups "$place gated flops"]] : 0}]
  set all [llength [dict get $groups "$place flops"]]
  puts $report [format "%-12s %6d of %6d" $place $behind $all]
  incr gated $behind
  incr total $all
}
incr total [llength $cfg_pins]
puts $report [format "%-12s %6d of %6d" "clk_cfg" 0 [llength $cfg_pins]]
set share [expr {100.0 * $gated / $total}]
puts $report [format "%-12s %6d of %6d (%.1f%%)" all $gated $total $share]
target "clk_core flops behind a regional gate" "at least 70%" \
  [format "%.1f%% (%d of %d)" $share $gated $total] [expr {$share >= 70.0}]

close $report
write_summary $out_dir/clock_targets.summary
