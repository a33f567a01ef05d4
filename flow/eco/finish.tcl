# ECO finish: fillers in the gaps, supply pins, and the database that the
# flow's final step reads
set out $::env(ECO_DIR)
read_db $out/7_4_eco_route.odb
set block [ord::get_db_block]

# The filler kinds are those the base layout used.
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
    lappend fill_masters [$master getName]
  }
}
filler_placement $fill_masters
check_placement

global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
if {$open > 0} {
  error "ECO: $open supply pins left open"
}
puts "ECO finish: fillers [join $fill_masters { }], every supply pin connected"
write_db $::env(RESULTS)/6_1_fill.odb
