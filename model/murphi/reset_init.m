-- Crossing initialization of one partition, flop by flop as in crossing_init and reset_sync

const
  -- own-clock cycles each reset port stays asserted, and stays released
  -- between two of its resets
  MIN_LENGTH: 16;
  MIN_GAP: 16;

  -- overlap of the ports, in cycles of the slower clock, after which an
  -- initialization is promised
  MIN_OVERLAP: 16;

  -- clk_core edges after core_rst_n rises before rckN_rst_n may fall; 0
  -- lets it fall at once
  FALL_GAP: 0;

  -- An rckN_rst_n that falls before this many clk_core edges have passed
  -- since core_rst_n rose counts as overlapping it. The core side's release
  -- and the rck side's window flag can resolve in either order there, so
  -- the interface allows either outcome, both sides alike.
  OVERLAP_BAND: 1;

  -- With free clocks (0) clk_core may run up to CORE_RUN edges between two
  -- rck edges and rck up to RCK_RUN between two clk_core edges. Real
  -- clocks (1) keep the ratio of 941 to 1,000 ps (16 to 17 time units)
  -- from any start phase, and only then are the rule at the ports and the
  -- release bounds checked.
  REAL_CLOCKS: 0;
  CORE_RUN: 2;
  RCK_RUN: 1;
  CORE_PERIOD: 16;
  RCK_PERIOD: 17;
  RCK_BOUND: 13;
  CORE_BOUND: 24;

  HANDSHAKE_LIMIT: 40;
  FIFO_DEPTH: 2;
  -- The FIFO that carries entries: 0 none, 1 the miss FIFO (rck to
  -- clk_core), 2 the code FIFO (back). The other stays empty, to keep each
  -- run short.
  FIFO: 1;

  -- 0 starts every flop without a reset at 0 and the clocks at one phase,
  -- which lets a changed copy fail sooner
  START_SPREAD: 1;

type
  -- CLEAR of crossing_init, renamed because clear is a keyword here
  state_t: enum { IDLE, COMMAND, CLEARING, RELEASE };
  pointer_t: 0..3;
  core_run_t: 0..CORE_RUN;
  rck_run_t: 0..RCK_RUN;
  phase_t: -CORE_PERIOD..RCK_PERIOD;
  start_phase_t: -CORE_PERIOD*REAL_CLOCKS*START_SPREAD..RCK_PERIOD*REAL_CLOCKS*START_SPREAD;
  start_pointer_t: 0..3*((FIFO+1)/2)*START_SPREAD;
  start_bit_t: 0..START_SPREAD;
  start_pair_t: 0..3*START_SPREAD;
  length_t: 0..MIN_LENGTH+MIN_GAP;
  overlap_t: 0..MIN_OVERLAP;
  handshake_t: 0..HANDSHAKE_LIMIT;
  -- 0 while not counting, else one more than the edges since the rise
  rck_since_t: 0..RCK_BOUND+1;
  core_since_t: 0..CORE_BOUND+1;

  -- Two flops. A fresh source change may be missed by the next sampling
  -- edge, which then takes the value the source had before that change.
  sync_t: record
    stage1: boolean;
    stage2: boolean;
    fresh: boolean;
    previous: boolean;
  end;

  gray_t: array[0..1] of boolean;
  gray_sync_t: array[0..1] of sync_t;

  -- the port is true while asserted; reset_hold is rst_async
  reset_sync_t: record
    port: boolean;
    port_fresh: boolean;
    release_meta: boolean;
    reset_hold: boolean;
    reset_meta: boolean;
    rst: boolean;
  end;

