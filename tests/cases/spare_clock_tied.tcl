# Spare flops with their clock pins tied low, as release 3.0 builds them,
# made in memory on a routed level for make spare-cost-test
# Each spare flop's CLK moves to the net on its D pin, which a tie cell of its
# cluster holds low. A flop whose D is not tied is in use and keeps its
# clock. Buffers and inverters left without a load go, with their nets, which
# takes the top's spare branch away. SPARE_LEFT_ON_CLOCK names one flop that
# ends on a clock, the bad input: it keeps its clock where it has one (2.x),
# and its tied clock pin moves onto a register's clock net where it has not.
set block [ord::get_db_block]
set left [expr {[info exists ::env(SPARE_LEFT_ON_CLOCK)] ? $::env(SPARE_LEFT_ON_CLOCK) : ""}]
if {$left ne "" && [$block findInst $left] eq "NULL"} {
  puts "spare_clock_tied: no flop $left"
  exit 2
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set tied 0
set kept {}
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare\d+_SDFH_\d+$} $name]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set driver [expr {$data eq "NULL" ? "" : [driver_of $data]}]
  if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    lappend kept "$name (D not tied)"
    continue
  }
  if {$name eq $left} {
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set held [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$held ne "" && [string match TIE* [[[$held getInst] getMaster] getName]]} {
      foreach other [$block getInsts] {
        set pin [$other findITerm CLK]
        if {$pin eq "NULL" || [regexp {^spare} [$other getName]] || [$pin getNet] eq "NULL"} {
          continue
        }
        set target [$pin getNet]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $clock disconnect
        $clock connect $target
        lappend kept "$name (moved onto [$target getName])"
        break
      }
    } else {
      lappend kept "$name (left on its clock)"
    }
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  $inst setDoNotTouch 0
  $data setDoNotTouch 0
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    lappend freed $net
  }
  $clock disconnect
  $clock connect $data
  incr tied
}

# Clock cells without a load, from the freed nets upward
set removed 0
while {$freed ne {}} {
  set next {}
  foreach net [lsort -unique $freed] {
    if {[loads_of $net] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|CLKBUF|INV|HB)} [[$cell getMaster] getName]]} {
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr removed
  }
  set freed $next
}
puts "spare_clock_tied: $tied spare flops tied, $removed clock cells removed; kept on their clock: [expr {$kept eq {} ? "none" : [join $kept {, }]}]"
