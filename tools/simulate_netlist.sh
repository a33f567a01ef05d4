#!/bin/bash
# One bench run of a gate-level netlist in poppy.
# simulate_netlist.sh FILE_LIST TOP SEED LOG [+PLUSARG...]
# START (x, ones or random:N) sets the power-up state of the kit flops,
# which are primitives in the cell models. Registers written as RTL (the
# partition at the synth level) and the SRAM models start at X in every case.
# SIM_ACTIVITY and its companions (activity.sh) also write a SAIF file.
set -euo pipefail

source "$(dirname "$0")/activity.sh"

file_list=$1
top=$2
seed=$3
log=$4
shift 4

start=${START:-x}
threads=${SIM_THREADS:-1}

# Kit models run without their specify blocks, at zero delay.
args=(sim -f "$file_list" --top "$top" --seed "$seed" --timescale 1ps/1ps
  -nospecify --threads "$threads")
# Macros of the build, such as its lane count (EDC_DEFINES="NAME=VALUE ...")
for define in ${EDC_DEFINES:-}; do
  args+=(-D "$define")
done
case $start in
  x) ;;
  ones) args+=(-initreg 1) ;;
  random:*) args+=(-initreg "$start") ;;
  *) echo "simulate_netlist.sh: unknown start $start" >&2; exit 2 ;;
esac

if [ -z "$activity_status" ]; then
  exec poppy "${args[@]}" "${activity_options[@]}" "$@" > "$log" 2>&1
fi
status=0
poppy "${args[@]}" "${activity_options[@]}" "$@" > "$log" 2>&1 || status=$?
activity_exit $status
