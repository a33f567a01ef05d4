-- Retry requests and alternate code of two devices, register by register

const
  DEVICES: 2;
  -- miss FIFO cut from 32 entries to keep the state space small
  DEPTH: 2;
  UNACCEPTED_LIMIT: 2;
  MAX_IN_FLIGHT: 1;
  ROUND_TRIP_ASSUMED: true;
  STALE_TAGS: false;
  RESET_CYCLES: 3;

type
  device_t: 0..DEVICES-1;
  sequence_t: 0..2;
  pointer_t: 0..2*DEPTH-1;
  count_t: 0..3;
  queue_index_t: 0..UNACCEPTED_LIMIT-1;
  queue_count_t: 0..UNACCEPTED_LIMIT;
  flight_t: 0..MAX_IN_FLIGHT;
  word_t: enum { NO_WORD, GOOD_WORD, MISSED_WORD };

  rck_side_t: record
    in_reset: boolean;
    sequence: sequence_t;
    fifo: array[0..DEPTH-1] of sequence_t;
    write_pointer: pointer_t;
    read_sync: pointer_t;
    issued_sync: count_t;
    returned: count_t;
    alt_valid: boolean;
    miss_drop: boolean;
  end;

  core_side_t: record
    write_sync: pointer_t;
    read_pointer: pointer_t;
    link_valid: boolean;
    link_sequence: sequence_t;
    issued: count_t;
  end;

  merge_t: record
    pending_valid: boolean;
    pending_sequence: sequence_t;
    offered_valid: boolean;
    offered_sequence: sequence_t;
    issue_pulse: boolean;
  end;

  -- what the memory controller and the PHY know
  ghost_t: record
    expected: array[queue_index_t] of sequence_t;
    expected_count: queue_count_t;
    accepted_pointer: pointer_t;
    in_flight: flight_t;
    returned: count_t;
    cancelled: count_t;
    issued_before: count_t;
    reset_used: boolean;
    reset_cycles: 0..RESET_CYCLES;
  end;

var
  rck_side: array[device_t] of rck_side_t;
  core_side: array[device_t] of core_side_t;
  merge: array[device_t] of merge_t;
  ghost: array[device_t] of ghost_t;

function pointer_distance(first: pointer_t; last: pointer_t): pointer_t;
begin
  return (last + 2*DEPTH - first) % (2*DEPTH);
end;

function count_distance(first: count_t; last: count_t): count_t;
begin
  return (last + 4 - first) % 4;
end;

function request_valid(): boolean;
begin
  return exists d: device_t do merge[d].offered_valid endexists;
end;

startstate "all idle"
  for d: device_t do
    undefine rck_side[d];
    rck_side[d].in_reset := false;
    rck_side[d].sequence := 0;
    rck_side[d].write_pointer := 0;
    rck_side[d].read_sync := 0;
    rck_side[d].issued_sync := 0;
    rck_side[d].returned := 0;
    rck_side[d].alt_valid := false;
    rck_side[d].miss_drop := false;

    undefine core_side[d];
    core_side[d].write_sync := 0;
    core_side[d].read_pointer := 0;
    core_side[d].link_valid := false;
    core_side[d].issued := 0;

    undefine merge[d];
    merge[d].pending_valid := false;
    merge[d].offered_valid := false;
    merge[d].issue_pulse := false;

    undefine ghost[d];
    ghost[d].expected_count := 0;
    ghost[d].accepted_pointer := 0;
    ghost[d].in_flight := 0;
    ghost[d].returned := 0;
    ghost[d].cancelled := 0;
    ghost[d].issued_before := 0;
    ghost[d].reset_used := false;
    ghost[d].reset_cycles := 0;
  endfor;
endstartstate;

-- clk_core edge: partitions' core sides and retry_merge

ruleset ready: boolean do
rule "clk_core edge"
  -- the scheduler may hold ready low; it must when it can take no more reads
  ready -> forall d: device_t do
             merge[d].offered_valid -> ghost[d].in_flight < MAX_IN_FLIGHT
           endforall
==>
var
  accept: boolean;
  slot_free: boolean;
  pending_free: boolean;
  link_free: boolean;
