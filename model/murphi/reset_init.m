-- Crossing initialization between the rck and clk_core sides of a partition

const
  -- core cycles in which the core side ignores the echo after raising
  -- the command; 5 fails with the clock ratio bound below
  ECHO_BLIND: 8;
  MAX_RUN: 2;
  MIN_OVERLAP: 16;
  HANDSHAKE_LIMIT: 40;
  FIFO_DEPTH: 2;

type
  phase_t: enum { IDLE, COMMAND, WAIT_ECHO_LOW };
  pointer_t: 0..3;
  run_t: 0..MAX_RUN;
  overlap_t: 0..MIN_OVERLAP;
  handshake_t: 0..HANDSHAKE_LIMIT;

  -- Two flops. fresh marks a source change that the next sampling edge
  -- may miss, so every synchronized bit takes one or two edges.
  sync_t: record
    stage1: boolean;
    stage2: boolean;
    fresh: boolean;
  end;

  gray_t: array[0..1] of boolean;
  gray_sync_t: array[0..1] of sync_t;

  reset_sync_t: record
    release_meta: boolean;
    release_sync: boolean;
    reset_meta: boolean;
    rst: boolean;
  end;

var
  -- reset ports, true while asserted
  core_port: boolean;
  rck_port: boolean;
  core_reset: reset_sync_t;
  rck_reset: reset_sync_t;

  -- clk_core side of the handshake
  phase: phase_t;
  core_done: boolean;
  rck_reset_seen: sync_t;
  echo_seen: sync_t;

  -- rck side of the handshake
  command_seen: sync_t;
  echo: boolean;

  -- crossing state, one Gray-pointer FIFO
  write_pointer: gray_t;
  write_at_core: gray_sync_t;
  read_pointer: gray_t;
  read_at_rck: gray_sync_t;

  -- clock ratio bound
  core_run: run_t;
  rck_run: run_t;

  -- checker state
  initialized: boolean;
  clean_start: boolean;
  write_cleared: boolean;
  overlap: overlap_t;
  handshake_cycles: handshake_t;

-- helpers

function to_binary(g: gray_t): pointer_t;
begin
  if g[1] then
    if g[0] then return 2; else return 3; endif;
  else
    if g[0] then return 1; else return 0; endif;
  endif;
end;

-- binary value of a synchronized Gray pointer, as its reader uses it
function sampled(s: gray_sync_t): pointer_t;
var g: gray_t;
begin
  g[0] := s[0].stage2;
  g[1] := s[1].stage2;
  return to_binary(g);
end;

function distance(first: pointer_t; last: pointer_t): pointer_t;
begin
  return (last + 4 - first) % 4;
end;

-- Only the latest change can fall into the sampling window of the
-- reader's next edge; an earlier one is a whole writer cycle older.
procedure advance(var g: gray_t; var s: gray_sync_t);
var bit: 0..1;
begin
  if to_binary(g) % 2 = 0 then bit := 0; else bit := 1; endif;
  g[bit] := !g[bit];
  s[bit].fresh := true;
  s[1 - bit].fresh := false;
end;

procedure clear_pointer(var g: gray_t; var s: gray_sync_t);
begin
  for i: 0..1 do
    if g[i] then
      g[i] := false;
      s[i].fresh := true;
    endif;
  endfor;
end;

procedure sample(var s: sync_t; source: boolean; late: boolean);
begin
  s.stage2 := s.stage1;
  if !(s.fresh & late) then
    s.stage1 := source;
  endif;
  s.fresh := false;
end;

-- Asynchronous assertion clears the two release flops at once; the
-- logic sees the reset only through the two plain flops behind them.
procedure step_reset(var r: reset_sync_t; port: boolean);
begin
  r.rst := r.reset_meta;
  r.reset_meta := !r.release_sync;
  if !port then
    r.release_sync := r.release_meta;
    r.release_meta := true;
  endif;
end;

function core_in_reset(): boolean;
begin
  return core_reset.rst | phase != IDLE;
end;

function rck_in_reset(): boolean;
begin
  return rck_reset.rst | command_seen.stage2 | echo;
end;

-- start from any state of the handshake, the pointers and the resets

