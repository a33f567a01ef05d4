module edc_channel
  import edc_pkg::*;
(
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   rck,
  input  logic                   rck_rst_n,

  // PHY, south edge
  input  logic                   phy_tap_valid,
  input  logic                   phy_tap_retry,
  input  logic [TAP_BITS-1:0]    phy_tap_data,
  input  logic [15:0]            phy_tap_edc,
  input  logic [SHADOW_BITS-1:0] phy_tap_shadow,
  output logic [CODE_BITS-1:0]   phy_code,
  output logic                   phy_alt_valid,
  output logic [6:0]             phy_alt_offset,
  output logic [4:0]             phy_scan_bin,

  // records to the histogram
  output logic                   rec_valid,
  input  logic                   rec_ready,
  output logic [RECORD_BITS-1:0] rec_data,

  // retry link
  output logic                   retry_valid,
  input  logic                   retry_ready,
  output logic [7:0]             retry_sequence,
  input  logic                   retry_issued,
  input  logic                   retry_accepted,

  // configuration and status
  input  logic                   track_enable,
  input  logic [15:0]            cfg_window_length,
  input  logic [15:0]            cfg_hit_limit,
  input  logic [6:0]             cfg_alt_offset,
  output logic [31:0]            stat_words,
  output logic [31:0]            stat_misses,
  output logic [2:0]             stat_flags,

  // scan
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  localparam int PHASE_BITS = PINS_PER_LANE > 1 ? $clog2(PINS_PER_LANE) : 1;

  if (TRACKING_LANES != 8 && TRACKING_LANES != 16 && TRACKING_LANES != 32) begin : g_lane_check
    $error("TRACKING_LANES must be 8, 16 or 32");
  end

  // resets and crossing initialization
  logic rck_rst_async;
  logic rck_rst_in;
  logic rck_rst;
  logic rck_clear;
  logic core_rst_async;
  logic core_rst_in;
  logic core_rst;
  logic core_clear;
  logic core_drain;
  logic rck_reset_seen;
  logic core_reset_seen;

  reset_sync u_rck_reset (
    .clk(rck),
    .rst_n_in(rck_rst_n),
    .rst_async(rck_rst_async),
    .rst(rck_rst_in)
  );

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_in(core_rst_n),
    .rst_async(core_rst_async),
    .rst(core_rst_in)
  );

  crossing_init u_crossing_init (
    .clk_core(clk_core),
    .core_rst_async(core_rst_async),
    .core_rst_in(core_rst_in),
    .core_rst(core_rst),
    .core_clear(core_clear),
    .core_drain(core_drain),
    .rck_reset_seen(rck_reset_seen),
    .rck(rck),
    .rck_rst_async(rck_rst_async),
    .rck_rst_in(rck_rst_in),
    .rck_rst(rck_rst),
    .rck_clear(rck_clear),
    .core_reset_seen(core_reset_seen)
  );

  // north port registers
  logic        track_enable_q;
  logic [15:0] cfg_window_length_q;
  logic [15:0] cfg_hit_limit_q;
  logic [6:0]  cfg_alt_offset_q;

  always_ff @(posedge clk_core) begin
    track_enable_q <= track_enable;
    cfg_window_length_q <= cfg_window_length;
    cfg_hit_limit_q <= cfg_hit_limit;
    cfg_alt_offset_q <= cfg_alt_offset;
  end

  // configuration toward rck
  logic        rck_track_enable;
  logic [15:0] rck_window_length;
  logic [6:0]  rck_alt_offset;

  config_crossing #(.WIDTH(24)) u_config_crossing (
    .clk_core(clk_core),
    .core_clear(core_clear),
    .core_word({track_enable_q, cfg_window_length_q, cfg_alt_offset_q}),
    .rck(rck),
    .rck_clear(rck_clear),
    .rck_word({rck_track_enable, rck_window_length, rck_alt_offset})
  );

  // regional clock gate
  logic clk_gated;
  logic gate_request;
  logic gate_enable;
  logic hit_empty;
  logic resend_request;
  logic tracking_work;
  logic code_work;

  assign gate_request = core_rst | track_enable_q | ~hit_empty | resend_request | tracking_work | code_work;

  always_ff @(posedge clk_core) begin
    gate_enable <= gate_request;
  end

  clock_gate u_core_gate (
    .clk(clk_core),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(clk_gated)
  );

  // taps
  logic                   tap_valid;
  logic                   tap_retry;
  logic [TAP_BITS-1:0]    tap_data;
  logic [15:0]            tap_edc;
  logic [SHADOW_BITS-1:0] tap_shadow;

  tap_capture u_tap_capture (
    .rck(rck),
    .phy_tap_valid(phy_tap_valid),
    .phy_tap_retry(phy_tap_retry),
    .phy_tap_data(phy_tap_data),
    .phy_tap_edc(phy_tap_edc),
    .phy_tap_shadow(phy_tap_shadow),
    .tap_valid(tap_valid),
    .tap_retry(tap_retry),
    .tap_data(tap_data),
    .tap_edc(tap_edc),
    .tap_shadow(tap_shadow)
  );

  // CRC check and retry
  logic       word_valid;
  logic       word_miss;
  logic [7:0] word_sequence;
  logic       miss_drop;

  crc_check u_crc_check (
    .rck(rck),
    .rst(rck_rst),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .tap_edc(tap_edc),
    .word_valid(word_valid),
    .word_miss(word_miss),
    .word_sequence(word_sequence)
  );

  retry_control u_retry_control (
    .rck(rck),
    .rck_rst(rck_rst),
    .rck_clear(rck_clear),
    .core_reset_seen(core_reset_seen),
    .word_miss(word_miss),
    .word_sequence(word_sequence),
    .tap_valid(tap_valid),
    .tap_retry(tap_retry),
    .cfg_alt_offset(rck_alt_offset),
    .phy_alt_valid(phy_alt_valid),
    .phy_alt_offset(phy_alt_offset),
    .miss_drop(miss_drop),
    .clk_core(clk_core),
    .core_rst(core_rst),
    .core_clear(core_clear),
    .core_drain(core_drain),
    .retry_valid(retry_valid),
    .retry_ready(retry_ready),
    .retry_sequence(retry_sequence),
    .retry_issued(retry_issued),
    .retry_accepted(retry_accepted)
  );

  // hits and windows
  logic [6*PINS-1:0]     hit_counts;
  logic                  push;
  logic                  push_first;
  logic                  push_last;
  logic [PHASE_BITS-1:0] push_phase;
  logic [4:0]            push_bin;
  logic                  hit_drop;

  hit_reduce u_hit_reduce (
    .tap_valid(tap_valid),
    .tap_shadow(tap_shadow),
    .hit_counts(hit_counts)
  );

  window_control #(.PHASE_BITS(PHASE_BITS)) u_window_control (
    .rck(rck),
    .rst(rck_rst),
    .track_enable(rck_track_enable),
    .cfg_window_length(rck_window_length),
    .phy_scan_bin(phy_scan_bin),
    .sample_push(push),
    .sample_first(push_first),
    .sample_last(push_last),
    .sample_phase(push_phase),
    .sample_bin(push_bin)
  );

  logic                  fifo_pop;
  logic [6*PINS-1:0]     fifo_counts;
  logic                  fifo_first;
  logic                  fifo_last;
  logic [PHASE_BITS-1:0] fifo_phase;
  logic [4:0]            fifo_bin;

  hit_fifo #(.PHASE_BITS(PHASE_BITS)) u_hit_fifo (
    .scan_en(scan_en),
    .rck(rck),
    .rck_rst(rck_rst),
    .rck_clear(rck_clear),
    .push(push),
    .push_counts(hit_counts),
    .push_first(push_first),
    .push_last(push_last),
    .push_phase(push_phase),
    .push_bin(push_bin),
    .hit_drop(hit_drop),
    .clk_core(clk_core),
    .clk_gated(clk_gated),
    .core_clear(core_clear),
    .pop(fifo_pop),
    .empty(hit_empty),
    .sample_counts(fifo_counts),
    .sample_first(fifo_first),
    .sample_last(fifo_last),
    .sample_phase(fifo_phase),
    .sample_bin(fifo_bin)
  );

  // tracking
  logic                                      sample_valid;
  logic [6*PINS-1:0]                         sample_counts;
  logic                                      sample_first;
  logic [PHASE_BITS-1:0]                     sample_phase;
  logic                                      close;
  logic [4:0]                                close_bin;
  logic [PHASE_BITS-1:0]                     close_phase;
  logic [15:0]                               hit_limit;
  logic [2*TRACKING_LANES-1:0]               slot_valid;
  logic [2*TRACKING_LANES-1:0][15:0]         slot_count;
  logic [2*TRACKING_LANES-1:0]               slot_take;
  logic [TRACKING_LANES-1:0][4:0]            lane_bin;
  logic [TRACKING_LANES-1:0][PHASE_BITS-1:0] lane_phase;
  logic [TRACKING_LANES-1:0]                 lane_drop;
  logic [PINS-1:0][13:0]                     pin_codes;
  logic                                      record_drop;

  tracking_control #(.PHASE_BITS(PHASE_BITS)) u_tracking_control (
    .clk(clk_gated),
    .rst(core_rst),
    .drain(core_drain),
    .fifo_empty(hit_empty),
    .fifo_counts(fifo_counts),
    .fifo_first(fifo_first),
    .fifo_last(fifo_last),
    .fifo_phase(fifo_phase),
    .fifo_bin(fifo_bin),
    .fifo_pop(fifo_pop),
    .track_enable(track_enable_q),
    .cfg_hit_limit(cfg_hit_limit_q),
    .sample_valid(sample_valid),
    .sample_counts(sample_counts),
    .sample_first(sample_first),
    .sample_phase(sample_phase),
    .close(close),
    .close_bin(close_bin),
    .close_phase(close_phase),
    .hit_limit(hit_limit),
    .slot_valid(slot_valid),
    .slot_count(slot_count),
    .lane_bin(lane_bin),
    .lane_phase(lane_phase),
    .lane_drop(lane_drop),
    .slot_take(slot_take),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .record_drop(record_drop),
    .work_pending(tracking_work)
  );

  for (genvar lane = 0; lane < TRACKING_LANES; lane++) begin : g_lane
    tracking_lane #(.PHASE_BITS(PHASE_BITS)) u_lane (
      .clk(clk_gated),
      .rst(core_rst),
      .sample_valid(sample_valid),
      .sample_first(sample_first),
      .sample_phase(sample_phase),
      .sample_counts(sample_counts[6*PINS_PER_LANE*lane +: 6*PINS_PER_LANE]),
      .close(close),
      .close_bin(close_bin),
      .close_phase(close_phase),
      .hit_limit(hit_limit),
      .take_upper(slot_take[2*lane]),
      .take_lower(slot_take[2*lane+1]),
      .record_valid_upper(slot_valid[2*lane]),
      .record_valid_lower(slot_valid[2*lane+1]),
      .record_count_upper(slot_count[2*lane]),
      .record_count_lower(slot_count[2*lane+1]),
      .record_bin(lane_bin[lane]),
      .record_phase(lane_phase[lane]),
      .record_drop(lane_drop[lane]),
      .pin_codes(pin_codes[PINS_PER_LANE*lane +: PINS_PER_LANE])
    );
  end

  // codes
  logic        code_empty;
  logic        code_pop;
  logic [4:0]  entry_pin;
  logic [13:0] entry_codes;

  code_fifo #(.PHASE_BITS(PHASE_BITS)) u_code_fifo (
    .clk_core(clk_core),
    .clk_gated(clk_gated),
    .gate_open(gate_enable),
    .rst(core_rst),
    .clear(core_clear),
    .rck_reset_seen(rck_reset_seen),
    .close(close),
    .close_phase(close_phase),
    .pin_codes(pin_codes),
    .resend_request(resend_request),
    .work_pending(code_work),
    .rck(rck),
    .rck_clear(rck_clear),
    .pop(code_pop),
    .empty(code_empty),
    .entry_pin(entry_pin),
    .entry_codes(entry_codes)
  );

  code_output u_code_output (
    .scan_en(scan_en),
    .rck(rck),
    .rst(rck_rst),
    .clear(rck_clear),
    .empty(code_empty),
    .entry_pin(entry_pin),
    .entry_codes(entry_codes),
    .pop(code_pop),
    .phy_code(phy_code)
  );

  // status
  status_counters u_status_counters (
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

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
