#!/bin/bash
# Copies the RTL (rtl/, or RTL_DIR) to OUT_DIR with the reset of one control
# output removed, for reset-x-test.
# Usage: tests/cases/reset_x_bad_rtl.sh FAULT OUT_DIR [RTL_DIR]
#   scan_bin     window_control no longer clears phy_scan_bin in reset
#   retry_valid  retry_merge no longer clears sched_retry_valid in reset
#   arready      s_axi_arready is no longer held low in reset
set -eu
cd "$(dirname "$0")/../.."

fault=$1
out=$2
rtl=${3:-rtl}
case $fault in
  scan_bin)
    file=window_control.sv
    old="      phy_scan_bin <= '0;"
    new="" ;;
  retry_valid)
    file=retry_merge.sv
    old="      sched_retry_valid <= 1'b0;"
    new="" ;;
  arready)
    file=axi_registers.sv
    old="  assign s_axi_arready = !read_busy && !rst;"
    new="  assign s_axi_arready = !read_busy;" ;;
  *) echo "unknown fault $fault" >&2; exit 2 ;;
esac

rm -rf "$out"
mkdir -p "$out"
cp "$rtl"/*.sv "$out/"

# Only the first match changes, which is the one under the reset. An empty
# replacement removes the line.
awk -v old="$old" -v new="$new" '
  !done && $0 == old { done = 1; if (new != "") print new; next }
  { print }' "$rtl/$file" > "$out/$file"
changed=$(diff "$rtl/$file" "$out/$file" | grep -c '^<' || true)
if [ "$changed" != 1 ]; then
  echo "expected to change one line of $rtl/$file, changed $changed" >&2
  exit 1
fi
