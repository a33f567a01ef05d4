-- Retry requests and alternate code of two devices, register by register

const
  -- One run checks the requests with sequence numbers modulo 3 and no
  -- reset. The other resets device 0's rck side and keeps one sequence
  -- number, so that it checks only counts.
  RCK_RESETS: false;
  SEQUENCE_WRAP: 3;
  DEVICES: 2;
  -- miss FIFO cut from 32 entries to keep the state space small
  DEPTH: 2;
  UNACCEPTED_LIMIT: 2;
  MAX_IN_FLIGHT: 2;
  -- issue, accept and return counts wrap at 8 (256 in the RTL)
  COUNT_WRAP: 8;
  ROUND_TRIP_ASSUMED: true;
  STALE_TAGS: false;
  RESET_CYCLES: 3;
  CANCEL_HOLD: 4;
  -- clk_core cycles after rck0_rst_n rises in which the scheduler accepts
  -- no request that carries device 0
  ACCEPT_GAP: 8;
  -- From the rise of rck0_rst_n to the end of the cancel and of the
  -- scheduler's gap, edge m of clk_core may come before edge n of rck0
  -- only where some phase of the two periods allows it. Otherwise the
  -- clocks interleave freely.
  CORE_PERIOD_PS: 941;
  RCK_PERIOD_PS: 1000;
  TIMED_EDGES: 12;

type
  device_t: 0..DEVICES-1;
  sequence_t: 0..SEQUENCE_WRAP-1;
  pointer_t: 0..2*DEPTH-1;
  count_t: 0..COUNT_WRAP-1;
  queue_index_t: 0..UNACCEPTED_LIMIT-1;
  queue_count_t: 0..UNACCEPTED_LIMIT;
  flight_t: 0..MAX_IN_FLIGHT;
  hold_t: 0..CANCEL_HOLD;
  edge_count_t: 0..TIMED_EDGES;
  word_t: enum { NO_WORD, GOOD_WORD, MISSED_WORD };

  -- Two flops on a Gray count. A step made at the last clk_core edge may
  -- be missed by the next rck edge, which then takes the count before it.
  count_sync_t: record
    stage1: count_t;
    stage2: count_t;
    fresh: boolean;
  end;

  -- the port is true while asserted
  reset_sync_t: record
    port: boolean;
    port_fresh: boolean;
    release_meta: boolean;
    reset_hold: boolean;
    reset_meta: boolean;
    rst: boolean;
  end;

  rck_side_t: record
    reset: reset_sync_t;
    sequence: sequence_t;
    fifo: array[0..DEPTH-1] of sequence_t;
    write_pointer: pointer_t;
    read_sync: pointer_t;
    issued_sync: count_sync_t;
    accepted_sync: count_sync_t;
    returned: count_t;
    cancel_hold: hold_t;
    alt_valid: boolean;
    miss_drop: boolean;
  end;

  core_side_t: record
    write_sync: pointer_t;
    read_pointer: pointer_t;
    link_valid: boolean;
    link_sequence: sequence_t;
    issued: count_t;
    accepted: count_t;
  end;

  merge_t: record
    pending_valid: boolean;
    pending_sequence: sequence_t;
    offered_valid: boolean;
    offered_sequence: sequence_t;
    issue_pulse: boolean;
    accept_pulse: boolean;
  end;

  -- What the memory controller and the PHY know. Retries are accepted and
  -- return in issue order, so the cancelled ones in flight are the oldest,
  -- and the live ones out are the oldest live ones.
  ghost_t: record
    expected: array[queue_index_t] of sequence_t;
    expected_count: queue_count_t;
    accepted_pointer: pointer_t;
    in_flight: flight_t;
    cancelled: flight_t;
    out: flight_t;
    returned: count_t;
    reset_cycles: 0..RESET_CYCLES;
  end;

var
  rck_side: array[device_t] of rck_side_t;
  core_side: array[device_t] of core_side_t;
  merge: array[device_t] of merge_t;
  ghost: array[device_t] of ghost_t;
  -- edges since rck0_rst_n rose, while the ratio is kept
  timed: boolean;
  core_edges: edge_count_t;
  rck_edges: edge_count_t;

function pointer_distance(first: pointer_t; last: pointer_t): pointer_t;
begin
  return (last + 2*DEPTH - first) % (2*DEPTH);
