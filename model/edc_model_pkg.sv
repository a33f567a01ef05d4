// Reference model of edc_monitor, used by the testbench as its scoreboard
package edc_model_pkg;

  import edc_pkg::*;

  localparam int LANES = TRACKING_LANES;
  localparam int PINS_PER_LANE_MODEL = PINS / TRACKING_LANES;
  localparam int BINS = 32;
  localparam int HIST_FIELDS = DEVICES * PINS * 2 * BINS;
  localparam int HISTORY = 1 << 15;
  localparam logic [15:0] GENERATOR = 16'h1021;
  localparam int CODE_UPPER_RESET = 84;
  localparam int CODE_LOWER_RESET = 44;

  // Code deadline with one pin per lane (32 lanes), in rck cycles after the
  // window's last sample. With more pins per lane the deadline is the start
  // of the pin's next window.
  localparam int CODE_LATENCY_ONE_PIN = TRACKING_LANES + 16;

  // CRC-16 by division
  // The remainder of d(x) x^16 over g(x), highest data bit first. The
  // augmented form enters each data bit at x^16, so no zero padding is needed.
  function automatic logic [15:0] crc16(input logic [TAP_BITS-1:0] data);
    logic [15:0] remainder;
    logic feedback;
    remainder = '0;
    for (int i = TAP_BITS - 1; i >= 0; i--) begin
      feedback = remainder[15] ^ data[i];
      remainder = {remainder[14:0], 1'b0};
      if (feedback)
        remainder = remainder ^ GENERATOR;
    end
    return remainder;
  endfunction

  // Window arithmetic
  function automatic int window_length(int unsigned setting);
    if (setting < MIN_WINDOW)
      return MIN_WINDOW;
    if (setting > MAX_WINDOW)
      return MAX_WINDOW;
    return setting;
  endfunction

  function automatic int sweep_bin(longint window);
    return int'((window / PINS_PER_LANE_MODEL) % BINS);
  endfunction

  function automatic int lane_pin(int lane, longint window);
    return lane * PINS_PER_LANE_MODEL + int'(window % PINS_PER_LANE_MODEL);
  endfunction

  // Tracking rule for one threshold
  function automatic int next_code(int code, int hits, int limit, int bin);
    if (hits <= limit)
      return code;
    if (bin < 16)
      return (code < 127) ? code + 1 : 127;
    return (code > 0) ? code - 1 : 0;
  endfunction

  // Histogram mapping, for any lane count
  function automatic int hist_macro(int pin, int lanes);
    int per_lane;
    per_lane = PINS / lanes;
    return (pin / per_lane) % MACROS;
  endfunction

  function automatic int hist_row(int pin, int lanes);
    int per_lane;
    per_lane = PINS / lanes;
    return ((pin / per_lane) / MACROS) * per_lane + (pin % per_lane);
  endfunction

  function automatic int hist_word(int device, int pin, int threshold, int bin, int lanes);
    return ((device & 3) << 6) | ((hist_row(pin, lanes) & 3) << 4) | ((threshold & 1) << 3) | ((bin >> 2) & 7);
  endfunction

  function automatic int hist_slot(int bin);
    return bin & 3;
  endfunction

  // HIST_INDEX layout
  function automatic int hist_index(int device, int pin, int threshold, int bin);
    return ((device & 3) << 11) | ((pin & 31) << 6) | ((threshold & 1) << 5) | (bin & 31);
  endfunction

  // Macro load at the shortest window
  // Every record of the four devices at the shortest window of a lane count
  // goes to one macro slot; a macro serves one access every two core cycles.
  // The mapping must also place every count in its own field.
  function automatic string macro_load_report(int lanes, real core_ns, real rck_ns);
    int records[MACROS];
    bit used[MACROS][256][4];
    int collisions;
    int out_of_range;
    int shortest;
    real slots;
    real worst;
    string text;
    int macro;
    int word;
    collisions = 0;
    out_of_range = 0;
    foreach (records[m])
      records[m] = 0;
    for (int field = 0; field < HIST_FIELDS; field++) begin
      int d;
      int n;
      int t;
      int b;
      d = field >> 11;
      n = (field >> 6) & 31;
      t = (field >> 5) & 1;
      b = field & 31;
      macro = hist_macro(n, lanes);
      word = hist_word(d, n, t, b, lanes);
      if (hist_row(n, lanes) > 3)
        out_of_range++;
      if (used[macro][word][hist_slot(b)])
        collisions++;
      used[macro][word][hist_slot(b)] = 1'b1;
    end
    for (int k = 0; k < DEVICES * lanes * 2; k++)
      records[(k / 2) % lanes % MACROS]++;
    shortest = 9 * lanes / 4;
    slots = shortest * rck_ns / core_ns / 2.0;
    worst = 0.0;
    text = $sformatf("lanes %0d: window %0d rck cycles, %0.1f slots per macro;", lanes, shortest, slots);
    foreach (records[m]) begin
      text = {text, $sformatf(" m%0d %0d (%0.0f%%)", m, records[m], 100.0 * records[m] / slots)};
      if (records[m] / slots > worst)
        worst = records[m] / slots;
    end
    text = {text, $sformatf("; worst %0.1f%%, %0d shared fields, %0d rows out of range",
                            100.0 * worst, collisions, out_of_range)};
    return text;
  endfunction

  // Histogram contents
  class hist_model;
    int unsigned count[HIST_FIELDS];
    int unsigned previous[HIST_FIELDS];
    bit unknown[HIST_FIELDS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (count[i]) begin
        count[i] = 0;
        previous[i] = 0;
        unknown[i] = 1'b0;
      end
    endfunction

    // An update that a clear sweep may or may not have erased
    function void add_unknown(int device, int pin, int threshold, int bin);
      unknown[hist_index(device, pin, threshold, bin)] = 1'b1;
    endfunction

    function bit known(int index);
      return !unknown[index % HIST_FIELDS];
    endfunction

    function void add(int device, int pin, int threshold, int bin, int unsigned value);
      int index;
      int unsigned sum;
      index = hist_index(device, pin, threshold, bin);
      previous[index] = count[index];
      sum = count[index] + value;
      count[index] = (sum > 65535) ? 65535 : sum;
    endfunction

    function int unsigned get(int index);
      return count[index % HIST_FIELDS];
    endfunction

    // The field before its last update, which may still be in flight
    function int unsigned get_previous(int index);
      return previous[index % HIST_FIELDS];
    endfunction
  endclass

  typedef struct {
    int device;
    int pin;
    int threshold;
    int bin;
    int unsigned count;
    longint window;
  } record_t;

  typedef struct {
    int pin;
    int upper;
    int lower;
    longint ready_cycle;
    longint deadline_cycle;
  } code_update_t;

  typedef struct {
    bit miss;
    int seq_number;
  } word_result_t;

  // One device: words, seq_number numbers, windows and tracking
  class channel_model;
    int device;

    int code_upper[PINS];
    int code_lower[PINS];
    int seq_number;
    longint unsigned words;
    longint unsigned misses;

    byte unsigned hits_upper[HISTORY][PINS];
    byte unsigned hits_lower[HISTORY][PINS];

    bit training;
    bit origin_known;
    bit stopped;
    longint origin;
    longint stop_cycle;
    longint next_window;
    int window_cycles;
    int hit_limit;
    longint last_sample;

    record_t records[$];
    code_update_t code_updates[$];

    function new(int device);
      this.device = device;
      crossing_init();
    endfunction

    function void reset_codes();
      foreach (code_upper[n]) begin
        code_upper[n] = CODE_UPPER_RESET;
        code_lower[n] = CODE_LOWER_RESET;
      end
    endfunction

    function void crossing_init();
      reset_codes();
      seq_number = 0;
      words = 0;
      misses = 0;
      training = 1'b0;
      origin_known = 1'b0;
      stopped = 1'b0;
      last_sample = -1;
    endfunction

    // Reset of the rck side: numbering restarts, the open session ends
    function void rck_reset();
      seq_number = 0;
      training = 1'b0;
    endfunction

    function void core_reset();
      reset_codes();
      training = 1'b0;
    endfunction

    // Core reset while training goes on: the codes return to their reset
    // values, the limit is taken again, and counting resumes with the first
    // window whose start the core side sees after its reset.
    function void core_restart(longint first_window, int limit);
      reset_codes();
      hit_limit = limit;
      next_window = first_window;
    endfunction

    function word_result_t word(logic [TAP_BITS-1:0] data, logic [15:0] edc);
      word_result_t result;
      result.miss = (crc16(data) != edc);
      result.seq_number = seq_number;
      seq_number = (seq_number + 1) % 256;
      words++;
      if (result.miss)
        misses++;
      return result;
    endfunction

    // Same as word() when the CRC was computed elsewhere
    function word_result_t word_checked(logic [15:0] computed, logic [15:0] edc);
      word_result_t result;
      result.miss = (computed != edc);
      result.seq_number = seq_number;
      seq_number = (seq_number + 1) % 256;
      words++;
      if (result.miss)
        misses++;
      return result;
    endfunction

    function void sample(longint cycle, bit valid, byte unsigned upper[PINS], byte unsigned lower[PINS]);
      int slot;
      slot = int'(cycle % HISTORY);
      for (int n = 0; n < PINS; n++) begin
        hits_upper[slot][n] = valid ? upper[n] : 8'd0;
        hits_lower[slot][n] = valid ? lower[n] : 8'd0;
      end
      last_sample = cycle;
    endfunction

    function void start(int window_setting, int limit);
      training = 1'b1;
      origin_known = 1'b0;
      stopped = 1'b0;
      next_window = 0;
      window_cycles = window_length(window_setting);
      hit_limit = limit;
    endfunction

    function void set_origin(longint cycle);
      origin = cycle;
      origin_known = 1'b1;
    endfunction

    // Stop seen by the rck side in cycle `cycle`: later windows are discarded
    function void stop(longint cycle);
      stop_cycle = cycle;
      stopped = 1'b1;
    endfunction

    function longint window_last_sample(longint window);
      return origin + (window + 1) * window_cycles + PHY_LATENCY - 1;
    endfunction

    // Some window of the session has its last sample in cycles first to last
    function bit window_ends_within(longint first, longint last);
      longint position;
      if (!training || !origin_known)
        return 0;
      for (longint c = first; c <= last; c++) begin
        position = c - window_last_sample(0);
        if (position >= 0 && position % window_cycles == 0)
          return 1;
      end
      return 0;
    endfunction

    function int expected_bin(longint cycle);
      if (!origin_known || cycle < origin)
        return -1;
      return sweep_bin((cycle - origin) / window_cycles);
    endfunction

    // Close every window whose samples are all in
    function void advance();
      longint first;
      longint last;
      int pin;
      int hits_u;
      int hits_l;
      int bin;
      record_t rec;
      code_update_t update;
      if (!training || !origin_known)
        return;
      forever begin
        last = window_last_sample(next_window);
        if (last > last_sample)
          break;
        if (stopped && last >= stop_cycle)
          break;
        first = last - window_cycles + 1;
        bin = sweep_bin(next_window);
        for (int l = 0; l < LANES; l++) begin
          pin = lane_pin(l, next_window);
          hits_u = 0;
          hits_l = 0;
          for (longint c = first; c <= last; c++) begin
            hits_u += hits_upper[int'(c % HISTORY)][pin];
            hits_l += hits_lower[int'(c % HISTORY)][pin];
          end
          code_upper[pin] = next_code(code_upper[pin], hits_u, hit_limit, bin);
          code_lower[pin] = next_code(code_lower[pin], hits_l, hit_limit, bin);
          update.pin = pin;
          update.upper = code_upper[pin];
          update.lower = code_lower[pin];
          update.ready_cycle = last;
          if (PINS_PER_LANE_MODEL > 1)
            update.deadline_cycle = origin + (next_window + PINS_PER_LANE_MODEL) * window_cycles;
          else
            update.deadline_cycle = last + CODE_LATENCY_ONE_PIN;
          code_updates.push_back(update);
          rec.device = device;
          rec.pin = pin;
          rec.bin = bin;
          rec.window = next_window;
          rec.threshold = 0;
          rec.count = (hits_u > 65535) ? 65535 : hits_u;
          records.push_back(rec);
          rec.threshold = 1;
          rec.count = (hits_l > 65535) ? 65535 : hits_l;
          records.push_back(rec);
        end
        next_window++;
      end
    endfunction
  endclass

endpackage
