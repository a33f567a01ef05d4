// Self-checking testbench of edc_monitor
module edc_monitor_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import edc_pkg::*;
  import edc_model_pkg::*;

  localparam int RCK_PS = 1000;
  localparam int P = PINS / TRACKING_LANES;
  localparam int STORAGE_PER_DEVICE = MISS_FIFO_DEPTH + 5;

  // First code entry of a window, in rck edges after its last sample's cycle
  localparam int CODE_FIRST_MIN = 9;
  localparam int CODE_FIRST_MAX = 12;

  // Record overloads run at the shortest window, whose bin lasts 72 cycles at
  // every lane count, for 20.5 bins (41 windows at 16 lanes).
  localparam int OVERLOAD_WINDOWS = 41 * P / 2;

  // clk_core of the record_hold sessions, beyond the 1.125 ns at which a
  // macro's records take every slot at the shortest window
  localparam int HOLD_CORE_PS = 1600;
  localparam int HOLD_LAST_CORE_PS = 1250;
  localparam int HOLD_WAIT_CORE_PS = 2100;

  // An rck reset right after this window's last sample cuts its code updates
  // off. The window is the last of its bin, so its pins are served again only
  // after the bin step that gives the bench the new session's start; until
  // then the bench cannot check codes, and a missing resend must still show.
  localparam int CUT_WINDOW = 3 * P - 1;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_WINDOW = 12'h00C;
  localparam logic [11:0] REG_HIT_LIMIT = 12'h010;
  localparam logic [11:0] REG_ALT_OFFSET = 12'h014;
  localparam logic [11:0] REG_HIST_INDEX = 12'h018;
  localparam logic [11:0] REG_HIST_DATA = 12'h01C;
  localparam logic [11:0] REG_STAT_BASE = 12'h020;
  localparam int RETRY_STALL_BIT = 17;

  // ------------------------------------------------------------------
  // Clocks and resets

  int core_ps = 941;
  int core_rated_ps = 941;
  bit core_held = 0;
  int rck_phase_ps[4] = '{0, 263, 517, 781};
  bit rck_run[4] = '{1, 1, 1, 1};
  longint rck_resume_ps = 0;
  bit rck_paused = 0;
  event rck_unpaused;

  logic clk_core = 1'b0;
  logic [3:0] rck = '0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [3:0] rck_rst_n = '1;
  logic core_rst_next = 1'b0;
  logic cfg_rst_next = 1'b0;
  logic [3:0] rck_rst_next = '0;
  event reset_update;

  // Resets start deasserted and fall 1 ps after time 0, once the netlist has
  // settled, so that every flop with an asynchronous reset sees a falling
  // edge. In a two-state simulation a reset that starts low never acts, and
  // a fall at time 0 can reach a buffered copy of it before its first value.
  // rck0 rises in the same step, which the reset wins in any order.
  // Later values come from the procedures through reset_update and are
  // written here: Verilator passes a write made in a class method on through
  // a port only at the next clock edge, which hides an asynchronous
  // assertion while that clock is stopped.
  initial begin
    #1;
    forever begin
      core_rst_n = core_rst_next;
      cfg_rst_n = cfg_rst_next;
      rck_rst_n = rck_rst_next;
      @(reset_update);
    end
  end

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_ps = int'(period_ns * 1000.0);
    core_rated_ps = core_ps;
    forever begin
      #(core_ps - core_ps / 2);
      while (core_held)
        #100;
      clk_core = 1'b1;
      #(core_ps / 2);
      clk_core = 1'b0;
    end
  end

  for (genvar gd = 0; gd < 4; gd++) begin : g_rck
    initial begin
      #1;
      #(rck_phase_ps[gd]);
      forever begin
        while (!rck_run[gd])
          #100;
        // held low until a common rising edge (align_rck)
        if (rck_resume_ps > longint'($time))
          #(rck_resume_ps - longint'($time));
        // paused for a long readout, then back on its own phase
        if (rck_paused) begin
          @(rck_unpaused);
          #((2 * RCK_PS + 1 + rck_phase_ps[gd] - longint'($time) % RCK_PS) % RCK_PS);
        end
        rck[gd] = 1'b1;
        #(RCK_PS / 2);
        rck[gd] = 1'b0;
        #(RCK_PS / 2);
      end
    end
  end

  // ------------------------------------------------------------------
  // DUT

  logic tap_valid [4];
  logic tap_retry [4];
  logic [TAP_BITS-1:0] tap_data [4];
  logic [15:0] tap_edc [4];
  logic [SHADOW_BITS-1:0] tap_shadow [4];
  logic [CODE_BITS-1:0] phy_code [4];
  logic phy_alt_valid [4];
  logic [6:0] phy_alt_offset [4];
  logic [4:0] phy_scan_bin [4];

  logic cfg_phase;
  logic sched_retry_valid;
  logic sched_retry_ready = 1'b0;
  logic [3:0] sched_retry_device;
  logic [31:0] sched_retry_sequence;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // AXI drive
  // The procedures write axi_drive and raise axi_update, and the inputs are
  // written here. When a class method writes an input itself, Verilator
  // evaluates the logic behind it only at the next clk_cfg edge (as for the
  // resets above), so a new arvalid would be decoded one cycle late.
  typedef struct packed {
    logic [11:0] awaddr;
    logic awvalid;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic wvalid;
    logic bready;
    logic [11:0] araddr;
    logic arvalid;
    logic rready;
  } axi_drive_t;

  axi_drive_t axi_drive = '0;

  event axi_update;

  initial begin
    forever begin
      @(axi_update);
      s_axi_awaddr = axi_drive.awaddr;
      s_axi_awvalid = axi_drive.awvalid;
      s_axi_wdata = axi_drive.wdata;
      s_axi_wstrb = axi_drive.wstrb;
      s_axi_wvalid = axi_drive.wvalid;
      s_axi_bready = axi_drive.bready;
      s_axi_araddr = axi_drive.araddr;
      s_axi_arvalid = axi_drive.arvalid;
      s_axi_rready = axi_drive.rready;
    end
  end

  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  initial begin
    for (int d = 0; d < 4; d++) begin
      tap_valid[d] = 1'b0;
      tap_retry[d] = 1'b0;
      tap_data[d] = '0;
      tap_edc[d] = '0;
      tap_shadow[d] = '0;
    end
  end

  edc_monitor dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .rck0(rck[0]),
    .rck1(rck[1]),
    .rck2(rck[2]),
    .rck3(rck[3]),
    .rck0_rst_n(rck_rst_n[0]),
    .rck1_rst_n(rck_rst_n[1]),
    .rck2_rst_n(rck_rst_n[2]),
    .rck3_rst_n(rck_rst_n[3]),
    .cfg_phase(cfg_phase),
    .phy0_tap_valid(tap_valid[0]),
    .phy0_tap_retry(tap_retry[0]),
    .phy0_tap_data(tap_data[0]),
    .phy0_tap_edc(tap_edc[0]),
    .phy0_tap_shadow(tap_shadow[0]),
    .phy0_code(phy_code[0]),
    .phy0_alt_valid(phy_alt_valid[0]),
    .phy0_alt_offset(phy_alt_offset[0]),
    .phy0_scan_bin(phy_scan_bin[0]),
    .phy1_tap_valid(tap_valid[1]),
    .phy1_tap_retry(tap_retry[1]),
    .phy1_tap_data(tap_data[1]),
    .phy1_tap_edc(tap_edc[1]),
    .phy1_tap_shadow(tap_shadow[1]),
    .phy1_code(phy_code[1]),
    .phy1_alt_valid(phy_alt_valid[1]),
    .phy1_alt_offset(phy_alt_offset[1]),
    .phy1_scan_bin(phy_scan_bin[1]),
    .phy2_tap_valid(tap_valid[2]),
    .phy2_tap_retry(tap_retry[2]),
    .phy2_tap_data(tap_data[2]),
    .phy2_tap_edc(tap_edc[2]),
    .phy2_tap_shadow(tap_shadow[2]),
    .phy2_code(phy_code[2]),
    .phy2_alt_valid(phy_alt_valid[2]),
    .phy2_alt_offset(phy_alt_offset[2]),
    .phy2_scan_bin(phy_scan_bin[2]),
    .phy3_tap_valid(tap_valid[3]),
    .phy3_tap_retry(tap_retry[3]),
    .phy3_tap_data(tap_data[3]),
    .phy3_tap_edc(tap_edc[3]),
    .phy3_tap_shadow(tap_shadow[3]),
    .phy3_code(phy_code[3]),
    .phy3_alt_valid(phy_alt_valid[3]),
    .phy3_alt_offset(phy_alt_offset[3]),
    .phy3_scan_bin(phy_scan_bin[3]),
    .sched_retry_valid(sched_retry_valid),
    .sched_retry_ready(sched_retry_ready),
    .sched_retry_device(sched_retry_device),
    .sched_retry_sequence(sched_retry_sequence),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Scoreboard state

  string test_name;
  string current_test;
  int tests_run = 0;
  longint watchdog_ps;
  longint test_deadline_ps;
  bit debug = 0;
  int errors = 0;
  bit finished = 0;

  channel_model model [4];
  hist_model hist;

  // label of the case in progress, put ahead of each failure
  string fail_context = "";

  function automatic void fail(string text);
    errors++;
    if (fail_context.len() > 0)
      $error("[%0t] %s: %s", $time, fail_context, text);
    else
      $error("[%0t] %s", $time, text);
  endfunction

  // register copies
  bit reg_track = 0;
  int reg_window = MIN_WINDOW;
  int reg_hit_limit = 8;
  int reg_alt_offset = 0;
  int reg_hist_index = 0;
  logic [31:0] reg_status = 32'h0;

  // per-device PHY and traffic state
  longint cycle [4];
  longint edge_time [4];
  logic [4:0] bin_seen [4][16];
  logic [CODE_BITS-1:0] code_seen [4][16];
  bit tap_on [4];
  int valid_permille [4];
  int miss_permille [4];
  int force_miss [4];
  bit miss_on_edc [4];
  int stray_tags [4];
  bit force_hits_full [4];
  bit force_hits_bin [4];
  bit hits_at_bin_end [4];
  bit hits_at_window_end [4];
  int noise_center [4][PINS][2];

  // rck reset tracking, in rck cycles (first edge after a change of the port)
  bit rck_port_low [4];
  longint rck_fall_cycle [4];
  longint rck_rise_cycle [4];
  longint words_uncertain [4];
  longint misses_uncertain [4];
  bit recent_valid [4][8];
  bit recent_miss [4][8];

  // training sessions
  bit session_open [4];
  longint session_write_cycle [4];
  int last_bin [4];
  bit bin_check_on [4];

  // Start probe of training_bounds: up to cycle probe_until the device's
  // samples carry hits only in cycles probe_outside and probe_inside
  bit start_probe [4];
  longint probe_outside [4];
  longint probe_inside [4];
  longint probe_until [4];

  // retry expectations
  typedef struct {
    int seq_number;
    bit optional;
    longint arrival_ps;
    longint word_cycle;
    bit time_retry;
  } expect_t;

  expect_t expect_q [4][$];
  longint offer_ps [4][$];
  int offers [4];
  int offer_base [4];
  int returns_sent [4];
  int return_base [4];
  int mandatory_total [4];
  longint last_return_cycle [4];
  longint return_due [4][$];
  int return_min [4];
  int return_span [4];
  int retry_again_permille [4];
  bit alt_relaxed [4];
  longint quiet_since [4];
  bit alt_prev [4];
  longint alt_wait_ps [4][$];
  bit expect_drop_next [4];
  bit drop_expected [4];
  int requests_seen [4];

  real worst_retry_cycles = 0.0;
  real worst_alt_ns = 0.0;
  int retry_latency_samples = 0;
  int alt_latency_samples = 0;
  bit phase_bins_seen [16];
  int sched_ready_permille = 1000;

  // retry_stall as the bench sees it: the clk_core edge that ended the first
  // stall cycle since the core reset (-1 for none), and the bit that the last
  // read accepted by axi_read must return
  longint stall_first_ps = -1;
  int stall_cycles = 0;
  bit last_read_stall = 0;

  // Scheduler under the test's control. sched_retry_ready follows
  // sched_manual_ready, except for sched_hold cycles in which it is low, and
  // an armed trap holds an offered request in the next core cycle that ends
  // on a clk_cfg edge. The test sets these 50 ps after a clk_core edge, for
  // the cycle that the edge begins.
  bit sched_manual = 0;
  bit sched_manual_ready = 1'b1;
  int sched_hold = 0;
  bit sched_trap = 0;
  longint trap_stall_ps = -1;

  // code checks
  typedef struct {
    int upper;
    int lower;
    longint ready;
    longint deadline;
  } code_allow_t;

  code_allow_t code_allow [4][PINS][$];
  longint code_check_from [4];

  // phy_code launch edges
  // A window's code entries reach phy_code one per rck cycle in lane order,
  // so every pin whose codes move is launched at the window's first entry
  // edge plus its lane. code_move holds the move still to be seen on each
  // pin, and code_first_edge the first entry edge found for each window (by
  // the cycle of its last sample).
  typedef struct {
    bit valid;
    logic [13:0] codes;
    longint ready;
  } code_move_t;

  code_move_t code_move [4][PINS];
  int code_moves_open [4];
  longint code_first_edge [4][longint];
  longint code_timing_from [4];
  longint code_edge_ps [4][64];
  bit code_edges_judged = 0;
  int code_edges_checked = 0;

`ifdef CLOCK_GATE_WATCH
  // Edges of the regional clock gates, counted by clock_gate_watch: slots 0
  // to 3 are the partitions' gates, 4 is the histogram gate
  int gate_edges [5];
  bit gate_found [5];
`endif

  // clk_cfg edge that accepted the last write of axi_write
  longint last_write_ps = 0;

  // Scheduler and controller under the cancel rules. With cancel_rules set,
  // the scheduler takes no request of a device in the 8 clk_core cycles
  // after its rck reset rises, and the controller returns the bursts of
  // retries that a reset cancelled without phy_tap_retry (untagged_due).
  bit cancel_rules = 0;
  longint rck_release_ps [4];
  longint untagged_due [4][$];
  bit manual_returns [4];
  longint accepted_ps [4][$];
  bit alt_owned [4];

  // ALT_OFFSET register history, each change at the clk_cfg edge that took
  // its write, against what phy_alt_offset shows
  typedef struct {
    int value;
    longint since_ps;
  } offset_change_t;

  bit offset_watch = 0;
  offset_change_t offset_history [$];
  int offset_shown [4];
  int offset_changes [4];
  longint offset_min_age [4];

  // HIST_DATA read latency bound of hist_read_stress, in clk_cfg cycles
  int hist_latency_limit = 24;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // ------------------------------------------------------------------
  // Core-side snapshot, taken shortly before each clk_core edge

  bit snap_cfg_phase;
  bit snap_awready;
  bit snap_wready;
  bit snap_bvalid;
  logic [1:0] snap_bresp;
  bit snap_arready;
  bit snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0] snap_rresp;
  bit snap_retry_valid;
  bit snap_retry_ready;
  logic [3:0] snap_retry_device;
  logic [31:0] snap_retry_sequence;
  longint core_cycle = 0;
  longint core_edge_ps = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      core_edge_ps = now_ps();
      #(core_ps - 120);
      snap_cfg_phase = cfg_phase;
      snap_awready = s_axi_awready;
      snap_wready = s_axi_wready;
      snap_bvalid = s_axi_bvalid;
      snap_bresp = s_axi_bresp;
      snap_arready = s_axi_arready;
      snap_rvalid = s_axi_rvalid;
      snap_rdata = s_axi_rdata;
      snap_rresp = s_axi_rresp;
      snap_retry_valid = sched_retry_valid;
      snap_retry_ready = sched_retry_ready;
      snap_retry_device = sched_retry_device;
      snap_retry_sequence = sched_retry_sequence;
    end
  end

  // ------------------------------------------------------------------
  // clk_cfg divider
  //
  // cfg_phase alternates in every clk_core cycle, through a core reset too,
  // and is held high while the AXI reset is asserted. Edges at either end of
  // the AXI reset, where its synchronizer is still switching, are not judged.

  initial begin
    int low_edges;
    int high_edges;
    bit port_low;
    bit held;
    bit defined;
    bit previous;
    low_edges = 0;
    high_edges = 0;
    held = 0;
    defined = 0;
    previous = 0;
    forever begin
      @(posedge clk_core);
      port_low = !cfg_rst_n;
      if (port_low) begin
        low_edges++;
        high_edges = 0;
      end else begin
        if (high_edges == 0)
          held = low_edges >= 4;
        low_edges = 0;
        high_edges++;
      end
      #100;
      if (defined) begin
        if (port_low ? low_edges >= 4 : held && high_edges <= 3) begin
          if (cfg_phase !== 1'b1)
            fail("cfg_phase low while the AXI reset holds the clk_cfg divider open");
        end else if (!port_low && high_edges >= 7 && cfg_phase === previous) begin
          fail($sformatf("cfg_phase %b in two clk_core cycles in a row", previous));
        end
      end
      previous = cfg_phase;
      if (port_low && low_edges >= 4)
        defined = 1;
    end
  end

  // ------------------------------------------------------------------
  // Scheduler model and retry scoreboard

  bit prev_offer_valid = 0;
  bit prev_offer_taken = 0;
  logic [3:0] prev_device = '0;
  logic [31:0] prev_sequence = '0;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit core_logic_reset = 1;
  bit retry_port_defined = 0;
  bit offer_valid;

  // The core logic is in reset from two edges after core_rst_n falls to
  // four edges after it rises; the scheduler port must stay quiet then.
  initial begin
    forever begin
      @(posedge clk_core);
      core_cycle++;
      if (!core_rst_n) begin
        core_reset_edges++;
        core_release_edges = 0;
        if (core_reset_edges >= 2)
          core_logic_reset = 1;
      end else begin
        core_reset_edges = 0;
        core_release_edges++;
        if (core_release_edges >= 6)
          core_logic_reset = 0;
      end
      // The port flops hold their power-up state until the first core reset
      // has cleared them, so the port is read only from then on.
      if (!core_rst_n && core_reset_edges >= 4)
        retry_port_defined = 1;
      offer_valid = snap_retry_valid && retry_port_defined;
      if (offer_valid && ((!core_rst_n && core_reset_edges >= 4) || (core_rst_n && core_logic_reset)))
        fail("sched_retry_valid high while the core is in reset");
      if (offer_valid) begin
        bit new_offer;
        new_offer = !prev_offer_valid || prev_offer_taken;
        if (snap_retry_device == 4'b0)
          fail("sched_retry_valid with an empty device mask");
        for (int d = 0; d < 4; d++)
          if (!snap_retry_device[d] && snap_retry_sequence[8*d +: 8] != 8'd0)
            fail($sformatf("sched_retry_sequence of device %0d not 0 outside the mask", d));
        if (!new_offer && (snap_retry_device != prev_device || snap_retry_sequence != prev_sequence))
          fail("retry request changed while waiting for sched_retry_ready");
        if (new_offer)
          for (int d = 0; d < 4; d++)
            if (snap_retry_device[d]) begin
              offers[d]++;
              offer_ps[d].push_back(now_ps() - core_ps);
              env.match_offer(d, snap_retry_sequence[8*d +: 8], now_ps() - core_ps);
            end
        if (snap_retry_ready)
          for (int d = 0; d < 4; d++)
            if (snap_retry_device[d]) begin
              if (cancel_rules)
                accepted_ps[d].push_back(now_ps());
              if (!manual_returns[d])
                return_due[d].push_back(cycle[d] + return_min[d] + $urandom_range(return_span[d]));
              if (debug)
                $display("[%0t] device %0d: request sequence %0d taken", $time, d, snap_retry_sequence[8*d +: 8]);
            end
      end else if (prev_offer_valid && !prev_offer_taken && !core_logic_reset && core_rst_n) begin
        fail("sched_retry_valid fell before the request was taken");
      end
      if (core_logic_reset) begin
        stall_first_ps = -1;
      end else if (offer_valid && !snap_retry_ready) begin
        stall_cycles++;
        if (stall_first_ps < 0)
          stall_first_ps = now_ps();
      end
      prev_offer_valid = offer_valid;
      prev_offer_taken = offer_valid && snap_retry_ready;
      prev_device = snap_retry_device;
      prev_sequence = snap_retry_sequence;
      #100;
      if (sched_manual) begin
        sched_retry_ready = sched_manual_ready;
        if (sched_hold > 0) begin
          sched_retry_ready = 1'b0;
          sched_hold--;
        end else if (sched_trap && cfg_phase) begin
          sched_trap = 0;
          if (sched_retry_valid) begin
            sched_retry_ready = 1'b0;
            trap_stall_ps = now_ps() - 100 + core_ps;
          end
        end
      end else if (sched_ready_permille >= 1000)
        sched_retry_ready = 1'b1;
      else if (sched_ready_permille <= 0)
        sched_retry_ready = 1'b0;
      else
        sched_retry_ready = ($urandom_range(999) < sched_ready_permille);
      // no request of a device taken at the 8 clk_core edges after its rck reset rises
      if (cancel_rules && sched_retry_ready && sched_retry_valid)
        for (int d = 0; d < 4; d++)
          if (sched_retry_device[d] && now_ps() - 100 + core_ps > rck_release_ps[d]
              && now_ps() - 100 + core_ps <= rck_release_ps[d] + 8 * core_ps)
            sched_retry_ready = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // PHY model

  int records_made [4];

  // each lane's last record
  int lane_last_pin [4][TRACKING_LANES];
  int lane_last_bin [4][TRACKING_LANES];

  logic [31:0] stream_data [$];
  bit tap_quiet = 0;
  bit hist_settled = 1;
  bit collect_records = 0;
  int collected [$];
  bit restart_watch [4];
  bit restart_seen [4];
  bit probe_release [4];
  bit hold_returns = 0;
  longint words_sent [4];
  longint cycles_on [4];
  longint words_off [4];

  for (genvar gd = 0; gd < 4; gd++) begin : g_phy
    initial begin
      forever
        env.phy_cycle(gd);
    end
  end

  // Every change of phy_code, judged where it happens
  for (genvar gd = 0; gd < 4; gd++) begin : g_code_edge
    initial begin
      logic [CODE_BITS-1:0] previous;
      previous = phy_code[gd];
      forever begin
        @(phy_code[gd]);
        env.check_code_edge(gd, previous, phy_code[gd]);
        previous = phy_code[gd];
      end
    end
  end

  bit core_zone_open = 0;

  function automatic bit core_zone();
    return core_zone_open;
  endfunction

  // ------------------------------------------------------------------
  // Bench procedures

  class bench_env;

    // reset ports
    function void drive_core_reset(logic value);
      if (!value && core_rst_next && cancel_rules)
        for (int d = 0; d < 4; d++)
          cancel_returns(d);
      for (int d = 0; d < 4; d++)
        code_timing_hold(d);
      core_rst_next = value;
      -> reset_update;
    endfunction

    function void drive_cfg_reset(logic value);
      cfg_rst_next = value;
      -> reset_update;
    endfunction

    function void drive_rck_resets(logic [3:0] value);
      for (int d = 0; d < 4; d++) begin
        if (value[d] && !rck_rst_next[d])
          rck_released(d);
        if (value[d] != rck_rst_next[d])
          code_timing_hold(d);
      end
      rck_rst_next = value;
      -> reset_update;
    endfunction

    function void drive_rck_reset(int d, logic value);
      if (value && !rck_rst_next[d])
        rck_released(d);
      if (value != rck_rst_next[d])
        code_timing_hold(d);
      rck_rst_next[d] = value;
      -> reset_update;
    endfunction

    // Every burst of device d still due was requested before this reset,
    // so it comes back untagged
    function void cancel_returns(int d);
      while (return_due[d].size() > 0)
        untagged_due[d].push_back(return_due[d].pop_front());
      untagged_due[d].sort();
    endfunction

    function void rck_released(int d);
      rck_release_ps[d] = now_ps();
      if (cancel_rules)
        cancel_returns(d);
    endfunction

    function void mark_optional_after(int d, longint from_ps);
      for (int i = 0; i < expect_q[d].size(); i++)
        if (expect_q[d][i].arrival_ps >= from_ps)
          expect_q[d][i].optional = 1'b1;
    endfunction

    function void match_offer(int d, int seq_number, longint rise_ps);
      expect_t entry;
      bit matched;
      matched = 0;
      while (expect_q[d].size() > 0) begin
        entry = expect_q[d].pop_front();
        if (entry.seq_number == seq_number) begin
          matched = 1;
          break;
        end
        if (!entry.optional) begin
          fail($sformatf("device %0d: retry request with sequence %0d, expected %0d (miss order)", d, seq_number, entry.seq_number));
          matched = 1;
          break;
        end
      end
      if (!matched) begin
        fail($sformatf("device %0d: retry request with sequence %0d and no outstanding miss", d, seq_number));
        return;
      end
      requests_seen[d]++;
      if (entry.time_retry) begin
        real latency;
        latency = real'(rise_ps - entry.arrival_ps) / real'(core_ps);
        retry_latency_samples++;
        if (latency > worst_retry_cycles)
          worst_retry_cycles = latency;
        if (latency > 14.0)
          fail($sformatf("device %0d: retry request %0.2f core cycles after the miss (limit 14)", d, latency));
      end
    endfunction

    function void code_reset_entries(int d, longint ready, longint deadline);
      code_allow_t entry;
      entry.upper = CODE_UPPER_RESET;
      entry.lower = CODE_LOWER_RESET;
      entry.ready = ready;
      entry.deadline = deadline;
      for (int n = 0; n < PINS; n++)
        code_allow[d][n].push_back(entry);
    endfunction

    function void code_extend_deadline(int d, longint deadline);
      for (int n = 0; n < PINS; n++)
        for (int i = 0; i < code_allow[d][n].size(); i++)
          if (code_allow[d][n][i].deadline < deadline)
            code_allow[d][n][i].deadline = deadline;
    endfunction

    function void take_model_output(int d);
      code_update_t update;
      record_t rec;
      code_allow_t entry;
      model[d].advance();
      while (model[d].code_updates.size() > 0) begin
        update = model[d].code_updates.pop_front();
        entry.upper = update.upper;
        entry.lower = update.lower;
        entry.ready = update.ready_cycle;
        entry.deadline = update.deadline_cycle;
        code_allow[d][update.pin].push_back(entry);
        code_move_expect(d, update);
      end
      while (model[d].records.size() > 0) begin
        rec = model[d].records.pop_front();
        if (hist_settled) begin
          hist.add(rec.device, rec.pin, rec.threshold, rec.bin, rec.count);
          if (collect_records)
            collected.push_back(hist_index(rec.device, rec.pin, rec.threshold, rec.bin));
        end else
          hist.add_unknown(rec.device, rec.pin, rec.threshold, rec.bin);
        records_made[d]++;
        lane_last_pin[d][rec.pin / P] = rec.pin;
        lane_last_bin[d][rec.pin / P] = rec.bin;
      end
    endfunction

    function void check_codes(int d, longint c);
      logic [CODE_BITS-1:0] seen;
      int upper;
      int lower;
      bit ok;
      if (c < code_check_from[d])
        return;
      if (session_open[d] && !model[d].origin_known)
        return;
      seen = code_seen[d][c % 16];
      for (int n = 0; n < PINS; n++) begin
        while (code_allow[d][n].size() > 1 && code_allow[d][n][1].deadline <= c)
          void'(code_allow[d][n].pop_front());
        upper = seen[14*n +: 7];
        lower = seen[14*n + 7 +: 7];
        ok = 0;
        for (int i = 0; i < code_allow[d][n].size(); i++)
          if (i == 0 || code_allow[d][n][i].ready <= c)
            if (code_allow[d][n][i].upper == upper && code_allow[d][n][i].lower == lower)
              ok = 1;
        if (!ok) begin
          code_allow_t last;
          last = code_allow[d][n][code_allow[d][n].size() - 1];
          fail($sformatf("device %0d cycle %0d: phy_code pin %0d is %0d/%0d, expected %0d/%0d (deadline %0d)",
                         d, c, n, upper, lower, last.upper, last.lower, last.deadline));
          code_allow[d][n].delete();
          code_allow[d][n].push_back(last);
          code_allow[d][n][0].upper = upper;
          code_allow[d][n][0].lower = lower;
          code_allow[d][n].push_back(last);
        end
      end
    endfunction

    // Code moves are timed only well clear of resets, whose resends share the
    // code FIFO, and with clk_core at its rated period, faster than rck
    function void code_timing_hold(int d);
      foreach (code_move[d][n])
        code_move[d][n].valid = 0;
      code_moves_open[d] = 0;
      code_timing_from[d] = cycle[d] + 100;
    endfunction

    function void code_move_expect(int d, code_update_t update);
      logic [13:0] codes;
      codes = {7'(update.lower), 7'(update.upper)};
      if (update.ready_cycle < code_timing_from[d] || update.ready_cycle < code_check_from[d]
          || core_ps != core_rated_ps || !rck_rst_n[d] || !core_rst_n)
        return;
      if (codes === phy_code[d][14*update.pin +: 14])
        return;
      if (!code_move[d][update.pin].valid)
        code_moves_open[d]++;
      code_move[d][update.pin].valid = 1;
      code_move[d][update.pin].codes = codes;
      code_move[d][update.pin].ready = update.ready_cycle;
    endfunction

    // phy_code is registered on rck, so it changes only at a rising edge,
    // and the change of cycle c was launched by that cycle's edge. Changes
    // are judged once the first full reset has ended, because the outputs
    // are undefined before it. A pin
    // that moves is launched at edge first + lane, and the window's first
    // entry edge comes 9 to 12 edges after its last sample's cycle: the tap
    // register and the hit FIFO write (2 edges), 2 or 3 clk_core edges into
    // the core side and four core registers, then 2 or 3 edges into rck and
    // the code register.
    function void check_code_edge(int d, logic [CODE_BITS-1:0] previous, logic [CODE_BITS-1:0] codes);
      longint c;
      longint ready;
      longint first;
      bit steady;
      c = cycle[d];
      if (!code_edges_judged)
        return;
      if (rck[d] !== 1'b1 || now_ps() != edge_time[d])
        for (int n = 0; n < PINS; n++)
          if (codes[14*n +: 14] !== previous[14*n +: 14])
            fail($sformatf("device %0d: phy_code pin %0d changed from %0d/%0d to %0d/%0d at %0d ps, %0d ps after the rck edge of cycle %0d",
                           d, n, previous[14*n +: 7], previous[14*n + 7 +: 7], codes[14*n +: 7], codes[14*n + 7 +: 7],
                           now_ps(), now_ps() - edge_time[d], c));
      if (code_moves_open[d] == 0)
        return;
      for (int n = 0; n < PINS; n++) begin
        if (code_move[d][n].valid && c - code_move[d][n].ready >= 64) begin
          code_move[d][n].valid = 0;
          code_moves_open[d]--;
        end
        if (!code_move[d][n].valid || codes[14*n +: 14] !== code_move[d][n].codes)
          continue;
        code_move[d][n].valid = 0;
        code_moves_open[d]--;
        ready = code_move[d][n].ready;
        first = c - n / P;
        code_edges_checked++;
        if (debug)
          $display("[%0t] device %0d: pin %0d launched at edge %0d, window's last sample %0d, first entry edge +%0d",
                   $time, d, n, c, ready, first - ready);
        if (code_first_edge[d].exists(ready)) begin
          if (code_first_edge[d][ready] != first)
            fail($sformatf("device %0d: pin %0d (lane %0d) launched its codes at edge %0d, expected %0d (one entry per rck cycle in lane order from edge %0d)",
                           d, n, n / P, c, code_first_edge[d][ready] + n / P, code_first_edge[d][ready]));
          continue;
        end
        code_first_edge[d][ready] = first;
        // rck must have run at its period for the bound in cycles to hold
        steady = c - ready < 64
                 && code_edge_ps[d][c % 64] - code_edge_ps[d][ready % 64] == (c - ready) * RCK_PS;
        if (steady && (first - ready < CODE_FIRST_MIN || first - ready > CODE_FIRST_MAX))
          fail($sformatf("device %0d: codes of the window whose last sample is in cycle %0d start at edge %0d (pin %0d at %0d), expected %0d to %0d edges after it",
                         d, ready, first, n, c, CODE_FIRST_MIN, CODE_FIRST_MAX));
      end
    endfunction

    function void check_bin(int d, longint c);
      int seen;
      int expected;
      seen = phy_scan_bin[d];
      if (rck_port_low[d] || c < rck_rise_cycle[d] + 8) begin
        last_bin[d] = seen;
        return;
      end
      if (c == rck_rise_cycle[d] + 8 && seen != 0 && !(session_open[d] && model[d].origin_known))
        fail($sformatf("device %0d: phy_scan_bin %0d after a reset of rck, expected 0", d, seen));
      if (session_open[d] && !model[d].origin_known && c > session_write_cycle[d]) begin
        if (last_bin[d] != 0 && seen == 0)
          model[d].set_origin(c);
        else if (last_bin[d] == 0 && seen == 1)
          model[d].set_origin(c - longint'(P) * model[d].window_cycles);
        else if (seen != last_bin[d])
          fail($sformatf("device %0d cycle %0d: phy_scan_bin moved from %0d to %0d at a training start", d, c, last_bin[d], seen));
        if (model[d].origin_known && model[d].origin < session_write_cycle[d])
          fail($sformatf("device %0d: training started in cycle %0d, before it was enabled", d, model[d].origin));
      end
      // A core reset restarts training, so the bin returns to 0 once after
      // it and the model follows a new session from there.
      if (restart_watch[d] && session_open[d] && model[d].origin_known && seen == 0 && last_bin[d] != 0
          && model[d].expected_bin(c) != 0) begin
        if (debug)
          $display("device %0d cycle %0d: training restarted after the core reset", d, c);
        restart_watch[d] = 0;
        restart_seen[d] = 1;
        if (!model[d].stopped)
          model[d].stop(c);
        take_model_output(d);
        model[d].start(reg_window, reg_hit_limit);
        model[d].set_origin(c);
      end
      if (bin_check_on[d]) begin
        if (session_open[d] && model[d].origin_known && !model[d].stopped) begin
          expected = model[d].expected_bin(c);
          if (expected >= 0 && expected != seen)
            fail($sformatf("device %0d cycle %0d: phy_scan_bin %0d, expected %0d", d, c, seen, expected));
        end else if (!session_open[d] && seen != last_bin[d]) begin
          fail($sformatf("device %0d cycle %0d: phy_scan_bin moved to %0d with training stopped", d, c, seen));
        end
      end
      last_bin[d] = seen;
    endfunction

    function void check_alt(int d, longint c);
      bit alt;
      longint t;
      int offered;
      alt = phy_alt_valid[d];
      t = edge_time[d];
      if (debug && alt != alt_prev[d])
        $display("[%0t] device %0d cycle %0d: phy_alt_valid %0d (offers %0d, returns %0d, misses %0d, relaxed %0d)",
                 $time, d, c, alt, offers[d], returns_sent[d], mandatory_total[d], alt_relaxed[d]);
      if (alt && !alt_prev[d]) begin
        while (alt_wait_ps[d].size() > 0 && alt_wait_ps[d][0] <= t) begin
          real latency;
          latency = real'(t - alt_wait_ps[d].pop_front()) / 1000.0;
          alt_latency_samples++;
          if (latency > worst_alt_ns)
            worst_alt_ns = latency;
        end
      end
      if (!alt && alt_wait_ps[d].size() > 0 && t - alt_wait_ps[d][0] > 22000 && !alt_relaxed[d]) begin
        fail($sformatf("device %0d: phy_alt_valid not high 22 ns after a miss", d));
        void'(alt_wait_ps[d].pop_front());
      end
      if (alt && phy_alt_offset[d] != reg_alt_offset[6:0] && !alt_relaxed[d])
        fail($sformatf("device %0d: phy_alt_offset %0d, expected %0d", d, phy_alt_offset[d], reg_alt_offset));
      if (!alt_relaxed[d]) begin
        offered = 0;
        for (int i = 0; i < offer_ps[d].size(); i++)
          if (offer_ps[d][i] <= t - 8000)
            offered++;
        if (offered - offer_base[d] > returns_sent[d] - return_base[d] && !alt)
          fail($sformatf("device %0d cycle %0d: phy_alt_valid low with %0d retries issued and %0d returned",
                         d, c, offered - offer_base[d], returns_sent[d] - return_base[d]));
        if (alt && mandatory_total[d] == returns_sent[d] - return_base[d] && c - last_return_cycle[d] > 10
            && expect_q[d].size() == 0 && return_due[d].size() == 0)
          fail($sformatf("device %0d cycle %0d: phy_alt_valid high with every retry returned (%0d misses, %0d returns)",
                         d, c, mandatory_total[d], returns_sent[d] - return_base[d]));
      end
      alt_prev[d] = alt;
    endfunction

    // Around resets the alternate-code checks pause until the device is quiet
    function void relax_alt(int d);
      alt_relaxed[d] = 1;
      quiet_since[d] = -1;
      alt_wait_ps[d].delete();
    endfunction

    // A device is quiet when nothing of its retries is in flight; the
    // alternate-code checks then start again from a clean count.
    function void settle_retries(int d, longint c);
      if (expect_q[d].size() == 0 && return_due[d].size() == 0 && c - last_return_cycle[d] > 20 &&
          alt_wait_ps[d].size() == 0 && !rck_port_low[d] && c > rck_rise_cycle[d] + 10 &&
          core_rst_n && !core_logic_reset) begin
        if (quiet_since[d] < 0)
          quiet_since[d] = c;
        if (alt_relaxed[d] && c - quiet_since[d] > 40 && !alt_owned[d]) begin
          alt_relaxed[d] = 1'b0;
          mandatory_total[d] = 0;
          return_base[d] = returns_sent[d];
          offer_base[d] = 0;
          for (int i = 0; i < offer_ps[d].size(); i++)
            if (offer_ps[d][i] <= edge_time[d] - 8000)
              offer_base[d]++;
        end
      end else begin
        quiet_since[d] = -1;
      end
    endfunction

    // The sample of cycle c is the last of a window of the open session.
    // Before the first bin step the bench does not know the windows yet.
    function bit window_end_sample(int d, longint c);
      longint position;
      if (!model[d].training || !model[d].origin_known)
        return 0;
      position = c - PHY_LATENCY + 1 - model[d].origin;
      return position > 0 && position % model[d].window_cycles == 0;
    endfunction

    function void make_hits(int d, longint c, output logic [SHADOW_BITS-1:0] shadow,
                                      output byte unsigned upper[PINS], output byte unsigned lower[PINS]);
      int bin;
      logic [CODE_BITS-1:0] codes;
      int position;
      int distance;
      int chance;
      int hits;
      logic [31:0] draw;
      bit window_end;
      bin = bin_seen[d][(c - PHY_LATENCY) % 16];
      codes = code_seen[d][(c - PHY_LATENCY) % 16];
      window_end = hits_at_window_end[d] && window_end_sample(d, c);
      for (int n = 0; n < PINS; n++)
        for (int t = 0; t < 2; t++) begin
          if (start_probe[d] && c <= probe_until[d]) begin
            hits = (c == probe_outside[d] || c == probe_inside[d]) ? 4 : 0;
          end else if (force_hits_full[d]) begin
            hits = 4;
          end else if (force_hits_bin[d]) begin
            hits = 1 + (bin + n + t) % 4;
          end else if (hits_at_bin_end[d]) begin
            hits = (int'(bin_seen[d][(c - PHY_LATENCY + 1) % 16]) == bin + 1) ? 1 + (bin + n + t) % 4 : 0;
          end else if (hits_at_window_end[d]) begin
            hits = window_end ? 1 + (bin + n + t) % 4 : 0;
          end else begin
            position = int'(codes[14*n + 7*t +: 7]) + bin - 16;
            distance = position - noise_center[d][n][t];
            if (distance < 0)
              distance = -distance;
            chance = 12 + ((distance < 6) ? (6 - distance) * 38 : 0);
            draw = $urandom;
            hits = 0;
            for (int k = 0; k < 4; k++)
              if (int'(draw[8*k +: 8]) < chance)
                hits++;
          end
          if (t == 0)
            upper[n] = byte'(hits);
          else
            lower[n] = byte'(hits);
          shadow[8*n + 4*t +: 4] = 4'((1 << hits) - 1) << (($urandom_range(3) * (4 - hits)) / 3);
        end
    endfunction

    // Word acceptance by the rck side, from the port's history:
    // 0 ignored, 1 counted, 2 either. The word driven in cycle c is registered
    // at edge c + 1, and rck_rise_cycle is the first edge that sees the port
    // high, so the fourth edge takes the word of cycle rck_rise_cycle + 2.
    function int word_fate(int d, longint c);
      if (rck_port_low[d])
        return (c <= rck_fall_cycle[d] + 2) ? 2 : 0;
      if (c < rck_rise_cycle[d] + 2)
        return (c <= rck_fall_cycle[d] + 2) ? 2 : 0;
      return 1;
    endfunction

    task phy_cycle(int d);
      longint c;
      logic [TAP_BITS-1:0] data;
      logic [15:0] edc;
      logic [15:0] computed;
      logic [SHADOW_BITS-1:0] shadow;
      byte unsigned upper [PINS];
      byte unsigned lower [PINS];
      bit valid;
      bit retry;
      bit stray;
      bit plain;
      bit corrupt;
      int fate;
      word_result_t result;
      expect_t entry;

      @(posedge rck[d]);
      cycle[d]++;
      c = cycle[d];
      edge_time[d] = now_ps();
      code_edge_ps[d][c % 64] = edge_time[d];
      if (!rck_rst_n[d] && !rck_port_low[d]) begin
        rck_port_low[d] = 1;
        rck_fall_cycle[d] = c;
        for (int k = 1; k <= 5; k++) begin
          if (recent_valid[d][(c - k) % 8])
            words_uncertain[d]++;
          if (recent_miss[d][(c - k) % 8])
            misses_uncertain[d]++;
        end
        for (int i = 0; i < expect_q[d].size(); i++)
          if (expect_q[d][i].word_cycle >= c - 5)
            expect_q[d][i].optional = 1'b1;
      end
      if (rck_rst_n[d] && rck_port_low[d]) begin
        rck_port_low[d] = 0;
        rck_rise_cycle[d] = c;
      end

      #500;
      bin_seen[d][c % 16] = phy_scan_bin[d];
      code_seen[d][c % 16] = phy_code[d];
      check_bin(d, c);
      if (model[d].training)
        take_model_output(d);
      check_codes(d, c);
      check_alt(d, c);
      if (offset_watch)
        watch_offset(d);
      settle_retries(d, c);

      #150;
      valid = tap_on[d] && ($urandom_range(999) < valid_permille[d]);
      retry = 0;
      stray = 0;
      plain = 0;
      if (!probe_release[d] && !hold_returns && return_due[d].size() > 0 && return_due[d][0] <= c) begin
        void'(return_due[d].pop_front());
        valid = 1;
        retry = 1;
      end else if (!probe_release[d] && !hold_returns && untagged_due[d].size() > 0 && untagged_due[d][0] <= c) begin
        void'(untagged_due[d].pop_front());
        valid = 1;
        plain = 1;
      end else if (tap_on[d] && stray_tags[d] > 0 && valid) begin
        stray_tags[d]--;
        retry = 1;
        stray = 1;
      end
      // A long readout with the tap idle skips the random draws, which take
      // about half of the run's time there.
      if (tap_quiet && !valid) begin
        data = '0;
        shadow = '0;
        for (int n = 0; n < PINS; n++) begin
          upper[n] = 0;
          lower[n] = 0;
        end
      end else begin
        for (int k = 0; k < TAP_BITS / 32; k++)
          data[32*k +: 32] = $urandom;
        make_hits(d, c, shadow, upper, lower);
      end
      computed = valid ? crc16(data) : 16'h0;
      edc = computed;
      corrupt = 0;
      if (valid && !plain) begin
        if (force_miss[d] > 0 && !retry) begin
          force_miss[d]--;
          corrupt = 1;
        end else if (retry ? ($urandom_range(999) < retry_again_permille[d]) : ($urandom_range(999) < miss_permille[d])) begin
          corrupt = 1;
        end
      end
      if (corrupt) begin
        if (miss_on_edc[d])
          begin int flip; flip = $urandom_range(15); edc[flip] = ~edc[flip]; end
        else
          begin int flip; flip = $urandom_range(TAP_BITS - 1); data[flip] = ~data[flip]; end
      end

      tap_valid[d] = valid;
      tap_retry[d] = retry;
      tap_data[d] = data;
      tap_edc[d] = edc;
      tap_shadow[d] = shadow;

      fate = word_fate(d, c);
      if (tap_on[d])
        cycles_on[d]++;
      if (valid && fate == 1) begin
        words_sent[d]++;
        if (!tap_on[d])
          words_off[d]++;
      end
      recent_valid[d][c % 8] = valid && fate != 0;
      recent_miss[d][c % 8] = 0;
      if (debug && retry)
        $display("[%0t] device %0d cycle %0d: tagged word, fate %0d, stray %0d", $time, d, c, fate, stray);
      if (retry && !stray && fate != 0) begin
        returns_sent[d]++;
        last_return_cycle[d] = c;
      end
      if (valid && fate != 0) begin
        result = model[d].word_checked(crc16(data), edc);
        if (fate == 2) begin
          words_uncertain[d]++;
          if (result.miss)
            misses_uncertain[d]++;
        end
        if (result.miss) begin
          recent_miss[d][c % 8] = 1;
          if (expect_drop_next[d]) begin
            expect_drop_next[d] = 0;
            drop_expected[d] = 1;
          end else begin
            entry.seq_number = result.seq_number;
            entry.optional = (fate == 2) || core_zone();
            entry.arrival_ps = now_ps();
            entry.word_cycle = c;
            entry.time_retry = !entry.optional && expect_q[d].size() == 0 && sched_ready_permille >= 1000
                               && !alt_relaxed[d];
            if (entry.time_retry)
              phase_bins_seen[((now_ps() - core_edge_ps) % core_ps) * 16 / core_ps] = 1;
            if (!entry.optional)
              mandatory_total[d]++;
            if (!entry.optional && !alt_prev[d] && expect_q[d].size() == 0 && !alt_relaxed[d]
                && return_due[d].size() == 0)
              alt_wait_ps[d].push_back(now_ps());
            expect_q[d].push_back(entry);
            if (debug)
              $display("[%0t] device %0d cycle %0d: miss, sequence %0d, optional %0d, relaxed %0d",
                       $time, d, c, entry.seq_number, entry.optional, alt_relaxed[d]);
          end
        end
      end else if (valid && fate == 0 && retry && !stray) begin
        // a return lost in reset is never counted by the rck side
      end
      model[d].sample(c, valid && fate != 0, upper, lower);
    endtask

    task cfg_edge();
      do
        @(posedge clk_core);
      while (!snap_cfg_phase);
    endtask

    task axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp);
      bit aw_done;
      bit w_done;
      cfg_edge();
      #100;
      axi_drive.awaddr = addr;
      axi_drive.awvalid = 1'b1;
      axi_drive.wdata = data;
      axi_drive.wstrb = strb;
      axi_drive.wvalid = 1'b1;
      axi_drive.bready = 1'b1;
      -> axi_update;
      aw_done = 0;
      w_done = 0;
      while (!(aw_done && w_done)) begin
        cfg_edge();
        if (snap_bvalid)
          fail("bvalid earlier the write was accepted");
        if (snap_awready && axi_drive.awvalid)
          aw_done = 1;
        if (snap_wready && axi_drive.wvalid)
          w_done = 1;
        if (aw_done && w_done) begin
          last_write_ps = now_ps();
          write_taken(addr, data, strb);
        end
        #100;
        if (aw_done)
          axi_drive.awvalid = 1'b0;
        if (w_done)
          axi_drive.wvalid = 1'b0;
        -> axi_update;
      end
      note_write(addr, data, strb);
      do
        cfg_edge();
      while (!snap_bvalid);
      resp = snap_bresp;
      #100;
      axi_drive.bready = 1'b0;
      -> axi_update;
    endtask

    task axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
      cfg_edge();
      #100;
      axi_drive.araddr = addr;
      axi_drive.arvalid = 1'b1;
      axi_drive.rready = 1'b1;
      -> axi_update;
      do
        cfg_edge();
      while (!snap_arready);
      last_read_stall = retry_stall_before(now_ps());
      #100;
      axi_drive.arvalid = 1'b0;
      -> axi_update;
      do
        cfg_edge();
      while (!snap_rvalid);
      data = snap_rdata;
      resp = snap_rresp;
      if (addr == REG_HIST_DATA && resp == 2'b00)
        reg_hist_index = (reg_hist_index + 1) % 8192;
      #100;
      axi_drive.rready = 1'b0;
      -> axi_update;
    endtask

    function void note_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [31:0] merged;
      logic [31:0] mask;
      mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      case (addr)
        REG_CONTROL: begin
          merged = (data & mask) | ({31'b0, reg_track} & ~mask);
          reg_track = merged[0];
        end
        REG_WINDOW: begin
          merged = (data & mask) | (32'(reg_window) & ~mask);
          reg_window = int'(merged[15:0]);
        end
        REG_HIT_LIMIT: begin
          merged = (data & mask) | (32'(reg_hit_limit) & ~mask);
          reg_hit_limit = int'(merged[15:0]);
        end
        REG_ALT_OFFSET: begin
          merged = (data & mask) | (32'(reg_alt_offset) & ~mask);
          reg_alt_offset = int'(merged[6:0]);
        end
        REG_HIST_INDEX: begin
          merged = (data & mask) | (32'(reg_hist_index) & ~mask);
          reg_hist_index = int'(merged[12:0]);
        end
        default: ;
      endcase
    endfunction

    task write_reg(input logic [11:0] addr, input logic [31:0] data);
      logic [1:0] resp;
      axi_write(addr, data, 4'hF, resp);
      if (resp != 2'b00)
        fail($sformatf("write of 0x%03h answered %0d", addr, resp));
    endtask

    task write_refused(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input string what);
      logic [1:0] resp;
      axi_write(addr, data, strb, resp);
      if (resp != 2'b10)
        fail($sformatf("%s: write of 0x%03h (%s) with wstrb %04b answered %0d, expected SLVERR (2)",
                       what, addr, register_name(addr), strb, resp));
    endtask

    task read_reg(input logic [11:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      axi_read(addr, data, resp);
      if (resp != 2'b00)
        fail($sformatf("read of 0x%03h answered %0d", addr, resp));
    endtask

    task expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      read_reg(addr, data);
      if (data !== expected)
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    task wait_core(int n);
      repeat (n) @(posedge clk_core);
    endtask

    task wait_rck(int d, int n);
      repeat (n) @(posedge rck[d]);
      #1;
    endtask

    task traffic(bit on, int valid_rate, int miss_rate);
      for (int d = 0; d < 4; d++) begin
        tap_on[d] = on;
        valid_permille[d] = valid_rate;
        miss_permille[d] = miss_rate;
      end
    endtask

    // Wait until every issued retry has come back and the requests are drained
    task drain_retries(int limit_ns);
      int waited;
      bit busy;
      waited = 0;
      do begin
        busy = 0;
        for (int d = 0; d < 4; d++)
          for (int i = 0; i < expect_q[d].size(); i++)
            if (!expect_q[d][i].optional)
              busy = 1;
        for (int d = 0; d < 4; d++)
          if (return_due[d].size() > 0 || untagged_due[d].size() > 0)
            busy = 1;
        if (busy) begin
          #1000;
          waited++;
        end
      end while (busy && waited < limit_ns);
      if (busy)
        for (int d = 0; d < 4; d++)
          if (expect_q[d].size() > 0 && !expect_q[d][0].optional)
            fail($sformatf("device %0d: miss with sequence %0d never requested", d, expect_q[d][0].seq_number));
      #40000;
      for (int d = 0; d < 4; d++)
        while (expect_q[d].size() > 0 && expect_q[d][0].optional)
          void'(expect_q[d].pop_front());
    endtask

    // Stored status must be within what the model allows; then take the DUT's
    // figure as the new base so that later checks stay exact.
    task check_stats(string what);
      logic [31:0] words;
      logic [31:0] misses;
      // no word may reach the tap while the counters are read
      for (int d = 0; d < 4; d++)
        if (tap_on[d])
          fail("bench: status read with the tap running");
      hold_returns = 1;
      wait_core(40);
      for (int d = 0; d < 4; d++) begin
        read_reg(REG_STAT_BASE + 12'(8 * d), words);
        read_reg(REG_STAT_BASE + 12'(8 * d + 4), misses);
        if (longint'(words) > longint'(model[d].words[31:0]) ||
            longint'(words) + words_uncertain[d] < longint'(model[d].words[31:0]))
          fail($sformatf("%s: STAT_WORDS of device %0d is %0d, model %0d (%0d uncertain)",
                         what, d, words, model[d].words, words_uncertain[d]));
        if (longint'(misses) > longint'(model[d].misses[31:0]) ||
            longint'(misses) + misses_uncertain[d] < longint'(model[d].misses[31:0]))
          fail($sformatf("%s: STAT_MISSES of device %0d is %0d, model %0d (%0d uncertain)",
                         what, d, misses, model[d].misses, misses_uncertain[d]));
        model[d].words = words;
        model[d].misses = misses;
        words_uncertain[d] = 0;
        misses_uncertain[d] = 0;
      end
      hold_returns = 0;
    endtask

    // Allow any count after resets whose crossing effect is not decided
    task rebase_stats();
      for (int d = 0; d < 4; d++) begin
        words_uncertain[d] = model[d].words;
        misses_uncertain[d] = model[d].misses;
      end
    endtask

    // retry_stall (bit 17) is compared with the bench's own record of stalls
    task expect_status(logic [31:0] expected, string what);
      logic [31:0] data;
      read_reg(REG_STATUS, data);
      expected[RETRY_STALL_BIT] = last_read_stall;
      if (data !== expected)
        fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, data, expected));
    endtask

    task wait_hist_idle(int limit_ns);
      logic [31:0] data;
      int waited;
      waited = 0;
      do begin
        read_reg(REG_STATUS, data);
        waited += 10;
        if (data[16])
          #10000;
      end while (data[16] && waited < limit_ns);
      if (data[16])
        fail("hist_busy still set");
    endtask

    // Start training on every device; window and limit are taken now
    task start_training();
      for (int d = 0; d < 4; d++) begin
        if (model[d].training)
          fail("start_training while a session is open");
        model[d].start(reg_window, reg_hit_limit);
        session_open[d] = 1;
        session_write_cycle[d] = cycle[d];
      end
      write_reg(REG_CONTROL, 32'h1);
    endtask

    // Cycle of device d whose rck edge is the last at or before time t, with
    // rck at its period
    function longint cycle_at(int d, longint t);
      if (t >= edge_time[d])
        return cycle[d] + (t - edge_time[d]) / RCK_PS;
      return cycle[d] - (edge_time[d] - t + RCK_PS - 1) / RCK_PS;
    endfunction

    // Training starts or stops on each rck side three clk_core registers
    // after the clk_cfg edge that accepts the CONTROL write, then through the
    // request synchronizer (2 or 3 rck edges) and two rck registers, and by
    // the 8th rck edge after the accept at the latest. These are the first
    // and last cycles of device d that can be the first one with the new
    // setting.
    function longint enable_earliest(int d, longint accept_ps);
      return cycle_at(d, accept_ps + 3 * core_ps - 1) + 4;
    endfunction

    function longint enable_latest(int d, longint accept_ps);
      return cycle_at(d, accept_ps) + 8;
    endfunction

    // A window whose last sample falls between the two counts or not as the
    // synchronizer resolves, so no open session may have one there.
    function bit stop_ambiguous(int d, longint accept_ps);
      longint earliest;
      earliest = enable_earliest(d, accept_ps);
      if (!session_open[d] || (model[d].stopped && model[d].stop_cycle <= earliest))
        return 0;
      return model[d].window_ends_within(earliest, enable_latest(d, accept_ps) - 1);
    endfunction

    // Stop training on every device. The windows of a device whose rck was
    // reset during the session lie elsewhere than device 0's, so the write
    // waits for a clk_cfg edge that is clear for all four. It also comes 16
    // rck cycles or more after the previous write, so that no transfer of
    // the configuration word is under way.
    task stop_training();
      longint accept_ps;
      longint latest;
      bit clear;
      int edges;
      for (int d = 0; d < 4; d++)
        while (!model[d].origin_known)
          @(posedge clk_core);
      edges = 0;
      forever begin
        cfg_edge();
        #1;
        // write_reg drives at the next clk_cfg edge and is accepted at the one after
        accept_ps = core_edge_ps + 4 * core_ps;
        clear = accept_ps - last_write_ps >= 16 * RCK_PS;
        for (int d = 0; d < 4; d++)
          if (stop_ambiguous(d, accept_ps))
            clear = 0;
        if (clear)
          break;
        edges++;
        if (edges == 1000) begin
          fail("bench: 1000 clk_cfg edges without a training stop clear of every device's window ends");
          break;
        end
      end
      write_reg(REG_CONTROL, 32'h0);
      for (int d = 0; d < 4; d++) begin
        if (stop_ambiguous(d, last_write_ps))
          fail($sformatf("bench: training stop accepted at %0d ps, planned %0d ps, where a window of device %0d may end",
                         last_write_ps, accept_ps, d));
        latest = enable_latest(d, last_write_ps);
        if (debug)
          $display("[%0t] device %0d: training stops in cycles %0d to %0d, origin %0d, window %0d",
                   $time, d, enable_earliest(d, last_write_ps), latest, model[d].origin, model[d].window_cycles);
        if (!model[d].stopped || model[d].stop_cycle > latest)
          model[d].stop(latest);
        take_model_output(d);
      end
      wait_rck(0, 100);
      for (int d = 0; d < 4; d++) begin
        take_model_output(d);
        model[d].training = 0;
        session_open[d] = 0;
      end
    endtask

    // Stop so that the last sample the rck side takes is the last of a
    // window. The window then closes in the partition with only its own work
    // holding the tracking gate open. Each rck is held after the edge of the
    // cycle two before that sample while the write goes out, and training
    // ends on the rck side at the third edge after the hold (two synchronizer
    // flops and the window counter).
    task stop_at_window_end();
      longint window [4];
      longint last [4];
      int held;
      int confirmed;
      for (int d = 0; d < 4; d++) begin
        while (!model[d].origin_known)
          @(posedge clk_core);
        window[d] = (cycle[d] - model[d].origin) / model[d].window_cycles + 1;
        last[d] = model[d].window_last_sample(window[d]);
      end
      held = 0;
      while (held < 4) begin
        @(posedge rck[0] or posedge rck[1] or posedge rck[2] or posedge rck[3]);
        #1;
        for (int d = 0; d < 4; d++)
          if (rck_run[d] && cycle[d] >= last[d] - 2) begin
            if (cycle[d] != last[d] - 2)
              fail($sformatf("bench: rck of device %0d held in cycle %0d, planned %0d", d, cycle[d], last[d] - 2));
            rck_run[d] = 0;
            held++;
          end
      end
      write_reg(REG_CONTROL, 32'h0);
      wait_core(4);
      for (int d = 0; d < 4; d++) begin
        model[d].stop(last[d] + 1);
        rck_run[d] = 1;
      end
      wait_rck(0, 100);
      for (int d = 0; d < 4; d++) begin
        take_model_output(d);
        model[d].training = 0;
        session_open[d] = 0;
      end

      // every record of the last window in the histogram, nothing dropped
      wait_core(200);
      expect_status(32'h0, "stop at a window end");
      confirmed = 0;
      for (int d = 0; d < 4; d++)
        for (int l = 0; l < TRACKING_LANES; l++)
          for (int t = 0; t < 2; t++)
            hist_check_field(hist_index(d, lane_pin(l, window[d]), t, sweep_bin(window[d])), confirmed, 0);
      $display("training: stop at a window end, %0d fields of the last windows confirmed", confirmed);
    endtask

    task wait_windows(int windows);
      for (int d = 0; d < 4; d++)
        while (!model[d].origin_known)
          @(posedge clk_core);
      while (cycle[0] < model[0].window_last_sample(windows - 1) + 2)
        @(posedge rck[0]);
    endtask

    task hist_check_field(int index, ref int confirmed, input bit quiet);
      logic [31:0] data;
      if (reg_hist_index != index)
        write_reg(REG_HIST_INDEX, 32'(index));
      read_reg(REG_HIST_DATA, data);
      if (!hist.known(index)) begin
        if (data[31:16] != 16'd0)
          fail($sformatf("histogram index 0x%04h reads 0x%08h, above 16 bits", index, data));
      end else if (data[31:16] != 16'd0 || data[15:0] != 16'(hist.get(index))) begin
        fail($sformatf("histogram index 0x%04h (device %0d pin %0d threshold %0d bin %0d) reads %0d, model %0d",
                       index, index >> 11, (index >> 6) & 31, (index >> 5) & 1, index & 31, data, hist.get(index)));
      end else if (data[15:0] != 0) begin
        confirmed++;
      end
    endtask

    // Read back the fields of windows 0 to windows-1 of the devices in mask
    task hist_check_windows(logic [3:0] mask, int windows, ref int confirmed);
      int bin_count;
      bin_count = (windows + P - 1) / P;
      for (int d = 0; d < 4; d++)
        if (mask[d])
          for (int n = 0; n < PINS; n++)
            for (int t = 0; t < 2; t++)
              for (int b = 0; b < bin_count && b < 32; b++)
                hist_check_field(hist_index(d, n, t, b), confirmed, 0);
    endtask

    // HIST_DATA reads back to back from a given index, one outstanding at a
    // time, into stream_data
    task hist_stream(int first, int count);
      int accepted;
      int edges;
      if (reg_hist_index != first)
        write_reg(REG_HIST_INDEX, 32'(first));
      stream_data.delete();
      accepted = 0;
      edges = 0;
      cfg_edge();
      #100;
      axi_drive.araddr = REG_HIST_DATA;
      axi_drive.arvalid = 1'b1;
      axi_drive.rready = 1'b1;
      -> axi_update;
      while (stream_data.size() < count && edges < 40 * count) begin
        cfg_edge();
        edges++;
        if (snap_arready && axi_drive.arvalid)
          accepted++;
        if (snap_rvalid) begin
          if (snap_rresp != 2'b00)
            fail($sformatf("HIST_DATA read %0d from index 0x%04h answered %0d", stream_data.size(), first, snap_rresp));
          stream_data.push_back(snap_rdata);
        end
        if (accepted == count && axi_drive.arvalid) begin
          #100;
          axi_drive.arvalid = 1'b0;
          -> axi_update;
        end
      end
      #100;
      axi_drive.arvalid = 1'b0;
      axi_drive.rready = 1'b0;
      -> axi_update;
      if (stream_data.size() < count)
        fail($sformatf("HIST_DATA stream from index 0x%04h: %0d of %0d reads answered", first, stream_data.size(), count));
      reg_hist_index = (first + accepted) % 8192;
    endtask

    // Every rck holds its next rising edge until one common instant, so
    // that from then on all four rise together.
    task align_rck();
      rck_resume_ps = (now_ps() / RCK_PS + 3) * RCK_PS + 1;
      wait_rck(0, 4);
      for (int d = 1; d < 4; d++)
        if (edge_time[d] != edge_time[0])
          fail($sformatf("bench: rck of device %0d rises at %0d ps, device 0 at %0d ps after the alignment",
                         d, edge_time[d], edge_time[0]));
    endtask

    function void core_reset_begin();
      core_zone_open = 1;
      for (int d = 0; d < 4; d++) begin
        mark_optional_after(d, now_ps() - 12000);
        for (int i = 0; i < expect_q[d].size(); i++)
          expect_q[d][i].optional = 1'b1;
        relax_alt(d);
        alt_wait_ps[d].delete();
      end
    endfunction

    task pulse_core_reset(int cycles);
      core_reset_assert();
      wait_core(cycles);
      #37;
      core_reset_release();
      core_reset_settle();
    endtask

    function void core_reset_assert();
      drive_core_reset(1'b0);
      core_reset_begin();
    endfunction

    function void core_reset_release();
      drive_core_reset(1'b1);
      for (int d = 0; d < 4; d++) begin
        model[d].core_reset();
        session_open[d] = 0;
        code_reset_entries(d, cycle[d], cycle[d] + 70);
      end
      hist.clear();
    endfunction

    task core_reset_settle();
      wait_core(6);
      prev_offer_valid = 0;
      wait_core(4);
      core_zone_open = 0;
    endtask

    task pulse_rck_reset(int d, int cycles);
      wait_rck(d, 1);
      #211;
      rck_reset_assert(d);
      wait_rck(d, cycles);
      #300;
      rck_reset_release(d);
    endtask

    // The open window is discarded from the first edge that sees the port
    // low. The model learns that now, because a short window can end its
    // samples before the reset is released.
    function void rck_reset_assert(int d);
      drive_rck_reset(d, 1'b0);
      if (debug)
        $display("[%0t] device %0d: rck reset asserted", $time, d);
      if (session_open[d])
        model[d].stop(cycle[d] + 1);
      relax_alt(d);
    endfunction

    function void rck_reset_release(int d);
      drive_rck_reset(d, 1'b1);
      if (session_open[d]) begin
        model[d].stop(rck_fall_cycle[d]);
        take_model_output(d);
      end
      model[d].rck_reset();
      code_extend_deadline(d, cycle[d] + 80);
      if (reg_track) begin
        model[d].start(reg_window, model[d].hit_limit);
        session_open[d] = 1;
        session_write_cycle[d] = cycle[d];
        last_bin[d] = 0;
      end else begin
        session_open[d] = 0;
      end
    endfunction

    // Reset of one rck domain with its clock stopped, so that only the core
    // side's view can hide the drop flags
    task stopped_rck_reset(int d, logic [31:0] expected, string what);
      wait_rck(d, 1);
      rck_run[d] = 0;
      wait_core(4);
      rck_reset_assert(d);
      wait_core(8);
      expect_status(expected, what);
      rck_run[d] = 1;
      wait_rck(d, 16);
      #300;
      rck_reset_release(d);
    endtask

    task power_on();
      drive_core_reset(1'b0);
      drive_cfg_reset(1'b0);
      drive_rck_resets('0);
      core_zone_open = 1;
      wait_core(24);
      #50;
      drive_core_reset(1'b1);
      drive_cfg_reset(1'b1);
      drive_rck_resets('1);
      after_full_reset();
    endtask

    // Every domain was in reset together: crossing state is initialized
    task after_full_reset();
      reg_track = 0;
      reg_window = MIN_WINDOW;
      reg_hit_limit = 8;
      reg_alt_offset = 0;
      reg_hist_index = 0;
      reg_status = 32'h0;
      hist.clear();
      for (int d = 0; d < 4; d++) begin
        model[d].crossing_init();
        session_open[d] = 0;
        for (int n = 0; n < PINS; n++)
          code_allow[d][n].delete();
        code_reset_entries(d, cycle[d], cycle[d] + 80);
        code_check_from[d] = cycle[d] + 80;
        words_uncertain[d] = 0;
        misses_uncertain[d] = 0;
        expect_q[d].delete();
        return_due[d].delete();
        relax_alt(d);
        last_bin[d] = 0;
        bin_check_on[d] = 0;
      end
      wait_core(70);
      prev_offer_valid = 0;
      core_zone_open = 0;
      code_edges_judged = 1;
      for (int d = 0; d < 4; d++)
        bin_check_on[d] = 1;
    endtask

    task run_workload();
      longint sent_before;
      longint cycles_before;
      longint off_before;
      longint first_ps;
      longint last_ps;
      logic [31:0] words_before;
      logic [31:0] words_after;
      int confirmed;
      int windows;
      real updates;
      real words_rate;

      windows = 8;
      power_on();
      wait_hist_idle(2000);
      write_reg(REG_HIT_LIMIT, 32'd14);
      write_reg(REG_ALT_OFFSET, 32'h2A);
      sched_ready_permille = 900;
      read_reg(REG_STAT_BASE, words_before);

      sent_before = words_sent[0];
      cycles_before = cycles_on[0];
      off_before = words_off[0];
      traffic(1, 1000, 4);
      start_training();
      wait_windows(windows);
      stop_training();
      traffic(0, 1000, 4);

      first_ps = 64'h7fffffffffffffff;
      last_ps = 0;
      for (int d = 0; d < 4; d++) begin
        longint begin_ps;
        longint end_ps;
        begin_ps = edge_time[d] - (cycle[d] - model[d].origin) * RCK_PS;
        end_ps = edge_time[d] - (cycle[d] - model[d].window_last_sample(windows - 1) - 1) * RCK_PS;
        if (begin_ps < first_ps)
          first_ps = begin_ps;
        if (end_ps > last_ps)
          last_ps = end_ps;
      end

      sched_ready_permille = 1000;
      drain_retries(3000);
      expect_status(32'h0, "after the workload");
      read_reg(REG_STAT_BASE, words_after);
      if (words_after - words_before != 32'(words_sent[0] - sent_before))
        fail($sformatf("STAT_WORDS of device 0 advanced by %0d for %0d valid words",
                       words_after - words_before, words_sent[0] - sent_before));
      // returns that arrive after the tap stops are left out of the rate
      words_rate = 1000.0 * real'(longint'(words_after - words_before) - (words_off[0] - off_before))
                   / real'(cycles_on[0] - cycles_before);
      check_stats("workload");

      confirmed = 0;
      hist_check_windows(4'hF, windows, confirmed);
      for (int d = 0; d < 4; d++)
        if (records_made[d] != 2 * TRACKING_LANES * windows)
          fail($sformatf("device %0d: training stopped after %0d records, expected %0d windows", d, records_made[d], windows));
      updates = 1000.0 * real'(confirmed) / (real'(last_ps - first_ps) / real'(core_ps));
      $display("workload: %0d of %0d records confirmed by readout over %0.1f ns of training",
               confirmed, 8 * TRACKING_LANES * windows, real'(last_ps - first_ps) / 1000.0);
      $display("FIGURE hist_updates_per_kcycle %0d", int'(updates));
      $display("FIGURE crc_words_per_kcycle %0d", int'(words_rate));
      long_traffic();
    endtask

    // Status counters of every device past bit 14
    task long_traffic();
      traffic(1, 1000, 1);
      wait_rck(0, 17000);
      traffic(0, 1000, 0);
      drain_retries(3000);
      check_stats("long traffic");
      for (int d = 0; d < 4; d++)
        if (model[d].words < 64'd16384)
          fail($sformatf("bench: only %0d words on device %0d in the long traffic", model[d].words, d));
    endtask

    task run_retries();
      power_on();
      wait_hist_idle(2000);
      write_reg(REG_ALT_OFFSET, 32'h55);
      traffic(1, 1000, 0);
      wait_rck(0, 20);

      // single misses at swept phases
      for (int i = 0; i < 40; i++) begin
        int d;
        d = i % 4;
        miss_on_edc[d] = (i % 3 != 0);
        force_miss[d] = 1;
        wait_rck(d, 41 + (i * 7) % 19);
      end
      drain_retries(2000);

      // a miss on the last word before the tap goes idle
      traffic(0, 1000, 0);
      for (int i = 0; i < 20; i++) begin
        int d;
        d = (i + 2) % 4;
        miss_on_edc[d] = (i % 2 == 0);
        last_word_miss(d, 1 + i % 3);
        wait_rck(d, 29 + (i * 5) % 13);
      end
      drain_retries(2000);
      traffic(1, 1000, 0);

      // two corrupted words in a row, rck phase swept
      for (int i = 0; i < 16; i++) begin
        int d;
        d = i % 4;
        return_min[d] = 30;
        return_span[d] = 40;
        force_miss[d] = 2;
        wait_rck(d, 53 + i);
      end
      drain_retries(2000);

      // scheduler held for 40 ns, misses on two devices 1 ns apart
      for (int i = 0; i < 4; i++) begin
        int first;
        int second;
        first = i % 4;
        second = (i + 1) % 4;
        @(posedge clk_core);
        sched_ready_permille = 0;
        wait_rck(first, 1);
        #200;
        force_miss[first] = 1;
        #1000;
        force_miss[second] = 1;
        #(40000 - 1200);
        sched_ready_permille = 1000;
        drain_retries(2000);
      end

      // a tagged word with nothing outstanding is not a return
      stray_tags[3] = 1;
      wait_rck(3, 30);
      force_miss[3] = 1;
      wait_rck(3, 100);
      drain_retries(2000);

      // random misses with a random scheduler
      sched_ready_permille = 600;
      traffic(1, 800, 8);
      for (int d = 0; d < 4; d++)
        retry_again_permille[d] = 100;
      wait_rck(0, 1500);
      traffic(1, 1000, 0);
      sched_ready_permille = 1000;
      drain_retries(3000);
      traffic(0, 1000, 0);
      wait_rck(0, 40);
      check_stats("retries");
      expect_status(32'h0, "after the retries");

      for (int b = 0; b < 16; b++)
        if (!phase_bins_seen[b])
          fail($sformatf("no timed miss in phase bin %0d of clk_core", b));
      $display("retries: %0d retry and %0d alternate-code latencies measured", retry_latency_samples, alt_latency_samples);
      $display("FIGURE retry_latency_cycles %0.2f", worst_retry_cycles);
      $display("FIGURE alt_code_latency_ns %0.2f", worst_alt_ns);
      stalled_misses();
      alt_offset_hold();
      held_three_misses();
      check_stats("stalled misses");
    endtask

    // Three misses on one device, 1 ns apart, while the scheduler holds
    // sched_retry_ready low for 40 ns. retry_merge takes the first two (one
    // offered, one pending) and the third waits in the miss FIFO. From 22 ns
    // after the first miss until the last retried word has come back,
    // phy_alt_valid must stay high; it falls once that word is in. The
    // requests are matched in miss order by match_offer.
    task held_three_misses();
      longint low_ps;
      longint bound_ps;
      int returns_before;
      int requests_before;
      int low_samples;
      int waited;
      traffic(1, 1000, 0);
      for (int d = 0; d < 4; d++)
        retry_again_permille[d] = 0;
      drain_retries(2000);
      for (int round = 0; round < 4; round++) begin
        int d;
        d = (round + 1) % 4;
        returns_before = returns_sent[d];
        requests_before = requests_seen[d];
        @(posedge clk_core);
        sched_ready_permille = 0;
        low_ps = now_ps();
        wait_rck(d, 1);
        #(200 + 97 * round);
        force_miss[d] = 3;
        bound_ps = edge_time[d] + 650 + 22000;
        low_samples = 0;
        waited = 0;
        while (returns_sent[d] - returns_before < 3 && waited < 400) begin
          @(posedge rck[d]);
          #500;
          waited++;
          if (sched_ready_permille == 0 && now_ps() >= low_ps + 40000)
            sched_ready_permille = 1000;
          if (edge_time[d] >= bound_ps && !phy_alt_valid[d]) begin
            low_samples++;
            if (low_samples == 1)
              fail($sformatf("device %0d: phy_alt_valid low %0.1f ns after the first of three held misses, %0d of 3 retries returned",
                             d, real'(edge_time[d] - bound_ps + 22000) / 1000.0, returns_sent[d] - returns_before));
          end
        end
        if (returns_sent[d] - returns_before < 3)
          fail($sformatf("device %0d: %0d of 3 held misses returned", d, returns_sent[d] - returns_before));
        waited = 0;
        while (phy_alt_valid[d] && waited < 12) begin
          @(posedge rck[d]);
          #500;
          waited++;
        end
        if (phy_alt_valid[d])
          fail($sformatf("device %0d: phy_alt_valid still high 12 rck cycles after the last of three retries returned", d));
        drain_retries(2000);
        if (requests_seen[d] - requests_before != 3)
          fail($sformatf("device %0d: %0d requests for three held misses", d, requests_seen[d] - requests_before));
      end
      traffic(0, 1000, 0);
      drain_retries(2000);
    endtask

    // Several misses per device while the scheduler holds sched_retry_ready
    // low, so that requests queue behind the offered one in retry_merge
    task stalled_misses();
      traffic(1, 1000, 0);
      wait_rck(0, 20);
      for (int round = 0; round < 3; round++) begin
        @(posedge clk_core);
        sched_ready_permille = 0;
        for (int k = 0; k < 6; k++) begin
          for (int d = 0; d < 4; d++)
            force_miss[d] = 1;
          wait_rck(0, 2 + (k + round) % 3);
        end
        wait_rck(0, 150);
        sched_ready_permille = 1000;
        drain_retries(2000);
      end
      traffic(0, 1000, 0);
      drain_retries(2000);
    endtask

    // phy_alt_offset keeps the value loaded at the last issue while ALT_OFFSET
    // is rewritten, and takes the new value at the next issue
    task alt_offset_hold();
      logic [6:0] held;
      logic [6:0] next_offset;
      bit reported [4];
      traffic(0, 1000, 0);
      drain_retries(2000);
      for (int round = 0; round < 6; round++) begin
        held = 7'(reg_alt_offset);
        wait_rck(0, 20);
        for (int d = 0; d < 4; d++) begin
          reported[d] = 0;
          if (phy_alt_offset[d] != held)
            fail($sformatf("device %0d: phy_alt_offset %0d after the retries returned, expected %0d",
                           d, phy_alt_offset[d], held));
        end
        next_offset = held ^ 7'(7'h13 * (round + 1));
        write_reg(REG_ALT_OFFSET, 32'(next_offset));
        for (int k = 0; k < 60; k++) begin
          wait_rck(0, 1);
          for (int d = 0; d < 4; d++)
            if (phy_alt_offset[d] != held && !reported[d]) begin
              fail($sformatf("device %0d: phy_alt_offset moved to %0d with no issue, expected %0d held",
                             d, phy_alt_offset[d], held));
              reported[d] = 1;
            end
        end
        for (int d = 0; d < 4; d++)
          force_miss[d] = 1;
        traffic(1, 1000, 0);
        wait_rck(0, 10);
        traffic(0, 1000, 0);
        drain_retries(2000);
        for (int d = 0; d < 4; d++)
          if (phy_alt_offset[d] != next_offset)
            fail($sformatf("device %0d: phy_alt_offset %0d after an issue, expected %0d",
                           d, phy_alt_offset[d], next_offset));
      end
    endtask

    // A short burst whose last word misses, followed by idle cycles
    task last_word_miss(int d, int words);
      @(posedge rck[d]);
      #100;
      tap_on[d] = 1;
      valid_permille[d] = 1000;
      miss_permille[d] = 0;
      repeat (words - 1)
        @(posedge rck[d]);
      #100;
      force_miss[d] = 1;
      @(posedge rck[d]);
      #100;
      tap_on[d] = 0;
    endtask

    task run_storm();
      int d;
      logic [31:0] status;
      d = 2;
      power_on();
      wait_hist_idle(2000);
      traffic(1, 1000, 0);
      wait_rck(d, 20);
      sched_ready_permille = 0;
      for (int i = 0; i < STORAGE_PER_DEVICE; i++) begin
        force_miss[d] = 1;
        wait_rck(d, 3);
      end
      wait_rck(d, 200);
      read_reg(REG_STATUS, status);
      if (status[4 + d])
        fail($sformatf("miss_drop set with %0d misses stored", STORAGE_PER_DEVICE));
      expect_drop_next[d] = 1;
      force_miss[d] = 1;
      wait_rck(d, 100);
      read_reg(REG_STATUS, status);
      if (!status[4 + d])
        fail("miss_drop not set by a miss beyond the storage");
      if (status != ((32'h1 << (4 + d)) | (32'(last_read_stall) << RETRY_STALL_BIT)))
        fail($sformatf("STATUS 0x%08h after the storm", status));
      if (!drop_expected[d])
        fail("no miss was dropped");
      sched_ready_permille = 1000;
      drain_retries(3000);
      if (requests_seen[d] != STORAGE_PER_DEVICE)
        fail($sformatf("%0d requests of the stalled device, expected %0d", requests_seen[d], STORAGE_PER_DEVICE));
      traffic(0, 1000, 0);
      wait_rck(0, 40);
      check_stats("storm");
      read_reg(REG_STATUS, status);
      if (!status[4 + d])
        fail("miss_drop is not sticky");
      traffic(1, 1000, 0);
      stopped_rck_reset(d, 32'h0, "miss_drop with the device's rck stopped in reset");
      wait_rck(d, 80);
      traffic(0, 1000, 0);
      expect_status(32'h0, "miss_drop after the device's reset");
      $display("FIGURE storm_requests %0d", requests_seen[d]);
      record_overload();
      hit_overflow();
      overflow_windows();
    endtask

    // Record link overload. HIST_DATA reads at the full AXI rate win macro 0
    // ahead of the records, so at the shortest window the record links fall
    // behind and lanes drop records. Every field of device 0 that the session
    // can reach is then read back. A field holds its record's count or
    // nothing, the two records of a lane and window are kept or dropped
    // together, and record_drop is set exactly when something was dropped.
    // The hits of every sample follow its bin, so a held record that took
    // the bin of a later window reads a count that its field cannot have.
    task record_overload();
      logic [31:0] data;
      logic [31:0] status;
      int unsigned value [PINS][2][BINS];
      int first_record;
      int windows;
      int bin_count;
      int dropped;
      int reads;
      first_record = records_made[0];
      write_reg(REG_WINDOW, 32'(MIN_WINDOW));
      for (int d = 0; d < 4; d++)
        force_hits_bin[d] = 1;
      traffic(1, 1000, 0);
      start_training();
      wait_windows(2);
      write_reg(REG_HIST_INDEX, 32'h0);
      cfg_edge();
      #100;
      axi_drive.araddr = REG_HIST_DATA;
      axi_drive.arvalid = 1'b1;
      axi_drive.rready = 1'b1;
      -> axi_update;
      reads = 0;
      while (cycle[0] < model[0].window_last_sample(OVERLOAD_WINDOWS - 1)) begin
        cfg_edge();
        if (snap_rvalid)
          reads++;
      end
      #100;
      axi_drive.arvalid = 1'b0;
      -> axi_update;
      do
        cfg_edge();
      while (!snap_arready);
      #100;
      axi_drive.rready = 1'b0;
      -> axi_update;
      stop_training();
      traffic(0, 1000, 0);
      for (int d = 0; d < 4; d++)
        force_hits_bin[d] = 0;
      wait_core(300);

      windows = (records_made[0] - first_record) / (2 * TRACKING_LANES);
      bin_count = (windows + P - 1) / P;
      if (windows < 15 * P || bin_count > BINS)
        fail($sformatf("bench: %0d windows in the record overload", windows));
      for (int n = 0; n < PINS; n++)
        for (int t = 0; t < 2; t++) begin
          write_reg(REG_HIST_INDEX, 32'(hist_index(0, n, t, 0)));
          for (int b = 0; b < bin_count; b++) begin
            read_reg(REG_HIST_DATA, data);
            value[n][t][b] = data;
          end
        end
      write_reg(REG_HIST_INDEX, 32'h0);

      dropped = 0;
      for (int w = 0; w < windows; w++)
        for (int l = 0; l < TRACKING_LANES; l++) begin
          int n;
          int b;
          bit kept [2];
          n = lane_pin(l, w);
          b = sweep_bin(w);
          for (int t = 0; t < 2; t++) begin
            kept[t] = value[n][t][b] != 0;
            if (kept[t] && value[n][t][b] != hist.get(hist_index(0, n, t, b)))
              fail($sformatf("overload: window %0d pin %0d threshold %0d reads %0d, record count %0d",
                             w, n, t, value[n][t][b], hist.get(hist_index(0, n, t, b))));
          end
          if (kept[0] != kept[1])
            fail($sformatf("overload: lane %0d of window %0d kept its record of threshold %0d alone",
                           l, w, kept[0] ? 0 : 1));
          if (!kept[0] && !kept[1])
            dropped++;
        end
      read_reg(REG_STATUS, status);
      if (dropped > 0 && !status[8])
        fail($sformatf("overload: %0d lane windows of device 0 dropped without record_drop", dropped));
      if (dropped == 0 && status[8])
        fail("overload: record_drop of device 0 set with every record in the histogram");
      $display("storm: %0d HIST_DATA reads over %0d windows, %0d of %0d lane windows of device 0 dropped, STATUS 0x%08h",
               reads, windows, dropped, windows * TRACKING_LANES, status);

      // The other devices' links were held back as well. The pins that lanes
      // serve in the last window of each bin are read (odd pins at 16 lanes),
      // both thresholds and every bin of the session, so a record held past
      // the next window end would show in the wrong bin if it lost its own.
      for (int d = 1; d < 4; d++) begin
        dropped = 0;
        for (int n = P - 1; n < PINS; n += P)
          for (int t = 0; t < 2; t++) begin
            write_reg(REG_HIST_INDEX, 32'(hist_index(d, n, t, 0)));
            for (int b = 0; b < bin_count; b++) begin
              read_reg(REG_HIST_DATA, data);
              value[n][t][b] = data;
            end
          end
        for (int w = 0; w < windows; w++)
          for (int l = 0; l < TRACKING_LANES; l++) begin
            int n;
            int b;
            bit kept [2];
            n = lane_pin(l, w);
            b = sweep_bin(w);
            if (n % P != P - 1)
              continue;
            for (int t = 0; t < 2; t++) begin
              kept[t] = value[n][t][b] != 0;
              if (kept[t] && value[n][t][b] != hist.get(hist_index(d, n, t, b)))
                fail($sformatf("overload: device %0d window %0d pin %0d threshold %0d reads %0d, record count %0d",
                               d, w, n, t, value[n][t][b], hist.get(hist_index(d, n, t, b))));
            end
            if (kept[0] != kept[1])
              fail($sformatf("overload: device %0d lane %0d of window %0d kept its record of threshold %0d alone",
                             d, l, w, kept[0] ? 0 : 1));
            if (!kept[0] && !kept[1])
              dropped++;
          end
        if (dropped > 0 && !status[8 + d])
          fail($sformatf("overload: %0d lane windows of device %0d dropped without record_drop", dropped, d));
        $display("storm: %0d lane windows of device %0d dropped among the pins read", dropped, d);
      end
      write_reg(REG_HIST_INDEX, 32'h0);
    endtask

    // Record holds. Records come ahead of HIST_DATA reads at every macro, so
    // at the rated clocks no record waits long enough for the next window end.
    // At the shortest window a macro's records take 8 clk_core cycles in every
    // 9 rck cycles at each lane count, so the sessions slow clk_core past 1.125
    // rck periods, which also overflows every hit FIFO.
    // A session's hits come in the last sample of each window alone. A window
    // closes on its last entry after an entry of it or of an earlier window
    // opened it, and the sums restart at that entry, so a record counts its
    // closing sample's hits whichever entries were lost. Every field thus
    // reads its own window's hits or nothing. A window that never closed is
    // missing at every lane, and lane 0, which the collector serves first,
    // tells it from a dropped one.
    // A steady slow clock loses about as many window ends in the hit FIFO as
    // it lacks slot cycles, so at 16 lanes the holds never reach lane 7. The
    // first session therefore runs clk_core at 1.6 ns with a burst of five
    // 250 ps cycles ahead of every window end, which frees room in the FIFOs
    // for the last and first samples, so nearly every window closes.
    // The second runs steadily at 1.25 ns, where the holds reach only the last
    // lanes and the link can wait with the last lane's upper record taken and
    // its lower one held. A window that ends then is dropped whole, and the
    // held lower record still belongs to the window of the upper one.
    // The third runs at 2.1 ns with the bursts, where the link is often still
    // busy with the last lanes when the next window closes, so lane 0's new
    // records wait there too. From 2.3 ns lane 0 itself holds through a window
    // end at 8 lanes, and the bench could no longer tell a dropped window
    // from one that never closed.
    // The first and third sessions read back every lane of device 0, where
    // a drop can meet a lane at any point of its two records.
    task record_hold();
      power_on();
      wait_hist_idle(2000);
      write_reg(REG_WINDOW, 32'(MIN_WINDOW));

      // The codes follow the windows that closed, which the bench cannot tell
      for (int d = 0; d < 4; d++)
        code_check_from[d] = 64'h7fffffffffffffff;
      hold_session(7, HOLD_CORE_PS, 1, 1, "record_hold");

      // record_drop and the histogram start again from the core reset
      pulse_core_reset(16);
      wait_hist_idle(3000);
      hold_session(TRACKING_LANES - 1, HOLD_LAST_CORE_PS, 0, 0, "record_hold on the last lane");

      // lane 0's new records wait at a busy link
      pulse_core_reset(16);
      wait_hist_idle(3000);
      hold_session(TRACKING_LANES / 2, HOLD_WAIT_CORE_PS, 1, 1, "record_hold with lane 0 waiting");
    endtask

    // One training session at the shortest window with clk_core at slow_ps
    // from its third window on, then every field of lane 0 and the given
    // lane read back and compared, and with every_lane set those of all
    // lanes of device 0 as well. A fast burst precedes every window end with
    // burst set.
    task hold_session(int lane, int slow_ps, bit burst, bit every_lane, string what);
      logic [31:0] status;
      int unsigned value [4][TRACKING_LANES][P][2][BINS];
      bit read_back [4][TRACKING_LANES];
      int nominal_ps;
      int first_record;
      int windows;
      int bin_count;
      int closed [4];
      int dropped [4];
      int lost [4];
      nominal_ps = core_ps;
      for (int d = 0; d < 4; d++)
        hits_at_window_end[d] = 1;
      traffic(1, 1000, 0);
      first_record = records_made[0];
      start_training();
      wait_windows(2);
      core_ps = slow_ps;
      if (burst)
        for (int w = 2; w < OVERLOAD_WINDOWS; w++) begin
          while (cycle[0] < model[0].window_last_sample(w) - 5)
            @(posedge rck[0]);
          core_ps = 250;
          repeat (5)
            @(posedge clk_core);
          core_ps = slow_ps;
        end
      while (cycle[0] < model[0].window_last_sample(OVERLOAD_WINDOWS - 1))
        @(posedge rck[0]);
      core_ps = nominal_ps;
      stop_training();
      traffic(0, 1000, 0);
      for (int d = 0; d < 4; d++)
        hits_at_window_end[d] = 0;
      wait_core(300);

      windows = (records_made[0] - first_record) / (2 * TRACKING_LANES);
      bin_count = (windows + P - 1) / P;
      if (windows < 15 * P || bin_count > BINS)
        fail($sformatf("bench: %0d windows in the %s", windows, what));
      // rck pauses while the fields are read, as in hist_readout
      rck_paused = 1;
      wait_core(4);
      tap_quiet = 1;
      for (int d = 0; d < 4; d++)
        for (int l = 0; l < TRACKING_LANES; l++) begin
          read_back[d][l] = (every_lane && d == 0) || l == 0 || l == lane;
          if (read_back[d][l])
            for (int k = 0; k < P; k++)
              for (int t = 0; t < 2; t++) begin
                hist_stream(hist_index(d, lane_pin(l, k), t, 0), bin_count);
                for (int b = 0; b < bin_count; b++)
                  value[d][l][k][t][b] = stream_data[b];
              end
        end
      tap_quiet = 0;
      rck_paused = 0;
      -> rck_unpaused;
      for (int d = 0; d < 4; d++)
        wait_rck(d, 2);
      write_reg(REG_HIST_INDEX, 32'h0);

      // hit entries dropped, misses never
      read_reg(REG_STATUS, status);
      if (status[3:0] != 4'hF || status[7:4] != 4'h0)
        fail($sformatf("%s: STATUS 0x%08h, expected hit_drop of every device and no miss_drop", what, status));
      for (int d = 0; d < 4; d++) begin
        closed[d] = 0;
        dropped[d] = 0;
        lost[d] = 0;
        for (int w = 0; w < windows; w++) begin
          int k;
          int b;
          bit kept [TRACKING_LANES][2];
          k = w % P;
          b = sweep_bin(w);
          for (int l = 0; l < TRACKING_LANES; l++) begin
            int n;
            if (!read_back[d][l])
              continue;
            n = lane_pin(l, w);
            for (int t = 0; t < 2; t++) begin
              kept[l][t] = value[d][l][k][t][b] != 0;
              if (kept[l][t] && value[d][l][k][t][b] != hist.get(hist_index(d, n, t, b)))
                fail($sformatf("%s: device %0d window %0d pin %0d threshold %0d reads %0d, record count %0d",
                               what, d, w, n, t, value[d][l][k][t][b], hist.get(hist_index(d, n, t, b))));
            end
            if (kept[l][0] != kept[l][1])
              fail($sformatf("%s: device %0d lane %0d of window %0d kept its record of threshold %0d alone",
                             what, d, l, w, kept[l][0] ? 0 : 1));
          end
          for (int l = 1; l < TRACKING_LANES; l++) begin
            if (!read_back[d][l])
              continue;
            if (kept[0][0] && !kept[l][0]) begin
              lost[d]++;
              if (l == lane)
                dropped[d]++;
            end else if (!kept[0][0] && kept[l][0]) begin
              fail($sformatf("%s: device %0d lane %0d kept window %0d, which lane 0 lost", what, d, l, w));
            end
          end
          if (kept[0][0])
            closed[d]++;
        end
        if (lost[d] > 0 && !status[8 + d])
          fail($sformatf("%s: %0d lane windows of device %0d dropped without record_drop", what, lost[d], d));
        // Without a drop at the lane the run has not reached what it is for.
        if (dropped[d] == 0)
          fail($sformatf("bench: no window of lane %0d of device %0d dropped in the %s", lane, d, what));
      end
      $display("%s: clk_core %0d ps, %0d windows, closed %0d %0d %0d %0d, lane %0d dropped %0d %0d %0d %0d, %0d lane windows of device 0 dropped, STATUS 0x%08h",
               what, slow_ps, windows, closed[0], closed[1], closed[2], closed[3],
               lane, dropped[0], dropped[1], dropped[2], dropped[3], lost[0], status);
    endtask

    // A clk_core slower than rck overflows the hit FIFO of every device. The
    // training of this phase is not checked, only the hit_drop flags: set,
    // read as 0 while the core side sees the rck side in reset, and cleared
    // by that reset.
    task hit_overflow();
      int nominal_ps;
      logic [31:0] status;
      nominal_ps = core_ps;
      for (int d = 0; d < 4; d++) begin
        bin_check_on[d] = 0;
        code_check_from[d] = 64'h7fffffffffffffff;
      end
      traffic(1, 1000, 0);
      core_ps = 2300;
      write_reg(REG_CONTROL, 32'h1);
      wait_rck(0, 200);
      write_reg(REG_CONTROL, 32'h0);
      core_ps = nominal_ps;
      traffic(0, 1000, 0);
      wait_core(100);
      read_reg(REG_STATUS, status);
      if (status[7:0] != 8'h0F)
        fail($sformatf("STATUS 0x%08h after the hit FIFOs overflowed, expected hit_drop on every device", status));
      stopped_rck_reset(1, {status[31:8], 8'h0D}, "hit_drop with rck of device 1 stopped in reset");
      pulse_rck_reset(3, 16);
      wait_rck(3, 40);
      read_reg(REG_STATUS, status);
      if (status[7:0] != 8'h05)
        fail($sformatf("STATUS 0x%08h after the resets of devices 1 and 3, expected hit_drop of devices 0 and 2", status));
    endtask

    // Windows that lose all but a few entries in the hit FIFO. With clk_core
    // at 73 rck cycles, the entries that get in are 73 samples apart, so a
    // window closes on its last entry right after an entry of the window
    // two before it, which has the previous bin. Only the last sample of
    // each bin carries hits, so every record counts its closing entry alone,
    // and a field must read that entry's hits or nothing.
    task overflow_windows();
      int nominal_ps;
      int pins [3];
      int devices [3];
      int found;
      logic [31:0] data;
      nominal_ps = core_ps;
      write_reg(REG_WINDOW, 32'(MIN_WINDOW));
      write_reg(REG_CONTROL, 32'h2);
      wait_hist_idle(3000);
      for (int d = 0; d < 4; d++)
        hits_at_bin_end[d] = 1;
      traffic(1, 1000, 0);
      core_ps = 73000;
      write_reg(REG_CONTROL, 32'h1);
      wait_rck(0, 16000);
      write_reg(REG_CONTROL, 32'h0);
      wait_core(12);
      core_ps = nominal_ps;
      traffic(0, 1000, 0);
      for (int d = 0; d < 4; d++)
        hits_at_bin_end[d] = 0;
      wait_core(300);

      devices = '{0, 0, 1};
      pins[0] = lane_pin(6, P - 1);
      pins[1] = lane_pin(7, P - 1);
      pins[2] = lane_pin(7, P - 1);
      for (int k = 0; k < 3; k++) begin
        found = 0;
        write_reg(REG_HIST_INDEX, 32'(hist_index(devices[k], pins[k], 0, 0)));
        for (int t = 0; t < 2; t++)
          for (int b = 0; b < BINS; b++) begin
            read_reg(REG_HIST_DATA, data);
            if (data != 0) begin
              found++;
              if (data != 32'(1 + (b + pins[k] + t) % 4))
                fail($sformatf("overflow: device %0d pin %0d threshold %0d bin %0d reads %0d, expected %0d or nothing",
                               devices[k], pins[k], t, b, data, 1 + (b + pins[k] + t) % 4));
            end
          end
        if (found < 2)
          fail($sformatf("bench: only %0d fields of device %0d pin %0d counted in the overflow", found, devices[k], pins[k]));
        $display("storm: %0d fields of device %0d pin %0d counted from overflowed windows", found, devices[k], pins[k]);
      end
    endtask

    task run_axi();
      logic [31:0] data;
      logic [1:0] resp;
      logic [1:0] read_resp;
      int confirmed;

      // reset values, with the first access in the first clk_cfg cycle after reset
      power_on();
      read_reg(REG_STATUS, data);
      if (!data[16])
        fail("hist_busy not set by the sweep after reset");
      expect_reg(REG_ID, 32'h4544434D, "reset");
      expect_reg(REG_CONTROL, 32'h0, "reset");
      expect_reg(REG_WINDOW, 32'(MIN_WINDOW), "reset");
      expect_reg(REG_HIT_LIMIT, 32'd8, "reset");
      expect_reg(REG_ALT_OFFSET, 32'h0, "reset");
      expect_reg(REG_HIST_INDEX, 32'h0, "reset");
      for (int d = 0; d < 4; d++) begin
        expect_reg(REG_STAT_BASE + 12'(8 * d), 32'h0, "reset");
        expect_reg(REG_STAT_BASE + 12'(8 * d + 4), 32'h0, "reset");
      end
      wait_hist_idle(2000);
      expect_status(32'h0, "reset");
`ifdef CLOCK_GATE_WATCH
      expect_gates_closed("idle after reset", 200);
`endif
      clear_sweep_end();

      // write strobes and field widths
      axi_write(REG_WINDOW, 32'h12345678, 4'b0001, resp);
      expect_reg(REG_WINDOW, 32'h00000078, "wstrb 0001");
      axi_write(REG_WINDOW, 32'hAABBCCDD, 4'b0010, resp);
      expect_reg(REG_WINDOW, 32'h0000CC78, "wstrb 0010");
      axi_write(REG_WINDOW, 32'hFFFFFFFF, 4'b1100, resp);
      expect_reg(REG_WINDOW, 32'h0000CC78, "wstrb 1100");
      write_reg(REG_HIT_LIMIT, 32'hFFFFFFFF);
      expect_reg(REG_HIT_LIMIT, 32'h0000FFFF, "HIT_LIMIT width");
      axi_write(REG_HIT_LIMIT, 32'h00001200, 4'b0010, resp);
      expect_reg(REG_HIT_LIMIT, 32'h000012FF, "HIT_LIMIT byte 1");
      write_reg(REG_ALT_OFFSET, 32'hFFFFFFFF);
      expect_reg(REG_ALT_OFFSET, 32'h0000007F, "ALT_OFFSET width");
      axi_write(REG_ALT_OFFSET, 32'h00000000, 4'b1110, resp);
      expect_reg(REG_ALT_OFFSET, 32'h0000007F, "ALT_OFFSET strobe");
      write_reg(REG_HIST_INDEX, 32'hFFFFFFFF);
      expect_reg(REG_HIST_INDEX, 32'h00001FFF, "HIST_INDEX width");
      axi_write(REG_HIST_INDEX, 32'h00000000, 4'b0010, resp);
      expect_reg(REG_HIST_INDEX, 32'h000000FF, "HIST_INDEX byte 1");
      write_reg(REG_CONTROL, 32'hFFFFFFFC);
      expect_reg(REG_CONTROL, 32'h0, "CONTROL reserved bits");

      // read-only registers and addresses outside the map
      write_refused(REG_ID, 32'h0, 4'hF, "axi");
      expect_reg(REG_ID, 32'h4544434D, "ID after a write");
      write_refused(REG_STAT_BASE, 32'h1234, 4'hF, "axi");
      expect_reg(REG_STAT_BASE, 32'h0, "STAT_WORDS after a write");
      write_refused(REG_STATUS, 32'hFFFFFFFF, 4'hF, "axi");
      expect_status(32'h0, "STATUS after a write");
      for (int i = 0; i < 4; i++) begin
        logic [11:0] addr;
        addr = (i == 0) ? 12'h040 : (i == 1) ? 12'h100 : (i == 2) ? 12'h7FC : 12'hFFC;
        axi_write(addr, 32'hFFFFFFFF, 4'hF, resp);
        if (resp != 2'b10)
          fail($sformatf("write to 0x%03h answered %0d, expected SLVERR", addr, resp));
        axi_read(addr, data, resp);
        if (resp != 2'b10)
          fail($sformatf("read of 0x%03h answered %0d, expected SLVERR", addr, resp));
      end
      expect_reg(REG_WINDOW, 32'h0000CC78, "after SLVERR writes");

      // read and write of one register in the same cycle
      axi_same_cycle(REG_WINDOW, 32'h00000123, resp, read_resp, data);
      if (resp != 2'b00 || read_resp != 2'b00)
        fail($sformatf("WINDOW write beside a read answered %0d, the read %0d, expected OKAY", resp, read_resp));
      expect_reg(REG_WINDOW, 32'h00000123, "after a write beside a read");
      axi_same_cycle(REG_ALT_OFFSET, 32'h00000011, resp, read_resp, data);
      if (resp != 2'b00 || read_resp != 2'b00)
        fail($sformatf("ALT_OFFSET write beside a read answered %0d, the read %0d, expected OKAY", resp, read_resp));
      axi_split_write(REG_HIT_LIMIT, 32'h00000009);
      expect_reg(REG_HIT_LIMIT, 32'h00000009, "write with W after AW");
      axi_slow_read(REG_ID);

      // histogram readout after a short training
      write_reg(REG_WINDOW, 32'd5);
      write_reg(REG_HIT_LIMIT, 32'd10);
      write_reg(REG_ALT_OFFSET, 32'h0);
      traffic(1, 950, 0);
      start_training();
      if (model[0].window_cycles != MIN_WINDOW)
        fail("window below the minimum not raised");
      wait_windows(4);
      axi_collision_reads();
      stop_training();
      traffic(0, 1000, 0);
      wait_core(300);
      confirmed = 0;
      hist_check_windows(4'b0001, 4, confirmed);
      for (int n = 0; n < 4; n++)
        hist_check_field(hist_index(3, 31 - n, n & 1, n / 2), confirmed, 0);
      write_reg(REG_HIST_INDEX, 32'd8191);
      read_reg(REG_HIST_DATA, data);
      expect_reg(REG_HIST_INDEX, 32'd0, "HIST_INDEX wrap");
      read_reg(REG_HIST_DATA, data);
      if (data[15:0] != 16'(hist.get(0)))
        fail("HIST_DATA after the index wrapped");
      expect_reg(REG_HIST_INDEX, 32'd1, "HIST_INDEX increment");

      // clear sweep
      begin
        longint start_ps;
        longint busy_ps;
        write_reg(REG_CONTROL, 32'h2);
        start_ps = now_ps();
        read_reg(REG_STATUS, data);
        if (!data[16])
          fail("hist_busy not set by a clear");
        read_reg(REG_CONTROL, data);
        if (data != 32'h0)
          fail($sformatf("CONTROL reads 0x%08h after a clear", data));
        do
          read_reg(REG_STATUS, data);
        while (data[16] && now_ps() - start_ps < 3000000);
        busy_ps = now_ps() - start_ps;
        if (data[16])
          fail("clear sweep never ended");
        if (busy_ps < 256 * 2 * core_ps)
          fail($sformatf("clear sweep over after %0d ps, shorter than 256 words of two cycles", busy_ps));
        hist.clear();
        confirmed = 0;
        for (int k = 0; k < 24; k++)
          hist_check_field(hist_index(0, k, k & 1, k % 3), confirmed, 0);
        hist_check_field(8191, confirmed, 0);
      end
      check_stats("axi");
    endtask

    task axi_same_cycle(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] write_resp,
                        output logic [1:0] read_resp, output logic [31:0] read_data);
      logic [31:0] earlier;
      int earlier_index;
      bit aw_done;
      bit w_done;
      bit ar_done;
      bit r_done;
      earlier_index = reg_hist_index;
      read_reg(addr, earlier);
      // The HIST_DATA read above moved the index on, so step it back to
      // read the same field beside the write.
      if (addr == REG_HIST_DATA)
        write_reg(REG_HIST_INDEX, 32'(earlier_index));
      cfg_edge();
      #100;
      axi_drive.awaddr = addr;
      axi_drive.awvalid = 1;
      axi_drive.wdata = data;
      axi_drive.wstrb = 4'hF;
      axi_drive.wvalid = 1;
      axi_drive.bready = 1;
      axi_drive.araddr = addr;
      axi_drive.arvalid = 1;
      axi_drive.rready = 1;
      -> axi_update;
      aw_done = 0;
      w_done = 0;
      ar_done = 0;
      r_done = 0;
      cfg_edge();
      if (!(snap_awready && snap_wready && snap_arready))
        fail("read and write not accepted in the same cycle");
      while (!(aw_done && w_done && ar_done)) begin
        if (snap_awready && axi_drive.awvalid)
          aw_done = 1;
        if (snap_wready && axi_drive.wvalid)
          w_done = 1;
        if (snap_arready && axi_drive.arvalid)
          ar_done = 1;
        #100;
        axi_drive.awvalid = !aw_done;
        axi_drive.wvalid = !w_done;
        axi_drive.arvalid = !ar_done;
        -> axi_update;
        if (!(aw_done && w_done && ar_done))
          cfg_edge();
      end
      note_write(addr, data, 4'hF);
      do begin
        cfg_edge();
        if (snap_rvalid && !r_done) begin
          r_done = 1;
          read_resp = snap_rresp;
          read_data = snap_rdata;
          if (snap_rdata != earlier)
            fail($sformatf("read beside a write of 0x%03h returned 0x%08h, expected the old 0x%08h",
                           addr, snap_rdata, earlier));
        end
        if (snap_bvalid)
          break;
      end while (1);
      write_resp = snap_bresp;
      #100;
      axi_drive.bready = 0;
      -> axi_update;
      while (!r_done) begin
        cfg_edge();
        if (snap_rvalid) begin
          r_done = 1;
          read_resp = snap_rresp;
          read_data = snap_rdata;
          if (snap_rdata != earlier)
            fail($sformatf("read beside a write of 0x%03h returned 0x%08h, expected the old 0x%08h",
                           addr, snap_rdata, earlier));
        end
      end
      if (addr == REG_HIST_DATA && read_resp == 2'b00)
        reg_hist_index = (reg_hist_index + 1) % 8192;
      #100;
      axi_drive.rready = 0;
      -> axi_update;
    endtask

    // AW two cycles ahead of W, and B held off for three cycles
    task axi_split_write(logic [11:0] addr, logic [31:0] data);
      bit aw_done;
      bit w_done;
      int edges;
      cfg_edge();
      #100;
      axi_drive.awaddr = addr;
      axi_drive.awvalid = 1;
      axi_drive.bready = 0;
      -> axi_update;
      aw_done = 0;
      w_done = 0;
      edges = 0;
      while (!(aw_done && w_done)) begin
        cfg_edge();
        edges++;
        if (snap_awready && axi_drive.awvalid)
          aw_done = 1;
        if (snap_wready && axi_drive.wvalid)
          w_done = 1;
        #100;
        if (aw_done)
          axi_drive.awvalid = 0;
        if (w_done)
          axi_drive.wvalid = 0;
        if (edges == 2 && !w_done) begin
          axi_drive.wdata = data;
          axi_drive.wstrb = 4'hF;
          axi_drive.wvalid = 1;
        end
        -> axi_update;
        if (edges > 40) begin
          fail("split write never accepted");
          break;
        end
      end
      note_write(addr, data, 4'hF);
      repeat (3) begin
        cfg_edge();
      end
      if (!snap_bvalid)
        fail("bvalid not held while bready is low");
      #100;
      axi_drive.bready = 1;
      -> axi_update;
      cfg_edge();
      if (!snap_bvalid || snap_bresp != 2'b00)
        fail("write response lost while bready was low");
      #100;
      axi_drive.bready = 0;
      -> axi_update;
      cfg_edge();
      if (snap_bvalid)
        fail("bvalid held after the response was taken");
    endtask

    // W ahead of AW by lead clk_cfg cycles, or behind it for a negative lead.
    // While its valid is low, each channel carries a decoy (another
    // register's address, inverted data and strobes), so the block must take
    // address, data and strobes at their own handshakes.
    task axi_write_skewed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          input int lead, output logic [1:0] resp);
      logic [11:0] decoy;
      bit aw_done;
      bit w_done;
      int edges;
      decoy = addr == REG_HIT_LIMIT ? REG_STATUS : REG_HIT_LIMIT;
      cfg_edge();
      #100;
      axi_drive.awvalid = lead <= 0;
      axi_drive.awaddr = axi_drive.awvalid ? addr : decoy;
      axi_drive.wvalid = lead >= 0;
      axi_drive.wdata = axi_drive.wvalid ? data : ~data;
      axi_drive.wstrb = axi_drive.wvalid ? strb : ~strb;
      axi_drive.bready = 1'b1;
      -> axi_update;
      aw_done = 0;
      w_done = 0;
      edges = 0;
      while (!(aw_done && w_done)) begin
        cfg_edge();
        edges++;
        if (snap_bvalid)
          fail($sformatf("write of 0x%03h, %s: bvalid before both channels were accepted", addr, skew_name(lead)));
        if (snap_awready && axi_drive.awvalid)
          aw_done = 1;
        if (snap_wready && axi_drive.wvalid)
          w_done = 1;
        #100;
        axi_drive.awvalid = !aw_done && edges >= lead;
        axi_drive.awaddr = axi_drive.awvalid ? addr : decoy;
        axi_drive.wvalid = !w_done && edges >= -lead;
        axi_drive.wdata = axi_drive.wvalid ? data : ~data;
        axi_drive.wstrb = axi_drive.wvalid ? strb : ~strb;
        -> axi_update;
        if (edges > 40) begin
          fail($sformatf("write of 0x%03h, %s: never accepted", addr, skew_name(lead)));
          break;
        end
      end
      note_write(addr, data, strb);
      edges = 0;
      do begin
        cfg_edge();
        edges++;
      end while (!snap_bvalid && edges < 40);
      if (!snap_bvalid)
        fail($sformatf("write of 0x%03h, %s: no write response", addr, skew_name(lead)));
      resp = snap_bresp;
      #100;
      axi_drive.bready = 1'b0;
      -> axi_update;
    endtask

    function string skew_name(int lead);
      if (lead == 1)
        return "W 1 cycle ahead of AW";
      if (lead > 1)
        return $sformatf("W %0d cycles ahead of AW", lead);
      if (lead == -1)
        return "AW 1 cycle ahead of W";
      if (lead < -1)
        return $sformatf("AW %0d cycles ahead of W", -lead);
      return "W with AW";
    endfunction

    // R channel held with rready low
    task axi_slow_read(logic [11:0] addr);
      logic [31:0] first;
      cfg_edge();
      #100;
      axi_drive.araddr = addr;
      axi_drive.arvalid = 1;
      axi_drive.rready = 0;
      -> axi_update;
      do
        cfg_edge();
      while (!snap_arready);
      #100;
      axi_drive.arvalid = 0;
      -> axi_update;
      do
        cfg_edge();
      while (!snap_rvalid);
      first = snap_rdata;
      repeat (3) begin
        cfg_edge();
        if (!snap_rvalid || snap_rdata != first)
          fail("read data not held while rready is low");
      end
      #100;
      axi_drive.rready = 1;
      -> axi_update;
      cfg_edge();
      #100;
      axi_drive.rready = 0;
      -> axi_update;
      cfg_edge();
      if (snap_rvalid)
        fail("rvalid held after the read was taken");
    endtask

    // Reads of words that the record stream is updating. Each read must give
    // the field as it was before or after its update.
    task axi_collision_reads();
      logic [31:0] data;
      int index;
      int unsigned earlier;
      for (int k = 0; k < 12; k++) begin
        index = hist_index(0, (2 * k) % PINS + 1, k & 1, 1);
        write_reg(REG_HIST_INDEX, 32'(index));
        read_reg(REG_HIST_DATA, data);
        take_model_output(0);
        earlier = hist.get_previous(index);
        if (data[15:0] != 16'(earlier) && data[15:0] != 16'(hist.get(index)))
          fail($sformatf("read beside an update of index 0x%04h gave %0d, expected %0d or %0d",
                         index, data[15:0], earlier, hist.get(index)));
      end
    endtask

    function string register_name(logic [11:0] addr);
      int word;
      word = int'(addr[5:2]);
      if (addr[11:6] != 6'd0)
        return "outside the map";
      case (word)
        0: return "ID";
        1: return "CONTROL";
        2: return "STATUS";
        3: return "WINDOW";
        4: return "HIT_LIMIT";
        5: return "ALT_OFFSET";
        6: return "HIST_INDEX";
        7: return "HIST_DATA";
        default: ;
      endcase
      if (word % 2 == 1)
        return $sformatf("STAT_MISSES%0d", (word - 8) / 2);
      return $sformatf("STAT_WORDS%0d", (word - 8) / 2);
    endfunction

    function logic [31:0] expected_register(logic [11:0] addr);
      int word;
      word = int'(addr[5:2]);
      case (word)
        0: return 32'h4544434D;
        1: return {31'b0, reg_track};
        2: return reg_status;
        3: return 32'(reg_window);
        4: return 32'(reg_hit_limit);
        5: return 32'(reg_alt_offset);
        6: return 32'(reg_hist_index);
        7: return 32'(hist.get(reg_hist_index));
        default: return word[0] ? model[(word - 8) / 2].misses[31:0] : model[(word - 8) / 2].words[31:0];
      endcase
    endfunction

    // implemented bits of a read-write register
    function logic [31:0] field_mask(logic [11:0] addr);
      case (addr)
        REG_CONTROL: return 32'h1;
        REG_ALT_OFFSET: return 32'h7F;
        REG_HIST_INDEX: return 32'h1FFF;
        default: return 32'hFFFF;
      endcase
    endfunction

    task read_register(input logic [11:0] addr, output logic [31:0] value, input string what);
      logic [31:0] expected;
      expected = expected_register(addr);
      read_reg(addr, value);
      if (addr == REG_STATUS)
        expected[RETRY_STALL_BIT] = last_read_stall;
      if (value !== expected)
        fail($sformatf("%s: %s (0x%03h) reads 0x%08h, expected 0x%08h",
                       what, register_name(addr), addr, value, expected));
    endtask

    // Every register against the bench's own copy. HIST_DATA goes last, and
    // HIST_INDEX is written back after it, so that two reads of the map see
    // the same index.
    task read_registers(output logic [31:0] values [16], input string what);
      int index;
      for (int word = 0; word < 16; word++)
        if (word != 7)
          read_register(12'(4 * word), values[word], what);
      index = reg_hist_index;
      read_register(REG_HIST_DATA, values[7], what);
      write_reg(REG_HIST_INDEX, 32'(index));
    endtask

    task compare_registers(logic [31:0] saved [16], logic [31:0] current [16], string what);
      for (int word = 0; word < 16; word++)
        if (current[word] !== saved[word])
          fail($sformatf("%s: %s (0x%03h) changed from 0x%08h to 0x%08h",
                         what, register_name(12'(4 * word)), 4 * word, saved[word], current[word]));
    endtask

    task run_read_only_writes();
      logic [11:0] read_only [$];
      logic [11:0] read_write [$];
      logic [31:0] read_write_value [$];
      logic [11:0] outside [$];
      logic [31:0] saved [16];
      logic [31:0] current [16];
      logic [31:0] data;
      logic [31:0] kept;
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      logic [11:0] strobed [$];
      logic [31:0] mask;
      logic [31:0] expected;
      logic [3:0] word;
      int index;
      int writes;
      int lead;
      string orders [3];

      orders = '{"W ahead of AW", "W with AW", "AW ahead of W"};
      read_only = '{REG_ID, REG_STATUS, REG_HIST_DATA};
      for (int d = 0; d < 4; d++) begin
        read_only.push_back(REG_STAT_BASE + 12'(8 * d));
        read_only.push_back(REG_STAT_BASE + 12'(8 * d + 4));
      end
      read_write = '{REG_CONTROL, REG_WINDOW, REG_HIT_LIMIT, REG_ALT_OFFSET, REG_HIST_INDEX};
      strobed = '{REG_WINDOW, REG_HIT_LIMIT, REG_ALT_OFFSET, REG_HIST_INDEX};
      outside = '{12'h040, 12'h05C, 12'h804, 12'hFFC};
      writes = 0;

      power_on();
      wait_hist_idle(2000);

      // Sticky hit_drop bits give STATUS something that a write could clear.
      // The overflow leaves them on devices 0 and 2 and puts counts in the
      // histogram that the model never saw, so a clear follows. The slowed
      // core may also drop records, so the record_drop bits are taken as read.
      hit_overflow();
      begin
        logic [31:0] status;
        read_reg(REG_STATUS, status);
        reg_status = {20'd0, status[11:8], 8'h05};
      end
      write_reg(REG_CONTROL, 32'h2);
      wait_hist_idle(3000);
      hist.clear();

      // counters, histogram and settings away from reset
      write_reg(REG_WINDOW, 32'd40);
      write_reg(REG_HIT_LIMIT, 32'd12);
      write_reg(REG_ALT_OFFSET, 32'h2A);
      traffic(1, 950, 20);
      start_training();
      wait_windows(4);
      stop_training();

      // traffic held for stable counters
      traffic(0, 1000, 0);
      drain_retries(2000);
      wait_core(300);
      check_stats("read-only writes");

      // The last nonzero field of device 0 has bits set in both bytes of
      // HIST_INDEX, so that a write reaching either byte shows.
      index = -1;
      for (int k = 0; k < PINS * 2 * 32; k++)
        if (hist.known(k) && hist.get(k) != 0)
          index = k;
      if (index < 0) begin
        fail("bench: no nonzero histogram field of device 0 after the training");
        index = 0;
      end
      write_reg(REG_HIST_INDEX, 32'(index));
      read_registers(saved, "before the read-only writes");

      // Read-only registers with every strobe pattern, W ahead of AW, with it
      // and behind it. The lead varies from 1 to 3 cycles with the pattern.
      for (int order = 0; order < 3; order++) begin
        for (int i = 0; i < read_only.size(); i++) begin
          word = read_only[i][5:2];
          for (int strobe = 0; strobe < 16; strobe++) begin
            lead = (1 - order) * (1 + strobe % 3);
            axi_write_skewed(read_only[i], ~saved[word], 4'(strobe), lead, write_resp);
            writes++;
            if (write_resp != 2'b10)
              fail($sformatf("write of 0x%03h (%s) with wstrb %04b, %s, answered %0d, expected SLVERR (2)",
                             read_only[i], register_name(read_only[i]), 4'(strobe), skew_name(lead), write_resp));
          end
          read_reg(read_only[i], data);
          if (data !== saved[word])
            fail($sformatf("%s (0x%03h) reads 0x%08h after its writes with %s, expected 0x%08h",
                           register_name(read_only[i]), read_only[i], data, orders[order], saved[word]));
          if (read_only[i] == REG_HIST_DATA)
            write_reg(REG_HIST_INDEX, 32'(index));
        end
        read_registers(current, $sformatf("after the read-only writes with %s", orders[order]));
        compare_registers(saved, current, $sformatf("read-only writes with %s", orders[order]));
      end

      // byte offsets are ignored
      for (int i = 0; i < read_only.size(); i++) begin
        write_refused(read_only[i] | 12'h3, ~saved[read_only[i][5:2]], 4'b0101, "read-only write");
        writes++;
      end
      read_registers(current, "after the read-only writes");
      compare_registers(saved, current, "read-only writes");

      // a read beside a write of the same read-only register
      for (int i = 0; i < read_only.size(); i++) begin
        word = read_only[i][5:2];
        axi_same_cycle(read_only[i], ~saved[word], write_resp, read_resp, data);
        writes++;
        if (write_resp != 2'b10)
          fail($sformatf("write of 0x%03h (%s) beside a read answered %0d, expected SLVERR (2)",
                         read_only[i], register_name(read_only[i]), write_resp));
        if (read_resp != 2'b00 || data !== saved[word])
          fail($sformatf("read of 0x%03h (%s) beside a write answered %0d with 0x%08h, expected OKAY with 0x%08h",
                         read_only[i], register_name(read_only[i]), read_resp, data, saved[word]));
      end
      expect_reg(REG_HIST_INDEX, 32'((index + 1) % 8192), "HIST_INDEX after a HIST_DATA read beside a write");
      write_reg(REG_HIST_INDEX, 32'(index));
      read_registers(current, "after the writes beside reads");
      compare_registers(saved, current, "writes beside reads");

      // Read-write registers take exactly the strobed bytes of their fields,
      // in every order of AW and W, and answer OKAY.
      for (int order = 0; order < 3; order++)
        for (int i = 0; i < strobed.size(); i++)
          for (int strobe = 0; strobe < 16; strobe++) begin
            lead = (1 - order) * (2 - strobe % 2);
            kept = expected_register(strobed[i]);
            mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
            expected = ((~kept & mask) | (kept & ~mask)) & field_mask(strobed[i]);
            axi_write_skewed(strobed[i], ~kept, 4'(strobe), lead, write_resp);
            if (write_resp != 2'b00)
              fail($sformatf("write of 0x%03h (%s) with wstrb %04b, %s, answered %0d, expected OKAY",
                             strobed[i], register_name(strobed[i]), 4'(strobe), skew_name(lead), write_resp));
            read_reg(strobed[i], data);
            if (data !== expected)
              fail($sformatf("%s (0x%03h) reads 0x%08h after 0x%08h was written over 0x%08h with wstrb %04b, %s, expected 0x%08h",
                             register_name(strobed[i]), strobed[i], data, ~kept, kept, 4'(strobe), skew_name(lead), expected));
          end

      // read-write registers answer OKAY whatever the strobes
      read_write_value = '{32'h0, 32'd48, 32'd16, 32'h15, 32'(hist_index(0, 5, 1, 2))};
      for (int i = 0; i < read_write.size(); i++) begin
        kept = expected_register(read_write[i]);
        axi_write(read_write[i], ~kept, 4'h0, write_resp);
        if (write_resp != 2'b00)
          fail($sformatf("write of 0x%03h (%s) with wstrb 0000 answered %0d, expected OKAY",
                         read_write[i], register_name(read_write[i]), write_resp));
        expect_reg(read_write[i], kept, "read-write register after a write with no strobes");
        axi_write(read_write[i], read_write_value[i], 4'hF, write_resp);
        if (write_resp != 2'b00)
          fail($sformatf("write of 0x%03h (%s) with wstrb 1111 answered %0d, expected OKAY",
                         read_write[i], register_name(read_write[i]), write_resp));
        expect_reg(read_write[i], read_write_value[i], "read-write register after a write");
      end

      // addresses outside the map, in every order of AW and W
      for (int i = 0; i < outside.size(); i++)
        for (int order = 0; order < 3; order++)
          for (int strobe = 0; strobe < 16; strobe += 5) begin
            lead = (1 - order) * (1 + i % 2);
            axi_write_skewed(outside[i], 32'hFFFFFFFF, 4'(strobe), lead, write_resp);
            if (write_resp != 2'b10)
              fail($sformatf("write of 0x%03h (outside the map) with wstrb %04b, %s, answered %0d, expected SLVERR (2)",
                             outside[i], 4'(strobe), skew_name(lead), write_resp));
          end
      read_registers(current, "after the writes outside the map");
      $display("read_only_writes: %0d writes to %0d read-only registers; STATUS 0x%08h, HIST_DATA at 0x%04h %0d, STAT_WORDS0 %0d, STAT_MISSES0 %0d",
               writes, read_only.size(), saved[2], index, saved[7], saved[8], saved[9]);
    endtask

    task run_resets();
      logic [31:0] data;
      logic [1:0] resp;
      int confirmed;
      int d;

      power_on();
      wait_hist_idle(2000);
      write_reg(REG_ALT_OFFSET, 32'h33);
      write_reg(REG_HIT_LIMIT, 32'd10);
      traffic(1, 900, 5);

      // move codes away from the reset values
      start_training();
      wait_windows(10);
      stop_training();
      drain_retries(2000);

      // rck reset alone, at minimum length, in mid-traffic
      for (d = 0; d < 4; d++) begin
        pulse_rck_reset(d, 16);
        wait_rck(d, 90);
      end
      // the first word after the rck reset ends is seq_number 0
      traffic(0, 1000, 0);
      wait_rck(1, 30);
      first_word_after_rck_reset(1);
      traffic(1, 900, 5);
      drain_retries(2000);
      traffic(0, 1000, 0);
      wait_rck(0, 40);
      check_stats("rck resets alone");

      // codes moved just earlier an rck reset reach phy_code after it
      traffic(1, 1000, 0);
      start_training();
      wait_windows(CUT_WINDOW);
      while (cycle[2] < model[2].window_last_sample(CUT_WINDOW) + 4)
        @(posedge rck[2]);
      pulse_rck_reset(2, 16);
      wait_rck(2, 200);
      stop_training();
      wait_rck(0, 100);
      traffic(0, 1000, 0);
      wait_rck(0, 40);

      hist_read_across_core_reset();

      // core reset alone in mid-traffic: codes back to reset, counters go on
      traffic(1, 900, 5);
      pulse_core_reset(16);
      wait_hist_idle(3000);
      first_miss_after_core_reset(0);
      drain_retries(2000);
      traffic(0, 1000, 0);
      wait_rck(0, 40);
      check_stats("core reset alone");
      expect_reg(REG_ALT_OFFSET, 32'h33, "AXI register after a core reset");
      core_reset_cancels_alt(1);
      core_reset_clock_stopped(2);
      core_reset_in_training();

      // cfg reset alone with a write in progress
      cfg_edge();
      #100;
      axi_drive.awaddr = REG_WINDOW;
      axi_drive.awvalid = 1;
      axi_drive.wdata = 32'd77;
      axi_drive.wstrb = 4'hF;
      axi_drive.wvalid = 0;
      axi_drive.bready = 1;
      -> axi_update;
      cfg_edge();
      #200;
      drive_cfg_reset(0);
      wait_core(3);
      for (int k = 0; k < 16; k++) begin
        @(posedge clk_core);
        #800;
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail("AXI ready while the AXI logic is in reset");
        axi_drive.wvalid = 1;
        -> axi_update;
      end
      axi_drive.awvalid = 0;
      axi_drive.wvalid = 0;
      axi_drive.bready = 0;
      -> axi_update;
      #137;
      drive_cfg_reset(1);
      reg_track = 0;
      reg_window = MIN_WINDOW;
      reg_hit_limit = 8;
      reg_alt_offset = 0;
      reg_hist_index = 0;
      first_access_after_cfg_reset();
      expect_reg(REG_HIT_LIMIT, 32'd8, "cfg reset");
      expect_reg(REG_ALT_OFFSET, 32'h0, "cfg reset");
      expect_reg(REG_CONTROL, 32'h0, "cfg reset");
      cfg_reset_keeps_histogram();

      // every reset together, at minimum length
      traffic(1, 900, 5);
      wait_rck(0, 50);
      traffic(0, 1000, 0);
      sched_ready_permille = 1000;
      drive_core_reset(0);
      drive_cfg_reset(0);
      drive_rck_resets('0);
      core_reset_begin();
      // phy_code returns to the reset codes at the crossing initialization
      for (int k = 0; k < 4; k++)
        code_check_from[k] = 64'h7fffffffffffffff;
      wait_rck(0, 17);
      drive_core_reset(1);
      drive_cfg_reset(1);
      drive_rck_resets('1);
      after_full_reset();
      for (int k = 0; k < 4; k++)
        rck_port_low[k] = 0;
      drain_retries(1000);
      expect_status(32'h10000, "after every reset together");
      wait_hist_idle(3000);
      for (int k = 0; k < 4; k++) begin
        expect_reg(REG_STAT_BASE + 12'(8 * k), 32'h0, "STAT_WORDS after crossing initialization");
        model[k].words = 0;
        model[k].misses = 0;
      end
      traffic(1, 1000, 5);
      write_reg(REG_HIT_LIMIT, 32'd10);
      start_training();
      wait_windows(4);
      stop_training();
      traffic(0, 1000, 0);
      drain_retries(2000);
      check_stats("after every reset together");
      confirmed = 0;
      for (int n = 0; n < PINS; n += 5)
        for (int k = 0; k < 4; k++)
          hist_check_field(hist_index(k, n, n & 1, (n & 1) ? 1 : 0), confirmed, 0);

      codes_at_rck_reset();
      long_reset_overlap();
      core_reset_throttled_rck();
    endtask

    // Pins of a device whose phy_code differs from the reset codes
    function int moved_pins(int d);
      int count;
      count = 0;
      for (int n = 0; n < PINS; n++)
        if (phy_code[d][14*n +: 7] != 7'(CODE_UPPER_RESET) || phy_code[d][14*n + 7 +: 7] != 7'(CODE_LOWER_RESET))
          count++;
      return count;
    endfunction

    // Training at a low hit limit, so that most codes move
    task move_codes(int windows);
      write_reg(REG_HIT_LIMIT, 32'd2);
      traffic(1, 1000, 0);
      start_training();
      wait_windows(windows);
      stop_training();
      traffic(0, 1000, 0);
      drain_retries(2000);
      wait_rck(0, 100);
      for (int d = 0; d < 4; d++)
        if (moved_pins(d) == 0)
          fail($sformatf("bench: no code of device %0d moved in training", d));
    endtask

    // Code entries in flight when rck of each device is reset alone are
    // discarded, and the resend brings phy_code to the moved codes
    task codes_at_rck_reset();
      write_reg(REG_HIT_LIMIT, 32'd2);
      for (int d = 0; d < 4; d++) begin
        traffic(1, 1000, 0);
        start_training();
        wait_windows(CUT_WINDOW);
        while (cycle[d] < model[d].window_last_sample(CUT_WINDOW) + 4)
          @(posedge rck[d]);
        pulse_rck_reset(d, 16);
        wait_rck(d, 200);
        stop_training();
        wait_rck(0, 100);
        traffic(0, 1000, 0);
        wait_rck(0, 40);
      end
      drain_retries(2000);
    endtask

    // Every reset held together well past the minimum: once the crossing
    // initialization has run, phy_code of every device holds the reset codes
    // while the resets last.
    // The rck resets are then held until the top's clear sweep is over, and
    // the crossing initialization keeps each partition's core side in reset
    // that long. The record each lane held before the reset must not reach
    // the histogram after the sweep, so its fields read 0. The hits follow
    // the bin, so that every such record has a count.
    task long_reset_overlap();
      bit reported [4];
      int confirmed;
      for (int d = 0; d < 4; d++)
        force_hits_bin[d] = 1;
      move_codes(8);
      for (int d = 0; d < 4; d++)
        force_hits_bin[d] = 0;
      sched_ready_permille = 1000;
      drive_core_reset(0);
      drive_cfg_reset(0);
      drive_rck_resets('0);
      core_reset_begin();
      for (int d = 0; d < 4; d++) begin
        code_check_from[d] = 64'h7fffffffffffffff;
        reported[d] = 0;
      end
      wait_rck(0, 40);
      for (int k = 0; k < 16; k++) begin
        wait_rck(0, 1);
        for (int d = 0; d < 4; d++)
          if (moved_pins(d) != 0 && !reported[d]) begin
            fail($sformatf("device %0d: %0d pins off the reset codes %0d rck cycles into a reset of every domain",
                           d, moved_pins(d), 41 + k));
            reported[d] = 1;
          end
      end
      drive_core_reset(1);
      drive_cfg_reset(1);
      wait_hist_idle(3000);
      drive_rck_resets('1);
      after_full_reset();
      for (int d = 0; d < 4; d++)
        rck_port_low[d] = 0;
      drain_retries(1000);
      wait_hist_idle(3000);
      for (int d = 0; d < 4; d++) begin
        expect_reg(REG_STAT_BASE + 12'(8 * d), 32'h0, "STAT_WORDS after a long reset of every domain");
        model[d].words = 0;
        model[d].misses = 0;
      end

      // fields of the records held at the reset
      confirmed = 0;
      for (int d = 0; d < 4; d++)
        for (int l = 0; l < TRACKING_LANES; l++)
          for (int t = 0; t < 2; t++)
            hist_check_field(hist_index(d, lane_last_pin[d][l], t, lane_last_bin[d][l]), confirmed, 0);
    endtask

    // One rck edge at a time, 20 ns apart
    task throttle_rck(int d, int edges);
      repeat (edges) begin
        rck_run[d] = 0;
        #20000;
        rck_run[d] = 1;
        @(posedge rck[d]);
      end
      rck_run[d] = 1;
    endtask

    // After a core reset the 64 codes are sent again while every rck gives one
    // edge per 20 ns, so the code FIFOs fill and the core side waits on them.
    // Every pin must still reach the reset codes. No record of the windows
    // before the reset may reach the cleared histogram. Training ends after
    // window 6, so that lane 1 of device 0 last served pin 2 in bin 3, whose
    // field is in the first word that the clear sweep writes.
    task core_reset_throttled_rck();
      longint last_window [4];
      int confirmed;
      move_codes(7);
      for (int d = 0; d < 4; d++)
        last_window[d] = model[d].next_window - 1;
      if (last_window[0] != 6)
        fail($sformatf("bench: training before the core reset ended after window %0d, expected 6", last_window[0]));
      drive_core_reset(1'b0);
      core_reset_begin();
      wait_core(16);
      #37;
      drive_core_reset(1'b1);
      for (int d = 0; d < 4; d++) begin
        model[d].core_reset();
        session_open[d] = 0;
        code_reset_entries(d, cycle[d], cycle[d] + 70);
      end
      hist.clear();
      fork
        throttle_rck(0, 48);
        throttle_rck(1, 48);
        throttle_rck(2, 48);
        throttle_rck(3, 48);
      join
      prev_offer_valid = 0;
      core_zone_open = 0;
      wait_rck(0, 100);
      for (int d = 0; d < 4; d++)
        if (moved_pins(d) != 0)
          fail($sformatf("device %0d: %0d pins off the reset codes after a core reset with rck throttled",
                         d, moved_pins(d)));
      wait_hist_idle(3000);
      confirmed = 0;
      for (int d = 0; d < 4; d++)
        for (longint w = last_window[d] - 1; w <= last_window[d]; w++)
          for (int l = 0; l < TRACKING_LANES; l++)
            for (int t = 0; t < 2; t++)
              hist_check_field(hist_index(d, lane_pin(l, w), t, sweep_bin(w)), confirmed, 0);
      if (confirmed != 0)
        fail($sformatf("%0d fields nonzero after the core reset", confirmed));
    endtask

    // Misses on the words registered at the third and fourth edges after the
    // rck reset port rises: only the second is taken, with sequence 0.
    task first_word_after_rck_reset(int d);
      int queued;
      wait_rck(d, 1);
      #211;
      drive_rck_reset(d, 0);
      relax_alt(d);
      wait_rck(d, 16);
      #300;
      drive_rck_reset(d, 1);
      model[d].rck_reset();
      probe_release[d] = 1;
      wait_rck(d, 1);
      while (cycle[d] < rck_rise_cycle[d] + 1) begin
        @(posedge rck[d]);
        #1;
      end
      #100;
      tap_on[d] = 1;
      valid_permille[d] = 1000;
      miss_permille[d] = 0;
      force_miss[d] = 2;
      queued = expect_q[d].size();
      @(posedge rck[d]);
      @(posedge rck[d]);
      #800;
      if (expect_q[d].size() != queued + 1 || expect_q[d][queued].seq_number != 0
          || expect_q[d][queued].word_cycle != rck_rise_cycle[d] + 2)
        fail("bench: probe misses not placed at the third and fourth edges after the rck reset");
      wait_rck(d, 5);
      tap_on[d] = 0;
      probe_release[d] = 0;
      drain_retries(1000);
      // a plain reset brings the numbering back in step whatever the probe found
      pulse_rck_reset(d, 16);
      wait_rck(d, 40);
    endtask

    // A HIST_DATA read accepted while the core is in reset waits for it and
    // is served ahead of the clear sweep, with the word as it was. The field
    // is taken from word 0 of a macro (the first pin of lanes 0 to 7), which
    // the sweep clears first.
    task hist_read_across_core_reset();
      logic [31:0] data;
      int index;
      int unsigned expected;
      int edges;
      int confirmed;
      index = -1;
      expected = 0;
      for (int l = 0; l < MACROS; l++)
        for (int b = 0; b < 4; b++)
          if (hist.get(hist_index(0, l * P, 0, b)) > expected) begin
            index = hist_index(0, l * P, 0, b);
            expected = hist.get(index);
          end
      if (index < 0) begin
        fail("bench: no counted field in word 0 of any macro");
        return;
      end
      write_reg(REG_HIST_INDEX, 32'(index));

      drive_core_reset(0);
      core_reset_begin();
      wait_core(3);
      cfg_edge();
      #100;
      axi_drive.araddr = REG_HIST_DATA;
      axi_drive.arvalid = 1;
      axi_drive.rready = 0;
      -> axi_update;
      do
        cfg_edge();
      while (!snap_arready);
      #100;
      axi_drive.arvalid = 0;
      -> axi_update;
      reg_hist_index = (reg_hist_index + 1) % 8192;
      for (int k = 0; k < 14; k++) begin
        @(posedge clk_core);
        if (s_axi_rvalid)
          fail("HIST_DATA read served while the core is in reset");
      end
      #37;
      drive_core_reset(1);
      for (int d = 0; d < 4; d++) begin
        model[d].core_reset();
        session_open[d] = 0;
        code_reset_entries(d, cycle[d], cycle[d] + 70);
      end

      edges = 0;
      do begin
        cfg_edge();
        edges++;
      end while (!snap_rvalid && edges < 40);
      if (!snap_rvalid)
        fail("HIST_DATA read not served after the core reset");
      else if (snap_rdata != 32'(expected))
        fail($sformatf("HIST_DATA read across a core reset (index 0x%04h) returned %0d, expected %0d",
                       index, snap_rdata, expected));
      #100;
      axi_drive.rready = 1;
      -> axi_update;
      cfg_edge();
      #100;
      axi_drive.rready = 0;
      -> axi_update;
      hist.clear();
      wait_core(6);
      prev_offer_valid = 0;
      wait_core(4);
      core_zone_open = 0;
      read_reg(REG_STATUS, data);
      if (!data[16])
        fail("hist_busy not set after a core reset");
      wait_hist_idle(3000);
      confirmed = 0;
      hist_check_field(index, confirmed, 0);
    endtask

    // Core reset alone while training goes on. The lanes return to the reset
    // codes and send them again, training restarts from window 0 with the
    // hit limit written during training, and the window open at the reset
    // gives nothing.
    // The reset is placed well inside one window of every device, so that
    // the window after it is the first counted, and in the last window of
    // bin 1, so that the restart shows as the bin's return to 0. Records that
    // may meet the clear sweep are not compared.
    task core_reset_in_training();
      longint phase;
      longint open_window [4];
      int confirmed;
      write_reg(REG_WINDOW, 32'd100);
      write_reg(REG_HIT_LIMIT, 32'd8);
      traffic(1, 1000, 3);
      start_training();
      wait_windows(2 * P - 1);
      write_reg(REG_HIT_LIMIT, 32'd24);
      forever begin
        @(posedge rck[0]);
        phase = (cycle[0] - model[0].origin - PHY_LATENCY) % model[0].window_cycles;
        if (phase >= 12 && phase <= 16)
          break;
      end
      drive_core_reset(0);
      core_reset_begin();
      if (debug)
        $display("[%0t] core reset in training, device 0 cycle %0d, origin %0d", $time, cycle[0], model[0].origin);
      for (int d = 0; d < 4; d++) begin
        open_window[d] = (cycle[d] - model[d].origin - PHY_LATENCY) / model[d].window_cycles;
        if ((cycle[d] - model[d].origin - PHY_LATENCY) % model[d].window_cycles < 8)
          fail($sformatf("bench: core reset too early in window %0d of device %0d", open_window[d], d));
      end
      // The bin holds from the reset until training restarts, which may wait
      // for the clear sweep, so the model's bins are not checked meanwhile.
      for (int d = 0; d < 4; d++) begin
        restart_watch[d] = 1;
        restart_seen[d] = 0;
        model[d].stop(cycle[d]);
      end
      wait_core(16);
      #37;
      drive_core_reset(1);
      hist.clear();
      hist_settled = 0;
      for (int d = 0; d < 4; d++) begin
        if ((cycle[d] - model[d].origin - PHY_LATENCY) % model[d].window_cycles > model[d].window_cycles - 30
            || (cycle[d] - model[d].origin - PHY_LATENCY) / model[d].window_cycles != open_window[d])
          fail($sformatf("bench: core reset not inside window %0d of device %0d", open_window[d], d));
        take_model_output(d);
        if (model[d].next_window != open_window[d])
          fail($sformatf("bench: device %0d model at window %0d, reset in window %0d", d, model[d].next_window, open_window[d]));
        model[d].core_restart(open_window[d] + 1, reg_hit_limit);
        code_reset_entries(d, cycle[d], cycle[d] + 70);
      end
      wait_core(6);
      prev_offer_valid = 0;
      wait_core(4);
      core_zone_open = 0;
      wait_hist_idle(3000);
      for (int d = 0; d < 4; d++)
        take_model_output(d);
      hist_settled = 1;
      collected.delete();
      collect_records = 1;
      wait_windows(int'(model[0].next_window) + 8);
      stop_training();
      collect_records = 0;
      for (int d = 0; d < 4; d++) begin
        if (!restart_seen[d])
          fail($sformatf("device %0d: training did not restart after the core reset", d));
        restart_watch[d] = 0;
      end
      traffic(0, 1000, 0);
      drain_retries(2000);
      wait_core(200);

      // every third record of the windows after the sweep
      confirmed = 0;
      for (int i = 0; i < collected.size(); i += 3)
        hist_check_field(collected[i], confirmed, 0);
      if (confirmed < 100)
        fail($sformatf("bench: only %0d fields confirmed after the core reset in training", confirmed));
      $display("resets: %0d fields confirmed after a core reset in training", confirmed);
    endtask

    // Core reset right after training is enabled, at 0 to 3 core cycles
    // after the write response. No rck side has pushed a sample yet and no
    // code is waiting, so only the reset itself can open the partitions'
    // tracking clock gates. The lanes must still return to the reset codes
    // and send them again. CONTROL is cleared during the reset, so training
    // does not start again after it.
    task core_reset_at_start();
      power_on();
      wait_hist_idle(2000);
      for (int k = 0; k < 4; k++) begin
        move_codes(4);
        start_training();
        wait_core(k);
        #37;
        drive_core_reset(1'b0);
        core_reset_begin();
        write_reg(REG_CONTROL, 32'h0);
        wait_core(24);
        #37;
        drive_core_reset(1'b1);
        for (int d = 0; d < 4; d++) begin
          model[d].stop(cycle[d]);
          take_model_output(d);
          model[d].core_reset();
          session_open[d] = 0;
          code_reset_entries(d, cycle[d], cycle[d] + 70);
        end
        hist.clear();
        wait_core(6);
        prev_offer_valid = 0;
        wait_core(4);
        core_zone_open = 0;
        wait_rck(0, 100);
        for (int d = 0; d < 4; d++)
          if (moved_pins(d) != 0)
            fail($sformatf("device %0d: %0d pins off the reset codes after a core reset at offset %0d from the training start",
                           d, moved_pins(d), k));
        wait_hist_idle(3000);
      end
      expect_status(32'h0, "after the core resets at training start");
    endtask

    // A core reset cancels the alternate code of a retry whose return is
    // still out, so phy_alt_valid falls once the rck side sees the reset and
    // stays low. A cancelled burst comes back without phy_tap_retry, so the
    // PHY model forgets its return.
    task core_reset_cancels_alt(int d);
      int waited;
      traffic(0, 1000, 0);
      tap_on[d] = 1;
      hold_returns = 1;
      force_miss[d] = 1;
      waited = 0;
      while (!phy_alt_valid[d] && waited < 100) begin
        wait_rck(d, 1);
        waited++;
      end
      if (!phy_alt_valid[d])
        fail($sformatf("device %0d: phy_alt_valid never rose for the miss before the core reset", d));
      wait_rck(d, 20);
      pulse_core_reset(16);
      for (int k = 0; k < 100; k++) begin
        wait_rck(d, 1);
        if (phy_alt_valid[d]) begin
          fail($sformatf("device %0d: phy_alt_valid high %0d rck cycles after the core reset ended", d, k + 10));
          break;
        end
      end
      return_due[d].delete();
      hold_returns = 0;
      tap_on[d] = 0;
      // The reset discarded the miss, whose sequence number would otherwise
      // wait to match a later miss that takes it again.
      drain_retries(2000);
      wait_hist_idle(3000);
    endtask

    // A core reset that falls while clk_core is stopped. The core side's
    // in-reset flag is set by the port itself, so the rck side cancels the
    // retry that is out before clk_core runs again. The clock runs for the
    // reset's 16 cycles before it is released.
    task core_reset_clock_stopped(int d);
      int waited;
      traffic(0, 1000, 0);
      tap_on[d] = 1;
      hold_returns = 1;
      force_miss[d] = 1;
      waited = 0;
      while (!phy_alt_valid[d] && waited < 100) begin
        wait_rck(d, 1);
        waited++;
      end
      if (!phy_alt_valid[d])
        fail($sformatf("device %0d: phy_alt_valid never rose for the miss before the core reset", d));
      wait_rck(d, 20);
      @(posedge clk_core);
      core_held = 1;
      wait_rck(d, 4);
      core_reset_assert();
      wait_rck(d, 10);
      if (phy_alt_valid[d])
        fail($sformatf("device %0d: phy_alt_valid still high 10 rck cycles after core_rst_n fell with clk_core stopped", d));
      core_held = 0;
      wait_core(20);
      #37;
      core_reset_release();
      core_reset_settle();
      for (int k = 0; k < 50; k++) begin
        wait_rck(d, 1);
        if (phy_alt_valid[d]) begin
          fail($sformatf("device %0d: phy_alt_valid high after the core reset with clk_core stopped", d));
          break;
        end
      end
      return_due[d].delete();
      hold_returns = 0;
      tap_on[d] = 0;
      drain_retries(2000);
      wait_hist_idle(3000);
    endtask

    // A miss arriving as the core reset ends is requested
    task first_miss_after_core_reset(int d);
      tap_on[d] = 1;
      valid_permille[d] = 1000;
      miss_permille[d] = 0;
      pulse_core_reset(16);
      force_miss[d] = 1;
      wait_rck(d, 40);
    endtask

    // The first transfer after the AXI reset ends
    task first_access_after_cfg_reset();
      int edges;
      bit aw_done;
      bit w_done;
      logic [31:0] data;
      axi_drive.awaddr = REG_HIT_LIMIT;
      axi_drive.wdata = 32'd21;
      axi_drive.wstrb = 4'hF;
      axi_drive.awvalid = 1;
      axi_drive.wvalid = 1;
      axi_drive.bready = 1;
      -> axi_update;
      edges = 0;
      aw_done = 0;
      w_done = 0;
      // No break in this loop: Verilator clears the locals of a class task
      // after a timed loop that holds one and ends on its condition.
      while (!(aw_done && w_done) && edges <= 30) begin
        cfg_edge();
        edges = edges + 1;
        if (debug)
          $display("[%0t] cfg edge %0d after reset: awready %0d wready %0d", $time, edges, snap_awready, snap_wready);
        if (snap_awready && axi_drive.awvalid) begin
          aw_done = 1;
          if (edges < 5)
            fail($sformatf("AXI write taken %0d clk_cfg edges after cfg_rst_n rose, inside the reset", edges));
        end
        if (snap_wready && axi_drive.wvalid)
          w_done = 1;
        #100;
        if (aw_done)
          axi_drive.awvalid = 0;
        if (w_done)
          axi_drive.wvalid = 0;
        -> axi_update;
      end
      if (!(aw_done && w_done))
        fail("AXI write after cfg reset never accepted");
      $display("resets: first AXI write after cfg_rst_n taken at clk_cfg edge %0d", edges);
      note_write(REG_HIT_LIMIT, 32'd21, 4'hF);
      do
        cfg_edge();
      while (!snap_bvalid);
      #100;
      axi_drive.bready = 0;
      -> axi_update;
      expect_reg(REG_HIT_LIMIT, 32'd21, "first write after cfg reset");
      write_reg(REG_HIT_LIMIT, 32'd8);
    endtask

    // After a cfg reset alone (first_access_after_cfg_reset and three reads,
    // some 40 clk_cfg cycles, far inside the 256 of a sweep) no clear sweep
    // runs: STATUS reads 0 with hist_busy low, and the fields written by the
    // training after the core reset (core_reset_in_training, whose records
    // are in collected) read back unchanged, other ones than it checked.
    task cfg_reset_keeps_histogram();
      int confirmed;
      expect_status(32'h0, "after a cfg reset alone");
      confirmed = 0;
      for (int i = 1; i < collected.size(); i += 3)
        hist_check_field(collected[i], confirmed, 0);
      if (confirmed < 100)
        fail($sformatf("only %0d histogram fields kept their counts over a cfg reset alone", confirmed));
      expect_status(32'h0, "after the histogram reads that follow a cfg reset alone");
      $display("resets: %0d fields kept their counts over a cfg reset alone", confirmed);
    endtask

    task run_reset_sweep();
      int confirmed;
      power_on();
      wait_hist_idle(2000);
      write_reg(REG_HIT_LIMIT, 32'd10);
      traffic(1, 900, 5);
      wait_rck(0, 50);

      // core released, rck asserted one or two cycles later, and the reverse
      for (int k = 0; k < 8; k++) begin
        int d;
        d = k % 4;
        traffic(1, 900, 5);
        drive_core_reset(0);
        drive_rck_reset(d, 0);
        core_reset_begin();
        relax_alt(d);
        wait_core(20);
        #(k * 117);
        if (k < 4) begin
          drive_core_reset(1);
          wait_core(1 + k % 2);
          #(k * 31);
          drive_rck_reset(d, 1);
        end else begin
          drive_rck_reset(d, 1);
          wait_rck(d, 1 + k % 2);
          #(k * 31);
          drive_core_reset(1);
        end
        wait_core(8);
        drive_rck_reset(d, 0);
        wait_rck(d, 16);
        #300;
        drive_rck_reset(d, 1);
        model[d].rck_reset();
        for (int j = 0; j < 4; j++) begin
          model[j].core_reset();
          code_reset_entries(j, cycle[j], cycle[j] + 200);
        end
        hist.clear();
        wait_core(70);
        prev_offer_valid = 0;
        core_zone_open = 0;
        rebase_stats();
        traffic(0, 1000, 0);
        drain_retries(2000);
        check_stats("earlier traffic after back-to-back resets");
        traffic(1, 1000, 6);
        wait_rck(d, 300);
        traffic(0, 1000, 0);
        drain_retries(2000);
        check_stats($sformatf("traffic after back-to-back resets %0d", k));
      end

      // resets in each cycle of a miss crossing into clk_core
      for (int k = 0; k < 10; k++) begin
        int d;
        d = (k + 1) % 4;
        traffic(1, 1000, 0);
        force_miss[d] = 1;
        wait_rck(d, k);
        if (k % 2 == 0)
          pulse_rck_reset(d, 16);
        else
          pulse_core_reset(16);
        wait_core(70);
        traffic(1, 1000, 0);
        force_miss[d] = 1;
        wait_rck(d, 60);
        drain_retries(2000);
      end
      wait_hist_idle(3000);

      // training after it all
      traffic(1, 1000, 5);
      start_training();
      wait_windows(4);
      stop_training();
      traffic(0, 1000, 0);
      drain_retries(2000);
      check_stats("reset sweep");
      confirmed = 0;
      for (int n = 0; n < PINS; n += 3)
        for (int k = 0; k < 4; k++)
          hist_check_field(hist_index(k, n, n & 1, (n & 1) ? 1 : 0), confirmed, 0);
    endtask

    task run_rck_late();
      int confirmed;
      for (int d = 0; d < 4; d++)
        rck_run[d] = 0;
      drive_core_reset(0);
      drive_cfg_reset(0);
      drive_rck_resets('0);
      wait_core(24);
      drive_core_reset(1);
      drive_cfg_reset(1);
      wait_core(40);
      for (int d = 0; d < 4; d++)
        rck_run[d] = 1;
      wait_rck(3, 20);
      drive_rck_resets('1);
      after_full_reset();
      for (int d = 0; d < 4; d++)
        rck_port_low[d] = 0;
      wait_hist_idle(3000);
      expect_status(32'h0, "rck started late");
      for (int d = 0; d < 4; d++)
        expect_reg(REG_STAT_BASE + 12'(8 * d), 32'h0, "STAT_WORDS with rck started late");
      traffic(1, 1000, 5);
      start_training();
      wait_windows(4);
      stop_training();
      traffic(0, 1000, 0);
      drain_retries(2000);
      check_stats("rck started late");
      confirmed = 0;
      for (int n = 0; n < PINS; n += 4)
        for (int d = 0; d < 4; d++)
          hist_check_field(hist_index(d, n, n & 1, (n & 1) ? 1 : 0), confirmed, 0);
    endtask

    // Two long windows of full hits on device 0 fill a field past 65,535
    task run_saturation();
      int confirmed;
      power_on();
      wait_hist_idle(2000);
      write_reg(REG_WINDOW, 32'd8200);
      write_reg(REG_HIT_LIMIT, 32'd40000);
      force_hits_full[0] = 1;
      tap_on[0] = 1;
      valid_permille[0] = 1000;
      for (int k = 0; k < 2; k++) begin
        // Only device 0 has samples, all of them full, so a window's count does
        // not depend on where it starts and the start need not be read from
        // phy_scan_bin, which would take two windows.
        // At 32 lanes the bin steps after the first window, which gives the
        // start in time, so it is read there.
        start_training();
        wait_rck(0, 40);
        if (P > 1)
          for (int d = 0; d < 4; d++)
            model[d].set_origin(session_write_cycle[d] + 12);
        else
          for (int d = 0; d < 4; d++)
            while (!model[d].origin_known)
              @(posedge rck[0]);
        while (cycle[0] < model[0].window_last_sample(0) + 2)
          @(posedge rck[0]);
        stop_training();
      end
      traffic(0, 1000, 0);
      wait_core(300);
      if (hist.get(hist_index(0, 0, 0, 0)) != 65535)
        fail("bench: the model did not saturate");
      confirmed = 0;
      for (int n = 0; n < PINS; n++)
        for (int t = 0; t < 2; t++)
          hist_check_field(hist_index(0, n, t, 0), confirmed, 0);
      for (int d = 1; d < 4; d++)
        for (int n = d; n < PINS; n += 7)
          hist_check_field(hist_index(d, n, n & 1, 0), confirmed, 0);
      expect_status(32'h0, "after the long windows");
      $display("saturation: %0d fields confirmed", confirmed);
    endtask

    // The shortest window on every device with all four rck in step, so that
    // the partitions end their windows in the same core cycle, for one whole
    // sweep of 32 P windows. Each device-and-macro queue of the arbiter then
    // takes the two records of its lanes from all four devices at once at
    // every window end. Every pin is served under every bin exactly once, and
    // each sample of bin b carries 1 + (b + n + t) % 4 hits, so every field
    // must read W times that: a field with none, or with two records, shows.
    task aligned_sweep();
      int windows;
      int first_record [4];
      int expected;
      int wrong;
      int empty;
      longint origin_ps [4];
      windows = 32 * P;
      traffic(0, 1000, 0);
      write_reg(REG_WINDOW, 32'(MIN_WINDOW));
      write_reg(REG_HIT_LIMIT, 32'd8);
      write_reg(REG_CONTROL, 32'h2);
      wait_hist_idle(3000);
      hist.clear();
      align_rck();
      for (int d = 0; d < 4; d++) begin
        force_hits_bin[d] = 1;
        first_record[d] = records_made[d];
      end
      traffic(1, 1000, 0);
      start_training();
      wait_windows(windows);
      stop_training();
      traffic(0, 1000, 0);
      for (int d = 0; d < 4; d++) begin
        force_hits_bin[d] = 0;
        origin_ps[d] = edge_time[d] - (cycle[d] - model[d].origin) * RCK_PS;
        if (origin_ps[d] != origin_ps[0])
          fail($sformatf("aligned sweep: device %0d started its windows at %0d ps, device 0 at %0d ps",
                         d, origin_ps[d], origin_ps[0]));
        if (records_made[d] - first_record[d] != 2 * TRACKING_LANES * windows)
          fail($sformatf("bench: %0d records of device %0d in the aligned sweep, expected %0d",
                         records_made[d] - first_record[d], d, 2 * TRACKING_LANES * windows));
      end
      wait_core(300);
      expect_status(32'h0, "after the aligned sweep");

      tap_quiet = 1;
      hist_stream(0, HIST_FIELDS);
      tap_quiet = 0;
      wrong = 0;
      empty = 0;
      for (int k = 0; k < HIST_FIELDS && k < stream_data.size(); k++) begin
        expected = MIN_WINDOW * (1 + ((k & 31) + ((k >> 6) & 31) + ((k >> 5) & 1)) % 4);
        if (stream_data[k] == 0)
          empty++;
        if (stream_data[k] != 32'(hist.get(k)) || hist.get(k) != expected) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("aligned sweep: device %0d pin %0d threshold %0d bin %0d reads %0d, model %0d, one record %0d",
                           k >> 11, (k >> 6) & 31, (k >> 5) & 1, k & 31, stream_data[k], hist.get(k), expected));
        end
      end
      if (wrong > 8)
        fail($sformatf("aligned sweep: %0d fields wrong in all", wrong));
      $display("training: aligned sweep of %0d windows of %0d cycles, %0d fields read, %0d empty, %0d wrong",
               windows, MIN_WINDOW, stream_data.size(), empty, wrong);
    endtask

    // Training at its bounds
    // A start or a stop takes effect in cycle enable_earliest, enable_latest
    // or between them. The placements below put a sample of one device right
    // outside that span, so that a start or stop outside it changes the
    // records and codes of a window.

    // An rck edge in the instant the request toggles may take it or not, so
    // exact placements keep away from it
    function bit toggle_clear(int d, longint accept_ps);
      return (accept_ps + 3 * core_ps - edge_time[d]) % RCK_PS != 0;
    endfunction

    // The span ends on the 8th edge only where the request toggles in the
    // cycle before the 4th edge after the accept
    function bit span_tight(int d, longint accept_ps);
      return enable_earliest(d, accept_ps) + 1 == enable_latest(d, accept_ps);
    endfunction

    // Start where the target's span is tight. Until window 0 is over, the
    // target's hits are only in the sample before the earliest first sample
    // of window 0, which must not count, and in the latest first sample,
    // which must. phy_scan_bin shows each device's start cycle.
    task start_placed(int target);
      longint accept_ps;
      longint first [4];
      longint last [4];
      int edges;
      edges = 0;
      forever begin
        cfg_edge();
        #1;
        accept_ps = core_edge_ps + 4 * core_ps;
        if (accept_ps - last_write_ps >= 32 * core_ps && toggle_clear(target, accept_ps)
            && span_tight(target, accept_ps))
          break;
        edges++;
        if (edges == 100) begin
          fail("bench: 100 clk_cfg edges without a start placed at the bounds");
          break;
        end
      end
      probe_outside[target] = enable_earliest(target, accept_ps) + PHY_LATENCY - 1;
      probe_inside[target] = enable_latest(target, accept_ps) + PHY_LATENCY;
      probe_until[target] = probe_inside[target] + window_length(reg_window);
      start_probe[target] = 1;
      start_training();
      if (last_write_ps != accept_ps)
        fail($sformatf("bench: training start accepted at %0d ps, planned %0d ps", last_write_ps, accept_ps));
      for (int d = 0; d < 4; d++) begin
        first[d] = enable_earliest(d, last_write_ps);
        last[d] = enable_latest(d, last_write_ps);
      end
      for (int d = 0; d < 4; d++) begin
        while (!model[d].origin_known)
          @(posedge clk_core);
        if (model[d].origin < first[d] || model[d].origin > last[d])
          fail($sformatf("device %0d: training started in cycle %0d, expected cycles %0d to %0d after the CONTROL write accepted at %0d ps",
                         d, model[d].origin, first[d], last[d], last_write_ps));
      end
    endtask

    // Stop with a window of the target ending beside the span: in the cycle
    // before it (late = 0), so that the window counts, or in its last cycle
    // (late = 1), so that it does not. The late stop is placed where the span
    // is tight. The other devices have no window end in their spans.
    task stop_placed(int target, bit late, output longint placed);
      longint accept_ps;
      longint end_cycle;
      longint first_end;
      longint target_window;
      bit clear;
      int edges;
      for (int d = 0; d < 4; d++)
        while (!model[d].origin_known)
          @(posedge clk_core);
      // Read ahead of the search. Verilator returned another window's sample
      // for the same call in the division after it.
      first_end = model[target].window_last_sample(0);
      edges = 0;
      forever begin
        cfg_edge();
        #1;
        accept_ps = core_edge_ps + 4 * core_ps;
        end_cycle = late ? enable_latest(target, accept_ps) : enable_earliest(target, accept_ps) - 1;
        clear = accept_ps - last_write_ps >= 16 * RCK_PS && toggle_clear(target, accept_ps)
                && (!late || span_tight(target, accept_ps))
                && end_cycle > first_end
                && model[target].window_ends_within(end_cycle, end_cycle);
        for (int d = 0; d < 4; d++)
          if (stop_ambiguous(d, accept_ps))
            clear = 0;
        if (clear)
          break;
        edges++;
        if (edges == 1000) begin
          fail("bench: 1000 clk_cfg edges without a stop placed at the bounds");
          break;
        end
      end
      target_window = (end_cycle - first_end) / model[target].window_cycles;
      write_reg(REG_CONTROL, 32'h0);
      if (last_write_ps != accept_ps)
        fail($sformatf("bench: training stop accepted at %0d ps, planned %0d ps", last_write_ps, accept_ps));
      if (debug)
        $display("[%0t] device %0d: window %0d ends in cycle %0d, training stops in cycles %0d to %0d",
                 $time, target, target_window, end_cycle, enable_earliest(target, last_write_ps),
                 enable_latest(target, last_write_ps));
      for (int d = 0; d < 4; d++) begin
        model[d].stop(enable_latest(d, last_write_ps));
        take_model_output(d);
      end
      wait_rck(target, 100);
      for (int d = 0; d < 4; d++) begin
        take_model_output(d);
        model[d].training = 0;
        session_open[d] = 0;
      end
      if (model[target].next_window != target_window + (late ? 0 : 1))
        fail($sformatf("bench: the model closed %0d windows of device %0d, planned %0d",
                       model[target].next_window, target, target_window + (late ? 0 : 1)));
      placed = target_window;
    endtask

    // Each device in turn: one session whose stop must keep the window ending
    // right before the span, and one whose stop must drop the window ending
    // on its last cycle. Both starts are probed. The limit of 3 lets the
    // single hit sample of window 0 move the codes. The sessions end at the
    // first one that fails, since the model and the partition part there and
    // the sessions after it would only repeat the failure.
    task run_training_bounds();
      longint placed;
      int confirmed;
      int errors_before;
      int target;
      bit late;
      string stop_kind;
      power_on();
      wait_hist_idle(2000);
      write_reg(REG_HIT_LIMIT, 32'd3);
      tap_quiet = 1;
      confirmed = 0;
      errors_before = errors;
      for (int session = 0; session < 8 && errors == errors_before; session++) begin
        target = session % 4;
        late = session >= 4;
        if (late)
          stop_kind = "late";
        else
          stop_kind = "early";
        fail_context = $sformatf("training_bounds, device %0d, session with the %s stop", target, stop_kind);
        tap_on[target] = 1;
        force_hits_full[target] = 1;
        start_placed(target);
        stop_placed(target, late, placed);
        tap_on[target] = 0;
        start_probe[target] = 0;
        force_hits_full[target] = 0;

        // records of window 0 and of the placed window
        wait_core(200);
        for (int l = 0; l < TRACKING_LANES; l++)
          for (int t = 0; t < 2; t++) begin
            hist_check_field(hist_index(target, lane_pin(l, 0), t, 0), confirmed, 0);
            hist_check_field(hist_index(target, lane_pin(l, placed), t, sweep_bin(placed)), confirmed, 0);
          end
      end
      fail_context = "";
      tap_quiet = 0;
      if (errors != errors_before) begin
        $display("training_bounds: stopped at the first failing session");
        return;
      end
      wait_core(200);
      expect_status(32'h0, "after the training bounds");
      $display("training_bounds: 8 starts and 8 stops placed at their bounds, %0d fields confirmed", confirmed);
    endtask

    task run_training();
      int confirmed;
      logic [31:0] data;
      power_on();
      wait_hist_idle(2000);
      write_reg(REG_WINDOW, 32'd40);
      write_reg(REG_HIT_LIMIT, 32'd16);
      traffic(1, 1000, 2);

      // configuration written during training waits for the next start
      start_training();
      wait_windows(3);
      write_reg(REG_WINDOW, 32'd36);
      write_reg(REG_HIT_LIMIT, 32'd4);
      wait_windows(32 * P);
      stop_training();
      traffic(0, 1000, 0);
      drain_retries(2000);
      wait_core(200);
      expect_status(32'h0, $sformatf("after %0d windows", 32 * P));

      // every bin of every pin and threshold of device 0, a sample of the rest
      confirmed = 0;
      write_reg(REG_HIST_INDEX, 32'(hist_index(0, 0, 0, 0)));
      for (int k = 0; k < PINS * 2 * 32; k++) begin
        read_reg(REG_HIST_DATA, data);
        if (data != hist.get(k))
          fail($sformatf("device 0 index %0d reads %0d, model %0d", k, data, hist.get(k)));
        else if (data != 0)
          confirmed++;
      end
      for (int d = 1; d < 4; d++)
        for (int k = 0; k < 6; k++)
          for (int b = 0; b < 32; b += 5)
            hist_check_field(hist_index(d, (7 * k + d) % PINS, k & 1, b), confirmed, 0);
      $display("training: %0d nonzero fields confirmed", confirmed);

      // the new window and limit take effect at the next start, and this
      // session stops right after a window's last sample
      traffic(1, 1000, 0);
      start_training();
      if (model[0].window_cycles != window_length(36) || model[0].hit_limit != 4)
        fail("model did not take the new settings");
      wait_windows(6);
      // A limit written now waits for the next start, even for the window
      // that closes after the core side has seen the stop
      write_reg(REG_HIT_LIMIT, 32'hFFFF);
      stop_at_window_end();
      write_reg(REG_HIT_LIMIT, 32'd4);

      // stop and restart: the gates close and open, windows start again at 0
      wait_core(200);
`ifdef CLOCK_GATE_WATCH
      traffic(0, 1000, 0);
      expect_gates_closed("training stopped", 300);
      traffic(1, 1000, 0);
      start_training();
      wait_windows(1);
      expect_partition_gates_open("training restarted", 100);
`else
      start_training();
`endif
      wait_windows(3);
      stop_training();
      traffic(0, 1000, 0);
      wait_core(300);
`ifdef CLOCK_GATE_WATCH
      expect_gates_closed("training stopped again", 300);
`endif

      // A reset of rck alone right after a window end discards the code
      // updates of that window on their way to device 0, and the stop lets
      // the partition's tracking gate close before the reset ends. The resend
      // after the reset must open the gate again.
      write_reg(REG_HIT_LIMIT, 32'd2);
      traffic(1, 1000, 0);
      start_training();
      wait_windows(4);
      wait_rck(0, 1);
      #211;
      rck_reset_assert(0);
      // phy_code may keep its old codes until 80 cycles after the release
      code_extend_deadline(0, cycle[0] + 1000);
      stop_training();
      wait_rck(0, 20);
      #300;
      rck_reset_release(0);
      for (int n = 0; n < PINS; n++)
        foreach (code_allow[0][n][i])
          if (code_allow[0][n][i].deadline > cycle[0] + 80)
            code_allow[0][n][i].deadline = cycle[0] + 80;
      wait_rck(0, 150);
      traffic(0, 1000, 0);

      // reset of rck alone with the tracking gate closed
      wait_core(100);
      pulse_rck_reset(1, 16);
      wait_rck(1, 100);
      write_reg(REG_CONTROL, 32'h2);
      wait_hist_idle(3000);
      hist.clear();
      traffic(1, 1000, 0);
      start_training();
      wait_windows(2);
      stop_training();
      traffic(0, 1000, 0);
      wait_core(300);
      confirmed = 0;
      for (int n = 0; n < PINS; n += 2)
        for (int t = 0; t < 2; t++)
          hist_check_field(hist_index(1, n, t, 0), confirmed, 0);
    endtask

    // retry_stall as a read accepted at the edge at accept_ps returns it
    function bit retry_stall_before(longint accept_ps);
      return stall_first_ps >= 0 && stall_first_ps < accept_ps;
    endfunction

    task check_stall(bit expected, string what);
      logic [31:0] data;
      read_reg(REG_STATUS, data);
      if (data[RETRY_STALL_BIT] !== expected)
        fail($sformatf("%s: STATUS 0x%08h, retry_stall %b, expected %0d", what, data, data[RETRY_STALL_BIT], expected));
      if (last_read_stall != expected)
        fail($sformatf("bench: %s: the stall record gives retry_stall %0d, the test expects %0d",
                       what, last_read_stall, expected));
    endtask

    // STATUS read whose address goes out now, 100 ps after a clk_cfg edge,
    // and must be accepted at the next clk_cfg edge
    task status_read_now(output logic [31:0] data, output longint accept_ps, input string what);
      axi_drive.araddr = REG_STATUS;
      axi_drive.arvalid = 1'b1;
      axi_drive.rready = 1'b1;
      -> axi_update;
      cfg_edge();
      accept_ps = now_ps();
      if (!snap_arready) begin
        fail($sformatf("bench: %s: STATUS read not accepted at the first clk_cfg edge", what));
        do
          cfg_edge();
        while (!snap_arready);
        accept_ps = now_ps();
      end
      last_read_stall = retry_stall_before(accept_ps);
      #100;
      axi_drive.arvalid = 1'b0;
      -> axi_update;
      do
        cfg_edge();
      while (!snap_rvalid);
      data = snap_rdata;
      if (snap_rresp != 2'b00)
        fail($sformatf("%s: STATUS read answered %0d", what, snap_rresp));
      #100;
      axi_drive.rready = 1'b0;
      -> axi_update;
    endtask

    // Requests that the test holds are not timed against the latency bound
    function void scheduler_manual(bit on);
      sched_manual = on;
      sched_manual_ready = 1'b1;
      sched_hold = 0;
      sched_trap = 0;
      sched_ready_permille = on ? 0 : 1000;
    endfunction

    task stall_core_reset(string what);
      traffic(0, 1000, 0);
      drain_retries(2000);
      pulse_core_reset(16);
      wait_core(20);
      check_stall(0, $sformatf("after the core reset ahead of %s", what));
    endtask

    // Waits for a request of device d, 50 ps into the first clk_core cycle
    // in which it is offered
    task wait_request(int d, string what);
      int waited;
      bit seen;
      seen = 0;
      waited = 0;
      while (!seen && waited < 200) begin
        @(posedge clk_core);
        #50;
        waited++;
        seen = sched_retry_valid && sched_retry_device[d];
      end
      if (!seen)
        fail($sformatf("bench: %s: no retry request of device %0d", what, d));
    endtask

    // Misses on every device with the scheduler always ready: the bit stays 0
    task no_stall();
      int stalls_before;
      int requests;
      stalls_before = stall_cycles;
      requests = 0;
      for (int d = 0; d < 4; d++)
        requests -= requests_seen[d];
      scheduler_manual(0);
      traffic(1, 1000, 25);
      for (int k = 0; k < 6; k++) begin
        wait_rck(0, 300);
        check_stall(0, $sformatf("no stall, %0d rck cycles of misses", 300 * (k + 1)));
      end
      traffic(0, 1000, 0);
      drain_retries(2000);
      check_stall(0, "no stall, after the retries");
      for (int d = 0; d < 4; d++)
        requests += requests_seen[d];
      if (requests < 100)
        fail($sformatf("bench: only %0d retry requests in the run without stalls", requests));
      if (stall_cycles != stalls_before)
        fail($sformatf("bench: %0d stall cycles with the scheduler always ready", stall_cycles - stalls_before));
      $display("retry_stall: %0d requests, no stall, retry_stall stayed 0", requests);
    endtask

    // The first stall in the first clk_core cycle of a clk_cfg cycle, with a
    // STATUS read accepted at the end of that clk_cfg cycle, which sees it
    task stall_in_first_core_cycle();
      logic [31:0] data;
      longint accept_ps;
      longint stall_ps;
      bit done;
      int tries;
      scheduler_manual(1);
      traffic(1, 1000, 40);
      done = 0;
      tries = 0;
      while (!done && tries < 400) begin
        cfg_edge();
        #50;
        tries++;
        if (sched_retry_valid) begin
          sched_hold = 1;
          stall_ps = now_ps() - 50 + core_ps;
          #50;
          status_read_now(data, accept_ps, "stall in the first clk_core cycle");
          done = 1;
        end
      end
      traffic(0, 1000, 0);
      if (!done) begin
        fail("bench: no request offered in the first clk_core cycle of a clk_cfg cycle");
      end else begin
        if (stall_first_ps != stall_ps)
          fail($sformatf("bench: first stall cycle ended at %0d ps, planned at %0d", stall_first_ps, stall_ps));
        if (accept_ps != stall_ps + core_ps)
          fail($sformatf("bench: STATUS read accepted %0d ps after the stall, planned one clk_core cycle", accept_ps - stall_ps));
        if (data[RETRY_STALL_BIT] !== 1'b1)
          fail($sformatf("stall in the first clk_core cycle of a clk_cfg cycle, read accepted at its end: STATUS 0x%08h, retry_stall %b, expected 1",
                         data, data[RETRY_STALL_BIT]));
        if (!last_read_stall)
          fail("bench: the stall record gives retry_stall 0 one cycle after the stall");
        $display("retry_stall: stall in the first clk_core cycle of a clk_cfg cycle after %0d tries, STATUS 0x%08h", tries, data);
      end
      drain_retries(2000);
      scheduler_manual(0);
      check_stall(1, "after the stall in the first clk_core cycle of a clk_cfg cycle");
    endtask

    // A STATUS read accepted at the very clk_cfg edge that ends the first
    // stall cycle returns 0 in bit 17, and the next read returns 1. Each try
    // sends a read and arms the trap, which holds a request only if one is
    // offered in the core cycle that ends on the edge taking the read.
    task stall_at_read_edge();
      logic [31:0] data;
      longint accept_ps;
      bit done;
      int tries;
      scheduler_manual(1);
      traffic(1, 1000, 40);
      trap_stall_ps = -1;
      done = 0;
      tries = 0;
      while (!done && tries < 400) begin
        cfg_edge();
        #50;
        tries++;
        sched_trap = 1;
        #50;
        status_read_now(data, accept_ps, "stall at the edge of the read");
        if (trap_stall_ps < 0) begin
          if (data[RETRY_STALL_BIT] !== 1'b0)
            fail($sformatf("STATUS 0x%08h before any stall, retry_stall %b, expected 0", data, data[RETRY_STALL_BIT]));
        end else begin
          done = 1;
          if (trap_stall_ps != accept_ps || stall_first_ps != accept_ps)
            fail($sformatf("bench: trap stall at %0d ps, first stall at %0d ps, read accepted at %0d ps",
                           trap_stall_ps, stall_first_ps, accept_ps));
          if (data[RETRY_STALL_BIT] !== 1'b0)
            fail($sformatf("read accepted at the clk_cfg edge that ends the first stall cycle: STATUS 0x%08h, retry_stall %b, expected 0",
                           data, data[RETRY_STALL_BIT]));
          if (last_read_stall)
            fail("bench: the stall record gives retry_stall 1 at the edge of the stall");
        end
      end
      traffic(0, 1000, 0);
      if (!done)
        fail("bench: no request offered in the core cycle ending on the edge of a STATUS read");
      else
        $display("retry_stall: stall ending at the edge of a STATUS read after %0d tries, STATUS 0x%08h", tries, data);
      check_stall(1, "the read after the one accepted at the edge of the first stall");
      drain_retries(2000);
      scheduler_manual(0);
    endtask

    // A request of each device held for exactly one clk_core cycle, each
    // after its own core reset
    task stall_each_device();
      int stalls_before;
      for (int d = 0; d < 4; d++) begin
        stall_core_reset($sformatf("the stall of device %0d", d));
        stalls_before = stall_cycles;
        scheduler_manual(1);
        tap_on[d] = 1;
        valid_permille[d] = 1000;
        miss_permille[d] = 0;
        force_miss[d] = 1;
        wait_request(d, $sformatf("one-cycle stall of device %0d", d));
        sched_hold = 1;
        wait_core(4);
        tap_on[d] = 0;
        if (stall_cycles - stalls_before != 1)
          fail($sformatf("bench: %0d stall cycles on the request of device %0d, expected one", stall_cycles - stalls_before, d));
        check_stall(1, $sformatf("one-cycle stall of a request of device %0d", d));
        drain_retries(2000);
        scheduler_manual(0);
        check_stall(1, $sformatf("after the request of device %0d was taken", d));
      end
    endtask

    // Requests of devices 2 and 3 held for 300 core cycles
    task long_stall();
      int stalls_before;
      stall_core_reset("the long stall");
      stalls_before = stall_cycles;
      scheduler_manual(1);
      traffic(1, 1000, 0);
      force_miss[2] = 3;
      force_miss[3] = 3;
      wait_request(2, "long stall");
      sched_manual_ready = 1'b0;
      wait_core(100);
      check_stall(1, "during a long stall");
      wait_core(200);
      sched_manual_ready = 1'b1;
      traffic(0, 1000, 0);
      if (stall_cycles - stalls_before < 300)
        fail($sformatf("bench: %0d stall cycles in the long stall", stall_cycles - stalls_before));
      drain_retries(2000);
      scheduler_manual(0);
      check_stall(1, "after the long stall");
    endtask

    // Held through a reset of rck1 alone and through the AXI reset, and
    // cleared by the core reset: 0 during it and after it until the next stall
    task stall_resets();
      wait_rck(1, 1);
      #211;
      rck_reset_assert(1);
      wait_rck(1, 8);
      check_stall(1, "during a reset of rck1 alone");
      wait_rck(1, 12);
      #300;
      rck_reset_release(1);
      wait_rck(1, 80);
      check_stall(1, "after a reset of rck1 alone");

      cfg_edge();
      #200;
      drive_cfg_reset(0);
      wait_core(20);
      #137;
      drive_cfg_reset(1);
      reg_track = 0;
      reg_window = 36;
      reg_hit_limit = 8;
      reg_alt_offset = 0;
      reg_hist_index = 0;
      wait_core(8);
      check_stall(1, "after the AXI reset");

      drive_core_reset(1'b0);
      core_reset_begin();
      wait_core(6);
      check_stall(0, "during the core reset");
      wait_core(16);
      #37;
      drive_core_reset(1'b1);
      for (int d = 0; d < 4; d++) begin
        model[d].core_reset();
        session_open[d] = 0;
        code_reset_entries(d, cycle[d], cycle[d] + 70);
      end
      hist.clear();
      wait_core(6);
      prev_offer_valid = 0;
      wait_core(4);
      core_zone_open = 0;
      check_stall(0, "after the core reset");

      // requests with the scheduler ready do not set it again
      scheduler_manual(0);
      traffic(1, 1000, 25);
      wait_rck(0, 600);
      traffic(0, 1000, 0);
      drain_retries(2000);
      check_stall(0, "after requests taken at once following the core reset");
    endtask

`ifdef CLOCK_GATE_WATCH
    function string gate_name(int slot);
      return slot < 4 ? $sformatf("regional clock gate of partition %0d", slot) : "histogram clock gate";
    endfunction

    function void check_gates_found();
      for (int slot = 0; slot < 5; slot++)
        if (!gate_found[slot])
          fail($sformatf("bench: no clock gate cell found for the %s", gate_name(slot)));
    endfunction

    // Idle with training stopped, taps idle, nothing in flight and no reset:
    // every regional gate is closed, so its clock has no edge
    task expect_gates_closed(string what, int cycles);
      int edges [5];
      check_gates_found();
      for (int slot = 0; slot < 5; slot++)
        edges[slot] = gate_edges[slot];
      wait_core(cycles);
      for (int slot = 0; slot < 5; slot++)
        if (gate_edges[slot] != edges[slot])
          fail($sformatf("%s: %s open, %0d edges in %0d idle clk_core cycles",
                         what, gate_name(slot), gate_edges[slot] - edges[slot], cycles));
    endtask

    // While training runs, every partition's gated clock runs. The edge at
    // either end of the window may fall on either side of the count.
    task expect_partition_gates_open(string what, int cycles);
      int edges [4];
      check_gates_found();
      for (int d = 0; d < 4; d++)
        edges[d] = gate_edges[d];
      wait_core(cycles);
      for (int d = 0; d < 4; d++)
        if (gate_edges[d] - edges[d] < cycles - 1)
          fail($sformatf("%s: %0d edges of the %s in %0d clk_core cycles of training",
                         what, gate_edges[d] - edges[d], gate_name(d), cycles));
    endtask
`endif

    // With the histogram idle, a clear sweep keeps hist_busy set for the
    // reads accepted up to the 258th clk_cfg edge after the clear write's
    // and clears it for the reads from the 259th on. Each clear is probed at
    // one edge, after core resets released at both phases of clk_cfg.
    task clear_sweep_end();
      logic [31:0] data;
      longint accept_ps;
      longint target_ps;
      int edge_count;
`ifdef CLOCK_GATE_WATCH
      int hist_edges;
`endif
      for (int phase = 0; phase < 2; phase++) begin
        cfg_edge();
        wait_core(phase);
        pulse_core_reset(16);
        wait_hist_idle(3000);
        for (edge_count = 257; edge_count <= 260; edge_count++) begin
`ifdef CLOCK_GATE_WATCH
          hist_edges = gate_edges[4];
`endif
          write_reg(REG_CONTROL, 32'h2);
          target_ps = last_write_ps + longint'(edge_count) * 2 * core_ps;
          while (now_ps() < target_ps - 2 * core_ps)
            cfg_edge();
          #100;
          status_read_now(data, accept_ps, "clear sweep end");
          if (accept_ps != target_ps)
            fail($sformatf("bench: STATUS read accepted at %0d ps, planned at %0d ps", accept_ps, target_ps));
          if (data[16] !== (edge_count <= 258))
            fail($sformatf("core reset at phase %0d: STATUS read at clk_cfg edge %0d after the clear write: hist_busy %b, expected %0d",
                           phase, edge_count, data[16], edge_count <= 258));
          wait_hist_idle(3000);
`ifdef CLOCK_GATE_WATCH
          if (gate_edges[4] - hist_edges < 512)
            fail($sformatf("%0d edges of the %s in a clear sweep", gate_edges[4] - hist_edges, gate_name(4)));
`endif
        end
      end
      hist.clear();
    endtask

    task run_retry_stall();
      power_on();
      wait_hist_idle(2000);
      check_stall(0, "after power-on");
      no_stall();
      stall_in_first_core_cycle();
      stall_core_reset("the stall at the edge of a read");
      stall_at_read_edge();
      stall_each_device();
      long_stall();
      stall_resets();
      wait_hist_idle(3000);
      check_stats("retry_stall");
    endtask

    // ---------------------------------------------------------------
    // Chained runs

    // Knobs of the PHY and scheduler models at their starting values, so
    // that tests chained in one run start alike
    function void bench_defaults();
      for (int d = 0; d < 4; d++) begin
        tap_on[d] = 0;
        valid_permille[d] = 1000;
        miss_permille[d] = 0;
        force_miss[d] = 0;
        miss_on_edc[d] = 0;
        stray_tags[d] = 0;
        force_hits_full[d] = 0;
        force_hits_bin[d] = 0;
        hits_at_bin_end[d] = 0;
        hits_at_window_end[d] = 0;
        start_probe[d] = 0;
        return_min[d] = 30;
        return_span[d] = 30;
        retry_again_permille[d] = 0;
        probe_release[d] = 0;
        expect_drop_next[d] = 0;
        manual_returns[d] = 0;
        alt_owned[d] = 0;
        untagged_due[d].delete();
        // the next power-on puts phy_code and phy_scan_bin back to reset
        code_check_from[d] = 64'h7fffffffffffffff;
        bin_check_on[d] = 0;
        session_open[d] = 0;
        model[d].training = 0;
      end
      scheduler_manual(0);
      hold_returns = 0;
      tap_quiet = 0;
      hist_settled = 1;
      collect_records = 0;
      cancel_rules = 0;
      offset_watch = 0;
    endfunction

    // ---------------------------------------------------------------
    // reset_pairs

    // every word of device d valid and missed, or the tap idle
    function void flood(int d, bit on);
      tap_on[d] = on;
      valid_permille[d] = 1000;
      miss_permille[d] = on ? 1000 : 0;
    endfunction

    // STAT_WORDS and STAT_MISSES of device d against the model's counts.
    // outcome 0: the counters went on; 1: they restarted from 0 when the
    // model stood at base_words and base_misses; 2: either, the same for both.
    task expect_device_stats(int d, longint unsigned base_words, longint unsigned base_misses,
                             int outcome, string what);
      logic [31:0] words;
      logic [31:0] misses;
      logic [31:0] went_on [2];
      logic [31:0] restarted [2];
      bit on;
      bit again;
      if (tap_on[d])
        fail("bench: status read with the tap running");
      hold_returns = 1;
      wait_core(40);
      read_reg(REG_STAT_BASE + 12'(8 * d), words);
      read_reg(REG_STAT_BASE + 12'(8 * d + 4), misses);
      hold_returns = 0;
      went_on[0] = model[d].words[31:0];
      went_on[1] = model[d].misses[31:0];
      restarted[0] = 32'(model[d].words - base_words);
      restarted[1] = 32'(model[d].misses - base_misses);
      on = words == went_on[0] && misses == went_on[1];
      again = words == restarted[0] && misses == restarted[1];
      if (outcome == 0 && !on)
        fail($sformatf("%s: STAT_WORDS %0d, STAT_MISSES %0d, expected %0d and %0d counted on (restarted: %0d and %0d)",
                       what, words, misses, went_on[0], went_on[1], restarted[0], restarted[1]));
      if (outcome == 1 && !again)
        fail($sformatf("%s: STAT_WORDS %0d, STAT_MISSES %0d, expected %0d and %0d from a restart (counted on: %0d and %0d)",
                       what, words, misses, restarted[0], restarted[1], went_on[0], went_on[1]));
      if (outcome == 2 && !on && !again)
        fail($sformatf("%s: STAT_WORDS %0d, STAT_MISSES %0d, neither counted on (%0d, %0d) nor restarted (%0d, %0d)",
                       what, words, misses, went_on[0], went_on[1], restarted[0], restarted[1]));
      if (debug)
        $display("[%0t] %s: STAT_WORDS %0d, STAT_MISSES %0d, counted on %0d, restarted %0d",
                 $time, what, words, misses, on, again);
      model[d].words = words;
      model[d].misses = misses;
    endtask

    // The PHY sends nothing until the word that the 16th rck edge after the
    // rise registers, and a missed word in every cycle from there.
    task flood_from_edge16(int d);
      @(posedge rck[d]);
      #1;
      while (cycle[d] < rck_rise_cycle[d] + 14) begin
        @(posedge rck[d]);
        #1;
      end
      #100;
      flood(d, 1);
    endtask

    // A core reset and a reset of rck of device d, back to back and never
    // low together, are two resets alone at any gap. Numbering restarts at
    // the word that the fourth rck edge after the rise registers, and the
    // status counters go on. The gap counts clk_core edges from the first
    // rise to the second fall, so gap 0 falls in the clk_core cycle of the
    // rise. The PHY misses every word from the rck reset's rise on.
    task back_to_back_resets(int d, bit core_first, int gap);
      longint unsigned base_words;
      longint unsigned base_misses;
      string what;
      string first;
      string second;
      first = core_first ? "core" : "rck";
      second = core_first ? "rck" : "core";
      what = $sformatf("reset_pairs: device %0d, %s reset rises, the %s reset falls %0d clk_core cycles later",
                       d, first, second, gap);
      fail_context = what;
      base_words = model[d].words;
      base_misses = model[d].misses;
      if (core_first) begin
        @(posedge clk_core);
        #100;
        core_reset_assert();
        wait_core(16);
        #37;
        core_reset_release();
        fork
          core_reset_settle();
          begin
            wait_core(gap);
            #200;
            rck_reset_assert(d);
            wait_rck(d, 16);
            #300;
            rck_reset_release(d);
            flood(d, 1);
          end
        join
      end else begin
        wait_rck(d, 1);
        #211;
        rck_reset_assert(d);
        wait_rck(d, 16);
        @(posedge clk_core);
        #100;
        rck_reset_release(d);
        flood(d, 1);
        wait_core(gap);
        #200;
        core_reset_assert();
        wait_core(16);
        #37;
        core_reset_release();
        core_reset_settle();
      end
      wait_rck(d, 30);
      flood(d, 0);
      drain_retries(2000);
      expect_device_stats(d, base_words, base_misses, 0, "status counters");
      fail_context = "";
    endtask

    // Resets of core and of rck of device d low together for `overlap` rck
    // cycles, the rck reset falling first in odd cases and the core reset
    // in even ones. From 16 cycles on the crossing is initialized and the
    // counters restart; below that either outcome is allowed. The PHY is
    // quiet up to the 16th rck edge after the rise, and the first word
    // from there has sequence number 0.
    task overlapping_resets(int d, int overlap);
      longint start_ps;
      longint rck_fall_ps;
      longint rck_rise_ps;
      longint core_fall_ps;
      longint core_rise_ps;
      longint rck_low_ps;
      longint core_low_ps;
      longint unsigned base_words;
      longint unsigned base_misses;
      string what;
      string first;
      first = overlap % 2 ? "rck" : "core";
      what = $sformatf("reset_pairs: device %0d, resets overlapping by %0d rck cycles, %s reset first",
                       d, overlap, first);
      fail_context = what;
      base_words = model[d].words;
      base_misses = model[d].misses;
      wait_rck(d, 1);
      start_ps = edge_time[d] + 211;
      rck_low_ps = longint'((overlap > 16 ? overlap : 16) + 2) * RCK_PS + 89;
      core_low_ps = longint'(overlap) * RCK_PS + 500;
      if (core_low_ps < 16 * core_ps + 100)
        core_low_ps = 16 * core_ps + 100;
      if (overlap % 2) begin
        rck_fall_ps = start_ps;
        rck_rise_ps = rck_fall_ps + rck_low_ps;
        core_fall_ps = rck_rise_ps - longint'(overlap) * RCK_PS;
        core_rise_ps = core_fall_ps + core_low_ps;
      end else begin
        core_fall_ps = start_ps;
        core_rise_ps = core_fall_ps + core_low_ps + 1500;
        rck_fall_ps = core_rise_ps - longint'(overlap) * RCK_PS;
        rck_rise_ps = rck_fall_ps + rck_low_ps + 411;
      end
      fork
        begin
          #(rck_fall_ps - now_ps());
          rck_reset_assert(d);
          #(rck_rise_ps - rck_fall_ps);
          rck_reset_release(d);
          flood_from_edge16(d);
        end
        begin
          #(core_fall_ps - now_ps());
          core_reset_assert();
          #(core_rise_ps - core_fall_ps);
          core_reset_release();
          core_reset_settle();
        end
      join
      wait_rck(d, 30);
      flood(d, 0);
      drain_retries(2000);
      expect_device_stats(d, base_words, base_misses, overlap >= 16 ? 1 : 2, "status counters");
      fail_context = "";
    endtask

    task run_reset_pairs();
      power_on();
      wait_hist_idle(2000);
      cancel_rules = 1;
      traffic(1, 1000, 40);
      wait_rck(0, 80);
      traffic(0, 1000, 0);
      drain_retries(2000);
      check_stats("reset_pairs, before the resets");
      for (int d = 0; d < 4; d++)
        if (model[d].misses == 0)
          fail($sformatf("bench: no miss counted on device %0d before the resets", d));
      // At gap 0 with the core reset first, the rck port falls 200 ps after
      // the core release, in the band where the interface allows either
      // outcome. No flop resolves late here, so the two stay resets alone.
      for (int gap = 0; gap <= 13; gap++)
        for (int order = 0; order < 2; order++)
          back_to_back_resets((2 * gap + order) % 4, order, gap);
      for (int overlap = 1; overlap <= 20; overlap++)
        overlapping_resets((overlap + 1) % 4, overlap);
      cancel_rules = 0;
      check_stats("reset_pairs, after the resets");
    endtask

    // ---------------------------------------------------------------
    // retry_cancel

    // phy_alt_valid of device d high at every rck edge from 22 ns (the
    // alternate-code bound) after since_ps until `returns` more tagged
    // bursts have come back, and low within 12 rck cycles after the last
    task expect_alt_span(int d, longint since_ps, string since, int returns, string what);
      int returns_before;
      int returned_at_low;
      int waited;
      int low_edges;
      longint first_low_ps;
      returns_before = returns_sent[d];
      returned_at_low = 0;
      waited = 0;
      low_edges = 0;
      first_low_ps = -1;
      while (returns_sent[d] - returns_before < returns && waited < 1000) begin
        @(posedge rck[d]);
        #500;
        waited++;
        if (edge_time[d] >= since_ps + 22000 && !phy_alt_valid[d]) begin
          if (low_edges == 0) begin
            first_low_ps = edge_time[d];
            returned_at_low = returns_sent[d] - returns_before;
          end
          low_edges++;
        end
      end
      if (returns_sent[d] - returns_before < returns)
        fail($sformatf("bench: %s: %0d of %0d tagged bursts sent", what, returns_sent[d] - returns_before, returns));
      if (low_edges > 0)
        fail($sformatf("%s: phy_alt_valid low %0.1f ns after %s, with %0d of %0d live retries returned, and low at %0d rck edges before the last returned",
                       what, real'(first_low_ps - since_ps) / 1000.0, since, returned_at_low, returns, low_edges));
      waited = 0;
      while (phy_alt_valid[d] && waited < 12) begin
        @(posedge rck[d]);
        #500;
        waited++;
      end
      if (phy_alt_valid[d])
        fail($sformatf("%s: phy_alt_valid still high 12 rck cycles after the last live retry returned", what));
    endtask

    // phy_alt_valid of device d low at every rck edge for `edges` edges
    task expect_alt_low(int d, int edges, string what);
      int high_edges;
      high_edges = 0;
      repeat (edges) begin
        @(posedge rck[d]);
        #500;
        if (phy_alt_valid[d])
          high_edges++;
      end
      if (high_edges > 0)
        fail($sformatf("%s: phy_alt_valid high at %0d of %0d rck edges with no live retry", what, high_edges, edges));
    endtask

    // The scheduler takes `count` requests of device d within `cycles`
    task wait_accepted(int d, int count, int cycles, string what);
      int waited;
      waited = 0;
      while (accepted_ps[d].size() < count && waited < cycles) begin
        @(posedge clk_core);
        waited++;
      end
      if (accepted_ps[d].size() < count)
        fail($sformatf("bench: %s: %0d of %0d requests of device %0d taken", what, accepted_ps[d].size(), count, d));
    endtask

    // Misses A, B and C on device d six rck cycles apart while the
    // scheduler holds sched_retry_ready low: A is offered, B pending and C
    // waits behind them. A reset of rck alone follows, and 60 clk_core
    // cycles after it rises the scheduler takes all three. Each was taken
    // after the rise, so all three are live and come back tagged, A and B
    // first and C 300 ns later. phy_alt_valid must stay high until C is in.
    task held_requests_across_rck_reset(int d);
      string what;
      what = $sformatf("retry_cancel: device %0d, three requests held across its rck reset", d);
      scheduler_manual(1);
      sched_manual_ready = 1'b0;
      manual_returns[d] = 1;
      alt_owned[d] = 1;
      relax_alt(d);
      accepted_ps[d].delete();
      tap_on[d] = 1;
      valid_permille[d] = 1000;
      miss_permille[d] = 0;
      wait_rck(d, 4);
      for (int k = 0; k < 3; k++) begin
        force_miss[d] = 1;
        wait_rck(d, 6);
      end
      tap_on[d] = 0;
      wait_rck(d, 30);
      if (!(sched_retry_valid && sched_retry_device[d]) || accepted_ps[d].size() != 0)
        fail($sformatf("bench: %s: no request offered and held before the reset", what));

      wait_rck(d, 1);
      #211;
      rck_reset_assert(d);
      wait_rck(d, 16);
      #300;
      rck_reset_release(d);
      wait_core(60);
      #50;
      sched_manual_ready = 1'b1;
      wait_accepted(d, 3, 200, what);
      if (accepted_ps[d].size() > 0 && accepted_ps[d][0] - rck_release_ps[d] < 60 * core_ps)
        fail($sformatf("bench: %s: first request taken %0d ps after the rise", what, accepted_ps[d][0] - rck_release_ps[d]));

      // A and B 40 rck cycles after the last acceptance, C 300 ns later
      return_due[d].push_back(cycle[d] + 40);
      return_due[d].push_back(cycle[d] + 41);
      return_due[d].push_back(cycle[d] + 341);
      if (accepted_ps[d].size() > 0)
        expect_alt_span(d, accepted_ps[d][0], "the first request was taken", 3, what);
      manual_returns[d] = 0;
      scheduler_manual(0);
      drain_retries(2000);
      alt_owned[d] = 0;
    endtask

    // A request of device d taken before a reset cancelled its retry: taken
    // before the rck reset falls (kind 0), while rckd_rst_n is low (kind 1),
    // or before a core reset (kind 2). Its burst comes back untagged after
    // the reset and must not count: phy_alt_valid stays low, and the next
    // miss's retry holds it high exactly until its own tagged return.
    task cancelled_return(int d, int kind);
      string what;
      string names [3];
      longint miss_ps;
      names = '{"taken before its rck reset", "taken during its rck reset", "taken before a core reset"};
      what = $sformatf("retry_cancel: device %0d, a request %s", d, names[kind]);
      scheduler_manual(1);
      sched_manual_ready = kind != 1;
      manual_returns[d] = 1;
      alt_owned[d] = 1;
      relax_alt(d);
      accepted_ps[d].delete();
      tap_on[d] = 1;
      valid_permille[d] = 1000;
      miss_permille[d] = 0;
      force_miss[d] = 1;
      wait_rck(d, 2);
      tap_on[d] = 0;
      if (kind == 1)
        wait_request(d, what);
      else
        wait_accepted(d, 1, 200, what);
      wait_core(5);

      if (kind < 2) begin
        wait_rck(d, 1);
        #211;
        rck_reset_assert(d);
        wait_rck(d, 4);
        if (kind == 1) begin
          #50;
          sched_manual_ready = 1'b1;
          wait_accepted(d, 1, 20, what);
          if (rck_rst_n[d])
            fail($sformatf("bench: %s: request taken after the rise", what));
        end
        wait_rck(d, 12);
        #300;
        rck_reset_release(d);
      end else begin
        pulse_core_reset(16);
      end
      wait_rck(d, 2);
      untagged_due[d].push_back(cycle[d] + 16);
      expect_alt_low(d, 40, what);

      // the next miss's retry is live
      tap_on[d] = 1;
      force_miss[d] = 1;
      wait_rck(d, 1);
      miss_ps = edge_time[d] + 650;
      wait_rck(d, 1);
      tap_on[d] = 0;
      wait_accepted(d, 2, 200, what);
      return_due[d].push_back(cycle[d] + 40);
      expect_alt_span(d, miss_ps, "the next miss", 1, $sformatf("%s, then a live retry", what));
      manual_returns[d] = 0;
      scheduler_manual(0);
      drain_retries(2000);
      alt_owned[d] = 0;
    endtask

    task run_retry_cancel();
      power_on();
      wait_hist_idle(2000);
      write_reg(REG_ALT_OFFSET, 32'h3C);
      cancel_rules = 1;
      for (int d = 0; d < 4; d++)
        held_requests_across_rck_reset(d);
      for (int kind = 0; kind < 3; kind++)
        cancelled_return((kind + 1) % 4, kind);
      cancel_rules = 0;
      traffic(0, 1000, 0);
      drain_retries(2000);
      check_stats("retry_cancel");
    endtask

    // ---------------------------------------------------------------
    // cfg_crossing

    function void write_taken(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      offset_change_t change;
      if (offset_watch && addr == REG_ALT_OFFSET && strb[0] && int'(data[6:0]) != offset_history[$].value) begin
        change.value = int'(data[6:0]);
        change.since_ps = now_ps();
        offset_history.push_back(change);
      end
    endfunction

    // A new phy_alt_offset value must be one that was written, at least
    // two rck cycles after the clk_cfg edge at which the register took it
    function void watch_offset(int d);
      int shown;
      longint age;
      shown = int'(phy_alt_offset[d]);
      if (shown == offset_shown[d])
        return;
      age = -1;
      for (int i = offset_history.size() - 1; i >= 0 && age < 0; i--)
        if (offset_history[i].value == shown && offset_history[i].since_ps <= edge_time[d])
          age = edge_time[d] - offset_history[i].since_ps;
      if (age < 0)
        fail($sformatf("cfg_crossing: device %0d: phy_alt_offset shows %0d, which ALT_OFFSET never held", d, shown));
      else if (age < 2 * RCK_PS)
        fail($sformatf("cfg_crossing: device %0d: phy_alt_offset took %0d at the rck edge %0d ps after ALT_OFFSET took it (at least %0d ps)",
                       d, shown, age, 2 * RCK_PS));
      if (age >= 0 && (offset_min_age[d] < 0 || age < offset_min_age[d]))
        offset_min_age[d] = age;
      offset_shown[d] = shown;
      offset_changes[d]++;
    endfunction

    // ALT_OFFSET rewritten while every word of every device misses, returns
    // included, so that phy_alt_offset may load at almost every rck edge.
    // This checks the delay of the crossing at the ports, not metastability,
    // which a zero-delay simulation cannot show: a written value may reach
    // phy_alt_offset no sooner than two rck cycles after the register took
    // it, and no other value may show. The writes are 9 to 19 clk_cfg
    // cycles apart, so the register's change meets every rck phase.
    task offset_crossing();
      offset_change_t start;
      int value;
      int specials [4];
      int writes;
      specials = '{0, 127, 42, 85};
      for (int d = 0; d < 4; d++) begin
        alt_owned[d] = 1;
        relax_alt(d);
        offset_shown[d] = int'(phy_alt_offset[d]);
        offset_changes[d] = 0;
        offset_min_age[d] = -1;
      end
      offset_history.delete();
      start.value = reg_alt_offset;
      start.since_ps = 0;
      offset_history.push_back(start);
      offset_watch = 1;
      traffic(1, 1000, 1000);
      for (int d = 0; d < 4; d++)
        retry_again_permille[d] = 1000;
      wait_rck(0, 60);
      writes = 0;
      value = reg_alt_offset;
      for (int k = 0; k < 48; k++) begin
        value = (k % 8 == 7) ? specials[(k / 8) % 4] : (k % 2 ? 64 : 63);
        repeat (9 + (k * 5) % 11)
          cfg_edge();
        write_reg(REG_ALT_OFFSET, 32'(value));
        writes++;
      end
      wait_rck(0, 60);
      traffic(0, 1000, 0);
      for (int d = 0; d < 4; d++)
        retry_again_permille[d] = 0;
      drain_retries(3000);
      offset_watch = 0;
      for (int d = 0; d < 4; d++) begin
        if (offset_changes[d] < writes / 2)
          fail($sformatf("cfg_crossing: phy_alt_offset of device %0d changed %0d times for %0d writes of ALT_OFFSET under continuous misses",
                         d, offset_changes[d], writes));
        if (int'(phy_alt_offset[d]) != value)
          fail($sformatf("cfg_crossing: device %0d: phy_alt_offset %0d after the misses, expected %0d", d, phy_alt_offset[d], value));
        alt_owned[d] = 0;
      end
      $display("cfg_crossing: %0d ALT_OFFSET writes under continuous misses; nearest change after a write %0d, %0d, %0d, %0d ps",
               writes, offset_min_age[0], offset_min_age[1], offset_min_age[2], offset_min_age[3]);
    endtask

    // A reset of rck of device d alone while training is on, with WINDOW
    // written so that its clk_cfg edge comes `distance` ps before the
    // restart (planned from start_delay, the start's rck edge counted from
    // the first edge that sees the port high). The start must run on a
    // written value, the new one only from two rck cycles after the write,
    // and the new one for certain 40 rck cycles after it. As for ALT_OFFSET
    // this is the synchronizer's delay, not metastability.
    task window_trial(int d, int previous, int written, longint distance, inout int start_delay);
      longint cfg_ps;
      longint pair_ps;
      longint best_rise_ps;
      longint best_write_ps;
      longint best_error;
      longint rise_ps;
      longint start_ps;
      longint write_ps;
      longint error;
      longint first_step;
      longint second_step;
      longint start_cycle;
      longint age;
      longint steps;
      int used;
      int waited;
      string what;
      cfg_edge();
      cfg_ps = now_ps();
      pair_ps = 2 * core_ps;
      wait_rck(d, 1);
      best_error = -1;
      best_rise_ps = 0;
      best_write_ps = 0;
      for (int k = 24; k < 120; k++) begin
        rise_ps = edge_time[d] + longint'(k) * RCK_PS;
        start_ps = rise_ps + longint'(start_delay) * RCK_PS;
        write_ps = cfg_ps + ((start_ps - distance - cfg_ps + pair_ps / 2) / pair_ps) * pair_ps;
        error = start_ps - distance - write_ps;
        if (error < 0)
          error = -error;
        if (write_ps > now_ps() + 4 * pair_ps && (best_error < 0 || error < best_error)) begin
          best_error = error;
          best_rise_ps = rise_ps;
          best_write_ps = write_ps;
        end
      end
      fork
        begin
          #(best_rise_ps - 17 * RCK_PS + 211 - now_ps());
          drive_rck_reset(d, 1'b0);
          relax_alt(d);
          #(16 * RCK_PS + 89);
          drive_rck_reset(d, 1'b1);
          model[d].rck_reset();
        end
        begin
          #(best_write_ps - 2 * pair_ps + 300 - now_ps());
          write_reg(REG_WINDOW, 32'(written));
        end
      join
      if (last_write_ps != best_write_ps)
        fail($sformatf("bench: WINDOW write taken at %0d ps, planned at %0d ps", last_write_ps, best_write_ps));

      first_step = -1;
      second_step = -1;
      waited = 0;
      while (second_step < 0 && waited < 600) begin
        @(posedge rck[d]);
        #500;
        waited++;
        if (first_step < 0 && phy_scan_bin[d] == 5'd1)
          first_step = cycle[d];
        else if (first_step >= 0 && phy_scan_bin[d] == 5'd2)
          second_step = cycle[d];
      end
      what = $sformatf("cfg_crossing: device %0d, WINDOW %0d written over %0d about %0d ps before a training restart",
                       d, written, previous, distance);
      if (second_step < 0) begin
        fail($sformatf("%s: phy_scan_bin did not step twice", what));
        return;
      end
      steps = second_step - first_step;
      used = int'(steps / P);
      start_cycle = first_step - steps;
      age = edge_time[d] - (cycle[d] - start_cycle) * RCK_PS - last_write_ps;
      start_delay = int'(start_cycle - rck_rise_cycle[d]);
      if (steps % P != 0 || (used != written && used != previous))
        fail($sformatf("%s: the restarted windows are %0d/%0d rck cycles long, written %0d and %0d",
                       what, steps, P, previous, written));
      else if (used == written && age < 2 * RCK_PS)
        fail($sformatf("%s: training restarted %0d ps after the write's clk_cfg edge on the new value (at least %0d ps)",
                       what, age, 2 * RCK_PS));
      else if (used == previous && age >= 40 * RCK_PS)
        fail($sformatf("%s: training restarted %0d ps after the write on the old value", what, age));
      $display("cfg_crossing: device %0d, WINDOW written %0d ps before the restart, which ran on %s value %0d",
               d, age, used == written ? "the new" : "the old", used);
    endtask

    task window_crossing();
      int lengths [2];
      longint distances [$];
      int start_delay;
      lengths = '{MIN_WINDOW + 2, MIN_WINDOW + 5};
      distances = '{60000, 8000, 3000, 2300, 2100, 2030, 1990, 1960, 1930, 1900, 1850, 1500, 500, -1500};
      for (int d = 0; d < 4; d++) begin
        session_open[d] = 0;
        model[d].training = 0;
        bin_check_on[d] = 0;
      end
      write_reg(REG_WINDOW, 32'(lengths[0]));
      write_reg(REG_CONTROL, 32'h1);
      wait_rck(0, 40);
      start_delay = 4;
      for (int i = 0; i < distances.size(); i++)
        window_trial(i % 4, lengths[i % 2], lengths[(i + 1) % 2], distances[i], start_delay);
      write_reg(REG_CONTROL, 32'h0);
      wait_rck(0, 40);
      for (int d = 0; d < 4; d++)
        bin_check_on[d] = 1;
    endtask

    task run_cfg_crossing();
      power_on();
      wait_hist_idle(2000);
      offset_crossing();
      window_crossing();
      check_stats("cfg_crossing");
    endtask

    // ---------------------------------------------------------------
    // core_reset_training

    // Every field read back with the rck clocks stopped low. Nothing that
    // the reads see depends on rck, and the readout then takes about a
    // quarter of its simulation time.
    task hist_readout();
      rck_paused = 1;
      wait_core(4);
      tap_quiet = 1;
      hist_stream(0, HIST_FIELDS);
      tap_quiet = 0;
      rck_paused = 0;
      -> rck_unpaused;
      for (int d = 0; d < 4; d++)
        wait_rck(d, 2);
    endtask

    // Training on at the shortest window with hits on every pin of every
    // device, and a core reset after two sweeps. CONTROL stays set. The
    // clear sweep after the reset must be over before training restarts,
    // so the histogram then holds every window since the restart: after
    // 6 x 64 more windows every field is read and compared with the model
    // started at the restart.
    task run_core_reset_training();
      logic [31:0] data;
      longint accept_ps;
      longint busy_ps;
      longint start_ps;
      int polls;
      int waited;
      int wrong;
      power_on();
      wait_hist_idle(2000);
      write_reg(REG_WINDOW, 32'(MIN_WINDOW));
      for (int d = 0; d < 4; d++)
        force_hits_bin[d] = 1;
      traffic(1, 1000, 0);
      start_training();
      wait_windows(2 * 32 * P);

      core_reset_assert();
      for (int d = 0; d < 4; d++)
        model[d].stop(cycle[d]);
      wait_core(16);
      #37;
      core_reset_release();
      for (int d = 0; d < 4; d++) begin
        model[d].start(reg_window, reg_hit_limit);
        session_open[d] = 1;
        session_write_cycle[d] = cycle[d];
      end
      core_reset_settle();

      // the clear sweep, as STATUS shows it
      busy_ps = -1;
      polls = 0;
      do begin
        cfg_edge();
        #100;
        status_read_now(data, accept_ps, "core_reset_training");
        if (data[16])
          busy_ps = accept_ps;
        polls++;
      end while (data[16] && polls < 2000);
      if (data[16])
        fail("core_reset_training: hist_busy still set 2000 STATUS reads after the core reset");
      if (busy_ps < 0)
        fail("core_reset_training: no STATUS read saw the clear sweep after the core reset");

      waited = 0;
      while (!(model[0].origin_known && model[1].origin_known && model[2].origin_known && model[3].origin_known)
             && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      for (int d = 0; d < 4; d++)
        if (!model[d].origin_known) begin
          fail($sformatf("core_reset_training: device %0d: training did not restart after the core reset", d));
        end else begin
          start_ps = edge_time[d] - (cycle[d] - model[d].origin) * RCK_PS;
          if (start_ps <= busy_ps)
            fail($sformatf("core_reset_training: device %0d: training restarted at %0d ps, with the clear sweep still running at %0d ps",
                           d, start_ps, busy_ps));
        end

      wait_windows(6 * 64);
      stop_training();
      traffic(0, 1000, 0);
      for (int d = 0; d < 4; d++)
        force_hits_bin[d] = 0;
      wait_core(300);
      expect_status(32'h0, "core_reset_training");
      hist_readout();
      wrong = 0;
      for (int k = 0; k < HIST_FIELDS && k < stream_data.size(); k++)
        if (stream_data[k] != 32'(hist.get(k))) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("core_reset_training: device %0d pin %0d threshold %0d bin %0d reads %0d, model %0d",
                           k >> 11, (k >> 6) & 31, (k >> 5) & 1, k & 31, stream_data[k], hist.get(k)));
        end
      if (wrong > 8)
        fail($sformatf("core_reset_training: %0d fields wrong in all", wrong));
      $display("core_reset_training: sweep over by %0d ps, %0d fields read after %0d windows, %0d wrong",
               busy_ps, stream_data.size(), 6 * 64, wrong);
    endtask

    // ---------------------------------------------------------------
    // hist_read_stress

    // HIST_DATA read without a pause for 5.2 us of training at the shortest
    // window on every device: each address goes out as soon as the last
    // data is taken, 64 reads in a row stay on one macro, and HIST_INDEX is
    // written every 100 reads. Records come first at each macro, so none
    // may be dropped and every field must end as the sum of its records.
    // Each read's latency, from its address handshake to the clk_cfg cycle
    // in which rvalid rises, is held to hist_latency_limit.
    task run_hist_read_stress();
      longint end_ps;
      int edge_count;
      int accept_edge;
      int latency;
      int worst;
      int reads;
      int writes;
      int index;
      int wrong;
      bit waiting;
      power_on();
      wait_hist_idle(2000);
      write_reg(REG_WINDOW, 32'(MIN_WINDOW));
      for (int d = 0; d < 4; d++)
        force_hits_bin[d] = 1;
      traffic(1, 1000, 0);
      start_training();
      wait_windows(2);
      write_reg(REG_HIST_INDEX, 32'h0);

      end_ps = now_ps() + 5200000;
      edge_count = 0;
      accept_edge = 0;
      worst = 0;
      reads = 0;
      writes = 0;
      index = 0;
      waiting = 0;
      cfg_edge();
      #100;
      axi_drive.araddr = REG_HIST_DATA;
      axi_drive.arvalid = 1'b1;
      axi_drive.rready = 1'b1;
      -> axi_update;
      while (now_ps() < end_ps || waiting) begin
        cfg_edge();
        edge_count++;
        if (snap_arready && axi_drive.arvalid) begin
          accept_edge = edge_count;
          index = reg_hist_index;
          reg_hist_index = (reg_hist_index + 1) % 8192;
          waiting = 1;
          #100;
          axi_drive.arvalid = 1'b0;
          -> axi_update;
        end else if (waiting && snap_rvalid) begin
          latency = edge_count - accept_edge;
          if (latency > worst)
            worst = latency;
          if (latency > hist_latency_limit)
            fail($sformatf("hist_read_stress: HIST_DATA read of index 0x%04h answered after %0d clk_cfg cycles (limit %0d)",
                           index, latency, hist_latency_limit));
          if (snap_rresp != 2'b00 || snap_rdata[31:16] != 16'd0 || snap_rdata > 32'(hist.get(index)))
            fail($sformatf("hist_read_stress: HIST_DATA read of index 0x%04h answered %0d with 0x%08h, model %0d so far",
                           index, snap_rresp, snap_rdata, hist.get(index)));
          waiting = 0;
          reads++;
          if (now_ps() < end_ps) begin
            if (reads % 100 == 0) begin
              #100;
              axi_drive.rready = 1'b0;
              -> axi_update;
              write_reg(REG_HIST_INDEX, 32'((((reg_hist_index / 64) + 37) % 128) * 64));
              writes++;
              cfg_edge();
              edge_count++;
              #100;
              axi_drive.rready = 1'b1;
            end else begin
              #100;
            end
            axi_drive.araddr = REG_HIST_DATA;
            axi_drive.arvalid = 1'b1;
            -> axi_update;
          end
        end
      end
      #100;
      axi_drive.rready = 1'b0;
      -> axi_update;

      stop_training();
      traffic(0, 1000, 0);
      for (int d = 0; d < 4; d++)
        force_hits_bin[d] = 0;
      wait_core(300);
      expect_status(32'h0, "hist_read_stress, after the reads");
      hist_readout();
      wrong = 0;
      for (int k = 0; k < HIST_FIELDS && k < stream_data.size(); k++)
        if (stream_data[k] != 32'(hist.get(k))) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("hist_read_stress: device %0d pin %0d threshold %0d bin %0d reads %0d, model %0d",
                           k >> 11, (k >> 6) & 31, (k >> 5) & 1, k & 31, stream_data[k], hist.get(k)));
        end
      if (wrong > 8)
        fail($sformatf("hist_read_stress: %0d fields wrong in all", wrong));
      $display("hist_read_stress: %0d HIST_DATA reads and %0d HIST_INDEX writes in %0d clk_cfg cycles, latency at most %0d clk_cfg cycles (limit %0d), %0d fields wrong",
               reads, writes, edge_count, worst, hist_latency_limit, wrong);
    endtask

  endclass

  bench_env env = new();

  // one test of a run
  task automatic run_named(string name);
    case (name)
      "workload": env.run_workload();
      "retries": env.run_retries();
      "storm": env.run_storm();
      "axi": env.run_axi();
      "read_only_writes": env.run_read_only_writes();
      "resets": env.run_resets();
      "reset_sweep": env.run_reset_sweep();
      "rck_late": env.run_rck_late();
      "training": begin
        env.run_training();
        env.aligned_sweep();
      end
      "training_bounds": env.run_training_bounds();
      "record_hold": env.record_hold();
      "core_reset_at_start": env.core_reset_at_start();
      "saturation": env.run_saturation();
      // The bench is held to twelve runs, so core_reset_at_start shares
      // this one. run_retry_stall begins with a power-on of its own.
      "retry_stall": begin
        env.core_reset_at_start();
        env.run_retry_stall();
      end
      "reset_pairs": env.run_reset_pairs();
      "core_reset_training": env.run_core_reset_training();
      "hist_read_stress": env.run_hist_read_stress();
      "retry_cancel": env.run_retry_cancel();
      "cfg_crossing": env.run_cfg_crossing();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    hist = new();
    for (int d = 0; d < 4; d++) begin
      model[d] = new(d);
      cycle[d] = 0;
      tap_on[d] = 0;
      valid_permille[d] = 1000;
      miss_permille[d] = 0;
      force_miss[d] = 0;
      miss_on_edc[d] = 0;
      stray_tags[d] = 0;
      force_hits_full[d] = 0;
      force_hits_bin[d] = 0;
      hits_at_bin_end[d] = 0;
      hits_at_window_end[d] = 0;
      start_probe[d] = 0;
      rck_port_low[d] = 1;
      rck_fall_cycle[d] = 0;
      rck_rise_cycle[d] = 0;
      return_min[d] = 30;
      return_span[d] = 30;
      retry_again_permille[d] = 0;
      alt_relaxed[d] = 1;
      quiet_since[d] = -1;
      last_return_cycle[d] = 0;
      records_made[d] = 0;
      session_open[d] = 0;
      bin_check_on[d] = 0;
      code_check_from[d] = 64'h7fffffffffffffff;
      for (int n = 0; n < PINS; n++) begin
        noise_center[d][n][0] = CODE_UPPER_RESET + $urandom_range(20) - 10;
        noise_center[d][n][1] = CODE_LOWER_RESET + $urandom_range(20) - 10;
      end
      for (int k = 0; k < 16; k++) begin
        bin_seen[d][k] = '0;
        code_seen[d][k] = '0;
      end
    end
    debug = $test$plusargs("debug");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("hist_latency_limit=%d", hist_latency_limit));
    $display("load per macro at the shortest window (%0d lanes built):", TRACKING_LANES);
    for (int lanes = 8; lanes <= 32; lanes *= 2)
      $display("  %s", macro_load_report(lanes, real'(core_ps) / 1000.0, 1.0));

    // A run may chain tests with commas ("+test=rck_late,saturation"), each
    // from its own power-on, to stay within the twelve runs of the bench.
    begin
      string rest;
      int cut;
      rest = test_name;
      while (rest.len() > 0) begin
        cut = 0;
        while (cut < rest.len() && rest[cut] != ",")
          cut++;
        current_test = rest.substr(0, cut - 1);
        rest = cut < rest.len() ? rest.substr(cut + 1, rest.len() - 1) : "";
        if (tests_run > 0)
          env.bench_defaults();
        test_deadline_ps = now_ps() + watchdog_ps;
        tests_run++;
        run_named(current_test);
      end
    end

    finished = 1;
    $display("phy_code: %0d code moves timed to their rck edge", code_edges_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog, restarted by each test of a run
  initial begin
    int limit_us;
    longint deadline;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 200;
    watchdog_ps = longint'(limit_us) * 1000000;
    test_deadline_ps = watchdog_ps;
    do begin
      deadline = test_deadline_ps;
      #(deadline - now_ps());
    end while (test_deadline_ps != deadline);
    $error("watchdog: run %s did not finish in %0d us", current_test, limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
