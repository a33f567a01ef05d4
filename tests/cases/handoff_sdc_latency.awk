# Top hand-off SDC with device 2's PHY clock latency at SS 5 ps above the
# measured figure
/^  SS \{0 / && !changed {
  if (match($0, / 2 [0-9.]+ /)) {
    value = substr($0, RSTART + 3, RLENGTH - 4)
    $0 = substr($0, 1, RSTART + 2) sprintf("%.1f", value + 5) substr($0, RSTART + RLENGTH - 1)
    changed = 1
  }
}
{ print }
