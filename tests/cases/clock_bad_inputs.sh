#!/bin/sh
# Broken copies of the routed design's files, one for each clock and cell check
# Usage: clock_bad_inputs.sh TOP_BUILD TOP_NETLIST CHANNEL_BUILD OUT_DIR
set -e
top=$1
top_netlist=$2
channel=$3
out=$4
cases=$(dirname "$0")
mkdir -p "$out"

# slow_branch: the west trunk branch to u_channel0 and u_channel1 with three
# times its resistance and capacitance
awk -v net=clk_trunk_west_out -v factor=3 -f "$cases/clock_spef_scale.awk" \
  "$top/spef/edc_monitor_slow.spef" > "$out/slow_branch_slow.spef"
ln -sf "$top/spef/edc_monitor_fast.spef" "$out/slow_branch_fast.spef"

# late_enable: the histogram gate's enable net with 2000 times its resistance
# and capacitance, at the slow corner
enable=$(grep -A4 'u_clock_control\.u_hist_gate\.u_icg ' "$top_netlist" \
  | grep -o '\.ENA([^)]*)' | head -1 | sed 's/^\.ENA(\(.*\))$/\1/')
test -n "$enable"
awk -v net="$enable" -v factor=2000 -f "$cases/clock_spef_scale.awk" \
  "$top/spef/edc_monitor_slow.spef" > "$out/late_enable_slow.spef"
ln -sf "$top/spef/edc_monitor_fast.spef" "$out/late_enable_fast.spef"

# wide_channel: u_channel3 moved 10 um east
awk '$1 == "-" && $2 == "u_channel3" && $3 == "edc_channel" { $7 += 10000; moved = 1 }
  { print }
  END { if (!moved) exit 1 }' "$top/final.def" > "$out/wide_channel.def"

# slvt_partition: every RVT cell of the partition swapped for its SLVT twin
awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" { sub(/_ASAP7_75t_R$/, "_ASAP7_75t_SL", $3) }
  { print }' "$channel/final.def" > "$out/slvt_partition.def"

# garbled_netlist: the partition's synthesized netlist with a line that is
# not Verilog among its declarations
awk 'NR == 40 { print "  this line is not a netlist statement" } { print }' \
  "$channel/synth/net.v" > "$out/garbled_netlist.v"
