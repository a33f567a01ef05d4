# Power and static IR drop of one level at its power corner
set started [clock milliseconds]
set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set flow_build $::env(FLOW_BUILD)
source $::env(POWER_CONFIG)
source [file join [file dirname [info script]] power_activity.tcl]
file mkdir $out

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc seconds_since {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Each SRAM must count with at least this much in the drop analysis.
set required_sram_mw 1.5
set sram_floor_mw [env_or SRAM_FLOOR_MW $required_sram_mw]
set sram_master fakeram_256x64

# Libraries at the power corner
# POWER_CORNER overrides the configuration's corner, for a look at another.
set power_corner [env_or POWER_CORNER $power_corner]
# ASAP7 has one set of extraction rules, so the typical corner reads the
# slow corner's SPEF, as the partition's typical timing view does.
set supply [dict get {TT 0.70 SS 0.63 FF 0.77} $power_corner]
set view [dict get {TT typical SS slow FF fast} $power_corner]
set spef_corner [dict get {TT slow SS slow FF fast} $power_corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
foreach block $hardened_blocks {
  read_lef $flow_build/$block/$block.lef
}

foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${power_corner}_nldm_*.lib*]
  }
}
# The SRAM has a typical view only, so its power is an estimate at any corner.
read_liberty [env_or SRAM_LIB $platform/lib/NLDM/$sram_master.lib]
foreach block $hardened_blocks {
  read_liberty $flow_build/$block/${block}_$view.lib
}

# Layout, constraints and parasitics
# LAYOUT names the level's layout folder where it is not the level's own in
# the flow's build, as for the top of a later release. POWER_MODE picks
# another mode of the configuration (shift).
set layout [env_or LAYOUT $flow_build/$level]
set def [env_or DEF $layout/final.def]
read_def $def
set power_mode [env_or POWER_MODE $power_mode]
if {![dict exists $power_modes $power_mode]} {
  puts "FAIL mode $power_mode is not one of the configuration's: [dict keys $power_modes]"
  exit 1
}
set ::env(SIGNOFF_CORNER) $power_corner
foreach {name value} [dict get $power_modes $power_mode vars] {
  set ::env($name) $value
}
foreach sdc [dict get $power_modes $power_mode sdc] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef [env_or SPEF $layout/spef/${level}_$spef_corner.spef]

# Parasitics
# A driver without a load gets no wire, so only loaded nets must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} {
  fail "parasitic annotation report could not be read: [string trim $annotation]"
} else {
  set loaded 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
                 -filter "direction == input"]
    if {[llength $loads] > 0} {
      incr loaded
    }
  }
  if {$loaded + $partial_drivers > 0} {
    fail "SPEF leaves $loaded loaded nets without parasitics and $partial_drivers in part"
  }
}
puts "power_ir: $level read in [seconds_since $started] s"

# Activity
# make power-ir gives each level a workload or shift file. The default, kept
# for the grid's bad-input cases, runs clocks at their frequency and data at
# 0.09 transitions a clk_core cycle, the mean over the 37,015 cell outputs
# in the partition's sign-off workload run (0.092).
set activity [env_or ACTIVITY ""]
set data_activity [env_or DATA_ACTIVITY 0.09]
set activity_result [read_activity $activity [env_or ACTIVITY_SCOPE ""] $data_activity]
set activity_text [dict get $activity_result text]
foreach problem [dict get $activity_result problems] {
  fail $problem
}

# Annotated pins
lassign [activity_coverage $activity] annotated pins problems
foreach problem $problems {
  fail $problem
}

# Register outputs, in transitions per clk_core cycle of this mode
set core_period [get_property [get_clocks clk_core] period]
set register_outputs [all_registers -output_pins]
set register_transitions 0.0
foreach pin $register_outputs {
  set register_transitions [expr {$register_transitions + [lindex [get_property $pin activity] 0]}]
}
set register_activity [expr {[llength $register_outputs] == 0 ? 0.0 \
  : $register_transitions * $core_period * 1e-12 / [llength $register_outputs]}]

# Power by group
set corner [sta::cmd_corner]
set groups {total sequential combinational clock macro pad}
set values [sta::design_power $corner]
foreach group $groups {
  set index [expr {4 * [lsearch $groups $group]}]
  dict set group_mw $group [expr {1000.0 * [lindex $values [expr {$index + 3}]]}]
}
set leakage_mw [expr {1000.0 * [lindex $values 2]}]