var
  -- reset synchronizers
  core_reset: reset_sync_t;
  rck_reset: reset_sync_t;

  -- clk_core side
  state: state_t;
  rck_window_seen: sync_t;
  echo_seen: sync_t;

  -- rck side
  command_seen: sync_t;
  joined: boolean;
  clear_hold: boolean;
  echo: boolean;
  rck_in_window: boolean;

  -- crossing state: a miss FIFO from rck to clk_core and a code FIFO back
  write_pointer: gray_t;
  write_at_core: gray_sync_t;
  read_pointer: gray_t;
  read_at_rck: gray_sync_t;
  code_write: gray_t;
  code_write_at_rck: gray_sync_t;
  code_read: gray_t;
  code_read_at_core: gray_sync_t;

  -- clocks
  core_run: core_run_t;
  rck_run: rck_run_t;
  phase: phase_t;

  -- port timing: own-clock edges since the port last changed
  core_count: length_t;
  rck_count: length_t;

  -- overlap of the ports: each port's latest reset overlapped one of the
  -- other, and the two latest resets overlap each other
  core_overlapped: boolean;
  rck_overlapped: boolean;
  latest_overlap: boolean;
  overlap: overlap_t;
  promised: boolean;

  -- handshake checks
  raised: boolean;
  completed: boolean;
  initialized: boolean;
  write_cleared: boolean;
  read_cleared: boolean;
  join_seen: boolean;
  rck_left: boolean;
  handshake_cycles: handshake_t;
  rck_since_rise: rck_since_t;
  core_since_rise: core_since_t;

-- helpers

function to_binary(g: gray_t): pointer_t;
begin
  if g[1] then
    if g[0] then return 2; else return 3; endif;
  else
    if g[0] then return 1; else return 0; endif;
  endif;
end;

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

procedure set_gray(var g: gray_t; value: pointer_t);
begin
  g[0] := (value = 1 | value = 2);
  g[1] := (value >= 2);
end;

-- A bit that did not change at this edge of its own clock changed a whole
-- cycle ago or earlier, so the far side samples it safely.
procedure note_edge(var s: sync_t; old: boolean; new: boolean);
begin
  s.fresh := (old != new);
  s.previous := old & (old != new);
end;

procedure move_pointer(var g: gray_t; var s: gray_sync_t; value: pointer_t);
var old: gray_t;
begin
  old := g;
  set_gray(g, value);
  for i: 0..1 do
    note_edge(s[i], old[i], g[i]);
  endfor;
end;

procedure sample(var s: sync_t; source: boolean; late: boolean);
begin
  s.stage2 := s.stage1;
  if s.fresh & late then
    s.stage1 := s.previous;
  else
    s.stage1 := source;
  endif;
  s.fresh := false;
  s.previous := false;
end;

-- The echo is also cleared asynchronously, at no edge of its own, so a
-- change stays fresh until the next sampling edge.
procedure note_change(var s: sync_t; old: boolean; new: boolean);
begin
  if old != new then
    s.fresh := true;
    s.previous := old;
  endif;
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

-- Each window is rst_in & rst_async: it closes when reset_hold releases.
function window(r: reset_sync_t): boolean;
begin
  return r.rst & r.reset_hold;
end;

-- With real clocks a change can resolve late only at an edge of the other
-- clock that follows within one time unit (about 60 ps), so an edge that
-- comes earlier than that settles every change made before it.
procedure settle_at_rck();
begin
  rck_reset.port_fresh := false;
  command_seen.fresh := false;
  command_seen.previous := false;
  for i: 0..1 do
    read_at_rck[i].fresh := false;
    read_at_rck[i].previous := false;
    code_write_at_rck[i].fresh := false;
    code_write_at_rck[i].previous := false;
  endfor;
end;

procedure settle_at_core();
begin
  core_reset.port_fresh := false;
  echo_seen.fresh := false;
  echo_seen.previous := false;
  rck_window_seen.fresh := false;
  rck_window_seen.previous := false;
  for i: 0..1 do
    write_at_core[i].fresh := false;
    write_at_core[i].previous := false;
    code_read_at_core[i].fresh := false;
    code_read_at_core[i].previous := false;
  endfor;
end;

function command(): boolean;
begin
  return state = COMMAND | state = CLEARING;
end;

function core_rst(): boolean;
begin
  return core_reset.rst | state != IDLE;
end;

function rck_clear(): boolean;
begin
  return joined | clear_hold;
end;

function rck_rst(): boolean;
begin
  return rck_reset.rst | rck_clear();
end;

-- Power-up with both reset ports asserted and every flop without a reset
-- at any value. rck_rst_async holds the echo low and the window flag high.
-- Pointer synchronizers start equal to their pointers to keep the start set
-- small.

