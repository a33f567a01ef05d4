# Partition SPEF with 500 fF more on the net that hit_limit[4] of the
# tracking control drives, which no path through it can absorb
BEGIN {
  register = "u_tracking_control.hit_limit[4]$_DFFE_PP_"
  extra = 0.5
}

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

# Each net is held until its end, and its first ground capacitance is raised
# if the register drives it.
/^\*D_NET/ { held = 1; count = 0; driven = 0 }
held {
  lines[++count] = $0
  if ($1 == "*I" && index($2, id ":") == 1 && $3 == "O") {
    driven = 1
  }
  if ($0 == "*END") {
    raised = 0
    for (i = 1; i <= count; i++) {
      line = lines[i]
      if (driven && !raised && in_cap && split(line, field, " ") == 3) {
        line = field[1] " " field[2] " " field[3] + extra
        raised = 1
        changed++
      }
      if (line == "*CAP") {
        in_cap = 1
      } else if (line == "*RES") {
        in_cap = 0
      }
      print line
    }
    held = 0
    in_cap = 0
  }
  next
}
{ print }

END {
  if (id == "" || changed != 1) {
    print "flat_heavy_net: register " register " or its net not found" > "/dev/stderr"
    exit 1
  }
}
