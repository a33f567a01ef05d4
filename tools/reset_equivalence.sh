#!/bin/bash
# Proves a changed copy of the RTL equal to the RTL from reset on, or with
# STRICT=1 register by register from any state.
# reset_equivalence.sh TOP WORK_DIR "GOLDEN_SOURCES" "CANDIDATE_SOURCES" "CLOCKS" "RESETS"
#   [RESET_CYCLES] ["BLACKBOXES"]
# RESETS lists each reset input at its asserted level (core_rst_n=0). Both
# designs share the black boxes, which are compared at their pins. The exit
# is the checker's: 0 equal, 1 different, 2 no answer, 3 and above an error.
set -uo pipefail

top=$1
golden=$3
candidate=$4
clocks=$5
resets=$6
cycles=${7:-16}
blackboxes=${8:-}
threads=${THREADS:-3}
budget=${BUDGET_S:-1800}
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM

mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
lib_args=()
for vt in R L SL; do
  for lib in "$lib_dir"/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*; do
    libs+=("$lib")
    lib_args+=(--lib "$lib")
  done
done

# A box that takes parameters is written under a name for its values, in
# both designs, since the checker reads no parameters on an instance.
box_args=()
for box in $blackboxes; do
  box_args+=(--blackbox "$box")
done
# Macros of the build, such as its lane count (EDC_DEFINES="NAME=VALUE ...")
for define in ${EDC_DEFINES:-}; do
  box_args+=(-D "$define")
done
[ -n "$blackboxes" ] && box_args+=(--boxes-by-parameters)

# Candidate netlist with every register kept as written, and the reference
gatesyn --top "$top" "${lib_args[@]}" "${box_args[@]}" --threads "$threads" --same-polarity \
  --registers keep --stages "$work/in/stages" -o "$work/in/net.v" $candidate > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; exit 5; }
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $golden > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 5; }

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

reset_map=$(echo "$resets" | sed 's/=/: /g; s/ \([^ :]*:\)/, \1/g')
if [ "${STRICT:-0}" = 1 ]; then
  claim="mode: strict"
else
  claim=$(printf 'mode: reset\nreset: {%s}\nreset_cycles: %s' "$reset_map" "$cycles")
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
$claim
golden_x: free
coarse_cells: true
clock: $(quoted $clocks)
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget
threads: $threads
EOF

cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -m1 "Verdict:" run.log || echo "no verdict line in $work/run.log"
exit $status