ruleset start_state: state_t; start_command: start_pair_t; start_echo_seen: start_pair_t;
        start_window_seen: start_pair_t; start_joined: start_bit_t; start_clear_hold: start_bit_t;
        start_core_flops: start_pair_t; start_rck_flops: start_pair_t;
        start_write: start_pointer_t; start_read: start_pointer_t;
        start_phase: start_phase_t do
startstate "power-up"
  core_reset.port := true;
  core_reset.port_fresh := false;
  core_reset.release_meta := false;
  core_reset.reset_hold := true;
  core_reset.reset_meta := (start_core_flops / 2 = 1);
  core_reset.rst := (start_core_flops % 2 = 1);
  rck_reset.port := true;
  rck_reset.port_fresh := false;
  rck_reset.release_meta := false;
  rck_reset.reset_hold := true;
  rck_reset.reset_meta := (start_rck_flops / 2 = 1);
  rck_reset.rst := (start_rck_flops % 2 = 1);

  state := start_state;
  joined := (start_joined = 1);
  clear_hold := (start_clear_hold = 1);
  echo := false;
  rck_in_window := true;

  command_seen.stage1 := (start_command / 2 = 1);
  command_seen.stage2 := (start_command % 2 = 1);
  command_seen.fresh := false;
  command_seen.previous := false;
  echo_seen.stage1 := (start_echo_seen / 2 = 1);
  echo_seen.stage2 := (start_echo_seen % 2 = 1);
  echo_seen.fresh := false;
  echo_seen.previous := false;
  rck_window_seen.stage1 := (start_window_seen / 2 = 1);
  rck_window_seen.stage2 := (start_window_seen % 2 = 1);
  rck_window_seen.fresh := false;
  rck_window_seen.previous := false;

  set_gray(write_pointer, 0);
  set_gray(read_pointer, 0);
  set_gray(code_write, 0);
  set_gray(code_read, 0);
  if FIFO = 1 then
    set_gray(write_pointer, start_write);
    set_gray(read_pointer, start_read);
  endif;
  if FIFO = 2 then
    set_gray(code_write, start_write);
    set_gray(code_read, start_read);
  endif;
  for i: 0..1 do
    write_at_core[i].stage1 := write_pointer[i];
    write_at_core[i].stage2 := write_pointer[i];
    write_at_core[i].fresh := false;
    write_at_core[i].previous := false;
    read_at_rck[i].stage1 := read_pointer[i];
    read_at_rck[i].stage2 := read_pointer[i];
    read_at_rck[i].fresh := false;
    read_at_rck[i].previous := false;
    code_write_at_rck[i].stage1 := code_write[i];
    code_write_at_rck[i].stage2 := code_write[i];
    code_write_at_rck[i].fresh := false;
    code_write_at_rck[i].previous := false;
    code_read_at_core[i].stage1 := code_read[i];
    code_read_at_core[i].stage2 := code_read[i];
    code_read_at_core[i].fresh := false;
    code_read_at_core[i].previous := false;
  endfor;

  core_run := 0;
  rck_run := 0;
  phase := start_phase;

  core_count := 0;
  rck_count := 0;
  core_overlapped := true;
  rck_overlapped := true;
  latest_overlap := true;
  overlap := 0;
  promised := false;

  raised := (start_state = COMMAND);
  completed := false;
  initialized := false;
  write_cleared := false;
  read_cleared := false;
  join_seen := false;
  rck_left := false;
  handshake_cycles := 0;
  rck_since_rise := 0;
  core_since_rise := 0;
endstartstate;
endruleset;

-- core_rst_n asserted, or released less than OVERLAP_BAND clk_core edges ago
function core_near(): boolean;
begin
  return core_reset.port | core_count < OVERLAP_BAND;
end;

-- reset ports

rule "core_rst_n falls"
  !core_reset.port & core_count >= MIN_GAP
==>
  core_reset.port := true;
  core_reset.port_fresh := false;
  core_reset.release_meta := false;
  core_reset.reset_hold := true;
  core_count := 0;

  core_overlapped := rck_reset.port | (core_overlapped & core_rst());
  rck_overlapped := rck_overlapped | rck_reset.port;
  latest_overlap := rck_reset.port;
  core_since_rise := 0;
