# LEF with the shapes of one pin on the north edge moved down to the south
# edge: awk -v pin=NAME
$1 == "SIZE" && $3 == "BY" { height = $4 }
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "RECT" && $5 == height {
  $5 = sprintf("%.3f", $5 - $3)
  $3 = "0"
  $0 = "        " $0
  changed++
}
inside && $1 == "END" && $2 == pin { inside = 0 }
{ print }

END {
  if (changed == 0) {
    print "lef_pin_side: pin " pin " not found on the north edge" > "/dev/stderr"
    exit 1
  }
}
