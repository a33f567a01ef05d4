# Copy of a SPEF file with the resistance and capacitance of one net scaled
# Usage: awk -v net=NAME -v factor=F -f clock_spef_scale.awk IN.spef > OUT.spef
$1 ~ /^\*[0-9]+$/ && $2 == net && !mapped {
  mapped = $1
}
$1 == "*D_NET" {
  inside = ($2 == net || (mapped != "" && $2 == mapped))
  if (inside) {
    found = 1
    $3 = $3 * factor
  }
}
$1 == "*END" {
  inside = 0
}
inside && $1 ~ /^[0-9]+$/ && (section == "CAP" || section == "RES") {
  $NF = $NF * factor
}
$1 == "*CAP" || $1 == "*RES" || $1 == "*CONN" {
  section = substr($1, 2)
}
{
  print
}
END {
  if (!found) {
    print "net " net " not found" > "/dev/stderr"
    exit 1
  }
}