endrule;

rule "core_rst_n rises"
  core_reset.port & core_count >= MIN_LENGTH
==>
  core_reset.port := false;
  core_reset.port_fresh := true;
  core_count := 0;
  overlap := 0;
  if REAL_CLOCKS = 1 & !rck_reset.port then
    core_since_rise := 1;
  endif;
endrule;

rule "rck_rst_n falls"
  !rck_reset.port & rck_count >= MIN_GAP & (core_reset.port | core_count >= FALL_GAP)
==>
  rck_reset.port := true;
  rck_reset.port_fresh := false;
  rck_reset.release_meta := false;
  rck_reset.reset_hold := true;
  note_change(echo_seen, echo, false);
  echo := false;
  note_change(rck_window_seen, rck_in_window, true);
  rck_in_window := true;
  rck_count := 0;

  rck_overlapped := core_near() | (rck_overlapped & rck_rst());
  core_overlapped := core_overlapped | core_near();
  latest_overlap := core_near();
  rck_left := false;
  rck_since_rise := 0;
  -- inside the band the core side's bound counts from the later rise
  if core_near() then
    core_since_rise := 0;
  endif;
endrule;

rule "rck_rst_n rises"
  rck_reset.port & rck_count >= MIN_LENGTH
==>
  rck_reset.port := false;
  rck_reset.port_fresh := true;
  rck_count := 0;
  overlap := 0;
  if REAL_CLOCKS = 1 then
    rck_since_rise := 1;
    if !core_reset.port then
      core_since_rise := 1;
    endif;
  endif;
endrule;

-- clk_core edge

ruleset late_release: boolean; late_window: boolean; late_echo: boolean;
        late_write0: boolean; late_write1: boolean; late_code0: boolean;
        late_code1: boolean; pop: boolean; push: boolean do
rule "clk_core edge"
  (REAL_CLOCKS = 1 -> phase >= 0)
  & (REAL_CLOCKS = 0 -> core_run < CORE_RUN)
  & (late_release -> core_reset.port_fresh)
  & (late_window -> rck_window_seen.fresh)
  & (late_echo -> echo_seen.fresh)
  & (late_write0 -> write_at_core[0].fresh)
  & (late_write1 -> write_at_core[1].fresh)
  & (late_code0 -> code_read_at_core[0].fresh)
  & (late_code1 -> code_read_at_core[1].fresh)
==>
var
  old_state: state_t;
  old_command: boolean;
  old_core_rst: boolean;
  start: boolean;
  write_seen: pointer_t;
  read_now: pointer_t;
  read_next: pointer_t;
  code_read_seen: pointer_t;
  code_now: pointer_t;
  code_next: pointer_t;
