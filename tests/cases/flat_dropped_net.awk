# Partition SPEF without the net that hit_limit[4] of the tracking control
# drives, so one routed net has no parasitics
BEGIN { register = "u_tracking_control.hit_limit[4]$_DFFE_PP_" }

# Name map entries are escaped, as in u_tracking_control\.hit_limit\[4\]
/^\*NAME_MAP/ { in_map = 1 }
/^\*D_NET/ { in_map = 0 }
in_map && /^\*[0-9]+ / {
  name = $2
  gsub(/\\/, "", name)
  if (name == register) {
    id = $1
  }
}

# Each net is held until its end and left out if the register drives it.
/^\*D_NET/ { held = 1; count = 0; driven = 0 }
held {
  lines[++count] = $0
  if ($1 == "*I" && index($2, id ":") == 1 && $3 == "O") {
    driven = 1
  }
  if ($0 == "*END") {
    if (driven) {
      dropped++
    } else {
      for (i = 1; i <= count; i++) {
        print lines[i]
      }
    }
    held = 0
  }
  next
}
{ print }

END {
  if (id == "" || dropped != 1) {
    print "flat_dropped_net: register " register " or its net not found" > "/dev/stderr"
    exit 1
  }
}
