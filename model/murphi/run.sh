#!/bin/sh
# Protocol model runs for make model
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../../build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
failures=0

mkdir -p "$out" || exit 1
command -v rumur >/dev/null || { echo "FAIL: rumur not installed (apt package rumur)"; exit 1; }

# run NAME SOURCE EXPECT [MESSAGE]
# EXPECT is pass, or fail with the check that must report the error.
run() {
  name=$1
  source=$2
  expect=$3
  message=${4:-}
  log=$out/$name.log

  if ! rumur --threads "$threads" --deadlock-detection stuck "$source" --output "$out/$name.c" >"$log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL: $name does not build, see $log"
    failures=$((failures + 1))
    return
  fi

  timeout "$limit" "$out/$name" >"$log" 2>&1
  status=$?
  states=$(grep -E '^[[:space:]]+[0-9]+ states' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS: $name ($states)"
    else
      echo "FAIL: $name, see $log"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$message" "$log"; then
      echo "PASS: $name fails as it must ($message)"
    else
      echo "FAIL: $name did not report: $message"
      failures=$((failures + 1))
    fi
  fi
}

# variant SOURCE NAME SED-EXPRESSION: a copy of a model with one change
variant() {
  sed "$3" "$here/$1" >"$out/$2.m"
  if cmp -s "$here/$1" "$out/$2.m"; then
    echo "FAIL: variant $2 changed nothing"
    failures=$((failures + 1))
  fi
}

# The reset model runs once for each FIFO direction.
run reset_init "$here/reset_init.m" pass
variant reset_init.m reset_init_code 's/^  MISS_FIFO: true;/  MISS_FIFO: false;/; s/^  CODE_FIFO: false;/  CODE_FIFO: true;/'
run reset_init_code "$out/reset_init_code.m" pass
run retry "$here/retry.m" pass

# Each check must be seen to fail once.
# Resets of 8 cycles let a stale echo answer a new command.
variant reset_init.m reset_init_short 's/^  MIN_LENGTH: 16;/  MIN_LENGTH: 8;/; s/^  MIN_OVERLAP: 16;/  MIN_OVERLAP: 8;/'
run reset_init_short "$out/reset_init_short.m" fail "read pointer cleared, write pointer not"

# Without the clear hold, a new rck reset during the release lets the code
# reader pop an entry that was never written.
variant reset_init.m reset_init_no_hold 's/^  MISS_FIFO: true;/  MISS_FIFO: false;/; s/^  CODE_FIFO: false;/  CODE_FIFO: true;/; s/command_seen.stage2 | echo | clear_hold;/command_seen.stage2 | echo;/'
run reset_init_no_hold "$out/reset_init_no_hold.m" fail "code read from an empty FIFO"

variant retry.m retry_stale_tags 's/^  STALE_TAGS: false;/  STALE_TAGS: true;/'
run retry_stale_tags "$out/retry_stale_tags.m" fail "retried word returned while phy_alt_valid is low"

variant retry.m retry_early_return 's/^  ROUND_TRIP_ASSUMED: true;/  ROUND_TRIP_ASSUMED: false;/'
run retry_early_return "$out/retry_early_return.m" fail "retried word returned while phy_alt_valid is low"

variant retry.m retry_fast_read 's/           <= pointer_distance(ghost\[d\].accepted_pointer, core_side\[d\].read_pointer))/           <= 2*DEPTH)/'
run retry_fast_read "$out/retry_fast_read.m" fail "no miss dropped under the limit"

if [ "$failures" -ne 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