end;

function count_distance(first: count_t; last: count_t): count_t;
begin
  return (last + COUNT_WRAP - first) % COUNT_WRAP;
end;

function request_valid(): boolean;
begin
  return exists d: device_t do merge[d].offered_valid endexists;
end;

procedure sample_count(var s: count_sync_t; source: count_t; late: boolean);
begin
  s.stage2 := s.stage1;
  if s.fresh & late then
    s.stage1 := (source + COUNT_WRAP - 1) % COUNT_WRAP;
  else
    s.stage1 := source;
  endif;
  s.fresh := false;
end;

-- Only differences of counts matter, so every count is kept relative to
-- the controller's count of returned retries, which then stays 0.
procedure rebase();
var base: count_t;
begin
  base := ghost[0].returned;
  core_side[0].issued := (core_side[0].issued + COUNT_WRAP - base) % COUNT_WRAP;
  core_side[0].accepted := (core_side[0].accepted + COUNT_WRAP - base) % COUNT_WRAP;
  rck_side[0].issued_sync.stage1 := (rck_side[0].issued_sync.stage1 + COUNT_WRAP - base) % COUNT_WRAP;
  rck_side[0].issued_sync.stage2 := (rck_side[0].issued_sync.stage2 + COUNT_WRAP - base) % COUNT_WRAP;
  rck_side[0].accepted_sync.stage1 := (rck_side[0].accepted_sync.stage1 + COUNT_WRAP - base) % COUNT_WRAP;
  rck_side[0].accepted_sync.stage2 := (rck_side[0].accepted_sync.stage2 + COUNT_WRAP - base) % COUNT_WRAP;
  rck_side[0].returned := (rck_side[0].returned + COUNT_WRAP - base) % COUNT_WRAP;
  ghost[0].returned := 0;
end;

-- reset_sync: two flops set asynchronously by the port, then two plain flops
procedure step_reset(var r: reset_sync_t; late: boolean);
begin
  r.rst := r.reset_meta;
  r.reset_meta := r.reset_hold;
  if !r.port then
    r.reset_hold := !r.release_meta;
    if !(late & r.port_fresh) then
      r.release_meta := true;
    endif;
  endif;
  r.port_fresh := false;
end;

function cancelling(): boolean;
begin
  return rck_side[0].reset.rst | rck_side[0].cancel_hold != 0;
end;

-- The ratio matters until the last cancel has loaded the accept count and
-- the scheduler's gap is over.
procedure end_timing();
begin
  if timed & !rck_side[0].reset.reset_meta & !cancelling() & core_edges >= ACCEPT_GAP then
    timed := false;
    core_edges := 0;
    rck_edges := 0;
  endif;
end;

startstate "all idle"
  for d: device_t do
    undefine rck_side[d];
    rck_side[d].reset.port := false;
    rck_side[d].reset.port_fresh := false;
    rck_side[d].reset.release_meta := true;
    rck_side[d].reset.reset_hold := false;
    rck_side[d].reset.reset_meta := false;
    rck_side[d].reset.rst := false;
    rck_side[d].sequence := 0;
    rck_side[d].write_pointer := 0;
    rck_side[d].read_sync := 0;
    rck_side[d].issued_sync.stage1 := 0;
    rck_side[d].issued_sync.stage2 := 0;
    rck_side[d].issued_sync.fresh := false;
    rck_side[d].accepted_sync.stage1 := 0;
    rck_side[d].accepted_sync.stage2 := 0;
    rck_side[d].accepted_sync.fresh := false;
    rck_side[d].returned := 0;
    rck_side[d].cancel_hold := 0;
    rck_side[d].alt_valid := false;
    rck_side[d].miss_drop := false;

    undefine core_side[d];
    core_side[d].write_sync := 0;
    core_side[d].read_pointer := 0;
    core_side[d].link_valid := false;
    core_side[d].issued := 0;
    core_side[d].accepted := 0;

    undefine merge[d];
    merge[d].pending_valid := false;
    merge[d].offered_valid := false;
    merge[d].issue_pulse := false;
    merge[d].accept_pulse := false;

    undefine ghost[d];
    ghost[d].expected_count := 0;
    ghost[d].accepted_pointer := 0;
    ghost[d].in_flight := 0;
    ghost[d].cancelled := 0;
    ghost[d].out := 0;
    ghost[d].returned := 0;
    ghost[d].reset_cycles := 0;
  endfor;
  timed := false;
  core_edges := 0;
  rck_edges := 0;