begin
  old_state := state;
  old_command := command();
  old_core_rst := core_rst();
  write_seen := sampled(write_at_core);
  read_now := to_binary(read_pointer);
  code_read_seen := sampled(code_read_at_core);
  code_now := to_binary(code_write);

  -- state register
  start := window(core_reset) & rck_window_seen.stage2 & !echo_seen.stage2;
  if start then
    state := COMMAND;
  else
    switch old_state
    case COMMAND:
      if echo_seen.stage2 then
        state := CLEARING;
      elsif !rck_window_seen.stage2 then
        state := IDLE;
      endif;
    case CLEARING:
      state := RELEASE;
    case RELEASE:
      if !echo_seen.stage2 then state := IDLE; endif;
    endswitch;
  endif;

  -- read pointer: cleared in CLEAR, drained in IDLE and COMMAND while in reset
  read_next := read_now;
  if old_state = CLEARING then
    if initialized | promised then
      assert write_cleared "read pointer cleared, write pointer not";
    endif;
    read_cleared := true;
    read_next := 0;
  elsif read_now != write_seen & (old_core_rst -> old_state = IDLE | old_state = COMMAND)
        & (pop | old_core_rst) then
    if initialized & old_state = IDLE then
      assert read_now != to_binary(write_pointer) "miss read from an empty FIFO";
    endif;
    read_next := (read_now + 1) % 4;
  endif;
  move_pointer(read_pointer, read_at_rck, read_next);

  -- code FIFO write pointer: cleared in CLEAR, no writes while in reset
  code_next := code_now;
  if old_state = CLEARING then
    code_next := 0;
  elsif FIFO = 2 & push & !old_core_rst & distance(code_read_seen, code_now) != FIFO_DEPTH then
    if initialized then
      assert distance(to_binary(code_read), code_now) < FIFO_DEPTH "code written into a full FIFO";
    endif;
    code_next := (code_now + 1) % 4;
  endif;
  move_pointer(code_write, code_write_at_rck, code_next);

  -- A handshake that the core raised and saw through to its end counts as
  -- an initialization once the core leaves reset after it.
  if old_state = RELEASE & state != RELEASE & raised then
    completed := true;
    promised := false;
  endif;
  if state = IDLE then
    raised := false;
  endif;
  if state = COMMAND & old_state != COMMAND then
    raised := true;
    write_cleared := false;
  endif;

  -- synchronizers
  step_reset(core_reset, late_release);
  sample(rck_window_seen, rck_in_window, late_window);
  sample(echo_seen, echo, late_echo);
  sample(write_at_core[0], write_pointer[0], late_write0);
  sample(write_at_core[1], write_pointer[1], late_write1);
  sample(code_read_at_core[0], code_read[0], late_code0);
  sample(code_read_at_core[1], code_read[1], late_code1);
  note_edge(command_seen, old_command, command());

  -- leaving reset
  if old_core_rst & !core_rst() then
    assert !promised "overlapping resets initialize";
    initialized := initialized | completed;
    completed := false;
  endif;
  if REAL_CLOCKS = 1 & !core_overlapped & !core_reset.rst then
    assert !core_rst() "core side held past its own reset without overlap";
  endif;

  -- bounded completion stands in for a liveness check
  if !core_reset.port & !rck_reset.port & (state != IDLE | rck_clear()) then
    assert handshake_cycles < HANDSHAKE_LIMIT "handshake does not complete";
    handshake_cycles := handshake_cycles + 1;
  else
    handshake_cycles := 0;
  endif;

  if core_since_rise > 0 then
    if !core_rst() then
      core_since_rise := 0;
    else
      assert core_since_rise < CORE_BOUND "core side out of reset by core edge 24";
      core_since_rise := core_since_rise + 1;
    endif;
  endif;

  -- port timing, and overlap counted in cycles of the slower clock
  if core_count < MIN_LENGTH | core_count < MIN_GAP then
    core_count := core_count + 1;
  endif;
  if REAL_CLOCKS = 0 & core_reset.port & rck_reset.port & rck_run > 0 & overlap < MIN_OVERLAP then
    overlap := overlap + 1;
    if overlap = MIN_OVERLAP then
      promised := true;
    endif;
  endif;

  if REAL_CLOCKS = 1 then
    if phase > 1 then
      settle_at_rck();
    endif;
    phase := phase - CORE_PERIOD;
  else
    core_run := core_run + 1;
    rck_run := 0;
  endif;
endrule;
endruleset;

-- rck edge

ruleset late_release: boolean; late_command: boolean; late_read0: boolean;
        late_read1: boolean; late_code0: boolean; late_code1: boolean; push: boolean do
rule "rck edge"
  (REAL_CLOCKS = 1 -> phase <= 0)
  & (REAL_CLOCKS = 0 -> rck_run < RCK_RUN)
  & (late_release -> rck_reset.port_fresh)
  & (late_command -> command_seen.fresh)
  & (late_read0 -> read_at_rck[0].fresh)
  & (late_read1 -> read_at_rck[1].fresh)
  & (late_code0 -> code_write_at_rck[0].fresh)
  & (late_code1 -> code_write_at_rck[1].fresh)
==>
var
  held: boolean;
  rck_window: boolean;
  joined_next: boolean;
  clearing: boolean;
  in_reset: boolean;
  old_joined: boolean;
  old_echo: boolean;
  old_flag: boolean;
  read_seen: pointer_t;
  write_now: pointer_t;
  write_next: pointer_t;
  code_write_seen: pointer_t;
  code_now: pointer_t;
  code_next: pointer_t;
