#!/bin/bash
# Status counters unit testbench (tests/counters_tb.sv) in the simulator of
# the tool layer, with the build's macros and THREADS. Other arguments are
# passed on as plusargs.
#   tests/run_counters.sh              the RTL as it stands, must pass
#   tests/run_counters.sh --bad NAME   with tests/cases/counters_NAME.patch
#                                      applied to a copy of the unit, must fail
set -u
cd "$(dirname "$0")/.."

bad=""
if [ "${1:-}" = --bad ]; then
  bad=${2:?--bad takes the name of a bad input}
  shift 2
fi
out=${BUILD_DIR:-build/counters}/${bad:-good}
seed=${SEED:-1}
rm -rf "$out"
mkdir -p "$out"

# A bad input is applied to a copy, never to rtl/.
source=rtl/status_counters.sv
if [ -n "$bad" ]; then
  patch_file=tests/cases/counters_$bad.patch
  if [ ! -f "$patch_file" ]; then
    echo "FAIL (no bad input $patch_file)"
    exit 1
  fi
  mkdir -p "$out/rtl"
  cp rtl/status_counters.sv "$out/rtl/"
  if ! patch -s -d "$out" -p1 < "$patch_file"; then
    echo "FAIL ($patch_file does not apply)"
    exit 1
  fi
  source=$out/rtl/status_counters.sv
fi

# The bench brings its own sync_2ff, so rtl/sync_2ff.sv stays out.
printf '%s\n' "$source" tests/counters_tb.sv > "$out/files.f"

start=$(date +%s%N)
THREADS=${THREADS:-2} tools/simulate.sh --timeout 120 "$out/files.f" counters_tb "$seed" "$@" > "$out/run.log" 2>&1
status=$?
grep -E "^counters:|ERROR|rror" "$out/run.log" | head -20
echo "counters: seed $seed, ${bad:-unchanged RTL}, $(( ($(date +%s%N) - start) / 1000000 )) ms"
if [ $status -eq 0 ] && tail -1 "$out/run.log" | grep -q "^COUNTERS PASS"; then
  echo "PASS"
  exit 0
fi
echo "FAIL (exit $status, log $out/run.log)"
exit 1