endstartstate;

-- clk_core edge: partitions' core sides and retry_merge

ruleset ready: boolean do
rule "clk_core edge"
  (timed -> core_edges * CORE_PERIOD_PS < (rck_edges + 1) * RCK_PERIOD_PS)

  -- the scheduler may hold ready low; it must when it can take no more
  -- reads, and in the gap after rck0_rst_n rises
  & (ready -> forall d: device_t do
                merge[d].offered_valid -> ghost[d].in_flight < MAX_IN_FLIGHT
              endforall)
  & (ready & merge[0].offered_valid ->
       !timed | core_edges >= ACCEPT_GAP)
==>
var
  accept: boolean;
  slot_free: boolean;
  pending_free: boolean;
  link_free: boolean;
  old_issued: count_t;
  old_accepted: count_t;
begin
  accept := ready & request_valid();
  slot_free := accept | !request_valid();
  old_issued := core_side[0].issued;
  old_accepted := core_side[0].accepted;

  for d: device_t do
    -- issue and accept counts back to the partition; device 1 keeps none,
    -- to bound the state space
    if merge[d].issue_pulse & d = 0 then
      core_side[d].issued := (core_side[d].issued + 1) % COUNT_WRAP;
    endif;
    merge[d].issue_pulse := false;
    if merge[d].accept_pulse & d = 0 then
      core_side[d].accepted := (core_side[d].accepted + 1) % COUNT_WRAP;
    endif;
    merge[d].accept_pulse := false;

    -- acceptance at the scheduler port; during the reset it is a cancel
    if accept & merge[d].offered_valid then
      assert ghost[d].expected_count > 0 "request with no miss";
      assert ghost[d].expected[0] = merge[d].offered_sequence "request out of order or wrong sequence";
      for i: queue_index_t do
        if i + 1 < ghost[d].expected_count then
          ghost[d].expected[i] := ghost[d].expected[i + 1];
        else
          undefine ghost[d].expected[i];
        endif;
      endfor;
      ghost[d].expected_count := ghost[d].expected_count - 1;
      ghost[d].accepted_pointer := (ghost[d].accepted_pointer + 1) % (2*DEPTH);
      if d = 0 then
        ghost[d].in_flight := ghost[d].in_flight + 1;
        if rck_side[d].reset.port then
          ghost[d].cancelled := ghost[d].cancelled + 1;
        endif;
      endif;
      merge[d].accept_pulse := true;
      merge[d].offered_valid := false;
      undefine merge[d].offered_sequence;
    endif;

    -- a new request takes every pending device
    pending_free := !merge[d].pending_valid;
    if slot_free & merge[d].pending_valid then
      assert !merge[d].offered_valid "offered place taken twice";
      merge[d].offered_valid := true;
      merge[d].offered_sequence := merge[d].pending_sequence;
      merge[d].pending_valid := false;
      undefine merge[d].pending_sequence;
      pending_free := true;
    endif;

    -- link register into pending: that is the issue
    link_free := !core_side[d].link_valid;
    if pending_free & core_side[d].link_valid then
      merge[d].pending_valid := true;
      merge[d].pending_sequence := core_side[d].link_sequence;
      merge[d].issue_pulse := true;
      core_side[d].link_valid := false;
      undefine core_side[d].link_sequence;
      link_free := true;
    endif;

    -- miss FIFO into the link register
    if link_free & core_side[d].write_sync != core_side[d].read_pointer then
      core_side[d].link_valid := true;
      core_side[d].link_sequence := rck_side[d].fifo[core_side[d].read_pointer % DEPTH];
      undefine rck_side[d].fifo[core_side[d].read_pointer % DEPTH];
      core_side[d].read_pointer := (core_side[d].read_pointer + 1) % (2*DEPTH);
    endif;

    core_side[d].write_sync := rck_side[d].write_pointer;
  endfor;

  rck_side[0].issued_sync.fresh := timed & old_issued != core_side[0].issued;
  rck_side[0].accepted_sync.fresh := timed & old_accepted != core_side[0].accepted;

  if timed then
    core_edges := core_edges + 1;
  endif;
  end_timing();
