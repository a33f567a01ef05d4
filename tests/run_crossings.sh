#!/bin/bash
# Crossing unit testbench (tests/crossing_tb.sv) in the simulator of the tool
# layer. Arguments are passed on as plusargs. This bad input must fail:
#   tests/run_crossings.sh +clear_alone
set -u
cd "$(dirname "$0")/.."

out=${BUILD_DIR:-build/crossings}
seed=${SEED:-1}
mkdir -p "$out"
printf '%s\n' rtl/reset_sync.sv rtl/crossing_init.sv rtl/gray_fifo.sv tests/crossing_tb.sv > "$out/files.f"

command=$(make -s --no-print-directory -f tools/tools.mk \
  --eval="print: ; @echo \$(call simulate,$out/files.f,crossing_tb,$seed)" print) || exit 1

timeout 600 $command "$@" > "$out/run.log" 2>&1
status=$?
grep -E "^crossings:|rror" "$out/run.log" | head -20
if [ $status -eq 0 ] && tail -1 "$out/run.log" | grep -q "^CROSSINGS PASS"; then
  echo "PASS"
  exit 0
fi
echo "FAIL (exit $status, log $out/run.log)"
exit 1
