# scan_en buffer tree
# Walks the tree from the scan_en port through buffers and inverters, and
# stops the flow if the port drives the scan flops without one.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set sinks 0
set widest 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    incr loads
    set inst [$term getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }
  set widest [expr {max($widest, $loads)}]
}
utl::info FLW 921 "scan_en tree: $buffers buffers, $sinks sinks, widest net $widest loads."
if {$sinks > 64 && $buffers < $sinks / 64} {
  utl::error FLW 922 "scan_en drives $sinks pins through $buffers buffers; it needs a buffer tree."
}