endrule;
endruleset;

-- rck edge of one device: taps, miss FIFO, alternate code

ruleset d: device_t; word: word_t; tagged: boolean; late_issued: boolean;
        late_accepted: boolean; late_release: boolean do
rule "rck edge"
  (timed & d = 0 -> rck_edges * RCK_PERIOD_PS < (core_edges + 1) * CORE_PERIOD_PS)
  & (late_issued -> d = 0 & rck_side[d].issued_sync.fresh)
  & (late_accepted -> d = 0 & rck_side[d].accepted_sync.fresh)
  & (late_release -> d = 0 & rck_side[d].reset.port_fresh)

  -- A tagged word is the return of the oldest retry in flight. Without
  -- stale tags a cancelled retry returns untagged, and a live one returns
  -- once it is out: phy_alt_valid has been high since its acceptance, with
  -- its issue counted.
  & (word = GOOD_WORD -> d = 0)
  & (tagged -> d = 0 & word != NO_WORD & ghost[d].in_flight > 0
             & (ghost[d].cancelled > 0 -> STALE_TAGS)
             & (ghost[d].cancelled = 0 & ROUND_TRIP_ASSUMED -> ghost[d].out > 0))

  -- the controller's limit, and a read that follows an acceptance
  -- returns after the freed FIFO place has crossed back
  & (word = MISSED_WORD ->
       ghost[d].expected_count < UNACCEPTED_LIMIT - d
       & pointer_distance(rck_side[d].read_sync, core_side[d].read_pointer)
           <= pointer_distance(ghost[d].accepted_pointer, core_side[d].read_pointer))
==>
var
  in_reset: boolean;
  cancel: boolean;
  issued_seen: count_t;
  accepted_seen: count_t;
  outstanding: boolean;
  read_seen: pointer_t;
  live: flight_t;
  covered: count_t;
begin
  in_reset := rck_side[d].reset.rst;
  cancel := d = 0 & cancelling();
  issued_seen := rck_side[d].issued_sync.stage2;
  accepted_seen := rck_side[d].accepted_sync.stage2;
  outstanding := issued_seen != rck_side[d].returned;
  read_seen := rck_side[d].read_sync;

  -- returned retried words
  if tagged then
    ghost[d].in_flight := ghost[d].in_flight - 1;
    ghost[d].returned := (ghost[d].returned + 1) % COUNT_WRAP;
    if ghost[d].cancelled > 0 then
      ghost[d].cancelled := ghost[d].cancelled - 1;
    else
      assert rck_side[d].alt_valid "retried word returned while phy_alt_valid is low";
      if ghost[d].out > 0 then
        ghost[d].out := ghost[d].out - 1;
      endif;
    endif;
  endif;

  -- returned count: the accept count while cancelling, else tagged words
  if cancel then
    rck_side[d].returned := accepted_seen;
  elsif tagged & outstanding then
    rck_side[d].returned := (rck_side[d].returned + 1) % COUNT_WRAP;
  endif;
  if d = 0 then
    rck_side[d].alt_valid := outstanding & !cancel;
    if rck_side[d].reset.rst then
      rck_side[d].cancel_hold := CANCEL_HOLD;
    elsif rck_side[d].cancel_hold != 0 then
      rck_side[d].cancel_hold := rck_side[d].cancel_hold - 1;
    endif;
  endif;

  -- Live retries in flight whose issue the alternate code register saw
  -- are out once it is high.
  if rck_side[d].alt_valid then
    live := ghost[d].in_flight - ghost[d].cancelled;
    covered := count_distance(ghost[d].returned, issued_seen);
    if covered > ghost[d].cancelled then
      if covered - ghost[d].cancelled < live then
        live := covered - ghost[d].cancelled;
      endif;
      if live > ghost[d].out then
        ghost[d].out := live;
      endif;
    endif;
  endif;

  -- words and misses
  if word != NO_WORD & !in_reset then
    if word = MISSED_WORD then
      if pointer_distance(read_seen, rck_side[d].write_pointer) < DEPTH then
        rck_side[d].fifo[rck_side[d].write_pointer % DEPTH] := rck_side[d].sequence;
        rck_side[d].write_pointer := (rck_side[d].write_pointer + 1) % (2*DEPTH);
        ghost[d].expected[ghost[d].expected_count] := rck_side[d].sequence;
        ghost[d].expected_count := ghost[d].expected_count + 1;
      else
        rck_side[d].miss_drop := true;
      endif;
    endif;
    rck_side[d].sequence := (rck_side[d].sequence + 1) % SEQUENCE_WRAP;
  endif;
  if in_reset then
    rck_side[d].sequence := 0;
  endif;

  -- synchronizers; outside the timed stretch one stage stands for both,
  -- because the clocks interleave freely
  rck_side[d].read_sync := core_side[d].read_pointer;
  if d = 0 & timed then
    sample_count(rck_side[d].issued_sync, core_side[d].issued, late_issued);
    sample_count(rck_side[d].accepted_sync, core_side[d].accepted, late_accepted);
  elsif d = 0 then
    rck_side[d].issued_sync.stage1 := core_side[d].issued;
    rck_side[d].issued_sync.stage2 := core_side[d].issued;
    if rck_side[d].reset.port then
      rck_side[d].accepted_sync.stage1 := core_side[d].accepted;
      rck_side[d].accepted_sync.stage2 := core_side[d].accepted;
    else
      rck_side[d].accepted_sync.stage1 := 0;
      rck_side[d].accepted_sync.stage2 := 0;
    endif;
  endif;
  if d = 0 then
    step_reset(rck_side[d].reset, late_release);
    if rck_side[d].reset.port & ghost[d].reset_cycles < RESET_CYCLES then
      ghost[d].reset_cycles := ghost[d].reset_cycles + 1;
    endif;
  endif;

  if timed & d = 0 then
    rck_edges := rck_edges + 1;
  endif;
  end_timing();
  rebase();
