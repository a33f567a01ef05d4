// Four-state reset bench of edc_monitor
//
// The run starts from X and applies the reset sequence named by +sequence.
// From 64 clk_core cycles after the last reset rises, where the outputs are
// defined, every control output is sampled on the falling edges of its own
// clock and must be 0 or 1.
module reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import edc_pkg::*;

  localparam int CORE_PS = 941;
  localparam int RCK_PS = 1000;
  localparam int MIN_CYCLES = 16;
  localparam int SETTLE_CYCLES = 64;
  localparam int CHECK_CYCLES = 600;
  localparam int RCK_LATE_CYCLES = 100;
  localparam int MAX_REPORTS = 20;

  int errors = 0;
  int reports = 0;
  int samples = 0;
  bit checking = 0;
  string sequence_name = "a";

  function automatic void fail(string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $error("[%0t] %s", $time, text);
    end
  endfunction

  // clocks
  logic clk_core = 1'b0;
  logic [3:0] rck = '0;
  bit [3:0] rck_run = '1;
  int rck_phase_ps[4] = '{0, 263, 517, 781};

  initial begin
    forever begin
      #(CORE_PS - CORE_PS / 2);
      clk_core = 1'b1;
      #(CORE_PS / 2);
      clk_core = 1'b0;
    end
  end

  for (genvar device = 0; device < 4; device++) begin : g_rck
    initial begin
      #(rck_phase_ps[device] + 1);
      forever begin
        while (!rck_run[device])
          #100;
        rck[device] = 1'b1;
        #(RCK_PS / 2);
        rck[device] = 1'b0;
        #(RCK_PS / 2);
      end
    end
  end

  // resets, unknown until the sequence drives them
  logic core_rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  logic [3:0] rck_rst_n = 'x;

  // idle inputs
  logic sched_retry_ready = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;

  // outputs
  logic cfg_phase;
  logic [3:0][CODE_BITS-1:0] phy_code;
  logic [3:0] phy_alt_valid;
  logic [3:0][6:0] phy_alt_offset;
  logic [3:0][4:0] phy_scan_bin;
  logic sched_retry_valid;
  logic [3:0] sched_retry_device;
  logic [31:0] sched_retry_sequence;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [35:0] scan_out;

  edc_monitor u_dut (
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
    .phy0_tap_valid(1'b0),
    .phy0_tap_retry(1'b0),
    .phy0_tap_data('0),
    .phy0_tap_edc('0),
    .phy0_tap_shadow('0),
    .phy0_code(phy_code[0]),
    .phy0_alt_valid(phy_alt_valid[0]),
    .phy0_alt_offset(phy_alt_offset[0]),
    .phy0_scan_bin(phy_scan_bin[0]),
    .phy1_tap_valid(1'b0),
    .phy1_tap_retry(1'b0),
    .phy1_tap_data('0),
    .phy1_tap_edc('0),
    .phy1_tap_shadow('0),
    .phy1_code(phy_code[1]),
    .phy1_alt_valid(phy_alt_valid[1]),
    .phy1_alt_offset(phy_alt_offset[1]),
    .phy1_scan_bin(phy_scan_bin[1]),
    .phy2_tap_valid(1'b0),
    .phy2_tap_retry(1'b0),
    .phy2_tap_data('0),
    .phy2_tap_edc('0),
    .phy2_tap_shadow('0),
    .phy2_code(phy_code[2]),
    .phy2_alt_valid(phy_alt_valid[2]),
    .phy2_alt_offset(phy_alt_offset[2]),
    .phy2_scan_bin(phy_scan_bin[2]),
    .phy3_tap_valid(1'b0),
    .phy3_tap_retry(1'b0),
    .phy3_tap_data('0),
    .phy3_tap_edc('0),
    .phy3_tap_shadow('0),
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

  // Output checks
  // Each fault is counted by name, and the first sample is reported. Control
  // outputs fail on X or Z whenever sampled. The data outputs
  // sched_retry_device, sched_retry_sequence, s_axi_bresp, s_axi_rresp and
  // s_axi_rdata count only while their valid is high. scan_out is not used in functional mode.
  int fault_count[string];
  time fault_first[string];

  function automatic void flag(string name, logic faulty);
    if (!faulty)
      return;
    if (!fault_count.exists(name)) begin
      fault_count[name] = 0;
      fault_first[name] = $time;
      fail(name);
    end else begin
      errors++;
    end
    fault_count[name]++;
  endfunction

  function automatic void unknown(string name, logic value_unknown);
    flag({name, " unknown"}, value_unknown);
  endfunction

  function automatic void check_core();
    unknown("cfg_phase", $isunknown(cfg_phase));
    unknown("sched_retry_valid", $isunknown(sched_retry_valid));
    unknown("sched_retry_device", sched_retry_valid === 1'b1 && $isunknown(sched_retry_device));
    unknown("sched_retry_sequence", sched_retry_valid === 1'b1 && $isunknown(sched_retry_sequence));
    unknown("s_axi_awready", $isunknown(s_axi_awready));
    unknown("s_axi_wready", $isunknown(s_axi_wready));
    unknown("s_axi_bvalid", $isunknown(s_axi_bvalid));
    unknown("s_axi_bresp", s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp));
    unknown("s_axi_arready", $isunknown(s_axi_arready));
    unknown("s_axi_rvalid", $isunknown(s_axi_rvalid));
    unknown("s_axi_rresp", s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp));
    unknown("s_axi_rdata", s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata));
  endfunction

  function automatic void check_phy(int device);
    unknown($sformatf("phy%0d_alt_valid", device), $isunknown(phy_alt_valid[device]));
    unknown($sformatf("phy%0d_alt_offset", device), $isunknown(phy_alt_offset[device]));
    unknown($sformatf("phy%0d_scan_bin", device), $isunknown(phy_scan_bin[device]));
    unknown($sformatf("phy%0d_code", device), $isunknown(phy_code[device]));
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      check_core();
    end
  end

  for (genvar device = 0; device < 4; device++) begin : g_check
    always @(negedge rck[device]) begin
      if (checking)
        check_phy(device);
    end
  end

  // Ports closed in reset
  // From the fourth edge of a reset on, sched_retry_valid is 0 while the core
  // reset is asserted, and the AXI ready outputs are 0 while cfg_rst_n is.
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  logic cfg_edge_next = 1'b0;

  always @(posedge clk_core) begin
    core_reset_edges = core_rst_n === 1'b0 ? core_reset_edges + 1 : 0;
    if (cfg_rst_n !== 1'b0)
      cfg_reset_edges = 0;
    else if (cfg_edge_next)
      cfg_reset_edges++;
  end

  always @(negedge clk_core) begin
    cfg_edge_next = cfg_phase === 1'b1;
    if (core_reset_edges >= 4)
      flag("sched_retry_valid not 0 in reset", sched_retry_valid !== 1'b0);
    if (cfg_reset_edges >= 4)
      flag("AXI ready not 0 in reset", {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000);
  end

  // Waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_rck(int device, int cycles);
    repeat (cycles) @(posedge rck[device]);
  endtask

  // A clk_cfg edge is a clk_core edge that ends a cycle with cfg_phase high.
  task automatic wait_cfg(int cycles);
    int seen = 0;
    while (seen < cycles) begin
      @(negedge clk_core);
      if (cfg_phase === 1'b1) begin
        @(posedge clk_core);
        seen++;
      end
    end
  endtask

  // Resets
  task automatic release_core(int cycles);
    wait_core(cycles);
    #100;
    core_rst_n = 1'b1;
  endtask

  task automatic release_cfg(int cycles);
    wait_cfg(cycles);
    #100;
    cfg_rst_n = 1'b1;
  endtask

  task automatic release_rck(int device, int cycles);
    wait_rck(device, cycles);
    #100;
    rck_rst_n[device] = 1'b1;
  endtask

  task automatic release_all_rck(int cycles);
    fork
      release_rck(0, cycles);
      release_rck(1, cycles);
      release_rck(2, cycles);
      release_rck(3, cycles);
    join
  endtask

  // AXI read, driven and sampled on clk_cfg edges
  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    wait_cfg(1);
    #100;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      wait_cfg(1);
    end while (s_axi_arready !== 1'b1);
    #100;
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1)
      wait_cfg(1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    wait_cfg(1);
  endtask

  // The window after a reset: settle, then check every output and read two
  // registers over AXI
  task automatic check_after_reset(string what);
    logic [31:0] data;
    logic [1:0] response;
    int errors_before = errors;
    wait_core(SETTLE_CYCLES);
    checking = 1;
    wait_core(CHECK_CYCLES);
    axi_read(12'h000, data, response);
    if ($isunknown({data, response}))
      fail($sformatf("%s: ID read gave %h, response %b", what, data, response));
    axi_read(12'h008, data, response);
    if ($isunknown({data, response}))
      fail($sformatf("%s: STATUS read gave %h, response %b", what, data, response));
    wait_core(16);
    $display("reset_x: %s: %s (%0d errors)", what, errors == errors_before ? "pass" : "FAIL",
      errors - errors_before);
  endtask

  // Sequences
  // a: power-up with every clock running, each reset at its minimum length.
  // The core reset is released after the rck resets, so that the two overlap
  // by 16 rck cycles, as the crossing initialization needs.
  task automatic sequence_a();
    core_rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    rck_rst_n <= '0;
    fork
      release_cfg(MIN_CYCLES);
      begin
        fork
          wait_core(MIN_CYCLES);
          release_all_rck(MIN_CYCLES);
        join
        release_core(1);
      end
    join
    check_after_reset("a, all resets at minimum length");
  endtask

  // b: rck0 to rck3 stand still through the core reset and start 100 core
  // cycles after it, with their resets asserted all along and released after
  // 16 rck cycles.
  task automatic sequence_b();
    rck_run = '0;
    core_rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    rck_rst_n <= '0;
    fork
      release_core(MIN_CYCLES);
      release_cfg(MIN_CYCLES);
    join
    wait_core(RCK_LATE_CYCLES);
    rck_run = '1;
    release_all_rck(MIN_CYCLES);
    check_after_reset("b, rck started after the core reset");
  endtask

  // c: every reset asserted together and released after exactly 16 cycles of
  // its own clock, at power-up and then again in operation for core_rst_n and
  // rck0_rst_n to rck3_rst_n.
  task automatic sequence_c();
    core_rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    rck_rst_n <= '0;
    fork
      release_core(MIN_CYCLES);
      release_cfg(MIN_CYCLES);
      release_all_rck(MIN_CYCLES);
    join
    check_after_reset("c, all resets at power-up for 16 cycles each");

    // Checks stay on through the reset in operation
    @(posedge clk_core);
    #100;
    core_rst_n = 1'b0;
    rck_rst_n = '0;
    fork
      release_core(MIN_CYCLES);
      release_all_rck(MIN_CYCLES);
    join
    check_after_reset("c, core and rck resets together in operation");
  endtask

  // Evidence that the run starts from X: outputs unknown on the first edge
  initial begin
    int core_side = 0;
    int phy_side = 0;
    @(negedge clk_core);
    core_side = int'($isunknown(cfg_phase)) + int'($isunknown(sched_retry_valid))
      + int'($isunknown(sched_retry_device)) + int'($isunknown(sched_retry_sequence))
      + int'($isunknown(s_axi_awready)) + int'($isunknown(s_axi_wready))
      + int'($isunknown(s_axi_bresp)) + int'($isunknown(s_axi_bvalid))
      + int'($isunknown(s_axi_arready)) + int'($isunknown(s_axi_rdata))
      + int'($isunknown(s_axi_rresp)) + int'($isunknown(s_axi_rvalid));
    for (int device = 0; device < 4; device++)
      phy_side += int'($isunknown(phy_code[device])) + int'($isunknown(phy_alt_valid[device]))
        + int'($isunknown(phy_alt_offset[device])) + int'($isunknown(phy_scan_bin[device]));
    $display("reset_x: at power-up %0d of 12 core-side and %0d of 16 PHY outputs unknown",
      core_side, phy_side);
  end

  initial begin
    void'($value$plusargs("sequence=%s", sequence_name));
    case (sequence_name)
      "a": sequence_a();
      "b": sequence_b();
      "c": sequence_c();
      default: fail($sformatf("unknown sequence '%s'", sequence_name));
    endcase
    if (samples == 0)
      fail("no output was checked");
    foreach (fault_count[name])
      $display("reset_x: %s in %0d samples, first at %0t ps", name, fault_count[name],
        fault_first[name]);
    if (errors == 0)
      $display("RESET X PASS: sequence %s, %0d samples", sequence_name, samples);
    else
      $display("RESET X FAIL: sequence %s, %0d errors", sequence_name, errors);
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    fail("time-out");
    $finish;
  end

endmodule
