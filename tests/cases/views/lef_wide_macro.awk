# LEF whose macro is one placement site (0.216 um) wider than its die
$1 == "SIZE" && $3 == "BY" {
  $2 = sprintf("%.3f", $2 + 0.216)
  $0 = "  " $0
  changed++
}
{ print }

END {
  if (changed != 1) {
    print "lef_wide_macro: no SIZE statement" > "/dev/stderr"
    exit 1
  }
}