ruleset start_phase: phase_t; start_echo: boolean; start_command: boolean;
        start_echo_seen: boolean; start_write_half: 0..1; start_read_half: 0..1;
        start_core_reset: boolean; start_rck_reset: boolean do
startstate "random start"
  core_port := start_core_reset;
  rck_port := start_rck_reset;

  core_reset.release_meta := !start_core_reset;
  core_reset.release_sync := !start_core_reset;
  core_reset.reset_meta := start_core_reset;
  core_reset.rst := start_core_reset;
  rck_reset.release_meta := !start_rck_reset;
  rck_reset.release_sync := !start_rck_reset;
  rck_reset.reset_meta := start_rck_reset;
  rck_reset.rst := start_rck_reset;

  phase := start_phase;
  core_done := false;
  echo := start_echo;

  command_seen.stage1 := start_command;
  command_seen.stage2 := start_command;
  command_seen.fresh := false;
  echo_seen.stage1 := start_echo_seen;
  echo_seen.stage2 := start_echo_seen;
  echo_seen.fresh := false;
  rck_reset_seen.stage1 := start_rck_reset;
  rck_reset_seen.stage2 := start_rck_reset;
  rck_reset_seen.fresh := false;

  -- pointers at 0 or 2, where a clear changes both Gray bits
  write_pointer[0] := (start_write_half = 1);
  write_pointer[1] := (start_write_half = 1);
  read_pointer[0] := (start_read_half = 1);
  read_pointer[1] := (start_read_half = 1);
  for i: 0..1 do
    write_at_core[i].stage1 := write_pointer[i];
    write_at_core[i].stage2 := write_pointer[i];
    write_at_core[i].fresh := false;
    read_at_rck[i].stage1 := read_pointer[i];
    read_at_rck[i].stage2 := read_pointer[i];
    read_at_rck[i].fresh := false;
  endfor;

  core_run := 0;
  rck_run := 0;
  initialized := false;
  clean_start := false;
  write_cleared := false;
  overlap := 0;
  if start_phase != IDLE then
    handshake_cycles := ECHO_BLIND;
  else
    handshake_cycles := 0;
  endif;
endstartstate;
endruleset;

-- reset ports

rule "core_rst_n falls"
  !core_port
==>
  core_port := true;
  core_reset.release_meta := false;
  core_reset.release_sync := false;
endrule;

rule "core_rst_n rises"
  core_port
==>
  if overlap = MIN_OVERLAP then
    assert (phase != IDLE | core_done) "overlapping resets initialize";
  endif;
  core_port := false;
  overlap := 0;
endrule;

rule "rck_rst_n falls"
  !rck_port
==>
  rck_port := true;
  rck_reset.release_meta := false;
  rck_reset.release_sync := false;
endrule;

rule "rck_rst_n rises"
  rck_port
==>
  if overlap = MIN_OVERLAP then
    assert (phase != IDLE | core_done) "overlapping resets initialize";
  endif;
  rck_port := false;
  overlap := 0;
endrule;

-- clk_core edge

ruleset late_reset: boolean; late_echo: boolean; late_write0: boolean; late_write1: boolean do
rule "clk_core edge"
  core_run < MAX_RUN
  & (late_reset -> rck_reset_seen.fresh)
  & (late_echo -> echo_seen.fresh)
  & (late_write0 -> write_at_core[0].fresh)
  & (late_write1 -> write_at_core[1].fresh)
==>
var
  old_rst: boolean;
  old_phase: phase_t;
  saw_rck_reset: boolean;
  saw_echo: boolean;
  write_seen: pointer_t;
  read_now: pointer_t;
