// Crossing FIFO and crossing initialization under resets, with jittered synchronizers

// Stand-in for rtl/sync_2ff.sv. A bit that changed alone since the last
// edge is taken one cycle late at random, as a first stage that resolves
// late would. Only a lone change is delayed, because of several changes in
// one cycle only the last can be close enough to the edge to resolve late.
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
    logic [WIDTH-1:0] changed;
    changed = (d ^ sync_meta) & ~held;
    q <= sync_meta;
    if ($countones(changed) == 1 && $urandom_range(1) == 1) begin
      sync_meta <= (d & ~changed) | (sync_meta & changed);
      held <= changed;
    end else begin
      sync_meta <= d;
      held <= '0;
    end
  end

endmodule

module crossing_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WIDTH = 16;
  localparam int DEPTH = 8;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $error("[%0t] %s", $time, text);
  endfunction

  // clocks
  logic rck = 1'b0;
  logic clk_core = 1'b0;

  initial begin
    #137;
    forever begin
      rck = 1'b1;
      #500;
      rck = 1'b0;
      #500;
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

  // Reset ports fall from unknown at power-up. Later values come from the
  // procedures through reset_update: Verilator passes a write made in a class
  // method on through a port only at the next clock edge.
  logic rck_rst_n;
  logic core_rst_n;
  logic rck_rst_next = 1'b0;
  logic core_rst_next = 1'b0;
  event reset_update;

  initial begin
    rck_rst_n <= 1'b0;
    core_rst_n <= 1'b0;
    forever begin
      @(reset_update);
      rck_rst_n = rck_rst_next;
      core_rst_n = core_rst_next;
    end
  end

  // reset synchronizers and handshake, wired as in the partition
  logic rck_rst_async;
  logic rck_rst_in;
  logic rck_rst;
  logic rck_clear;
  logic core_reset_seen;
  logic core_rst_async;
  logic core_rst_in;
  logic core_rst;
  logic core_clear;
  logic core_drain;
  logic rck_reset_seen;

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

  // FIFO from rck to clk_core, written and read as the miss FIFO is. The
  // plusarg clear_alone also clears the write pointer at a reset of rck
  // alone, a fault that the checks below must find.
  bit clear_alone;
  logic push_request = 1'b0;
  logic pop_request = 1'b0;
  logic [WIDTH-1:0] push_data = '0;
  logic wr_push;
  logic wr_full;
  logic wr_clear;
  logic rd_pop;
  logic rd_empty;
  logic [WIDTH-1:0] rd_data;

  assign wr_push = push_request & ~rck_rst;
  assign wr_clear = rck_clear | (clear_alone & rck_rst_in);
  assign rd_pop = core_drain | (~core_rst & pop_request);

  gray_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_fifo (
    .wr_clk(rck),
    .wr_sync_clk(rck),
    .wr_clear(wr_clear),
    .wr_push(wr_push),
    .wr_data(push_data),
    .wr_full(wr_full),
    .rd_clk(clk_core),
    .rd_sync_clk(clk_core),
    .rd_clear(core_clear),
    .rd_pop(rd_pop),
    .rd_data(rd_data),
    .rd_empty(rd_empty)
  );

  // scoreboard
  logic [WIDTH-1:0] outstanding [$];
  logic [WIDTH-1:0] next_tag = '0;
  int push_permille = 0;
  int pop_permille = 0;
  int pushed = 0;
  int delivered = 0;
  int drained = 0;
  int flushed = 0;
  int read_clears = 0;
  int clears_at_start = 0;
  int handshakes = 0;
  bit write_clearing = 0;

  // Release of each side, counted in its own edges from its port's rise (the
  // core side from the later rise of the two ports). Edge k is the release
  // when the side is out of reset after it, as the first word it takes is
  // the one registered at that edge.
  int rck_since_rise = -1;
  int core_since_rise = -1;
  int rck_release_worst = 0;
  int core_release_worst = 0;

  always @(posedge rck) begin
    if (!rck_rst_n)
      rck_since_rise = 0;
    else if (rck_since_rise >= 0)
      rck_since_rise++;
    #1;
    if (rck_since_rise > 0 && !rck_rst) begin
      if (rck_since_rise > rck_release_worst)
        rck_release_worst = rck_since_rise;
      if (rck_since_rise > 13)
        fail($sformatf("rck side left reset at edge %0d after its port rose, limit 13", rck_since_rise));
      rck_since_rise = -1;
    end
  end

  always @(posedge clk_core) begin
    if (!core_rst_n || !rck_rst_n)
      core_since_rise = 0;
    else if (core_since_rise >= 0)
      core_since_rise++;
    #1;
    if (core_since_rise > 0 && !core_rst) begin
      if (core_since_rise > core_release_worst)
        core_release_worst = core_since_rise;
      if (core_since_rise > 24)
        fail($sformatf("core side left reset at edge %0d after the later port rose, limit 24", core_since_rise));
      core_since_rise = -1;
    end
  end

  // Every entry taken by the writer is delivered once and in order, unless
  // the reader drains it in reset or both pointers are cleared.
  always @(posedge rck) begin
    if (wr_push && !wr_full) begin
      outstanding.push_back(push_data);
      pushed++;
      next_tag = next_tag + 1'b1;
    end
    push_request <= $urandom_range(999) < push_permille;
    push_data <= next_tag;
  end

  always @(posedge clk_core) begin
    if (rd_pop && !rd_empty) begin
      if (core_rst) begin
        if (outstanding.size() > 0 && rd_data === outstanding[0]) begin
          void'(outstanding.pop_front());
          drained++;
        end
      end else begin
        deliver(rd_data);
      end
    end
    if (core_clear) begin
      flushed += outstanding.size();
      outstanding.delete();
    end
    pop_request <= $urandom_range(999) < pop_permille;
  end

  function automatic void deliver(logic [WIDTH-1:0] data);
    int position;
    position = -1;
    for (int i = 0; i < outstanding.size() && position < 0; i++)
      if (outstanding[i] === data)
        position = i;
    if (position < 0) begin
      fail($sformatf("entry 0x%04h delivered, never written or already delivered", data));
      return;
    end
    if (position > 0)
      fail($sformatf("entry 0x%04h delivered, %0d older entries lost (first 0x%04h)", data, position, outstanding[0]));
    for (int i = 0; i <= position; i++)
      void'(outstanding.pop_front());
    delivered++;
  endfunction

  // The two pointers are cleared only together: every clear of the read
  // pointer falls inside a clear of the write pointer, and every clear of the
  // write pointer holds one of the read pointer.
  always @(posedge clk_core) begin
    if (core_clear) begin
      read_clears++;
      if (!wr_clear)
        fail("read pointer cleared while the write pointer is not");
    end
  end

  always @(posedge rck) begin
    if (wr_clear && !write_clearing) begin
      write_clearing = 1;
      clears_at_start = read_clears;
    end else if (!wr_clear && write_clearing) begin
      write_clearing = 0;
      handshakes++;
      if (read_clears == clears_at_start)
        fail("write pointer cleared without the read pointer");
    end
  end

  // procedures
  class procedures;

    task wait_rck(int n);
      repeat (n) @(posedge rck);
    endtask

    task wait_core(int n);
      repeat (n) @(posedge clk_core);
    endtask

    function void set_resets(logic core_value, logic rck_value);
      core_rst_next = core_value;
      rck_rst_next = rck_value;
      -> reset_update;
    endfunction

    // Both sides must leave reset once both ports are released
    task settle(string what);
      int waited;
      waited = 0;
      while ((core_rst || rck_rst) && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (core_rst || rck_rst)
        fail($sformatf("%s: still in reset 200 cycles after the release", what));
    endtask

    task wait_push();
      int taken;
      taken = pushed;
      while (pushed == taken)
        @(posedge rck);
    endtask

    // Reset of one side, asserted a number of that side's cycles and a
    // fraction of one after a push was taken
    task reset_alone(bit core_side, int cycles, int offset_ps, int length);
      wait_push();
      if (core_side)
        wait_core(cycles);
      else
        wait_rck(cycles);
      #(offset_ps);
      set_resets(!core_side, core_side);
      if (core_side)
        wait_core(length);
      else
        wait_rck(length);
      #(offset_ps + 53);
      set_resets(1'b1, 1'b1);
      settle(core_side ? "core reset alone" : "rck reset alone");
    endtask

    // Both resets, the rck one shifted by offset_ps, each held length_ps
    task reset_both(int offset_ps, int length_ps);
      int at [4];
      bit done [4];
      int base;
      int now_ps;
      int next;
      logic core_level;
      logic rck_level;
      base = (offset_ps < 0) ? offset_ps : 0;
      at[0] = -base;
      at[1] = length_ps - base;
      at[2] = offset_ps - base;
      at[3] = offset_ps + length_ps - base;
      done = '{0, 0, 0, 0};
      core_level = 1'b1;
      rck_level = 1'b1;
      now_ps = 0;
      for (int k = 0; k < 4; k++) begin
        next = -1;
        for (int e = 0; e < 4; e++)
          if (!done[e] && (next < 0 || at[e] < at[next]))
            next = e;
        #(at[next] - now_ps);
        now_ps = at[next];
        done[next] = 1;
        case (next)
          0: core_level = 1'b0;
          1: core_level = 1'b1;
          2: rck_level = 1'b0;
          default: rck_level = 1'b1;
        endcase
        set_resets(core_level, rck_level);
      end
    endtask

    task run();
      int alone_resets;
      int handshakes_before;

      // power-up, both in reset
      wait_core(24);
      set_resets(1'b1, 1'b1);
      settle("power-up");
      if (handshakes < 1)
        fail("no crossing initialization at power-up");

      // traffic with a reader that stalls now and then
      push_permille = 700;
      pop_permille = 900;
      wait_core(100);
      pop_permille = 100;
      wait_core(60);
      pop_permille = 800;

      // each side alone, in every cycle of a transfer
      handshakes_before = handshakes;
      alone_resets = 0;
      for (int side = 0; side < 2; side++)
        for (int cycles = 0; cycles < 8; cycles++)
          for (int phase = 0; phase < 4; phase++) begin
            pop_permille = (phase == 3) ? 200 : 850;
            reset_alone(side, cycles, 60 + 230 * phase, 16 + (cycles + phase) % 5);
            alone_resets++;
            wait_core(20 + $urandom_range(20));
          end
      if (handshakes != handshakes_before)
        fail($sformatf("%0d crossing initializations from resets of one side alone", handshakes - handshakes_before));

      // both together, rck shifted from 40 ns before to 40 ns after clk_core
      pop_permille = 850;
      handshakes_before = handshakes;
      for (int offset_ps = -40000; offset_ps <= 40000; offset_ps += 2913) begin
        wait_push();
        #($urandom_range(900));
        reset_both(offset_ps, 22000 + $urandom_range(4000));
        settle($sformatf("resets %0d ps apart", offset_ps));
        wait_core(30 + $urandom_range(30));
      end
      if (handshakes - handshakes_before < 10)
        fail($sformatf("only %0d crossing initializations from overlapping resets", handshakes - handshakes_before));

      // Long overlaps released 1 us apart, in both orders: the side released
      // first must not wait for the other port.
      for (int order = 0; order < 2; order++)
        for (int k = 0; k < 3; k++) begin
          wait_push();
          #($urandom_range(900));
          set_resets(1'b0, 1'b0);
          wait_core(20);
          #($urandom_range(900));
          set_resets(order == 1, order == 0);
          #(1000000 + $urandom_range(900));
          set_resets(1'b1, 1'b1);
          settle($sformatf("ports released 1 us apart, order %0d", order));
          wait_core(40 + $urandom_range(20));
        end

      // Overlapping resets back to back. A port stays released for at least
      // 16 cycles of its clock between two of its resets.
      for (int gap = 0; gap < 12; gap++) begin
        reset_both((gap % 3 - 1) * 1300, 17000 + 500 * (gap % 4));
        wait_core(16 + gap);
        if (gap % 2 == 1) begin
          set_resets(1'b1, 1'b0);
          wait_rck(17);
          set_resets(1'b1, 1'b1);
          wait_rck(16 + gap);
        end
      end
      settle("back-to-back resets");

      // Resets of the two ports that follow each other with a gap of 0 to 13
      // clk_core cycles, in both orders, never low together: each is a reset
      // of its side alone.
      handshakes_before = handshakes;
      for (int order = 0; order < 2; order++)
        for (int gap = 0; gap < 14; gap++) begin
          wait_push();
          wait_core(1);
          #($urandom_range(800));
          set_resets(order == 0, order == 1);
          if (order == 0)
            wait_rck(16);
          else
            wait_core(16);
          #($urandom_range(100));
          set_resets(1'b1, 1'b1);
          wait_core(gap);
          #($urandom_range(900));
          set_resets(order == 1, order == 0);
          if (order == 0)
            wait_core(16);
          else
            wait_rck(16);
          #($urandom_range(100));
          set_resets(1'b1, 1'b1);
          settle($sformatf("resets in turn, gap %0d", gap));
          wait_core(40 + $urandom_range(20));
        end
      if (handshakes != handshakes_before)
        fail($sformatf("%0d crossing initializations from resets in turn", handshakes - handshakes_before));

      // drain and account
      push_permille = 0;
      pop_permille = 1000;
      wait_core(100);
      if (outstanding.size() != 0)
        fail($sformatf("%0d entries never delivered (first 0x%04h)", outstanding.size(), outstanding[0]));
      if (delivered < 2000)
        fail($sformatf("only %0d entries delivered", delivered));
      $display("crossings: %0d pushed, %0d delivered, %0d drained in reset, %0d cleared; %0d resets alone, %0d initializations",
               pushed, delivered, drained, flushed, alone_resets, handshakes);
      $display("crossings: latest release at rck edge %0d after rck_rst_n rose, clk_core edge %0d after the later port rose",
               rck_release_worst, core_release_worst);
    endtask

  endclass

  procedures bench = new();

  initial begin
    clear_alone = $test$plusargs("clear_alone");
    bench.run();
    if (errors == 0)
      $display("CROSSINGS PASS");
    else
      $display("CROSSINGS FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(2000000000));
    $error("watchdog: the crossing run did not finish in 2 ms");
    $display("CROSSINGS FAIL: watchdog");
    $finish;
  end

endmodule
