module edc_monitor
  import edc_pkg::*;
(
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   rck0,
  input  logic                   rck1,
  input  logic                   rck2,
  input  logic                   rck3,
  input  logic                   rck0_rst_n,
  input  logic                   rck1_rst_n,
  input  logic                   rck2_rst_n,
  input  logic                   rck3_rst_n,
  output logic                   cfg_phase,

  // PHY ports, one set per device, south edge
  input  logic                   phy0_tap_valid,
  input  logic                   phy0_tap_retry,
  input  logic [TAP_BITS-1:0]    phy0_tap_data,
  input  logic [15:0]            phy0_tap_edc,
  input  logic [SHADOW_BITS-1:0] phy0_tap_shadow,
  output logic [CODE_BITS-1:0]   phy0_code,
  output logic                   phy0_alt_valid,
  output logic [6:0]             phy0_alt_offset,
  output logic [4:0]             phy0_scan_bin,

  input  logic                   phy1_tap_valid,
  input  logic                   phy1_tap_retry,
  input  logic [TAP_BITS-1:0]    phy1_tap_data,
  input  logic [15:0]            phy1_tap_edc,
  input  logic [SHADOW_BITS-1:0] phy1_tap_shadow,
  output logic [CODE_BITS-1:0]   phy1_code,
  output logic                   phy1_alt_valid,
  output logic [6:0]             phy1_alt_offset,
  output logic [4:0]             phy1_scan_bin,

  input  logic                   phy2_tap_valid,
  input  logic                   phy2_tap_retry,
  input  logic [TAP_BITS-1:0]    phy2_tap_data,
  input  logic [15:0]            phy2_tap_edc,
  input  logic [SHADOW_BITS-1:0] phy2_tap_shadow,
  output logic [CODE_BITS-1:0]   phy2_code,
  output logic                   phy2_alt_valid,
  output logic [6:0]             phy2_alt_offset,
  output logic [4:0]             phy2_scan_bin,

  input  logic                   phy3_tap_valid,
  input  logic                   phy3_tap_retry,
  input  logic [TAP_BITS-1:0]    phy3_tap_data,
  input  logic [15:0]            phy3_tap_edc,
  input  logic [SHADOW_BITS-1:0] phy3_tap_shadow,
  output logic [CODE_BITS-1:0]   phy3_code,
  output logic                   phy3_alt_valid,
  output logic [6:0]             phy3_alt_offset,
  output logic [4:0]             phy3_scan_bin,

  // scheduler retry port, north edge
  output logic                   sched_retry_valid,
  input  logic                   sched_retry_ready,
  output logic [3:0]             sched_retry_device,
  output logic [31:0]            sched_retry_sequence,

  // AXI4-Lite, north edge
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // scan
  input  logic                   scan_en,
  input  logic [35:0]            scan_in,
  output logic [35:0]            scan_out
);

  if (TRACKING_LANES != 8 && TRACKING_LANES != 16 && TRACKING_LANES != 32) begin : g_lanes_check
    $error("TRACKING_LANES must be 8, 16 or 32");
  end

  // resets
  logic clk_cfg;
  logic core_rst;
  logic cfg_rst;
  logic cfg_rst_core;

  // The asynchronous reset outputs are not used at the top.
  // verilator lint_off PINCONNECTEMPTY

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_in(core_rst_n),
    .rst_async(),
    .rst(core_rst)
  );

  reset_sync u_cfg_reset_core (
    .clk(clk_core),
    .rst_n_in(cfg_rst_n),
    .rst_async(),
    .rst(cfg_rst_core)
  );

  reset_sync u_cfg_reset (
    .clk(clk_cfg),
    .rst_n_in(cfg_rst_n),
    .rst_async(),
    .rst(cfg_rst)
  );
  // verilator lint_on PINCONNECTEMPTY

  // clocks
  logic                               clk_hist;
  logic                               hist_clock_enable;
  logic                               records_waiting;
  logic                               access_pending;
  logic                               sweep_busy;
  logic                               slot_active;

  clock_control u_clock_control (
    .clk_core(clk_core),
    .scan_en(scan_en),
    .cfg_rst(cfg_rst_core),
    .core_rst(core_rst),
    .records_waiting(records_waiting),
    .access_pending(access_pending),
    .sweep_busy(sweep_busy),
    .slot_active(slot_active),
    .clk_cfg(clk_cfg),
    .cfg_phase(cfg_phase),
    .clk_hist(clk_hist),
    .hist_clock_enable(hist_clock_enable)
  );

  // partition north ports
  logic [DEVICES-1:0]                  rec_valid;
  logic [DEVICES-1:0]                  rec_ready;
  logic [DEVICES-1:0][RECORD_BITS-1:0] rec_data;
  logic [DEVICES-1:0]                  retry_valid;
  logic [DEVICES-1:0]                  retry_ready;
  logic [DEVICES-1:0][7:0]             retry_sequence;
  logic [DEVICES-1:0]                  retry_issued;
  logic [DEVICES-1:0]                  retry_accepted;
  logic [DEVICES-1:0][31:0]            stat_words;
  logic [DEVICES-1:0][31:0]            stat_misses;
  logic [DEVICES-1:0][2:0]             stat_flags;

  // configuration toward the partitions
  logic        track_enable;
  logic [15:0] window_length;
  logic [15:0] hit_limit;
  logic [6:0]  alt_offset;
  logic        track_enable_core;
  logic [15:0] window_length_core;
  logic [15:0] hit_limit_core;
  logic [6:0]  alt_offset_core;

  // After a core reset the partitions see training off until the clear
  // sweep that the reset starts is over, because the sweep would erase the
  // first windows' updates of the restarted training.
  logic reset_sweep;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      reset_sweep <= 1'b1;
      track_enable_core <= 1'b0;
    end else begin
      reset_sweep <= reset_sweep & sweep_busy;
      track_enable_core <= track_enable & ~reset_sweep;
    end
  end

  always_ff @(posedge clk_core) begin
    window_length_core <= window_length;
    hit_limit_core <= hit_limit;
    alt_offset_core <= alt_offset;
  end

  // status from the partitions
  logic [DEVICES-1:0][31:0] stat_words_core;
  logic [DEVICES-1:0][31:0] stat_misses_core;
  logic [DEVICES-1:0]       hit_drop;
  logic [DEVICES-1:0]       miss_drop;
  logic [DEVICES-1:0]       record_drop;
  logic                     retry_stall;

  always_ff @(posedge clk_core) begin
    stat_words_core <= stat_words;
    stat_misses_core <= stat_misses;
    for (int device = 0; device < DEVICES; device++) begin
      hit_drop[device] <= stat_flags[device][0];
      miss_drop[device] <= stat_flags[device][1];
      record_drop[device] <= stat_flags[device][2];
    end
  end

  // partitions
  edc_channel u_channel0 (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rck(rck0),
    .rck_rst_n(rck0_rst_n),
    .phy_tap_valid(phy0_tap_valid),
    .phy_tap_retry(phy0_tap_retry),
    .phy_tap_data(phy0_tap_data),
    .phy_tap_edc(phy0_tap_edc),
    .phy_tap_shadow(phy0_tap_shadow),
    .phy_code(phy0_code),
    .phy_alt_valid(phy0_alt_valid),
    .phy_alt_offset(phy0_alt_offset),
    .phy_scan_bin(phy0_scan_bin),
    .rec_valid(rec_valid[0]),
    .rec_ready(rec_ready[0]),
    .rec_data(rec_data[0]),
    .retry_valid(retry_valid[0]),
    .retry_ready(retry_ready[0]),
    .retry_sequence(retry_sequence[0]),
    .retry_issued(retry_issued[0]),
    .retry_accepted(retry_accepted[0]),
    .track_enable(track_enable_core),
    .cfg_window_length(window_length_core),
    .cfg_hit_limit(hit_limit_core),
    .cfg_alt_offset(alt_offset_core),
    .stat_words(stat_words[0]),
    .stat_misses(stat_misses[0]),
    .stat_flags(stat_flags[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  edc_channel u_channel1 (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rck(rck1),
    .rck_rst_n(rck1_rst_n),
    .phy_tap_valid(phy1_tap_valid),
    .phy_tap_retry(phy1_tap_retry),
    .phy_tap_data(phy1_tap_data),
    .phy_tap_edc(phy1_tap_edc),
    .phy_tap_shadow(phy1_tap_shadow),
    .phy_code(phy1_code),
    .phy_alt_valid(phy1_alt_valid),
    .phy_alt_offset(phy1_alt_offset),
    .phy_scan_bin(phy1_scan_bin),
    .rec_valid(rec_valid[1]),
    .rec_ready(rec_ready[1]),
    .rec_data(rec_data[1]),
    .retry_valid(retry_valid[1]),
    .retry_ready(retry_ready[1]),
    .retry_sequence(retry_sequence[1]),
    .retry_issued(retry_issued[1]),
    .retry_accepted(retry_accepted[1]),
    .track_enable(track_enable_core),
    .cfg_window_length(window_length_core),
    .cfg_hit_limit(hit_limit_core),
    .cfg_alt_offset(alt_offset_core),
    .stat_words(stat_words[1]),
    .stat_misses(stat_misses[1]),
    .stat_flags(stat_flags[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  edc_channel u_channel2 (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rck(rck2),
    .rck_rst_n(rck2_rst_n),
    .phy_tap_valid(phy2_tap_valid),
    .phy_tap_retry(phy2_tap_retry),
    .phy_tap_data(phy2_tap_data),
    .phy_tap_edc(phy2_tap_edc),
    .phy_tap_shadow(phy2_tap_shadow),
    .phy_code(phy2_code),
    .phy_alt_valid(phy2_alt_valid),
    .phy_alt_offset(phy2_alt_offset),
    .phy_scan_bin(phy2_scan_bin),
    .rec_valid(rec_valid[2]),
    .rec_ready(rec_ready[2]),
    .rec_data(rec_data[2]),
    .retry_valid(retry_valid[2]),
    .retry_ready(retry_ready[2]),
    .retry_sequence(retry_sequence[2]),
    .retry_issued(retry_issued[2]),
    .retry_accepted(retry_accepted[2]),
    .track_enable(track_enable_core),
    .cfg_window_length(window_length_core),
    .cfg_hit_limit(hit_limit_core),
    .cfg_alt_offset(alt_offset_core),
    .stat_words(stat_words[2]),
    .stat_misses(stat_misses[2]),
    .stat_flags(stat_flags[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  edc_channel u_channel3 (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rck(rck3),
    .rck_rst_n(rck3_rst_n),
    .phy_tap_valid(phy3_tap_valid),
    .phy_tap_retry(phy3_tap_retry),
    .phy_tap_data(phy3_tap_data),
    .phy_tap_edc(phy3_tap_edc),
    .phy_tap_shadow(phy3_tap_shadow),
    .phy_code(phy3_code),
    .phy_alt_valid(phy3_alt_valid),
    .phy_alt_offset(phy3_alt_offset),
    .phy_scan_bin(phy3_scan_bin),
    .rec_valid(rec_valid[3]),
    .rec_ready(rec_ready[3]),
    .rec_data(rec_data[3]),
    .retry_valid(retry_valid[3]),
    .retry_ready(retry_ready[3]),
    .retry_sequence(retry_sequence[3]),
    .retry_issued(retry_issued[3]),
    .retry_accepted(retry_accepted[3]),
    .track_enable(track_enable_core),
    .cfg_window_length(window_length_core),
    .cfg_hit_limit(hit_limit_core),
    .cfg_alt_offset(alt_offset_core),
    .stat_words(stat_words[3]),
    .stat_misses(stat_misses[3]),
    .stat_flags(stat_flags[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[35:32] = 4'd0;

  // retries
  retry_merge u_retry_merge (
    .clk(clk_core),
    .rst(core_rst),
    .retry_valid(retry_valid),
    .retry_sequence(retry_sequence),
    .retry_ready(retry_ready),
    .retry_issued(retry_issued),
    .retry_accepted(retry_accepted),
    .sched_retry_valid(sched_retry_valid),
    .sched_retry_ready(sched_retry_ready),
    .sched_retry_device(sched_retry_device),
    .sched_retry_sequence(sched_retry_sequence),
    .retry_stall(retry_stall)
  );

  // histogram
  logic                      hist_request;
  logic [12:0]               hist_address;
  logic                      hist_started;
  logic                      hist_ack;
  logic [15:0]               hist_read_data;
  logic                      clear_request;
  logic                      clear_ack;
  logic                      axi_request;
  logic [2:0]                axi_macro;
  logic [7:0]                axi_address;
  logic [1:0]                axi_field;
  logic [MACROS-1:0]         queue_valid;
  logic [MACROS-1:0][7:0]    queue_address;
  logic [MACROS-1:0][1:0]    queue_field;
  logic [MACROS-1:0][15:0]   queue_count;
  logic [MACROS-1:0]         queue_pop;
  logic [MACROS-1:0]         axi_start;
  logic [MACROS-1:0]         axi_done;
  logic [MACROS-1:0][15:0]   read_field;
  logic [MACROS-1:0]         bank_sweep_busy;
  logic [MACROS-1:0]         bank_slot_active;

  count_arbiter u_count_arbiter (
    .clk_core(clk_core),
    .clk_hist(clk_hist),
    .rst(core_rst),
    .clock_enable(hist_clock_enable),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .hist_index(hist_address),
    .axi_macro(axi_macro),
    .axi_address(axi_address),
    .axi_field(axi_field),
    .queue_valid(queue_valid),
    .queue_address(queue_address),
    .queue_field(queue_field),
    .queue_count(queue_count),
    .queue_pop(queue_pop),
    .records_waiting(records_waiting)
  );

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_bank
    histogram_bank u_bank (
      .clk(clk_hist),
      .rst(core_rst),
      .record_valid(queue_valid[macro]),
      .record_address(queue_address[macro]),
      .record_field(queue_field[macro]),
      .record_count(queue_count[macro]),
      .record_pop(queue_pop[macro]),
      .axi_request(axi_request && axi_macro == 3'(macro)),
      .axi_address(axi_address),
      .axi_field(axi_field),
      .axi_start(axi_start[macro]),
      .axi_done(axi_done[macro]),
      .read_field(read_field[macro]),
      .sweep_start(clear_request && !clear_ack),
      .sweep_busy(bank_sweep_busy[macro]),
      .slot_active(bank_slot_active[macro])
    );
  end

  // AXI access and clear, core side
  assign axi_request = hist_request && !hist_ack && !hist_started;

  always_ff @(posedge clk_hist) begin
    if (core_rst) begin
      hist_started <= 1'b0;
      hist_ack <= 1'b0;
      clear_ack <= 1'b0;
    end else begin
      hist_started <= |axi_start || (hist_started && !(|axi_done));
      hist_ack <= |axi_done || (hist_ack && hist_request);
      clear_ack <= clear_request;
    end
  end

  always_ff @(posedge clk_hist) begin
    if (|axi_done) begin
      hist_read_data <= read_field[axi_macro];
    end
  end

  assign access_pending = (hist_request != hist_ack) || (clear_request != clear_ack);
  assign sweep_busy = |bank_sweep_busy;
  assign slot_active = |bank_slot_active;

  // AXI registers
  axi_registers u_axi_registers (
    .clk(clk_cfg),
    .rst(cfg_rst),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .track_enable(track_enable),
    .window_length(window_length),
    .hit_limit(hit_limit),
    .alt_offset(alt_offset),
    .hist_request(hist_request),
    .hist_address(hist_address),
    .hist_ack(hist_ack),
    .hist_core_busy(hist_started || hist_ack),
    .hist_read_data(hist_read_data),
    .clear_request(clear_request),
    .clear_ack(clear_ack),
    .hist_busy(sweep_busy),
    .hit_drop(hit_drop),
    .miss_drop(miss_drop),
    .record_drop(record_drop),
    .retry_stall(retry_stall),
    .stat_words(stat_words_core),
    .stat_misses(stat_misses_core)
  );

endmodule
