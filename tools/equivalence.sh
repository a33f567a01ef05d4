#!/bin/bash
# Proves a layout netlist equal to the RTL with scan_en held low.
# equivalence.sh TOP WORK_DIR NETLIST STAGES "CLOCKS" "SOURCES" "BLACKBOXES"
set -euo pipefail

top=$1
netlist=$3
stages=$4
clocks=$5
sources=$6
blackboxes=$7
threads=${THREADS:-6}
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with the inputs one level below.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for vt in R L SL; do
  for lib in "$lib_dir"/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*; do
    libs+=("$lib")
  done
done
libs+=("$lib_dir/fakeram_256x64.lib")

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $blackboxes; do
  box_args+=(--blackbox "$box")
done
# Macros of the build, such as its lane count (EDC_DEFINES="NAME=VALUE ...")
for define in ${EDC_DEFINES:-}; do
  box_args+=(-D "$define")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" \
  --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $sources

cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Register rows of the synthesis ladder whose pin the layout's instance no
# longer has are dropped. The layout rebuilds each synchronizer's first
# stage with Q in place of QN, and with the ladder still naming QN the
# checker found no relation between the registers at all (INCONCLUSIVE after
# 11 minutes); without those rows it finds them unaided.
ladder="$work/in/stages/ladder.txt"
if [ -f "$ladder" ]; then
  awk -F'\t' '
    FNR == NR {
      if (match($0, /^ *[A-Za-z0-9_]+ +\\[^ ]+ /)) {
        instance = substr($0, RSTART, RLENGTH)
        sub(/^ *[A-Za-z0-9_]+ +\\/, "", instance)
        sub(/ $/, "", instance)
      }
      line = $0
      while (match(line, /\.[A-Za-z0-9_]+\(/)) {
        pins[instance SUBSEP substr(line, RSTART + 1, RLENGTH - 2)] = 1
        line = substr(line, RSTART + RLENGTH)
      }
      seen[instance] = 1
      next
    }
    $2 == "kept" && ($3 in seen) && !(($3 SUBSEP $4) in pins) { dropped++; next }
    { print }
    END { if (dropped) printf "%d ladder rows name a pin that the netlist lacks, and are dropped\n", dropped > "/dev/stderr" }
  ' "$work/in/net.v" "$ladder" > "$ladder.new"
  mv "$ladder.new" "$ladder"
fi

quoted() {
  local first=1
  printf '['
  for item in "$@"; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $clocks)
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: $threads
EOF

cd "$work"
eqcheck --config job.yaml
