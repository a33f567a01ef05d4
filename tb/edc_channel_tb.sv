// Self-checking testbench of the partition, with the PHY and the top's links modelled

// Edges of the regional gate's output. The counter is bound to the kit's gate
// cell rather than reached by path, because the instance is named differently
// in the RTL and in a flattened netlist. The partition has one such gate.
package channel_gate_count;
  int unsigned edges = 0;
endpackage

module channel_gate_counter (
  input logic gclk
);

  always @(posedge gclk)
    channel_gate_count::edges++;

endmodule

bind ICGx1_ASAP7_75t_R channel_gate_counter u_gate_counter (.gclk(GCLK));

module edc_channel_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import edc_pkg::*;
  import edc_model_pkg::crc16;
  import edc_model_pkg::window_length;
  import edc_model_pkg::sweep_bin;
  import edc_model_pkg::lane_pin;
  import edc_model_pkg::next_code;

  localparam int RCK_PS = 1000;
  localparam int RCK_OFFSET_PS = 370;
  localparam int P = PINS / TRACKING_LANES;
  localparam int LOG_CYCLES = 1 << 14;
  localparam int WORDS = 16;

  // ------------------------------------------------------------------
  // Clocks

  int core_ps = 941;
  bit core_stopped = 0;
  logic clk_core = 1'b0;
  logic rck = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_ps = int'(period_ns * 1000.0);
    forever begin
      #(core_ps - core_ps / 2);
      if (!core_stopped)
        clk_core = 1'b1;
      #(core_ps / 2);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(RCK_OFFSET_PS);
    forever begin
      rck = 1'b1;
      #(RCK_PS / 2);
      rck = 1'b0;
      #(RCK_PS / 2);
    end
  end

  // ------------------------------------------------------------------
  // DUT

  logic core_rst_n;
  logic rck_rst_n;

  logic                   phy_tap_valid = 1'b0;
  logic                   phy_tap_retry = 1'b0;
  logic [TAP_BITS-1:0]    phy_tap_data = '0;
  logic [15:0]            phy_tap_edc = '0;
  logic [SHADOW_BITS-1:0] phy_tap_shadow = '0;
  logic [CODE_BITS-1:0]   phy_code;
  logic                   phy_alt_valid;
  logic [6:0]             phy_alt_offset;
  logic [4:0]             phy_scan_bin;

  logic                   rec_valid;
  logic                   rec_ready = 1'b0;
  logic [RECORD_BITS-1:0] rec_data;

  logic                   retry_valid;
  logic                   retry_ready = 1'b0;
  logic [7:0]             retry_sequence;
  logic                   retry_issued = 1'b0;
  logic                   retry_accepted = 1'b0;

  logic                   track_enable = 1'b0;
  logic [15:0]            cfg_window_length = 16'd36;
  logic [15:0]            cfg_hit_limit = 16'd8;
  logic [6:0]             cfg_alt_offset = 7'd0;
  logic [31:0]            stat_words;
  logic [31:0]            stat_misses;
  logic [2:0]             stat_flags;

  logic                   scan_en = 1'b0;
  logic [7:0]             scan_in = '0;
  logic [7:0]             scan_out;

  edc_channel dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rck(rck),
    .rck_rst_n(rck_rst_n),
    .phy_tap_valid(phy_tap_valid),
    .phy_tap_retry(phy_tap_retry),
    .phy_tap_data(phy_tap_data),
    .phy_tap_edc(phy_tap_edc),
    .phy_tap_shadow(phy_tap_shadow),
    .phy_code(phy_code),
    .phy_alt_valid(phy_alt_valid),
    .phy_alt_offset(phy_alt_offset),
    .phy_scan_bin(phy_scan_bin),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .retry_valid(retry_valid),
    .retry_ready(retry_ready),
    .retry_sequence(retry_sequence),
    .retry_issued(retry_issued),
    .retry_accepted(retry_accepted),
    .track_enable(track_enable),
    .cfg_window_length(cfg_window_length),
    .cfg_hit_limit(cfg_hit_limit),
    .cfg_alt_offset(cfg_alt_offset),
    .stat_words(stat_words),
    .stat_misses(stat_misses),
    .stat_flags(stat_flags),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Errors

  int errors = 0;
  string test_name;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] ERROR: %s", $time, text);
  endfunction

  // ------------------------------------------------------------------
  // Resets, falling from unknown at power-up as at a real pin

  initial begin
    core_rst_n <= 1'b0;
    rck_rst_n <= 1'b0;
  end

  // ------------------------------------------------------------------
  // PHY
  //
  // Cycle c is the rck period that begins at edge c. The outputs of cycle c
  // are logged 300 ps after the edge, and the tap of cycle c is driven 650 ps
  // after it with shadow hits made under the bin of cycle c - 8.

  longint rck_cycle = 0;
  logic [4:0]          bin_log [LOG_CYCLES];
  logic [CODE_BITS-1:0] code_log [LOG_CYCLES];
  bit                  valid_log [LOG_CYCLES];

  logic [TAP_BITS-1:0] word_data [WORDS];
  logic [15:0]         word_crc [WORDS];

  typedef struct {
    bit miss;
    bit retry;
  } word_t;

  word_t word_queue[$];
  bit    fill_words = 0;
  bit    rck_side_off = 1;
  int    words_sent = 0;
  int    misses_sent = 0;
  int    sequence_next = 0;
  int    miss_sequences[$];

  // Hits per sample of pin n, threshold t under bin b, 0 to 4
  function automatic int hits_of(int b, int n, int t);
    return (3 * b + n + 2 * t) % 5;
  endfunction

  initial begin
    for (int k = 0; k < WORDS; k++) begin
      for (int i = 0; i < TAP_BITS / 32; i++)
        word_data[k][32*i +: 32] = $urandom;
      word_crc[k] = crc16(word_data[k]);
    end
  end

  initial begin
    int slot;
    int bin_taken;
    word_t word;
    bit valid;
    logic [SHADOW_BITS-1:0] shadow;
    forever begin
      @(posedge rck);
      rck_cycle++;
      slot = int'(rck_cycle % LOG_CYCLES);

      #300;
      bin_log[slot] = phy_scan_bin;
      code_log[slot] = phy_code;

      #350;
      bin_taken = (rck_cycle >= PHY_LATENCY) ? int'(bin_log[int'((rck_cycle - PHY_LATENCY) % LOG_CYCLES)]) : 0;
      for (int n = 0; n < PINS; n++)
        for (int t = 0; t < 2; t++)
          shadow[8*n + 4*t +: 4] = 4'((1 << hits_of(bin_taken, n, t)) - 1);

      valid = 0;
      word.miss = 0;
      word.retry = 0;
      if (word_queue.size() > 0) begin
        word = word_queue.pop_front();
        valid = 1;
      end else if (fill_words) begin
        valid = 1;
      end

      phy_tap_valid = valid;
      phy_tap_retry = valid && word.retry;
      phy_tap_data = word_data[slot % WORDS];
      phy_tap_edc = word_crc[slot % WORDS] ^ (word.miss ? 16'h0100 : 16'h0000);
      phy_tap_shadow = shadow;
      valid_log[slot] = valid;

      if (valid && rck_side_off)
        fail("bench: a word was driven while the rck side is in reset");
      if (valid) begin
        words_sent++;
        if (word.miss) begin
          misses_sent++;
          miss_sequences.push_back(sequence_next);
        end
        sequence_next = (sequence_next + 1) % 256;
      end
    end
  end

  // ------------------------------------------------------------------
  // Record and retry links of the top
  //
  // Ready is changed and transfers are taken at the falling edge of
  // clk_core, half a cycle away from the edges that move the links. Until
  // the power-on reset has acted the links hold unknown values, which are
  // not taken.

  typedef struct {
    int pin;
    int threshold;
    int bin;
    int count;
  } record_t;

  bit      links_on = 0;
  record_t records[$];
  bit      rec_ready_want = 1;
  bit      rec_stalled = 0;
  logic [RECORD_BITS-1:0] rec_stalled_data;

  bit      retry_ready_want = 1;
  bit      retry_stalled = 0;
  logic [7:0] retry_stalled_sequence;
  int      retries_taken[$];
  bit      auto_issue = 1;
  int      issue_delay[$];
  int      accept_delay[$];

  initial begin
    record_t rec;
    forever begin
      @(negedge clk_core);

      if (rec_stalled && !(rec_valid && rec_data == rec_stalled_data))
        fail($sformatf("record link: payload 0x%07h dropped or changed while rec_ready was low", rec_stalled_data));
      rec_ready = rec_ready_want;
      rec_stalled = links_on && rec_valid && !rec_ready;
      rec_stalled_data = rec_data;
      if (links_on && rec_valid && rec_ready) begin
        rec.pin = int'(rec_data[26:22]);
        rec.threshold = int'(rec_data[21]);
        rec.bin = int'(rec_data[20:16]);
        rec.count = int'(rec_data[15:0]);
        records.push_back(rec);
      end

      if (retry_stalled && !(retry_valid && retry_sequence == retry_stalled_sequence))
        fail($sformatf("retry link: sequence %0d dropped or changed while retry_ready was low", retry_stalled_sequence));
      retry_ready = retry_ready_want;
      retry_stalled = links_on && retry_valid && !retry_ready;
      retry_stalled_sequence = retry_sequence;
      if (links_on && retry_valid && retry_ready) begin
        retries_taken.push_back(int'(retry_sequence));
        if (auto_issue)
          issue_delay.push_back(2);
      end

      // the top's link register and merge place sit between transfer and
      // issue; the scheduler takes each issued request a few cycles later
      retry_issued = 1'b0;
      retry_accepted = 1'b0;
      foreach (issue_delay[i])
        issue_delay[i]--;
      foreach (accept_delay[i])
        accept_delay[i]--;
      if (accept_delay.size() > 0 && accept_delay[0] <= 0) begin
        void'(accept_delay.pop_front());
        retry_accepted = 1'b1;
      end
      if (issue_delay.size() > 0 && issue_delay[0] <= 0) begin
        void'(issue_delay.pop_front());
        retry_issued = 1'b1;
        accept_delay.push_back(3);
      end
    end
  end

  // ------------------------------------------------------------------
  // Helpers

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_rck(int n);
    repeat (n) @(posedge rck);
  endtask

  task automatic wait_until_cycle(longint c);
    while (rck_cycle < c)
      @(posedge rck);
  endtask

  // Port changes on the clk_core side, just after an edge
  task automatic core_step();
    @(posedge clk_core);
    #100;
  endtask

  task automatic power_on();
    rck_side_off = 1;
    wait_core(24);
    @(posedge clk_core);
    core_rst_n <= 1'b1;
    rck_rst_n <= 1'b1;
    wait_core(100);
    rck_side_off = 0;
    links_on = 1;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge clk_core);
    core_rst_n <= 1'b0;
    wait_core(cycles);
    core_rst_n <= 1'b1;
    wait_core(150);
  endtask

  task automatic pulse_rck_reset(int cycles);
    rck_side_off = 1;
    @(posedge rck);
    rck_rst_n <= 1'b0;
    wait_rck(cycles);
    rck_rst_n <= 1'b1;
    sequence_next = 0;
    wait_rck(6);
    rck_side_off = 0;
  endtask

  task automatic check_stats(string what);
    wait_core(20);
    if (stat_words != 32'(words_sent))
      fail($sformatf("%s: stat_words %0d, %0d valid words sent", what, stat_words, words_sent));
    if (stat_misses != 32'(misses_sent))
      fail($sformatf("%s: stat_misses %0d, %0d misses sent", what, stat_misses, misses_sent));
  endtask

  task automatic expect_flags(logic [2:0] expected, string what);
    if (stat_flags !== expected)
      fail($sformatf("%s: stat_flags %03b, expected %03b", what, stat_flags, expected));
  endtask

  // ------------------------------------------------------------------
  // Regional clock gate
  //
  // The gate opens in core reset, during training and while the hit FIFO, a
  // code resend, the lanes, the record link or the code FIFO has work. Misses
  // and retries are handled on the ungated clock and never open it.

  task automatic expect_gate_closed(int cycles, string what);
    int unsigned edges_before;
    edges_before = channel_gate_count::edges;
    wait_core(cycles);
    if (channel_gate_count::edges != edges_before)
      fail($sformatf("%s: %0d gated clock edges in %0d idle core cycles", what,
                     channel_gate_count::edges - edges_before, cycles));
  endtask

  function automatic void expect_gate_ran(int unsigned edges_before, string what);
    if (channel_gate_count::edges == edges_before)
      fail($sformatf("%s: the gated clock never ran", what));
  endfunction

  // ------------------------------------------------------------------
  // Training model
  //
  // A session is described by the rck cycle S in which the rck side starts,
  // its window length W, its hit limit and its number of whole windows. S is
  // found from the bin log: bin 1 is driven first in cycle S + P W.

  typedef struct {
    longint start_request;
    longint origin;
    int     window;
    int     limit;
    int     windows;
    longint stop_cycle;
  } session_t;

  int code_upper [PINS];
  int code_lower [PINS];
  record_t expected[$];
  int expected_window[$];
  int expected_lane[$];

  function automatic void reset_codes();
    for (int n = 0; n < PINS; n++) begin
      code_upper[n] = int'(RESET_CODE_UPPER);
      code_lower[n] = int'(RESET_CODE_LOWER);
    end
  endfunction

  function automatic longint find_origin(longint from, int window);
    for (longint c = from; c < rck_cycle; c++)
      if (bin_log[int'(c % LOG_CYCLES)] == 5'd1)
        return c - P * window;
    return -1;
  endfunction

  function automatic void check_code_pins(longint c, int w, string what);
    logic [CODE_BITS-1:0] seen;
    int n;
    seen = code_log[int'(c % LOG_CYCLES)];
    for (int l = 0; l < TRACKING_LANES; l++) begin
      n = lane_pin(l, w);
      if (int'(seen[14*n +: 7]) != code_upper[n] || int'(seen[14*n + 7 +: 7]) != code_lower[n]) begin
        fail($sformatf("%s: cycle %0d after window %0d, pin %0d codes %0d/%0d, expected %0d/%0d", what, c, w, n,
                       seen[14*n +: 7], seen[14*n + 7 +: 7], code_upper[n], code_lower[n]));
        return;
      end
    end
  endfunction

  // Bins, hit counts, codes and the expected records of one session
  function automatic void close_session(ref session_t s, input string what);
    longint first;
    longint last;
    int hits [PINS][2];
    int b;
    int n;
    int h;
    record_t rec;
    s.origin = find_origin(s.start_request, s.window);
    if (s.origin < s.start_request) begin
      fail($sformatf("%s: no start of training seen in the bin log", what));
      return;
    end
    for (longint c = s.origin; c < s.stop_cycle; c++) begin
      b = sweep_bin((c - s.origin) / s.window);
      if (int'(bin_log[int'(c % LOG_CYCLES)]) != b) begin
        fail($sformatf("%s: phy_scan_bin %0d in cycle %0d, window %0d expects bin %0d", what,
                       bin_log[int'(c % LOG_CYCLES)], c, (c - s.origin) / s.window, b));
        break;
      end
    end
    s.windows = 0;
    while (s.origin + longint'(s.windows + 1) * s.window + PHY_LATENCY - 1 < s.stop_cycle)
      s.windows++;
    for (int w = 0; w < s.windows; w++) begin
      b = sweep_bin(w);
      first = s.origin + longint'(w) * s.window + PHY_LATENCY;
      last = first + s.window - 1;
      for (int l = 0; l < TRACKING_LANES; l++) begin
        n = lane_pin(l, w);
        for (int t = 0; t < 2; t++) begin
          h = 0;
          for (longint c = first; c <= last; c++)
            if (valid_log[int'(c % LOG_CYCLES)])
              h += hits_of(int'(bin_log[int'((c - PHY_LATENCY) % LOG_CYCLES)]), n, t);
          hits[n][t] = h;
        end
        code_upper[n] = next_code(code_upper[n], hits[n][0], s.limit, b);
        code_lower[n] = next_code(code_lower[n], hits[n][1], s.limit, b);
        for (int t = 0; t < 2; t++) begin
          rec.pin = n;
          rec.threshold = t;
          rec.bin = b;
          rec.count = (hits[n][t] > 65535) ? 65535 : hits[n][t];
          expected.push_back(rec);
          expected_window.push_back(w);
          expected_lane.push_back(l);
        end
      end
      // each pin is served again P windows later, so its codes hold until then
      if (last + P * s.window - PHY_LATENCY < s.stop_cycle)
        check_code_pins(last + P * s.window - PHY_LATENCY, w, what);
    end
    $display("%s: training from cycle %0d, W %0d, limit %0d, %0d whole windows", what, s.origin, s.window,
             s.limit, s.windows);
  endfunction

  // Records against the expected ones in order. A lane may drop the two
  // records of a window together, and only in windows listed as droppable.
  function automatic bit same_record(record_t a, record_t b);
    return a.pin == b.pin && a.threshold == b.threshold && a.bin == b.bin && a.count == b.count;
  endfunction

  function automatic int match_records(string what, int drop_from, int drop_to);
    int j;
    int dropped;
    j = 0;
    dropped = 0;
    for (int i = 0; i + 1 < expected.size(); i += 2) begin
      if (j + 1 < records.size() && same_record(records[j], expected[i]) && same_record(records[j + 1], expected[i + 1])) begin
        j += 2;
      end else begin
        if (expected_window[i] < drop_from || expected_window[i] > drop_to) begin
          fail($sformatf("%s: window %0d lane %0d: expected pin %0d bin %0d counts %0d/%0d, got record %0d of %0d (pin %0d threshold %0d bin %0d count %0d)",
                         what, expected_window[i], expected_lane[i], expected[i].pin, expected[i].bin,
                         expected[i].count, expected[i + 1].count, j, records.size(),
                         (j < records.size()) ? records[j].pin : -1, (j < records.size()) ? records[j].threshold : -1,
                         (j < records.size()) ? records[j].bin : -1, (j < records.size()) ? records[j].count : -1));
          return dropped;
        end
        dropped++;
      end
    end
    if (j != records.size())
      fail($sformatf("%s: %0d records beyond the expected ones, the first pin %0d threshold %0d bin %0d count %0d",
                     what, records.size() - j, records[j].pin, records[j].threshold, records[j].bin, records[j].count));
    return dropped;
  endfunction

  function automatic void check_final_codes(string what);
    logic [CODE_BITS-1:0] seen;
    seen = phy_code;
    for (int n = 0; n < PINS; n++)
      if (int'(seen[14*n +: 7]) != code_upper[n] || int'(seen[14*n + 7 +: 7]) != code_lower[n])
        fail($sformatf("%s: pin %0d codes %0d/%0d, expected %0d/%0d", what, n, seen[14*n +: 7],
                       seen[14*n + 7 +: 7], code_upper[n], code_lower[n]));
  endfunction

  task automatic start_session(ref session_t s, input int window_setting, input int limit);
    core_step();
    cfg_window_length = 16'(window_setting);
    cfg_hit_limit = 16'(limit);
    wait_core(4);
    core_step();
    track_enable = 1'b1;
    s.start_request = rck_cycle;
    s.window = window_length(window_setting);
    s.limit = limit;
  endtask

  // The rck side sees the stop a few cycles after stop_cycle. Every test
  // stops where no window ends its samples within that margin.
  task automatic stop_session(ref session_t s);
    core_step();
    track_enable = 1'b0;
    s.stop_cycle = rck_cycle;
  endtask

  task automatic wait_origin(ref session_t s);
    longint origin;
    wait_until_cycle(s.start_request + P * s.window + 20);
    origin = find_origin(s.start_request, s.window);
    if (origin < 0) begin
      fail("bench: no bin 1 after the start of training");
      origin = s.start_request;
    end
    s.origin = origin;
  endtask

  // ------------------------------------------------------------------
  // Training run
  //
  // In session 1 the record link stalls from the start until window 5, so
  // the lanes still hold their window 0 records while windows 1 to 4 close
  // at bins 0 to 2. The held records must come out with bin 0. The stop and
  // a new HIT_LIMIT arrive right after the last sample of window 7, which
  // the core side closes only later, and that window must still use the
  // limit taken at the start. Session 2 runs at the shortest window, where
  // no record may be dropped.

  task automatic run_training();
    session_t s;
    int dropped;
    int unsigned gate_edges;

    reset_codes();
    fill_words = 1;
    rec_ready_want = 0;
    gate_edges = channel_gate_count::edges;
    start_session(s, 100, 150);
    wait_origin(s);
    wait_until_cycle(s.origin + 5 * s.window + PHY_LATENCY + 40);
    if (records.size() != 0)
      fail($sformatf("stall: %0d records taken while rec_ready was low", records.size()));
    if (!rec_valid)
      fail("stall: no record offered after window 0");
    rec_ready_want = 1;

    wait_until_cycle(s.origin + 8 * s.window + PHY_LATENCY);
    stop_session(s);
    cfg_hit_limit = 16'hffff;
    wait_rck(200);
    close_session(s, "session 1");
    dropped = match_records("session 1", 1, 4);
    if (dropped == 0)
      fail("bench: the stall dropped no record, so no lane held one");
    check_final_codes("session 1");
    expect_flags(3'b100, "session 1");
    for (longint c = s.stop_cycle + 10; c < rck_cycle; c++)
      if (bin_log[int'(c % LOG_CYCLES)] != 5'(sweep_bin(8))) begin
        fail($sformatf("after the stop: phy_scan_bin %0d in cycle %0d, expected the last bin %0d",
                       bin_log[int'(c % LOG_CYCLES)], c, sweep_bin(8)));
        break;
      end
    $display("session 1: %0d records, %0d lane windows dropped", records.size(), dropped);
    expect_gate_ran(gate_edges, "session 1");
    expect_gate_closed(64, "idle after session 1");

    records.delete();
    expected.delete();
    expected_window.delete();
    expected_lane.delete();
    gate_edges = channel_gate_count::edges;
    start_session(s, 5, 50);
    wait_rck(3 * MIN_WINDOW + 7);
    core_step();
    cfg_window_length = 16'd200;
    cfg_hit_limit = 16'd0;
    wait_origin(s);
    wait_until_cycle(s.origin + 12 * s.window + 18);
    stop_session(s);
    wait_rck(200);
    close_session(s, "session 2");
    void'(match_records("session 2", 1, 0));
    check_final_codes("session 2");
    expect_flags(3'b100, "session 2");
    $display("session 2: %0d records", records.size());
    expect_gate_ran(gate_edges, "session 2");
    expect_gate_closed(64, "idle after session 2");

    fill_words = 0;
    wait_rck(4);
    check_stats("training");

    // a core reset alone clears record_drop and sends the reset codes again
    gate_edges = channel_gate_count::edges;
    pulse_core_reset(20);
    reset_codes();
    check_final_codes("after the core reset");
    expect_flags(3'b000, "after the core reset");
    check_stats("after the core reset");
    expect_gate_ran(gate_edges, "core reset");
    expect_gate_closed(64, "idle after the core reset");
  endtask

  // ------------------------------------------------------------------
  // Retry run

  task automatic send_word(bit miss, bit retry);
    word_t word;
    word.miss = miss;
    word.retry = retry;
    word_queue.push_back(word);
  endtask

  task automatic wait_words_out();
    while (word_queue.size() > 0)
      @(posedge rck);
    wait_rck(2);
  endtask

  // phy_alt_valid reaches a value within a number of rck cycles
  task automatic expect_alt(bit value, int within_rck, string what);
    int waited;
    waited = 0;
    while (phy_alt_valid !== value && waited < within_rck) begin
      @(posedge rck);
      #300;
      waited++;
    end
    if (phy_alt_valid !== value)
      fail($sformatf("%s: phy_alt_valid still %b after %0d rck cycles", what, phy_alt_valid, within_rck));
  endtask

  task automatic expect_offset(logic [6:0] value, string what);
    if (phy_alt_offset !== value)
      fail($sformatf("%s: phy_alt_offset %0d, expected %0d", what, phy_alt_offset, value));
  endtask

  // phy_alt_offset must not move over a stretch of rck cycles
  task automatic hold_offset(logic [6:0] value, int cycles, string what);
    repeat (cycles) begin
      @(posedge rck);
      #300;
      if (phy_alt_offset !== value) begin
        fail($sformatf("%s: phy_alt_offset moved to %0d from %0d with no issue", what, phy_alt_offset, value));
        return;
      end
    end
  endtask

  task automatic check_retries(string what);
    wait_core(30);
    if (retries_taken.size() != miss_sequences.size())
      fail($sformatf("%s: %0d retry requests for %0d misses", what, retries_taken.size(), miss_sequences.size()));
    for (int i = 0; i < retries_taken.size() && i < miss_sequences.size(); i++)
      if (retries_taken[i] != miss_sequences[i]) begin
        fail($sformatf("%s: retry %0d carries sequence %0d, the miss had %0d", what, i, retries_taken[i],
                       miss_sequences[i]));
        break;
      end
  endtask

  task automatic run_retries();
    logic [6:0] offset_a;
    logic [6:0] offset_b;
    logic [6:0] offset_c;
    int unsigned gate_edges;
    offset_a = 7'h2A;
    offset_b = 7'h55;
    offset_c = 7'h13;

    // after the reset
    expect_alt(1'b0, 1, "after reset");
    expect_offset(7'd0, "after reset");
    expect_flags(3'b000, "after reset");
    check_stats("after reset");
    gate_edges = channel_gate_count::edges;

    // one issue loads the offset, which then holds while the retry is out
    core_step();
    cfg_alt_offset = offset_a;
    wait_core(10);
    repeat (5) send_word(0, 0);
    send_word(1, 0);
    wait_words_out();
    expect_alt(1'b1, 20, "first miss");
    expect_offset(offset_a, "first issue");
    core_step();
    cfg_alt_offset = offset_b;
    hold_offset(offset_a, 40, "ALT_OFFSET changed with one retry out");
    expect_alt(1'b1, 1, "one retry out");

    // a second issue takes the new value
    repeat (3) send_word(0, 0);
    send_word(1, 0);
    wait_words_out();
    wait_rck(30);
    expect_offset(offset_b, "second issue");

    // returns: the first leaves one retry out, the second ends the offset
    send_word(0, 1);
    wait_words_out();
    wait_rck(20);
    expect_alt(1'b1, 1, "one of two retries returned");
    send_word(0, 1);
    wait_words_out();
    expect_alt(1'b0, 8, "both retries returned");
    core_step();
    cfg_alt_offset = offset_c;
    hold_offset(offset_b, 40, "ALT_OFFSET changed with no retry out");
    check_retries("two misses");

    // a tagged word with nothing out is not counted as a return
    send_word(0, 1);
    wait_words_out();
    wait_rck(20);
    send_word(1, 0);
    wait_words_out();
    expect_alt(1'b1, 20, "miss after a stray tagged word");
    expect_offset(offset_c, "third issue");
    wait_rck(40);
    send_word(0, 1);
    wait_words_out();
    expect_alt(1'b0, 8, "third retry returned");
    check_retries("after the stray tagged word");
    check_stats("retries");

    // a stalled link: 32 misses in the FIFO and one in the link register,
    // the next one is dropped and sets miss_drop
    retry_ready_want = 0;
    auto_issue = 0;
    repeat (2) send_word(0, 0);
    repeat (MISS_FIFO_DEPTH + 3) begin
      send_word(1, 0);
      send_word(0, 0);
    end
    wait_words_out();
    wait_core(40);
    expect_flags(3'b010, "miss FIFO overflow");
    retry_ready_want = 1;
    wait_core(MISS_FIFO_DEPTH + 40);
    if (retries_taken.size() != miss_sequences.size() - 2)
      fail($sformatf("overflow: %0d retry requests for %0d misses, two of which were dropped",
                     retries_taken.size(), miss_sequences.size()));
    repeat (2) void'(miss_sequences.pop_back());
    check_retries("overflow");
    check_stats("overflow");

    // a reset of rck alone: the offset takes ALT_OFFSET, the drop flag
    // clears, numbering restarts at 0 and the counters go on
    auto_issue = 1;
    core_step();
    cfg_alt_offset = offset_a;
    wait_core(10);
    send_word(1, 0);
    wait_words_out();
    expect_alt(1'b1, 20, "miss before the rck reset");
    core_step();
    cfg_alt_offset = offset_b;
    wait_core(10);
    if (channel_gate_count::edges != gate_edges)
      fail($sformatf("misses and retries: %0d gated clock edges with training off",
                     channel_gate_count::edges - gate_edges));
    gate_edges = channel_gate_count::edges;
    pulse_rck_reset(20);
    wait_rck(30);
    expect_alt(1'b0, 1, "after the rck reset");
    expect_offset(offset_b, "after the rck reset");
    expect_flags(3'b000, "after the rck reset");
    check_retries("rck reset");
    retries_taken.delete();
    miss_sequences.delete();
    send_word(1, 0);
    wait_words_out();
    check_retries("first miss after the rck reset");
    if (retries_taken.size() > 0 && retries_taken[0] != 0)
      fail($sformatf("first word after the rck reset numbered %0d", retries_taken[0]));
    expect_alt(1'b1, 20, "first miss after the rck reset");
    wait_rck(20);
    send_word(0, 1);
    wait_words_out();
    expect_alt(1'b0, 8, "return after the rck reset");
    check_stats("after the rck reset");
    expect_gate_ran(gate_edges, "code resend after the rck reset");
    expect_gate_closed(64, "idle after the rck reset");

    // A core reset while clk_core is stopped: the core's in-reset flag is set
    // by the port itself, so the rck side still cancels the retry that is out
    send_word(1, 0);
    wait_words_out();
    expect_alt(1'b1, 20, "miss before a core reset with clk_core stopped");
    core_step();
    core_stopped = 1;
    #(2 * core_ps);
    core_rst_n = 1'b0;
    wait_rck(10);
    expect_alt(1'b0, 1, "core reset with clk_core stopped");
    core_stopped = 0;
    wait_core(20);
    core_rst_n <= 1'b1;
    wait_core(150);
    expect_alt(1'b0, 1, "after the core reset with clk_core stopped");
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "training";
    power_on();
    case (test_name)
      "training": run_training();
      "retries": run_retries();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(longint'(100) * 1000000);
    $display("BENCH FAIL: watchdog, run %s did not finish in 100 us", test_name);
    $finish;
  end

endmodule
