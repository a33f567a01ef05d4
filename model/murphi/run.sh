#!/bin/sh
# Protocol model runs for make model
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../../build/murphi}
threads=${MODEL_THREADS:-3}
limit=${MODEL_TIME_LIMIT:-1200}
failures=0

mkdir -p "$out" || exit 1
command -v rumur >/dev/null || { echo "FAIL: rumur not installed (apt package rumur)"; exit 1; }

# run NAME SOURCE EXPECT [MESSAGE]
# EXPECT is pass, or fail with the check that must report the error. A
# changed copy runs on one thread, so that the search is breadth first and
# reports the shortest case, the same one on every run.
run() {
  name=$1
  source=$2
  expect=$3
  message=${4:-}
  log=$out/$name.log
  search_threads=$threads
  [ "$expect" = pass ] || search_threads=1

  if ! rumur --threads "$search_threads" --deadlock-detection stuck "$source" --output "$out/$name.c" >"$log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL: $name does not build, see $log"
    failures=$((failures + 1))
    return
  fi

  timeout "$limit" "$out/$name" >"$log" 2>&1
  status=$?
  states=$(grep -E '^[[:space:]]+[0-9]+ states' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  error=$(sed -n '/error trace for the error/{n;n;p;q;}' "$log" |
    sed 's/^[[:space:]]*//; s/^Assertion failed: .*\.m:[0-9.-]*: //; s/^invariant "\(.*\)" failed$/\1/')

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS: $name ($states)"
    else
      echo "FAIL: $name reports: ${error:-no result} ($states), see $log"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && [ "$error" = "$message" ]; then
      echo "PASS: $name fails as it must: $message ($states)"
    else
      echo "FAIL: $name must fail on: $message, reports: ${error:-no error} ($states)"
      failures=$((failures + 1))
    fi
  fi
}

# variant SOURCE NAME EXPRESSION...: a copy of a model changed by each sed
# expression in turn, every one of which must change it
variant() {
  source=$1
  name=$2
  shift 2
  cp "$here/$source" "$out/$name.m"
  for expression in "$@"; do
    sed "$expression" "$out/$name.m" >"$out/$name.next"
    if cmp -s "$out/$name.m" "$out/$name.next"; then
      echo "FAIL: variant $name, $expression changed nothing"
      failures=$((failures + 1))
    fi
    mv "$out/$name.next" "$out/$name.m"
  done
}

# settings of the reset model
code_fifo='s/^  FIFO: 1;/  FIFO: 2;/'
no_fifo='s/^  FIFO: 1;/  FIFO: 0;/'
real_clocks='s/^  REAL_CLOCKS: 0;/  REAL_CLOCKS: 1;/'
fall_gap='s/^  FALL_GAP: 0;/  FALL_GAP: 1;/'
one_start='s/^  START_SPREAD: 1;/  START_SPREAD: 0;/'
old_join='s/  joined_next := command_seen.stage2 & (joined | rck_window);/  joined_next := command_seen.stage2;/'

# settings of the retry model
rck_resets='s/^  RCK_RESETS: false;/  RCK_RESETS: true;/'
one_sequence='s/^  SEQUENCE_WRAP: 3;/  SEQUENCE_WRAP: 1;/'

# The reset model runs once for each FIFO direction with free clocks, once
# with rck up to twice as fast as clk_core, and with the real clocks for the
# rule at the ports and the release bounds. reset_init_real_apart keeps
# rckN_rst_n from falling in the clk_core cycle in which core_rst_n rose,
# so that the rule's plain case is decided apart from that band. The retry
# model runs once without and once with rck resets.
run reset_init "$here/reset_init.m" pass
variant reset_init.m reset_init_code "$code_fifo"
run reset_init_code "$out/reset_init_code.m" pass
variant reset_init.m reset_init_fast_rck 's/^  RCK_RUN: 1;/  RCK_RUN: 2;/'
run reset_init_fast_rck "$out/reset_init_fast_rck.m" pass
variant reset_init.m reset_init_real "$real_clocks" "$no_fifo"
run reset_init_real "$out/reset_init_real.m" pass
variant reset_init.m reset_init_real_apart "$real_clocks" "$no_fifo" "$fall_gap"
run reset_init_real_apart "$out/reset_init_real_apart.m" pass
run retry "$here/retry.m" pass
variant retry.m retry_resets "$rck_resets" "$one_sequence"
run retry_resets "$out/retry_resets.m" pass

# Each check must be seen to fail once. Changed copies with the real clocks
# keep the gap of reset_init_real_apart, and most copies of the reset model
# start from one power-up state, which is enough to fail.

# Release 3.0's join rule, joining every command seen, pulls an rck side
# that has left reset back into it, and initializes after resets that do
# not overlap.
variant reset_init.m reset_init_old_join "$old_join"
run reset_init_old_join "$out/reset_init_old_join.m" fail "rck side re-enters reset"
variant reset_init.m reset_init_old_join_real "$real_clocks" "$no_fifo" "$fall_gap" "$one_start" "$old_join"
run reset_init_old_join_real "$out/reset_init_old_join_real.m" fail "no initialization without overlap"

# Without the band, an rckN_rst_n that falls in the clk_core cycle in
# which core_rst_n rose, against a core release that resolves late, gives
# an initialization after resets that do not overlap.
variant reset_init.m reset_init_no_band "$real_clocks" "$no_fifo" 's/^  OVERLAP_BAND: 1;/  OVERLAP_BAND: 0;/'
run reset_init_no_band "$out/reset_init_no_band.m" fail "no initialization without overlap"

# A command that nobody joins holds the core side until the echo comes.
variant reset_init.m reset_init_no_withdraw "$real_clocks" "$no_fifo" "$fall_gap" "$one_start" 's/      elsif !rck_window_seen.stage2 then/      elsif false then/'
run reset_init_no_withdraw "$out/reset_init_no_withdraw.m" fail "core side held past its own reset without overlap"

# A window flag without the join lets the core side withdraw a joined
# command and leave reset without an initialization.
variant reset_init.m reset_init_flag_gap "$real_clocks" "$no_fifo" "$fall_gap" "$one_start" 's/  rck_in_window := held | rck_window | joined_next;/  rck_in_window := held | rck_window;/'
run reset_init_flag_gap "$out/reset_init_flag_gap.m" fail "overlapping resets initialize"

# Ports released 5 cycles between two resets: an rck reset finds the
# handshake of the last one still running, and one side clears alone.
variant reset_init.m reset_init_short_gap "$real_clocks" "$no_fifo" "$fall_gap" "$one_start" 's/^  MIN_GAP: 16;/  MIN_GAP: 5;/'
run reset_init_short_gap "$out/reset_init_short_gap.m" fail "write pointer cleared, read pointer not"

# An echo that is not held low in reset answers a later command.
variant reset_init.m reset_init_echo_not_held "$no_fifo" 's/  echo := old_joined & !held;/  echo := old_joined;/'
run reset_init_echo_not_held "$out/reset_init_echo_not_held.m" fail "write pointer cleared, read pointer not"

# A clear that ends with the command lets the code reader pop an entry that
# was never written.
variant reset_init.m reset_init_code_early_end "$code_fifo" "$one_start" 's/  return joined | clear_hold;/  return joined \& command_seen.stage2;/'
run reset_init_code_early_end "$out/reset_init_code_early_end.m" fail "code read from an empty FIFO"

variant reset_init.m reset_init_no_join "$real_clocks" "$no_fifo" "$fall_gap" "$one_start" 's/  joined_next := command_seen.stage2 & (joined | rck_window);/  joined_next := command_seen.stage2 \& joined;/'
run reset_init_no_join "$out/reset_init_no_join.m" fail "overlapping resets initialize"

variant reset_init.m reset_init_rck_bound "$real_clocks" "$no_fifo" "$fall_gap" "$one_start" 's/^  RCK_BOUND: 13;/  RCK_BOUND: 10;/' 's/by rck edge 13"/by rck edge 10"/'
run reset_init_rck_bound "$out/reset_init_rck_bound.m" fail "rck side out of reset by rck edge 10"

variant reset_init.m reset_init_core_bound "$real_clocks" "$no_fifo" "$fall_gap" "$one_start" 's/^  CORE_BOUND: 24;/  CORE_BOUND: 13;/' 's/by core edge 24"/by core edge 13"/'
run reset_init_core_bound "$out/reset_init_core_bound.m" fail "core side out of reset by core edge 13"

variant reset_init.m reset_init_pop_empty "$one_start" 's/  elsif read_now != write_seen & (old_core_rst/  elsif (read_now != write_seen | pop) \& (old_core_rst/'
run reset_init_pop_empty "$out/reset_init_pop_empty.m" fail "miss read from an empty FIFO"

variant reset_init.m reset_init_miss_full "$one_start" 's/distance(read_seen, write_now) != FIFO_DEPTH then/distance(read_seen, write_now) != FIFO_DEPTH + 1 then/'
run reset_init_miss_full "$out/reset_init_miss_full.m" fail "miss written into a full FIFO"

variant reset_init.m reset_init_code_full "$code_fifo" "$one_start" 's/distance(code_read_seen, code_now) != FIFO_DEPTH then/distance(code_read_seen, code_now) != FIFO_DEPTH + 1 then/'
run reset_init_code_full "$out/reset_init_code_full.m" fail "code written into a full FIFO"

# rck_clear from the rck side's own reset clears its write pointer while
# the core side is idle.
variant reset_init.m reset_init_own_clear "$one_start" 's/  return joined | clear_hold;/  return joined | clear_hold | rck_reset.rst;/'
run reset_init_own_clear "$out/reset_init_own_clear.m" fail "write pointer cleared outside a handshake"

variant reset_init.m reset_init_binary "$one_start" 's/  g\[0\] := (value = 1 | value = 2);/  g[0] := (value = 1 | value = 3);/' 's/    if g\[0\] then return 2; else return 3; endif;/    if g[0] then return 3; else return 2; endif;/'
run reset_init_binary "$out/reset_init_binary.m" fail "core side sees a pointer the writer held"

variant reset_init.m reset_init_slow_handshake "$one_start" 's/^  HANDSHAKE_LIMIT: 40;/  HANDSHAKE_LIMIT: 8;/'
run reset_init_slow_handshake "$out/reset_init_slow_handshake.m" fail "handshake does not complete"

# Release 3.0's cancel rule: the returned count takes the issue count, so
# requests issued before the reset and accepted after it are lost.
variant retry.m retry_old_cancel "$rck_resets" "$one_sequence" 's/rck_side\[d\].returned := accepted_seen;/rck_side[d].returned := issued_seen;/'
run retry_old_cancel "$out/retry_old_cancel.m" fail "phy_alt_valid high while a live retry is out"

# An acceptance 7 clk_core cycles after the rise reaches the last cancel.
variant retry.m retry_early_accept "$rck_resets" "$one_sequence" 's/^  ACCEPT_GAP: 8;/  ACCEPT_GAP: 6;/'
run retry_early_accept "$out/retry_early_accept.m" fail "phy_alt_valid high while a live retry is out"

# A cancel that ends with the rck reset misses acceptances still crossing.
variant retry.m retry_short_cancel "$rck_resets" "$one_sequence" 's/^  CANCEL_HOLD: 4;/  CANCEL_HOLD: 0;/'
run retry_short_cancel "$out/retry_short_cancel.m" fail "cancelled retry left outstanding"

variant retry.m retry_stale_tags "$rck_resets" "$one_sequence" 's/^  STALE_TAGS: false;/  STALE_TAGS: true;/'
run retry_stale_tags "$out/retry_stale_tags.m" fail "phy_alt_valid high while a live retry is out"

variant retry.m retry_early_return 's/^  ROUND_TRIP_ASSUMED: true;/  ROUND_TRIP_ASSUMED: false;/'
run retry_early_return "$out/retry_early_return.m" fail "retried word returned while phy_alt_valid is low"

variant retry.m retry_fast_read 's/           <= pointer_distance(ghost\[d\].accepted_pointer, core_side\[d\].read_pointer))/           <= 2*DEPTH)/'
run retry_fast_read "$out/retry_fast_read.m" fail "no miss dropped under the limit"

if [ "$failures" -ne 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