# SRAMs
# Each SRAM counts with its own power, raised to the floor where that is
# less. The floor may be set lower to show that the check below fails.
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
set sram_rows {}
set sram_computed_mw 0.0
set sram_used_mw 0.0
foreach sram $srams {
  set name [get_full_name $sram]
  set computed [expr {1000.0 * [lindex [sta::instance_power $sram $corner] 3]}]
  set used [expr {max($computed, $sram_floor_mw)}]
  set_pdnsim_inst_power -inst $name -power [expr {$used / 1000.0}]
  lappend sram_rows [list $name $computed $used]
  set sram_computed_mw [expr {$sram_computed_mw + $computed}]
  set sram_used_mw [expr {$sram_used_mw + $used}]
  if {$used < $required_sram_mw} {
    fail [format "SRAM %s counts with %.3f mW (at least %.1f)" $name $used $required_sram_mw]
  }
}

# Hardened blocks
# Each instance draws the power of its own level's run, over its supply pins.
set block_rows {}
set block_figures {}
set block_computed_mw 0.0
set block_used_mw 0.0
foreach block $hardened_blocks {
  if {[dict exists $macro_power_mw $block]} {
    set block_mw [dict get $macro_power_mw $block]
    set block_origin "the configuration's macro power"
  } else {
    set figures [env_or BLOCK_FIGURES_DIR [file dirname $out]]/$block/figures.txt
    if {![file readable $figures]} {
      fail "no power for $block: $figures is missing"
      continue
    }
    set file [open $figures]
    set block_figures [dict create {*}[read $file]]
    close $file
    set block_mw [dict get $block_figures power_mw]
    set block_origin "$block's own run ([dict get $block_figures activity])"
    if {[dict get $block_figures verdict] ne "pass"} {
      fail "$block's own run did not pass"
    }
    if {[dict get $block_figures corner] ne $power_corner} {
      fail "$block's own run is at corner [dict get $block_figures corner], not $power_corner"
    }
    if {![dict exists $block_figures mode] || [dict get $block_figures mode] ne $power_mode} {
      fail "$block's own run is not in mode $power_mode"
    }
  }
  foreach instance [get_cells -hierarchical -filter "ref_name == $block"] {
    set name [get_full_name $instance]
    set computed [expr {1000.0 * [lindex [sta::instance_power $instance $corner] 3]}]
    set_pdnsim_inst_power -inst $name -power [expr {$block_mw / 1000.0}]
    lappend block_rows [list $name $computed $block_mw]
    set block_computed_mw [expr {$block_computed_mw + $computed}]
    set block_used_mw [expr {$block_used_mw + $block_mw}]
  }
}

set own_mw [expr {[dict get $group_mw total] - $sram_computed_mw - $block_computed_mw}]
set power_mw [expr {$own_mw + $sram_used_mw + $block_used_mw}]
puts "power_ir: power in [seconds_since $started] s"

# Supply grid
# M8 and M9 have no resistance in the platform's values, and the solver stops
# on a layer without one, though this grid ends below them.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Sources
# The configuration's feed points if it names any, else the level's own
# supply pins on their highest layer, with a source every step along each.
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set source_step 2.7
set source_size 1.0

# Chip grid
# With CHIP_GRID_PITCH set, each pin is fed only where a strap of the chip's
# grid crosses it. The straps run across the pins in VDD and VSS pairs at that
# pitch, the first VDD strap centred CHIP_GRID_OFFSET from the die's lower (or
# left) edge and each VSS strap one width and spacing beyond its VDD strap.
set chip_grid {}
if {[env_or CHIP_GRID_PITCH ""] ne ""} {
  set chip_grid_valid 1
  foreach name {CHIP_GRID_PITCH CHIP_GRID_OFFSET CHIP_GRID_WIDTH CHIP_GRID_SPACING} {
    set value [env_or $name ""]
    if {![string is double -strict $value] || $value < 0} {
      fail "chip grid setting $name is '$value', not a length in microns"
      set chip_grid_valid 0
    }
    dict set chip_grid $name $value
  }
  if {$chip_grid_valid && [dict get $chip_grid CHIP_GRID_PITCH] <= 0} {
    fail "chip grid pitch must be above 0"
    set chip_grid_valid 0
  }
  if {$power_sources ne {}} {
    fail "chip grid given with the configuration's feed points"
    set chip_grid_valid 0
  }
  dict set chip_grid valid $chip_grid_valid
}

