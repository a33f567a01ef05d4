#!/bin/bash
# Size figures of one synthesis run, from synth.log in its folder, as one line:
#   cells=N registers=N area=A proof=proved sdc_warnings=N
# Exits 1 when the summary line or the self-check proof is missing.
set -u

[ $# -eq 1 ] || { echo "usage: tools/synth_figures.sh SYNTH_DIR" >&2; exit 2; }
log=$1/synth.log
[ -s "$log" ] || { echo "synth_figures: no $log" >&2; exit 1; }

summary=$(grep -m 1 -E "\[FLOW-040\] [0-9]+ cells, [0-9]+ of them registers, area [0-9.]+" "$log")
[ -n "$summary" ] || { echo "synth_figures: no FLOW-040 summary in $log" >&2; exit 1; }
grep -q "\[PROOF-001\] self-check: proved" "$log" || { echo "synth_figures: no PROOF-001 proof in $log" >&2; exit 1; }

cells=$(sed -E 's/.*\[FLOW-040\] ([0-9]+) cells.*/\1/' <<< "$summary")
registers=$(sed -E 's/.* ([0-9]+) of them registers.*/\1/' <<< "$summary")
area=$(sed -E 's/.*, area ([0-9.]+).*/\1/' <<< "$summary")
sdc_warnings=$(grep -c "\[SDC-" "$log")
echo "cells=$cells registers=$registers area=$area proof=proved sdc_warnings=$sdc_warnings"