begin
  old_rst := core_reset.rst;
  old_phase := phase;
  saw_rck_reset := rck_reset_seen.stage2;
  saw_echo := echo_seen.stage2;
  write_seen := sampled(write_at_core);
  read_now := to_binary(read_pointer);

  step_reset(core_reset, core_port);
  sample(rck_reset_seen, rck_reset.rst, late_reset);
  sample(echo_seen, echo, late_echo);
  sample(write_at_core[0], write_pointer[0], late_write0);
  sample(write_at_core[1], write_pointer[1], late_write1);

  -- handshake
  if !old_rst | !saw_rck_reset then
    core_done := false;
  endif;

  switch old_phase
  case IDLE:
    if old_rst & saw_rck_reset & !core_done & !saw_echo then
      phase := COMMAND;
      command_seen.fresh := true;
      write_cleared := false;
      clean_start := true;
    endif;
  case COMMAND:
    if saw_echo & handshake_cycles >= ECHO_BLIND then
      if initialized then
        assert rck_in_reset() "read pointer cleared with the rck side out of reset";
        assert write_cleared "read pointer cleared, write pointer not";
      endif;
      clear_pointer(read_pointer, read_at_rck);
      phase := WAIT_ECHO_LOW;
      command_seen.fresh := true;
    endif;
  case WAIT_ECHO_LOW:
    if !saw_echo then
      phase := IDLE;
      core_done := old_rst;
      initialized := initialized | clean_start;
      clean_start := false;
      write_cleared := false;
      handshake_cycles := 0;
    endif;
  endswitch;

  -- bounded completion stands in for a liveness check, which took too long
  if phase = IDLE then
    handshake_cycles := 0;
  else
    assert handshake_cycles < HANDSHAKE_LIMIT "handshake does not complete";
    handshake_cycles := handshake_cycles + 1;
  endif;

  -- reader pops when it can, and drains while in reset
  if old_phase = IDLE & distance(read_now, write_seen) > 0 & phase = IDLE then
    advance(read_pointer, read_at_rck);
  endif;

  -- overlap counted in cycles of the slower clock
  if core_port & rck_port & rck_run > 0 & overlap < MIN_OVERLAP then
    overlap := overlap + 1;
  endif;
  core_run := core_run + 1;
  rck_run := 0;
endrule;
endruleset;

-- rck edge

ruleset late_command: boolean; late_read0: boolean; late_read1: boolean; push: boolean do
rule "rck edge"
  rck_run < MAX_RUN
  & (late_command -> command_seen.fresh)
  & (late_read0 -> read_at_rck[0].fresh)
  & (late_read1 -> read_at_rck[1].fresh)
==>
var
  old_reset: boolean;
  old_rst: boolean;
  saw_command: boolean;
  read_seen: pointer_t;
  write_now: pointer_t;
begin
  old_reset := rck_in_reset();
  old_rst := rck_reset.rst;
  saw_command := command_seen.stage2;
  read_seen := sampled(read_at_rck);
  write_now := to_binary(write_pointer);

  step_reset(rck_reset, rck_port);
  if rck_reset.rst != old_rst then
    rck_reset_seen.fresh := true;
  endif;
  sample(command_seen, phase = COMMAND, late_command);
  sample(read_at_rck[0], read_pointer[0], late_read0);
  sample(read_at_rck[1], read_pointer[1], late_read1);

  -- handshake
  if saw_command then
    if initialized then
      assert core_in_reset() "write pointer cleared with the core side out of reset";
      assert phase != IDLE "write pointer cleared outside a handshake";
    endif;
    clear_pointer(write_pointer, write_at_core);
    write_cleared := true;
  endif;
  if echo != saw_command then
    echo_seen.fresh := true;
  endif;
  echo := saw_command;

  -- writer stops while in reset
  if push & !old_reset & distance(read_seen, write_now) < FIFO_DEPTH & !(saw_command & !echo) then
    advance(write_pointer, write_at_core);
  endif;

  rck_run := rck_run + 1;
  core_run := 0;
endrule;
endruleset;

-- properties

invariant "core side sees a pointer the writer held"
  initialized & !core_in_reset() ->
    distance(to_binary(read_pointer), sampled(write_at_core))
      <= distance(to_binary(read_pointer), to_binary(write_pointer))
    & distance(to_binary(read_pointer), to_binary(write_pointer)) <= FIFO_DEPTH;

invariant "rck side sees a pointer the reader held"
  initialized & !rck_in_reset() ->
    distance(sampled(read_at_rck), to_binary(read_pointer))
      + distance(to_binary(read_pointer), to_binary(write_pointer)) <= FIFO_DEPTH;