proc write_sources {net path} {
  global power_sources block_db dbu source_step source_size supply chip_grid
  set volts [expr {$net eq "VSS" ? 0.0 : $supply}]
  set lines {}
  if {$chip_grid ne {} && ![dict get $chip_grid valid]} {
    set origin "chip grid settings not valid"
  } elseif {[dict exists $power_sources $net]} {
    foreach point [dict get $power_sources $net] {
      lassign $point layer x y
      lappend lines [format "%.3f, %.3f, %.3f, %.3f" $x $y $source_size $volts]
    }
    set origin "[llength $lines] feed points of the configuration"
  } else {
    set boxes {}
    set top -1
    foreach bterm [[$block_db findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          set routing_level [$layer getRoutingLevel]
          if {$routing_level > $top} {
            set top $routing_level
            set boxes {}
          }
          if {$routing_level == $top} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set top_name [$layer getName]
          }
        }
      }
    }
    if {$chip_grid eq {}} {
      foreach box $boxes {
        lassign [lmap value $box {expr {double($value) / $dbu}}] x0 y0 x1 y1
        if {$y1 - $y0 >= $x1 - $x0} {
          set x [expr {($x0 + $x1) / 2.0}]
          for {set y [expr {$y0 + $source_step / 2.0}]} {$y < $y1} {set y [expr {$y + $source_step}]} {
            lappend lines [format "%.3f, %.3f, %.3f, %.3f" $x $y $source_size $volts]
          }
        } else {
          set y [expr {($y0 + $y1) / 2.0}]
          for {set x [expr {$x0 + $source_step / 2.0}]} {$x < $x1} {set x [expr {$x + $source_step}]} {
            lappend lines [format "%.3f, %.3f, %.3f, %.3f" $x $y $source_size $volts]
          }
        }
      }
    } else {
      # One source of the strap's width at each crossing whose strap centre
      # lies on the pin.
      set pitch [dict get $chip_grid CHIP_GRID_PITCH]
      set width [dict get $chip_grid CHIP_GRID_WIDTH]
      set first [dict get $chip_grid CHIP_GRID_OFFSET]
      if {$net eq "VSS"} {
        set first [expr {$first + $width + [dict get $chip_grid CHIP_GRID_SPACING]}]
      }
      foreach box $boxes {
        lassign [lmap value $box {expr {double($value) / $dbu}}] x0 y0 x1 y1
        set vertical [expr {$y1 - $y0 >= $x1 - $x0}]
        if {$vertical} {
          lassign [list $y0 $y1 [expr {($x0 + $x1) / 2.0}]] low high across
        } else {
          lassign [list $x0 $x1 [expr {($y0 + $y1) / 2.0}]] low high across
        }
        set along [expr {$first + ceil(($low - $first) / $pitch) * $pitch}]
        for {} {$along <= $high} {set along [expr {$along + $pitch}]} {
          if {$vertical} {
            lappend lines [format "%.3f, %.3f, %.3f, %.3f" $across $along $width $volts]
          } else {
            lappend lines [format "%.3f, %.3f, %.3f, %.3f" $along $across $width $volts]
          }
        }
      }
    }
    if {$boxes eq {}} {
      set origin "no pin shapes"
    } elseif {$chip_grid eq {}} {
      set origin "[llength $boxes] pin shapes on $top_name, [llength $lines] sources"
    } else {
      set origin [format "chip grid at %g um pitch from %g um, %d crossings with %d pin shapes on %s" \
                    [dict get $chip_grid CHIP_GRID_PITCH] $first [llength $lines] [llength $boxes] $top_name]
    }
  }
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  return [list [llength $lines] $origin]
}

# Drop per net
set drop_rows {}
set block_instances {}
foreach row $block_rows {
  dict set block_instances [lindex $row 0] 1
}
set block_pin_drop {}
foreach net {VDD VSS} {
  set net_start [clock milliseconds]
  lassign [write_sources $net $out/$net.vsrc] source_count source_origin
  if {$source_count == 0} {
    fail "$net has no sources ($source_origin)"
    continue
  }
  if {[catch {check_power_grid -net $net -error_file $out/$net.grid_errors} message]} {
    fail "$net grid is not connected: $message"
    continue
  }
  file delete $out/$net.voltage.csv
  if {[catch {analyze_power_grid -net $net -vsrc $out/$net.vsrc \
                -voltage_file $out/$net.voltage.csv} message]} {
    fail "$net drop analysis stopped: $message"
    continue
  }

  # Worst pin from the solver's own voltages
  set worst ""
  set rows 0
  set file [open $out/$net.voltage.csv]
  gets $file header
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      continue
    }
    incr rows
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    if {[dict exists $block_instances $instance]} {
      dict set block_pin_drop $net $instance $drop
    }
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $instance $layer $x $y]
    }
  }
  close $file
  if {$rows == 0} {
    fail "$net: the solver wrote no pin voltages"
    continue
  }
  lassign $worst drop instance layer x y
  set master unknown
  foreach name [list $instance [string map {\\ {}} $instance]] {
    set inst [$block_db findInst $name]
    if {$inst ne "NULL"} {
      set master [[$inst getMaster] getName]
      break
    }
  }
  set percent [expr {100.0 * $drop / $supply}]
  lappend drop_rows [list $net $percent [expr {1000.0 * $drop}] $instance $master $layer $x $y \
                       $source_origin [seconds_since $net_start]]
  if {$percent > $ir_limit_pct} {
    fail [format "%s drop %.3f%% at %s (%s, %s) exceeds %.1f%%" $net $percent $instance $x $y $ir_limit_pct]
  }
}

