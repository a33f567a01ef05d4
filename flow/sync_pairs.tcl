# Synchronizer pairs of the level

# Returns one entry per pair, {first inverter second}, with inverter "" where
# the first stage drives the second directly. Pairs are found by register
# name: SYNC_REGISTERS lists each first-stage register with its second
# (sync_meta q for sync_2ff, release_meta reset_hold for reset_sync), and
# a bus register's bits pair by index (the database keeps the brackets
# escaped). The only cell allowed between the stages is one inverter behind
# a first stage that has QN alone; anything else on a stage net stops the
# flow.
proc sync_pairs {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.+)\.([A-Za-z0-9_]+)(\\?\[[0-9]+\\?\])?\$_[A-Z]+_[A-Z0-9]+_$} [$inst getName] -> path name bit]} {
      dict set registers "$path.$name$bit" $inst
    }
  }

  set pairs {}
  foreach {first second} $::env(SYNC_REGISTERS) {
    set pattern [format {^(.+)\.%s(\\?\[[0-9]+\\?\])?$} $first]
    dict for {register inst} $registers {
      if {![regexp $pattern $register -> path bit]} {
        continue
      }
      if {![dict exists $registers "$path.$second$bit"]} {
        utl::error FLW 981 "Synchronizer stage $register has no second stage $path.$second$bit."
      }
      set partner [dict get $registers "$path.$second$bit"]

      set inverter ""
      set driver $inst
      while 1 {
        set outputs {}
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
          }
        }
        if {[llength $outputs] != 1} {
          utl::error FLW 982 "[$driver getName] on the stages of $register has [llength $outputs] connected outputs."
        }
        set net [[lindex $outputs 0] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
          if {$iterm ne [lindex $outputs 0]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
          utl::error FLW 983 "Stage net [$net getName] of $register has [llength $loads] loads and\
            [llength [$net getBTerms]] ports, not the next stage alone."
        }
        set load [lindex $loads 0]
        set cell [$load getInst]
        if {$cell eq $partner && [[$load getMTerm] getName] eq "D"} {
          break
        }
        if {$inverter ne "" || ![regexp {^INVx} [[$cell getMaster] getName]]} {
          utl::error FLW 984 "Stage net [$net getName] of $register reaches [$cell getName]\
            ([[$cell getMaster] getName]) before $path.$second$bit."
        }
        set inverter $cell
        set driver $cell
      }
      lappend pairs [list $inst $inverter $partner]
    }
  }
  return $pairs
}