endrule;
endruleset;

-- Without stale tags, a cancelled retry comes back untagged, and only
-- the controller sees it.
rule "cancelled retry returns untagged"
  !STALE_TAGS & ghost[0].cancelled > 0 & ghost[0].in_flight > 0
==>
  ghost[0].cancelled := ghost[0].cancelled - 1;
  ghost[0].in_flight := ghost[0].in_flight - 1;
  ghost[0].returned := (ghost[0].returned + 1) % COUNT_WRAP;
  rebase();
endrule;

-- Resets of device 0's rck side alone, each once the previous one is
-- over. Every retry in flight is then cancelled.

rule "rck0_rst_n asserted"
  RCK_RESETS & !rck_side[0].reset.port & !rck_side[0].reset.reset_meta & !rck_side[0].reset.rst & !timed
==>
  ghost[0].cancelled := ghost[0].in_flight;
  ghost[0].out := 0;
  ghost[0].reset_cycles := 0;
  rck_side[0].reset.port := true;
  rck_side[0].reset.port_fresh := false;
  rck_side[0].reset.release_meta := false;
  rck_side[0].reset.reset_hold := true;
endrule;

rule "rck0_rst_n released"
  rck_side[0].reset.port & ghost[0].reset_cycles = RESET_CYCLES
==>
  rck_side[0].reset.port := false;
  rck_side[0].reset.port_fresh := true;
  ghost[0].reset_cycles := 0;
  timed := true;
endrule;

invariant "phy_alt_valid high while a live retry is out"
  ghost[0].out > 0 -> rck_side[0].alt_valid;

-- Once the cancel is over every cancelled retry must be counted as
-- returned, or phy_alt_valid stays high for it. A count ahead of the
-- controller's is left to the invariant above.
invariant "cancelled retry left outstanding"
  !rck_side[0].reset.port & !cancelling() ->
    count_distance(rck_side[0].returned, (ghost[0].returned + ghost[0].cancelled) % COUNT_WRAP) = 0
    | count_distance(rck_side[0].returned, (ghost[0].returned + ghost[0].cancelled) % COUNT_WRAP) > MAX_IN_FLIGHT;

invariant "no miss dropped under the limit"
  forall d: device_t do !rck_side[d].miss_drop endforall;

invariant "one place per request"
  forall d: device_t do
    merge[d].offered_valid | merge[d].pending_valid | core_side[d].link_valid
      | core_side[d].write_sync != core_side[d].read_pointer
      -> ghost[d].expected_count > 0
  endforall;

liveness "every miss is requested"
  forall d: device_t do ghost[d].expected_count = 0 endforall;
