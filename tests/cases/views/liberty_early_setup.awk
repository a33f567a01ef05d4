# Partition Liberty (time unit 1 ps) with the setup arc of one input pin
# 20 ps earlier, which makes the top's view of that pin optimistic:
# awk -v pin=NAME
$0 ~ "pin\\(\"" pin "\"\\)" { inside = 1 }
inside && /^    (pin|bus)\(/ && $0 !~ "pin\\(\"" pin "\"\\)" { inside = 0 }
inside && /timing\(\) \{/ { setup = 0 }
inside && /timing_type : setup_rising;/ { setup = 1 }
inside && setup && /"/ {
  count = split($0, part, "\"")
  line = part[1]
  for (i = 2; i <= count; i++) {
    if (i % 2 == 0) {
      values = split(part[i], value, ",")
      text = ""
      for (j = 1; j <= values; j++) {
        text = text (j > 1 ? "," : "") sprintf("%.2f", value[j] - 20)
      }
      part[i] = text
      changed++
    }
    line = line "\"" part[i]
  }
  $0 = line
}
{ print }

END {
  if (changed == 0) {
    print "liberty_early_setup: no setup arc of pin " pin > "/dev/stderr"
    exit 1
  }
}