begin
  held := rck_reset.reset_hold;
  rck_window := window(rck_reset);
  clearing := rck_clear();
  in_reset := rck_rst();
  old_joined := joined;
  old_echo := echo;
  old_flag := rck_in_window;
  read_seen := sampled(read_at_rck);
  write_now := to_binary(write_pointer);
  code_write_seen := sampled(code_write_at_rck);
  code_now := to_binary(code_read);

  -- write pointer: cleared with rck_clear, no writes while in reset
  write_next := write_now;
  if clearing then
    if initialized & write_now != 0 then
      assert state != IDLE "write pointer cleared outside a handshake";
    endif;
    write_cleared := true;
    write_next := 0;
  elsif FIFO = 1 & push & !in_reset & distance(read_seen, write_now) != FIFO_DEPTH then
    if initialized then
      assert distance(to_binary(read_pointer), write_now) < FIFO_DEPTH "miss written into a full FIFO";
    endif;
    write_next := (write_now + 1) % 4;
  endif;
  move_pointer(write_pointer, write_at_core, write_next);

  -- code FIFO read pointer: cleared with rck_clear, drained while in reset
  code_next := code_now;
  if clearing then
    code_next := 0;
  elsif code_now != code_write_seen then
    if initialized then
      assert code_now != to_binary(code_write) "code read from an empty FIFO";
    endif;
    code_next := (code_now + 1) % 4;
  endif;
  move_pointer(code_read, code_read_at_core, code_next);

  -- join, clear hold and echo
  joined_next := command_seen.stage2 & (joined | rck_window);
  if joined_next & !joined then
    if REAL_CLOCKS = 1 then
      assert latest_overlap "no initialization without overlap";
    endif;
    read_cleared := false;
    join_seen := true;
  endif;
  joined := joined_next;
  clear_hold := old_joined;
  echo := old_joined & !held;
  note_change(echo_seen, old_echo, echo);

  -- window flag, set while rck_rst_async is high
  rck_in_window := held | rck_window | joined_next;
  note_edge(rck_window_seen, old_flag, rck_in_window);

  step_reset(rck_reset, late_release);
  sample(command_seen, command(), late_command);
  sample(read_at_rck[0], read_pointer[0], late_read0);
  sample(read_at_rck[1], read_pointer[1], late_read1);
  sample(code_write_at_rck[0], code_write[0], late_code0);
  sample(code_write_at_rck[1], code_write[1], late_code1);

  -- end of a clear, and leaving reset
  if clearing & !rck_clear() & join_seen then
    if initialized | promised then
      assert read_cleared "write pointer cleared, read pointer not";
    endif;
    join_seen := false;
  endif;
  if rck_left then
    assert !rck_rst() "rck side re-enters reset";
  endif;
  rck_left := rck_left | (!rck_reset.port & !rck_rst());
  if REAL_CLOCKS = 1 & !rck_overlapped & !rck_reset.rst then
    assert !rck_rst() "rck side held past its own reset without overlap";
  endif;

  if rck_since_rise > 0 then
    if !rck_rst() then
      rck_since_rise := 0;
    else
      assert rck_since_rise < RCK_BOUND "rck side out of reset by rck edge 13";
      rck_since_rise := rck_since_rise + 1;
    endif;
  endif;

  -- port timing, and overlap counted in cycles of the slower clock
  if rck_count < MIN_LENGTH | rck_count < MIN_GAP then
    rck_count := rck_count + 1;
  endif;
  if REAL_CLOCKS = 1 & core_reset.port & rck_reset.port & overlap < MIN_OVERLAP then
    overlap := overlap + 1;
    if overlap = MIN_OVERLAP then
      promised := true;
    endif;
  endif;

  if REAL_CLOCKS = 1 then
    if phase < -1 then
      settle_at_core();
    endif;
    phase := phase + RCK_PERIOD;
  else
    rck_run := rck_run + 1;
    core_run := 0;
  endif;
endrule;
endruleset;

-- properties

invariant "core side sees a pointer the writer held"
  initialized & !core_rst() ->
    distance(to_binary(read_pointer), sampled(write_at_core))
      <= distance(to_binary(read_pointer), to_binary(write_pointer))
    & distance(to_binary(read_pointer), to_binary(write_pointer)) <= FIFO_DEPTH;
