#!/bin/bash
# Simulator call of the scan shift and reset benches, four-state from X
# Usage: tools/simulate.sh [--netlist] [--timeout SECONDS] FILE_LIST TOP SEED [PLUSARG ...]

# The kit's cell models carry zero delays, so a netlist runs without specify
# blocks and timing checks. A run ended by the time limit exits with 124.
# SIM_ACTIVITY and its companions (activity.sh) also write a SAIF file.
set -u

netlist=0
limit=1800
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=1; shift ;;
    --timeout) limit=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 3 ]; then
  echo "usage: tools/simulate.sh [--netlist] [--timeout SECONDS] FILE_LIST TOP SEED [PLUSARG ...]" >&2
  exit 2
fi
list=$1
top=$2
seed=$3
shift 3

simulator=${SIM_TOOL:-poppy}
threads=${THREADS:-2}
options=(sim -f "$list" --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads")
if [ "$netlist" = 1 ]; then
  options+=(-nospecify -notimingchecks)
fi
# Macros of the build, such as its lane count (EDC_DEFINES="NAME=VALUE ...")
for define in ${EDC_DEFINES:-}; do
  options+=(-D "$define")
done

command -v "$simulator" > /dev/null || { echo "simulator $simulator not found" >&2; exit 127; }
source "$(dirname "$0")/activity.sh"
if [ -z "$activity_status" ]; then
  exec timeout --kill-after=30 "$limit" "$simulator" "${options[@]}" "${activity_options[@]}" "$@"
fi
status=0
timeout --kill-after=30 "$limit" "$simulator" "${options[@]}" "${activity_options[@]}" "$@" || status=$?
activity_exit $status
