#!/bin/sh
# Protocol model runs for make model
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../../build/murphi}
threads=${MODEL_THREADS:-4}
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

# The reset model runs once for each FIFO direction, with free clocks.
run reset_init "$here/reset_init.m" pass
variant reset_init.m reset_init_code 's/^  FIFO: 1;/  FIFO: 2;/'
run reset_init_code "$out/reset_init_code.m" pass

# The retry model runs once with sequence numbers and no reset, and once
# with resets of device 0's rck side, counting only.
run retry "$here/retry.m" pass
variant retry.m retry_resets 's/^  RCK_RESETS: false;/  RCK_RESETS: true;/; s/^  SEQUENCE_WRAP: 3;/  SEQUENCE_WRAP: 1;/'
run retry_resets "$out/retry_resets.m" pass

# Each check must be seen to fail once.
# The rck side joining every command it sees, as release 3.0 did, pulls a
# side that has left reset back into it.
variant reset_init.m reset_init_old_join 's/  joined_next := command_seen.stage2 \& (joined | window);/  joined_next := command_seen.stage2;/'
run reset_init_old_join "$out/reset_init_old_join.m" fail "rck side re-enters reset"

# Cancelling every issued retry, as release 3.0 did, drops the alternate
# code while a retry accepted after the reset is out.
variant retry.m retry_old_cancel 's/^  RCK_RESETS: false;/  RCK_RESETS: true;/; s/^  SEQUENCE_WRAP: 3;/  SEQUENCE_WRAP: 1;/; s/    rck_side\[d\].returned := accepted_seen;/    rck_side[d].returned := issued_seen;/'
run retry_old_cancel "$out/retry_old_cancel.m" fail "phy_alt_valid high while a live retry is out"

if [ "$failures" -ne 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
