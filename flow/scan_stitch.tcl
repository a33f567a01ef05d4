# Scan chain stitching by location, after the first global placement
# Each chain holds the scan flops of one clock root (SCAN_CHAINS maps a root
# port to its chain numbers). A root's flops are cut into vertical bands of
# equal count, one band per chain, and each band is walked in horizontal
# strips, alternating direction. Chains run scan_in[k] to scan_out[k].
set block [ord::get_db_block]

# The flow skips its own placement here when every pin is fixed.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Clock root of a flop, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL"} {
        set input $term
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Removes a net that nothing reads, with the ties and buffers behind it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    }
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock root
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $::env(SCAN_CHAINS) $root]} {
    utl::error FLW 911 "Scan flop [$inst getName] is clocked from '$root', which has no chain."
  }
  dict lappend flops $root [concat [center $inst] [list $inst]]
}

set strip [ord::microns_to_dbu 5.0]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %s" chain root length "first / last"]

dict for {root chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $root]} {
    utl::error FLW 912 "No scan flops on clock root $root."
  }
  set members [lsort -integer -index 0 [dict get $flops $root]]
  set count [llength $members]
  set band_count [llength $chains]

  for {set band 0} {$band < $band_count} {incr band} {
    set first [expr {$band * $count / $band_count}]
    set last [expr {($band + 1) * $count / $band_count - 1}]

    # Serpentine over 5 um strips, from the north edge down
    set ordered {}
    set rows [dict create]
    foreach member [lrange $members $first $last] {
      dict lappend rows [expr {[lindex $member 1] / $strip}] $member
    }
    set direction increasing
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
      foreach member [lsort -integer -$direction -index 0 [dict get $rows $row]] {
        lappend ordered [lindex $member 2]
      }
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }

    set chain [lindex $chains $band]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 913 "Chain $chain has no scan_in or scan_out port."
    }

    set previous [$scan_in getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The tie and buffer that held the scan output in the RTL go.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
      remove_unloaded $old
    }
    $scan_out connect $previous

    puts $report [format "%-6s %-10s %7d  %s / %s" $chain $root [llength $ordered] \
      [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  }
}
close $report
utl::info FLW 914 "Scan chains stitched, see scan_chains.rpt."
