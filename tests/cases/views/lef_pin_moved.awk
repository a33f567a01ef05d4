# LEF with the shapes of one pin moved along x: awk -v pin=NAME -v step=MICRONS
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "RECT" {
  $2 = sprintf("%.3f", $2 + step)
  $4 = sprintf("%.3f", $4 + step)
  $0 = "        " $0
  changed++
}
inside && $1 == "END" && $2 == pin { inside = 0 }
{ print }

END {
  if (changed == 0) {
    print "lef_pin_moved: pin " pin " not found" > "/dev/stderr"
    exit 1
  }
}
