# LEF without one pin: awk -v pin=NAME
$1 == "PIN" && $2 == pin { inside = 1; dropped = 1 }
!inside { print }
inside && $1 == "END" && $2 == pin { inside = 0 }

END {
  if (!dropped) {
    print "lef_pin_dropped: pin " pin " not found" > "/dev/stderr"
    exit 1
  }
}
