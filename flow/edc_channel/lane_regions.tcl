# Regional clock gate, then the tracking lanes over their own pins
# Each lane's registers and the logic that only feeds them are fenced above
# the slices of the pins that the lane serves. Without fences the placer
# pulled all eight lanes of the derivative to the collector in the middle.
# The placer keeps other cells out of a fence, so each fence is sized to
# its lane's cells at LANE_FENCE_DENSITY and stands on the middle of the
# core's height.
source [file dirname [info script]]/clock_gate.tcl

# The flow sources this inside a procedure, and cell_lane reads lane_of.
global lane_of

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set slice [expr {([$core xMax] - $core_x0) / 33.0}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Lane registers by lane
set members [dict create]
set lane_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    dict lappend members $lane $inst
    dict set lane_of [$inst getName] $lane
  }
}
set lanes [dict size $members]
if {$lanes == 0 || 32 % $lanes != 0} {
  utl::error FLW 971 "Found registers of $lanes tracking lanes."
}
set pins_per_lane [expr {32 / $lanes}]

# Logic whose every load lies in one lane joins that lane, from the
# registers backwards until no more cells join.
proc cell_lane {inst} {
  set lane ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set name [[$load getInst] getName]
      if {![dict exists $::lane_of $name]} {
        return ""
      }
      set other [dict get $::lane_of $name]
      if {$lane ne "" && $other ne $lane} {
        return ""
      }
      set lane $other
    }
  }
  return $lane
}

set frontier [concat {*}[dict values $members]]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[dict exists $lane_of [$cell getName]] || [$master isSequential] \
            || [$cell isFixed] || [$master getType] ne "CORE"} {
          continue
        }
        set lane [cell_lane $cell]
        if {$lane ne ""} {
          dict set lane_of [$cell getName] $lane
          dict lappend members $lane $cell
          lappend next $cell
        }
      }
    }
  }
  set frontier $next
}

# Fences
# Pin p stands in slice p below the middle slice and in slice p + 1 above it.
set density $::env(LANE_FENCE_DENSITY)
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {lane insts} $members {
  set first [expr {$lane * $pins_per_lane}]
  set last [expr {$first + $pins_per_lane - 1}]
  set first_slot [expr {$first < 16 ? $first : $first + 1}]
  set last_slot [expr {$last < 16 ? $last : $last + 1}]
  set x0 [expr {int($core_x0 + $first_slot * $slice)}]
  set x1 [expr {int($core_x0 + ($last_slot + 1) * $slice)}]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set rows [expr {int(ceil($area / $density / ($x1 - $x0) / $row_height))}]
  set y0 [expr {$middle_y - ($rows / 2) * $row_height}]
  set y1 [expr {$y0 + $rows * $row_height}]
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region lane$lane]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 972 [format "Lane %d: %d cells, %.1f um2, fenced over x %.2f to %.2f um and %d rows." \
    $lane [llength $insts] [expr {$area / 1e6}] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] $rows]
}
