// Status counters across every carry boundary, with jittered synchronizers

// Stand-in for rtl/sync_2ff.sv. Each bit that changed since the last edge is
// taken one edge late at random, as a first stage that resolves late would,
// and a bit is never late twice in a row. Bits that change together, which a
// Gray count never does, can therefore arrive at different edges.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] held = '0;

  always @(posedge clk) begin
    logic [WIDTH-1:0] late;
    late = (d ^ sync_meta) & ~held & WIDTH'($urandom);
    if ($isunknown(late))
      late = '0;
    q <= sync_meta;
    sync_meta <= (d & ~late) | (sync_meta & late);
    held <= late;
  end

endmodule

module counters_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // The first errors of each phase are printed, so that a fault seen at the
  // start does not hide the phases after it. Settled reads are few, and each
  // of their errors is printed.
  int errors = 0;
  int phase_errors = 0;
  string phase = "start";

  function automatic void start_phase(string name);
    phase = name;
    phase_errors = 0;
  endfunction

  function automatic void fail(string text, bit print_each = 0);
    errors++;
    phase_errors++;
    if (print_each || phase_errors <= 4)
      $error("[%0t] %s: %s", $time, phase, text);
  endfunction

  // clocks
  // rck takes a period of 996 to 1004 ps from the seed and a few ps of
  // jitter in every half cycle, so its phase against clk_core wanders.
  logic rck = 1'b0;
  logic clk_core = 1'b0;
  int rck_period;

  initial begin
    rck_period = 996 + $urandom_range(8);
    #($urandom_range(999));
    forever begin
      rck = 1'b1;
      #(rck_period / 2 + $urandom_range(6) - 3);
      rck = 1'b0;
      #(rck_period - rck_period / 2 + $urandom_range(6) - 3);
    end
  end

  initial begin
    #311;
    forever begin
      clk_core = 1'b1;
      #470;
      clk_core = 1'b0;
      #471;
    end
  end

  // unit under test
  logic        rck_clear = 1'b0;
  logic        word_valid = 1'b0;
  logic        word_miss = 1'b0;
  logic        hit_drop = 1'b0;
  logic        miss_drop = 1'b0;
  logic        rck_reset_seen = 1'b0;
  logic        record_drop = 1'b0;
  logic [31:0] stat_words;
  logic [31:0] stat_misses;
  logic [2:0]  stat_flags;

  status_counters u_counters (
    .rck(rck),
    .rck_clear(rck_clear),
    .word_valid(word_valid),
    .word_miss(word_miss),
    .hit_drop(hit_drop),
    .miss_drop(miss_drop),
    .clk_core(clk_core),
    .rck_reset_seen(rck_reset_seen),
    .record_drop(record_drop),
    .stat_words(stat_words),
    .stat_misses(stat_misses),
    .stat_flags(stat_flags)
  );

  // rck side model
  // Every value that a count or a drop level took, with the time it started.
  // A jump is a change other than a step of one: a clear or a preload.
  typedef struct {
    time         start;
    logic [31:0] value;
    bit          jump;
  } held_t;

  held_t words_held [$];
  held_t misses_held [$];
  held_t hit_held [$];
  held_t miss_drop_held [$];

  logic [31:0] words_count;
  logic [31:0] misses_count;
  bit          words_pending = 0;
  bit          misses_pending = 0;
  bit          counts_known = 0;
  bit          words_crossed [1:32];
  bit          misses_crossed [1:32];
  int          clears = 0;

  function automatic void hold(ref held_t held [$], input logic [31:0] value, input bit jump);
    held.push_back('{$time, value, jump});
    if (held.size() > 64)
      void'(held.pop_front());
  endfunction

  // Boundary 2^k is crossed by the step from 2^k - 1 to 2^k, modulo 2^32
  function automatic int boundary_of(logic [31:0] value);
    if (value == 0)
      return 32;
    if ((value & (value - 1)) == 0)
      return $clog2(value);
    return 0;
  endfunction

  // An event registered at one rck edge is counted at the next.
  always @(posedge rck) begin
    if (rck_clear) begin
      words_count = '0;
      misses_count = '0;
      hold(words_held, words_count, 1);
      hold(misses_held, misses_count, 1);
      counts_known = 1;
    end else if (counts_known) begin
      if (words_pending) begin
        words_count++;
        hold(words_held, words_count, 0);
        if (boundary_of(words_count) > 0)
          words_crossed[boundary_of(words_count)] = 1;
      end
      if (misses_pending) begin
        misses_count++;
        hold(misses_held, misses_count, 0);
        if (boundary_of(misses_count) > 0)
          misses_crossed[boundary_of(misses_count)] = 1;
      end
    end
    words_pending = word_valid;
    misses_pending = word_miss;
  end

  initial begin
    hold(hit_held, 0, 0);
    hold(miss_drop_held, 0, 0);
  end

  // clk_core side checks
  // A value read after clk_core edge k left the count at edge k-2, or at
  // edge k-3 where the synchronizer resolved late.
  time core_edge_time [4];
  int  core_edges = 0;
  logic record_drop_at_edge;
  logic reset_seen_at_edge;
  int  words_reads = 0;
  int  misses_reads = 0;
  int  flag_set_edges [3] = '{0, 0, 0};
  int  masked_edges = 0;

  always @(posedge clk_core) begin
    for (int i = 3; i > 0; i--)
      core_edge_time[i] = core_edge_time[i - 1];
    core_edge_time[0] = $time;
    core_edges++;
    record_drop_at_edge = record_drop;
    reset_seen_at_edge = rck_reset_seen;
  end

  // Values that the crossing can present after the latest edge: the one held
  // at edge k-3 and any that started before edge k-2. Values are sampled just
  // ahead of an edge, so a change at the very edge is not yet seen.
  function automatic bit window(ref held_t held [$], output logic [31:0] values [$], output bit jumped);
    time from;
    time to;
    from = core_edge_time[3];
    to = core_edge_time[2];
    values.delete();
    jumped = 0;
    if (core_edges < 4 || held.size() == 0 || held[0].start >= from)
      return 0;
    for (int i = 0; i < held.size() && held[i].start < to; i++) begin
      if (i + 1 < held.size() && held[i + 1].start < from)
        continue;
      if (values.size() > 0 && held[i].jump)
        jumped = 1;
      if (values.size() == 0 || held[i].value !== values[values.size() - 1])
        values.push_back(held[i].value);
    end
    return 1;
  endfunction

  function automatic logic [31:0] gray(logic [31:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic string list(logic [31:0] values [$]);
    string text;
    text = $sformatf("0x%08h", values[0]);
    for (int i = 1; i < values.size(); i++)
      text = {text, $sformatf(" or 0x%08h", values[i])};
    return text;
  endfunction

  // Across a step the read must be one of the counts in the window. Across a
  // jump several Gray bits change at one rck edge, and the synchronizer may
  // take them at different clk_core edges, so each Gray bit of the read must
  // then come from one of the counts.
  function automatic bit count_check(string name, logic [31:0] read, ref held_t held [$]);
    logic [31:0] values [$];
    logic [31:0] unmatched;
    bit jumped;
    if (!window(held, values, jumped))
      return 0;
    if ($isunknown(read)) begin
      fail($sformatf("%s read %h, expected %s", name, read, list(values)));
      return 1;
    end
    if (jumped) begin
      unmatched = '1;
      foreach (values[i])
        unmatched &= gray(read) ^ gray(values[i]);
      if (unmatched != 0)
        fail($sformatf("%s read 0x%08h across a clear or preload, Gray bits 0x%08h match none of %s",
                       name, read, unmatched, list(values)));
    end else if (!(read inside {values}))
      fail($sformatf("%s read 0x%08h, expected %s", name, read, list(values)));
    return 1;
  endfunction

  // A drop bit is the synchronized level, read as 0 while rck_reset_seen is
  // high at the edge that registers it. record_drop takes one register.
  function automatic void flag_check(int index, logic read, ref held_t held [$]);
    logic [31:0] values [$];
    bit jumped;
    bit allowed;
    if (!window(held, values, jumped))
      return;
    allowed = 0;
    foreach (values[i])
      if (read === (values[i][0] & !reset_seen_at_edge))
        allowed = 1;
    if (!allowed)
      fail($sformatf("stat_flags[%0d] read %b with rck_reset_seen %b, drop level %s",
                     index, read, reset_seen_at_edge, (values.size() > 1) ? "changing" : $sformatf("%0d", values[0][0])));
    if (reset_seen_at_edge && (1 inside {values}))
      masked_edges++;
  endfunction

  always @(negedge clk_core) begin
    if (count_check("stat_words", stat_words, words_held))
      words_reads++;
    if (count_check("stat_misses", stat_misses, misses_held))
      misses_reads++;
    if (core_edges >= 4) begin
      flag_check(0, stat_flags[0], hit_held);
      flag_check(1, stat_flags[1], miss_drop_held);
      if (stat_flags[2] !== record_drop_at_edge)
        fail($sformatf("stat_flags[2] read %b, expected record_drop %b", stat_flags[2], record_drop_at_edge));
      for (int i = 0; i < 3; i++)
        if (stat_flags[i] === 1'b1)
          flag_set_edges[i]++;
    end
  end

  // drop levels
  // Random levels on both sides, so that every mix of set, clear and masked
  // bits occurs while the counts run. The rck levels change through
  // nonblocking assignments, as a flop's output would: a clk_core edge at the
  // same instant then takes the old level, which the model assumes.
  always @(negedge rck) begin
    if ($urandom_range(199) == 0) begin
      hit_drop <= !hit_drop;
      hold(hit_held, !hit_drop, 0);
    end
    if ($urandom_range(249) == 0) begin
      miss_drop <= !miss_drop;
      hold(miss_drop_held, !miss_drop, 0);
    end
  end

  always @(negedge clk_core) begin
    if ($urandom_range(149) == 0)
      rck_reset_seen = !rck_reset_seen;
    if ($urandom_range(179) == 0)
      record_drop = !record_drop;
  end

  // stimulus
  int settle_checks = 0;

  function automatic int random_gap(int longest);
    if ($urandom_range(1) == 0)
      return 0;
    return $urandom_range(longest, 1);
  endfunction

  // One rck cycle with the given events, then a gap without events
  task automatic send(bit word, bit miss, int gap);
    word_valid = word;
    word_miss = miss;
    @(negedge rck);
    word_valid = 1'b0;
    word_miss = 1'b0;
    repeat (gap) @(negedge rck);
  endtask

  // After the last event has been counted and has crossed, the reads must
  // equal the counts.
  task automatic settle();
    repeat (3) @(negedge rck);
    repeat (8) @(negedge clk_core);
    if (stat_words !== words_count)
      fail($sformatf("stat_words settled at 0x%08h, count 0x%08h", stat_words, words_count), 1);
    if (stat_misses !== misses_count)
      fail($sformatf("stat_misses settled at 0x%08h, count 0x%08h", stat_misses, misses_count), 1);
    settle_checks++;
  endtask

  // Events stop two rck cycles ahead of a clear and start again two after it,
  // as in the partition, whose rck side is in reset around the clear.
  task automatic clear(int cycles);
    repeat (2) @(negedge rck);
    rck_clear = 1'b1;
    repeat (cycles) @(negedge rck);
    rck_clear = 1'b0;
    clears++;
    repeat (2) @(negedge rck);
  endtask

  // Preload of the rck counters, the one place where the bench reaches into
  // the unit (the bench is not part of the sign-off). Both forms of each
  // count are set while no event is registered and no clear is asserted, so
  // no rck edge writes them while they are forced, and they keep the value
  // after the release. The force falls on a falling clk_core edge, never on
  // a rising one, where the synchronizer could take either value.
  logic [31:0] preload_words;
  logic [31:0] preload_words_gray;
  logic [31:0] preload_misses;
  logic [31:0] preload_misses_gray;

  task automatic preload(logic [31:0] words, logic [31:0] misses);
    @(negedge rck);
    @(negedge clk_core);
    if (words_pending || misses_pending || word_valid || word_miss || rck_clear)
      fail("preload with an event pending");
    preload_words = words;
    preload_words_gray = gray(words);
    preload_misses = misses;
    preload_misses_gray = gray(misses);
    force u_counters.words_binary = preload_words;
    force u_counters.words_gray = preload_words_gray;
    force u_counters.misses_binary = preload_misses;
    force u_counters.misses_gray = preload_misses_gray;
    words_count = words;
    misses_count = misses;
    hold(words_held, words_count, 1);
    hold(misses_held, misses_count, 1);
    #1;
    release u_counters.words_binary;
    release u_counters.words_gray;
    release u_counters.misses_binary;
    release u_counters.misses_gray;
  endtask

  // Both counts just below 2^k, then events until both have passed it
  task automatic boundary(int k);
    longint unsigned limit;
    int words_below;
    int misses_below;
    int words_sent;
    int misses_sent;
    bit miss;
    start_phase($sformatf("boundary 2^%0d", k));
    limit = longint'(1) << k;
    words_below = 1 + $urandom_range((k == 1) ? 1 : 3);
    misses_below = 1 + $urandom_range((k == 1) ? 1 : 3);
    preload(32'(limit - words_below), 32'(limit - misses_below));
    settle();
    words_sent = 0;
    misses_sent = 0;
    while (words_sent <= words_below || misses_sent <= misses_below) begin
      miss = misses_sent <= misses_below && (words_sent > words_below || $urandom_range(3) != 0);
      send(1'b1, miss, random_gap(3));
      words_sent++;
      misses_sent += miss;
    end
    settle();
  endtask

  int natural_words;
  int natural_misses;

  initial begin
    // Counters hold no reset, so they are unknown until the first clear.
    repeat (4) @(negedge rck);
    clear(4);
    settle();

    // Natural count from 0, misses with three words in four, gaps of 0 to 3
    // cycles and now and then a longer one
    start_phase("natural count");
    while (misses_count < 4200) begin
      send(1'b1, $urandom_range(3) != 0, ($urandom_range(63) == 0) ? $urandom_range(20, 4) : random_gap(3));
    end
    settle();
    natural_words = words_count;
    natural_misses = misses_count;

    start_phase("clear at rest");
    clear(1 + $urandom_range(3));
    settle();

    for (int k = 1; k <= 32; k++)
      boundary(k);

    // Every Gray bit falls at once in a clear from 0xaaaaaaaa.
    start_phase("clear of every Gray bit");
    preload(32'haaaaaaaa, 32'haaaaaaaa);
    settle();
    clear(1);
    settle();

    start_phase("clear between bursts");
    for (int burst = 0; burst < 8; burst++) begin
      repeat (20 + $urandom_range(40))
        send(1'b1, $urandom_range(1), random_gap(2));
      clear(1 + $urandom_range(3));
      repeat (10 + $urandom_range(20))
        send(1'b1, $urandom_range(1), random_gap(2));
      settle();
    end

    start_phase("end");
    repeat (2000) @(negedge rck);
    settle();

    // coverage of the run
    if (natural_words < 4096 || natural_misses < 4096)
      fail($sformatf("natural count reached only %0d words and %0d misses", natural_words, natural_misses));
    for (int k = 1; k <= 32; k++) begin
      if (!words_crossed[k])
        fail($sformatf("word count never crossed 2^%0d", k));
      if (!misses_crossed[k])
        fail($sformatf("miss count never crossed 2^%0d", k));
    end
    if (flag_set_edges[0] == 0 || flag_set_edges[1] == 0 || flag_set_edges[2] == 0 || masked_edges == 0)
      fail("a drop flag was never set or never masked");

    $display("counters: rck period %0d ps, %0d and %0d reads of words and misses checked, %0d settled reads, %0d clears",
             rck_period, words_reads, misses_reads, settle_checks, clears);
    $display("counters: natural count to %0d words and %0d misses, then boundaries 2^1 to 2^32 of both counts",
             natural_words, natural_misses);
    $display("counters: flags set at %0d, %0d and %0d edges, a drop masked at %0d",
             flag_set_edges[0], flag_set_edges[1], flag_set_edges[2], masked_edges);
    if (errors == 0)
      $display("COUNTERS PASS");
    else
      $display("COUNTERS FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(200000000));
    $error("watchdog: the counter run did not finish in 200 us");
    $display("COUNTERS FAIL: watchdog");
    $finish;
  end

endmodule