# Report
set verdict [expr {[llength $failures] == 0 ? "pass" : "fail"}]
set report [open $out/power_ir.rpt w]
puts $report "$level, corner $power_corner ($supply V), mode $power_mode"
puts $report "Layout: $def"
puts $report "Activity: $activity_text"
puts $report "Pins with activity of their own: $annotated of $pins"
puts $report [format "Register outputs: %.3f transitions per clk_core cycle (%.0f ps), mean of %d pins" \
                $register_activity $core_period [llength $register_outputs]]
puts $report ""
puts $report [format "%-36s %10s" "Power by group" mW]
foreach group {sequential combinational clock} {
  puts $report [format "%-36s %10.3f" "  $group" [dict get $group_mw $group]]
}
puts $report [format "%-36s %10.3f" "  leakage (included above)" $leakage_mw]
puts $report [format "%-36s %10.3f" "  cells of this level" $own_mw]
puts $report [format "%-36s %10.3f" "  SRAMs, as counted" $sram_used_mw]
if {$hardened_blocks ne {}} {
  puts $report [format "%-36s %10.3f" "  hardened blocks, from their runs" $block_used_mw]
}
puts $report [format "%-36s %10.3f" "Total" $power_mw]
puts $report ""
if {$sram_rows ne {}} {
  puts $report [format "%-40s %10s %10s" "SRAM" "computed" "counted"]
  foreach row $sram_rows {
    puts $report [format "%-40s %10.3f %10.3f" {*}$row]
  }
  puts $report "SRAM floor $sram_floor_mw mW, required $required_sram_mw mW"
  puts $report ""
}
if {$block_rows ne {}} {
  puts $report [format "%-40s %10s %10s" "Hardened block" "abstract" "counted"]
  foreach row $block_rows {
    puts $report [format "%-40s %10.3f %10.3f" {*}$row]
  }
  puts $report "Block power from $block_origin"
  puts $report ""
}
puts $report [format "%-4s %8s %8s  %s" Net "drop %" "drop mV" "worst pin, sources, seconds"]
foreach row $drop_rows {
  lassign $row net percent millivolts instance master layer x y source_origin seconds
  puts $report [format "%-4s %8.3f %8.2f  %s (%s) %s at (%s, %s); %s; %s s" \
                  $net $percent $millivolts $instance $master $layer $x $y $source_origin $seconds]
}
puts $report "Limit $ir_limit_pct% of the supply per net"
puts $report ""
if {$block_pin_drop ne {}} {
  # The drops of the two levels add up at the partition's cells.
  puts $report [format "%-16s %-4s %12s %12s %10s" "Block pins" Net "drop here %" "own run %" "sum %"]
  dict for {net drops} $block_pin_drop {
    dict for {instance drop} $drops {
      set here [expr {100.0 * $drop / $supply}]
      if {[dict exists $block_figures ir_drop_pct_$net]} {
        set own [dict get $block_figures ir_drop_pct_$net]
        puts $report [format "%-16s %-4s %12.3f %12.3f %10.3f" $instance $net $here $own [expr {$here + $own}]]
      } else {
        puts $report [format "%-16s %-4s %12.3f %12s %10s" $instance $net $here - -]
      }
    }
  }
  puts $report ""
}
foreach message $failures {
  puts $report "FAIL $message"
}
puts $report "[string toupper $verdict] $level in [seconds_since $started] s"
close $report

set figures [open $out/figures.txt w]
puts $figures [list power_mw $power_mw]
puts $figures [list corner $power_corner]
puts $figures [list mode $power_mode]
puts $figures [list ir_limit_pct $ir_limit_pct]
puts $figures [list activity $activity_text]
puts $figures [list verdict $verdict]
foreach row $drop_rows {
  puts $figures [list ir_drop_pct_[lindex $row 0] [lindex $row 1]]
}
close $figures

set file [open $out/power_ir.rpt]
puts [read $file]
close $file
if {$verdict ne "pass"} {
  exit 1
}
