# Pins and outline of a level's hand-off LEF against its routed database
foreach name {LEVEL LEF ODB TOLERANCE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set tolerance $::env(TOLERANCE)
set report [open $::env(OUT) w]
set failures {}

proc stop {reason} {
  global report
  puts $report "\nFAIL: $reason"
  close $report
  puts "FAIL: $reason"
  exit 2
}

foreach name {LEF ODB} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    stop "input $name cannot be read: $::env($name)"
  }
}
puts $report "Hand-off LEF of $level against its routed database (um)\n"
puts $report [format "%-10s %s" LEF $::env(LEF)]
puts $report [format "%-10s %s" database $::env(ODB)]
puts $report [format "%-10s %s um" tolerance $tolerance]

# LEF, read line by line
# Only the statements that an abstract of a block holds are understood, and
# any other line stops the check, so that nothing is skipped unseen.
set channel [open $::env(LEF)]
set state top
set number 0
set lef_pins [dict create]
set macro ""
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  set understood 1
  switch -- $state {
    top {
      if {$keyword in {VERSION BUSBITCHARS DIVIDERCHAR}} {
      } elseif {$line eq "UNITS"} {
        set state units
      } elseif {$keyword eq "MACRO" && [llength $words] == 2} {
        if {$macro ne ""} {
          stop "the LEF holds a second macro [lindex $words 1] at line $number"
        }
        set macro [lindex $words 1]
        set state macro
      } elseif {$line eq "END LIBRARY"} {
        set state done
      } else {
        set understood 0
      }
    }
    units {
      if {[regexp {^DATABASE MICRONS (\d+) ;$} $line -> units]} {
      } elseif {$line eq "END UNITS"} {
        set state top
      } else {
        set understood 0
      }
    }
    macro {
      if {[regexp {^FOREIGN (\S+) (\S+) (\S+) ;$} $line -> foreign foreign_x foreign_y]} {
      } elseif {[regexp {^CLASS (.+) ;$} $line -> class]} {
      } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]
                && [string is double -strict $width] && [string is double -strict $height]} {
      } elseif {[regexp {^ORIGIN (\S+) (\S+) ;$} $line -> origin_x origin_y]} {
      } elseif {$keyword eq "SYMMETRY"} {
      } elseif {$keyword eq "PIN" && [llength $words] == 2} {
        set pin [lindex $words 1]
        if {[dict exists $lef_pins $pin]} {
          stop "pin $pin stands twice in the LEF (line $number)"
        }
        dict set lef_pins $pin [dict create direction "" use SIGNAL shapes {}]
        set state pin
      } elseif {$line eq "OBS"} {
        set state obstruction
      } elseif {$line eq "END $macro"} {
        set state top
      } else {
        set understood 0
      }
    }
    pin {
      if {[regexp {^DIRECTION (\S+) ;$} $line -> direction]} {
        dict set lef_pins $pin direction $direction
      } elseif {[regexp {^USE (\S+) ;$} $line -> use]} {
        dict set lef_pins $pin use $use
      } elseif {$line eq "PORT"} {
        set layer ""
        set state port
      } elseif {$line eq "END $pin"} {
        set state macro
      } else {
        set understood 0
      }
    }
    port {
      if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      } elseif {$keyword eq "RECT" && [llength $words] == 6 && [lindex $words end] eq ";"
                && $layer ne ""} {
        set box [lrange $words 1 4]
        foreach value $box {
          if {![string is double -strict $value]} {
            set understood 0
          }
        }
        if {$understood} {
          dict with lef_pins $pin {
            lappend shapes [list $layer {*}$box]
          }
        }
      } elseif {$line eq "END"} {
        set state pin
      } else {
        set understood 0
      }
    }
    obstruction {
      if {$keyword in {LAYER RECT}} {
      } elseif {$line eq "END"} {
        set state macro
      } else {
        set understood 0
      }
    }
    done {
      set understood 0
    }
  }
  if {!$understood} {
    stop "LEF line $number not understood: $line"
  }
}
close $channel
if {$state ne "done"} {
  stop "the LEF ends before END LIBRARY"
}
foreach {name value} [list macro $macro units [info exists units] size [info exists width] \
                        class [info exists class] FOREIGN [info exists foreign]] {
  if {$value in {"" 0}} {
    stop "the LEF has no $name"
  }
}

# Routed database
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {double($value) / $dbu}}]
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
              {expr {double($value) / $dbu}}]]
    }
  }
  dict set layout_pins [$bterm getName] [dict create direction [$bterm getIoType] \
    use [$bterm getSigType] shapes $shapes]
}

# Outline
proc check {ok reason} {
  if {!$ok} {
    lappend ::failures $reason
  }
}
proc near {first second} {
  return [expr {abs($first - $second) <= $::tolerance}]
}
lassign $die_box die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set lef_left [expr {[info exists origin_x] ? -$origin_x : 0.0}]
set lef_bottom [expr {[info exists origin_y] ? -$origin_y : 0.0}]
puts $report [format "\n%-10s %s, class %s" macro $macro $class]
puts $report [format "%-10s %.3f by %.3f, from (%.3f, %.3f)" "LEF size" $width $height \
  $lef_left $lef_bottom]
puts $report [format "%-10s %.3f by %.3f, from (%.3f, %.3f)" die $die_width $die_height \
  $die_left $die_bottom]