begin
  accept := ready & request_valid();
  slot_free := accept | !request_valid();

  for d: device_t do
    -- acceptance at the scheduler port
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
      endif;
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

    -- issue count back to the partition; device 1 keeps none, to bound
    -- the state space
    if merge[d].issue_pulse & d = 0 then
      core_side[d].issued := (core_side[d].issued + 1) % 4;
    endif;
    merge[d].issue_pulse := false;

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
endrule;
endruleset;

-- rck edge of one device: taps, miss FIFO, alternate code

ruleset d: device_t; word: word_t; tagged: boolean do
rule "rck edge"
  -- a tagged word is the return of an accepted retry
  (word = GOOD_WORD -> d = 0)
  & (tagged -> d = 0 & word != NO_WORD & ghost[d].in_flight > 0
             & (ghost[d].cancelled > 0 -> STALE_TAGS))

  -- the memory round trip outlasts the issue's crossing and the
  -- phy_alt_valid register behind it
  & (tagged & ROUND_TRIP_ASSUMED & ghost[d].cancelled = 0 ->
       count_distance(ghost[d].returned, ghost[d].issued_before) > 0)

  -- the controller's limit, and a read that follows an acceptance
  -- returns after the freed FIFO place has crossed back
  & (word = MISSED_WORD ->
       ghost[d].expected_count < UNACCEPTED_LIMIT - d
       & pointer_distance(rck_side[d].read_sync, core_side[d].read_pointer)
           <= pointer_distance(ghost[d].accepted_pointer, core_side[d].read_pointer))
==>
var
  issued_seen: count_t;
  read_seen: pointer_t;
begin
  issued_seen := rck_side[d].issued_sync;
  read_seen := rck_side[d].read_sync;
  ghost[d].issued_before := issued_seen;

  rck_side[d].read_sync := core_side[d].read_pointer;
  rck_side[d].issued_sync := core_side[d].issued;

  -- returned retried words
  if tagged then
    ghost[d].in_flight := ghost[d].in_flight - 1;
    ghost[d].returned := (ghost[d].returned + 1) % 4;
    if ghost[d].cancelled > 0 then
      ghost[d].cancelled := ghost[d].cancelled - 1;
    else
      assert rck_side[d].alt_valid "retried word returned while phy_alt_valid is low";
    endif;
    if !rck_side[d].in_reset & issued_seen != rck_side[d].returned then
      rck_side[d].returned := (rck_side[d].returned + 1) % 4;
    endif;
  endif;

  -- words and misses
  if word != NO_WORD & !rck_side[d].in_reset then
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
    rck_side[d].sequence := (rck_side[d].sequence + 1) % 3;
  endif;

  -- reset cancels every issue seen so far
  if rck_side[d].in_reset then
    if ghost[d].reset_cycles < RESET_CYCLES then
      ghost[d].reset_cycles := ghost[d].reset_cycles + 1;
    endif;
    ghost[d].cancelled := ghost[d].cancelled + count_distance(rck_side[d].returned, issued_seen);
    rck_side[d].returned := issued_seen;
  endif;
  rck_side[d].alt_valid := issued_seen != rck_side[d].returned;
endrule;
endruleset;

-- Without stale tags, a cancelled retry comes back untagged, and only
-- the controller sees it.
rule "cancelled retry returns untagged"
  !STALE_TAGS & exists d: device_t do ghost[d].cancelled > 0 & ghost[d].in_flight > 0 endexists
==>
  for d: device_t do
    if ghost[d].cancelled > 0 & ghost[d].in_flight > 0 then
      ghost[d].cancelled := ghost[d].cancelled - 1;
      ghost[d].in_flight := ghost[d].in_flight - 1;
      ghost[d].returned := (ghost[d].returned + 1) % 4;
    endif;
  endfor;
endrule;

-- one reset of device 0's rck side alone, in any cycle

rule "rck0_rst_n asserted"
  !ghost[0].reset_used
==>
  ghost[0].reset_used := true;
  ghost[0].cancelled := ghost[0].cancelled
    + count_distance(rck_side[0].returned, ghost[0].issued_before);
  rck_side[0].returned := ghost[0].issued_before;
  rck_side[0].in_reset := true;
  rck_side[0].alt_valid := false;
endrule;

rule "rck0_rst_n released"
  rck_side[0].in_reset & ghost[0].reset_cycles = RESET_CYCLES
==>
  rck_side[0].in_reset := false;
  ghost[0].reset_cycles := 0;
  rck_side[0].sequence := 0;
endrule;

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
