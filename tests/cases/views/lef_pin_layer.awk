# LEF with the shapes of one pin moved to another layer: awk -v pin=NAME -v layer=LAYER
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "LAYER" && $2 != layer {
  sub(/LAYER [^ ]+ ;/, "LAYER " layer " ;")
  changed++
}
inside && $1 == "END" && $2 == pin { inside = 0 }
{ print }

END {
  if (changed == 0) {
    print "lef_pin_layer: pin " pin " not found or already on " layer > "/dev/stderr"
    exit 1
  }
}