check [expr {$macro eq $level && [$block getName] eq $level}] \
  "the LEF macro is $macro and the database holds [$block getName], not $level"
check [expr {$class eq "BLOCK"}] "the LEF gives class $class, not BLOCK"
check [expr {$foreign eq $level && $foreign_x == 0 && $foreign_y == 0}] \
  "the LEF gives FOREIGN $foreign $foreign_x $foreign_y"
check [expr {[near $width $die_width] && [near $height $die_height]}] \
  "LEF size $width by $height, the die is [format %.3f $die_width] by [format %.3f $die_height]"
check [expr {[near $lef_left $die_left] && [near $lef_bottom $die_bottom]}] \
  "the LEF outline starts at ($lef_left, $lef_bottom), the die at ($die_left, $die_bottom)"

# Pin set
proc names {pins} {
  if {[llength $pins] == 0} {
    return ""
  }
  return " ([join [lrange $pins 0 4] {, }][expr {[llength $pins] > 5 ? ", ..." : ""}])"
}
set lef_only {}
set layout_only {}
foreach name [dict keys $lef_pins] {
  if {![dict exists $layout_pins $name]} {
    lappend lef_only $name
  }
}
foreach name [dict keys $layout_pins] {
  if {![dict exists $lef_pins $name]} {
    lappend layout_only $name
  }
}
puts $report [format "%-10s %d in the LEF, %d in the layout" pins [dict size $lef_pins] \
  [dict size $layout_pins]]
check [expr {[llength $lef_only] == 0 && [llength $layout_only] == 0}] \
  "pin set: [llength $lef_only] only in the LEF[names $lef_only],\
  [llength $layout_only] only in the layout[names $layout_only]"

# Sides of the outline that a pin's shapes touch
proc sides {shapes} {
  global die_left die_bottom die_right die_top
  set found {}
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    foreach {side edge value} [list W $die_left $left S $die_bottom $bottom E $die_right $right \
                                 N $die_top $top] {
      if {[near $edge $value] && $side ni $found} {
        lappend found $side
      }
    }
  }
  return [expr {[llength $found] == 0 ? "inside" : [join [lsort $found] ""]}]
}

# Each pin: direction, use, shapes and side
# Shapes are paired in the order of their corners, so that a shape moved to
# another layer is paired with its twin and shows as a layer change.
proc by_corners {first second} {
  foreach index {1 2 3 4} {
    set difference [expr {[lindex $first $index] - [lindex $second $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return [string compare [lindex $first 0] [lindex $second 0]]
}

set side_counts [dict create]
set worst_offset 0.0
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $layout_pins $name]} {
    continue
  }
  set lef [dict get $lef_pins $name]
  set layout [dict get $layout_pins $name]
  foreach key {direction use} {
    check [expr {[dict get $lef $key] eq [dict get $layout $key]}] \
      "pin $name: $key [dict get $lef $key] in the LEF, [dict get $layout $key] in the layout"
  }
  set lef_shapes [lsort -command by_corners [dict get $lef shapes]]
  set layout_shapes [lsort -command by_corners [dict get $layout shapes]]
  if {[llength $lef_shapes] != [llength $layout_shapes]} {
    check 0 "pin $name: [llength $lef_shapes] shapes in the LEF, [llength $layout_shapes] in\
      the layout"
    continue
  }
  foreach lef_shape $lef_shapes layout_shape $layout_shapes {
    set lef_layer [lindex $lef_shape 0]
    set layout_layer [lindex $layout_shape 0]
    check [expr {$lef_layer eq $layout_layer}] \
      "pin $name: layer $lef_layer in the LEF, $layout_layer in the layout"
    set offset 0.0
    foreach lef_value [lrange $lef_shape 1 4] layout_value [lrange $layout_shape 1 4] {
      set offset [expr {max($offset, abs($lef_value - $layout_value))}]
    }
    set worst_offset [expr {max($worst_offset, $offset)}]
    check [expr {$offset <= $tolerance}] \
      "pin $name: shape ([lrange $lef_shape 1 4]) in the LEF, ([lrange $layout_shape 1 4]) in\
      the layout, [format %.3f $offset] um apart"
  }
  set lef_side [sides $lef_shapes]
  set layout_side [sides $layout_shapes]
  check [expr {$lef_side eq $layout_side}] \
    "pin $name: side $lef_side in the LEF, $layout_side in the layout"
  set layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  dict incr side_counts [list $lef_side [join $layers ,] [dict get $lef use]]
}

# Pins by side and layer
puts $report [format "\n%-8s %-10s %-8s %6s" side layer use pins]
foreach key [lsort [dict keys $side_counts]] {
  puts $report [format "%-8s %-10s %-8s %6d" {*}$key [dict get $side_counts $key]]
}
puts $report [format "\nLargest shape offset %.3f um" $worst_offset]

if {[llength $failures] > 0} {
  puts $report "\nFAIL, [llength $failures] mismatches"
  foreach failure $failures {
    puts $report "  $failure"
  }
  foreach failure [lrange $failures 0 19] {
    puts "FAIL: $failure"
  }
  close $report
  exit 1
}
puts $report "\nPASS"
close $report
puts "PASS: $level LEF matches its routed database"
