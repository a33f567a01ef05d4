# LEF with one input pin turned into an output: awk -v pin=NAME
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $0 ~ /DIRECTION INPUT ;/ {
  sub(/DIRECTION INPUT ;/, "DIRECTION OUTPUT ;")
  changed++
}
inside && $1 == "END" && $2 == pin { inside = 0 }
{ print }

END {
  if (changed != 1) {
    print "lef_pin_direction: input pin " pin " not found" > "/dev/stderr"
    exit 1
  }
}
