# Checks of a level after global placement
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, and writes the netlist that the
# equivalence check reads.
set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_3_place_gp.odb
set failures {}

# Constraints that match nothing
# Object queries made by the SDC file itself are counted when they come back
# empty. Queries inside procedures that it sources (a deeper level) are not
# its own.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [checked_COMMAND {*}$args]
    if {[llength $result] == 0 && [info level] == 1} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename checked_$command $command
}
foreach query $::unmatched {
  lappend failures "constraint matches nothing, $query"
}

# Unconstrained endpoints
source $platform/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
set listing 0
foreach line [split $text "\n"] {
  if {[regexp -nocase {unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {$listing && [string trim $line] ne ""} {
    incr unconstrained
    if {$unconstrained <= 20} {
      lappend failures "unconstrained endpoint [string trim $line]"
    }
  }
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name} {
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
          && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}
# Cells are not on their rows yet, so the grid is checked as a floorplan's.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# DEF for the early sign-off run, with the chains stitched
write_def $::env(OUT)/3_3_place_gp.def

# Netlist for the equivalence check, without tap cells and scan outputs
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(OUT)/3_3_place_gp.v

set summary [open $::env(OUT)/checks.rpt w]
puts $summary "Checks after global placement: [llength $failures] failures"
puts $summary "unconstrained endpoints: $unconstrained"
puts $summary "unmatched queries: [llength $::unmatched]"
puts $summary "macros: [llength $macros]"
foreach failure $failures {
  puts $summary "FAIL $failure"
}
close $summary
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "Checks after global placement passed."
