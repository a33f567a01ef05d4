--- a/tb/edc_monitor_tb.sv
+++ b/tb/edc_monitor_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [11:0] REG_HIST_INDEX = 12'h018;
   localparam logic [11:0] REG_HIST_DATA = 12'h01C;
   localparam logic [11:0] REG_STAT_BASE = 12'h020;
+  localparam int RETRY_STALL_BIT = 17;
 
   // ------------------------------------------------------------------
   // Clocks and resets
@@ -338,6 +339,24 @@
   bit phase_bins_seen [16];
   int sched_ready_permille = 1000;
 
+  // retry_stall as the bench sees it: the clk_core edge that ended the first
+  // stall cycle since the core reset (-1 for none), and the bit that the last
+  // read accepted by axi_read must return
+  longint stall_first_ps = -1;
+  int stall_cycles = 0;
+  bit last_read_stall = 0;
+
+  // Scheduler under the test's control. sched_retry_ready follows
+  // sched_manual_ready, except for sched_hold cycles in which it is low, and
+  // an armed trap holds an offered request in the next core cycle that ends
+  // on a clk_cfg edge. The test sets these 50 ps after a clk_core edge, for
+  // the cycle that the edge begins.
+  bit sched_manual = 0;
+  bit sched_manual_ready = 1'b1;
+  int sched_hold = 0;
+  bit sched_trap = 0;
+  longint trap_stall_ps = -1;
+
   // code checks
   typedef struct {
     int upper;
@@ -503,12 +522,31 @@
       end else if (prev_offer_valid && !prev_offer_taken && !core_logic_reset && core_rst_n) begin
         fail("sched_retry_valid fell before the request was taken");
       end
+      if (core_logic_reset) begin
+        stall_first_ps = -1;
+      end else if (offer_valid && !snap_retry_ready) begin
+        stall_cycles++;
+        if (stall_first_ps < 0)
+          stall_first_ps = now_ps();
+      end
       prev_offer_valid = offer_valid;
       prev_offer_taken = offer_valid && snap_retry_ready;
       prev_device = snap_retry_device;
       prev_sequence = snap_retry_sequence;
       #100;
-      if (sched_ready_permille >= 1000)
+      if (sched_manual) begin
+        sched_retry_ready = sched_manual_ready;
+        if (sched_hold > 0) begin
+          sched_retry_ready = 1'b0;
+          sched_hold--;
+        end else if (sched_trap && cfg_phase) begin
+          sched_trap = 0;
+          if (sched_retry_valid) begin
+            sched_retry_ready = 1'b0;
+            trap_stall_ps = now_ps() - 100 + core_ps;
+          end
+        end
+      end else if (sched_ready_permille >= 1000)
         sched_retry_ready = 1'b1;
       else if (sched_ready_permille <= 0)
         sched_retry_ready = 1'b0;
@@ -1048,6 +1086,7 @@
       do
         cfg_edge();
       while (!snap_arready);
+      last_read_stall = retry_stall_before(now_ps());
       #100;
       axi_drive.arvalid = 1'b0;
       -> axi_update;
@@ -1206,9 +1245,11 @@
       end
     endtask
 
+    // retry_stall (bit 17) is compared with the bench's own record of stalls
     task expect_status(logic [31:0] expected, string what);
       logic [31:0] data;
       read_reg(REG_STATUS, data);
+      expected[RETRY_STALL_BIT] = last_read_stall;
       if (data !== expected)
         fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, data, expected));
     endtask
@@ -1694,7 +1735,7 @@
       read_reg(REG_STATUS, status);
       if (!status[4 + d])
         fail("miss_drop not set by a miss beyond the storage");
-      if (status & ~(32'h1 << (4 + d)))
+      if (status != ((32'h1 << (4 + d)) | (32'(last_read_stall) << RETRY_STALL_BIT)))
         fail($sformatf("STATUS 0x%08h after the storm", status));
       if (!drop_expected[d])
         fail("no miss was dropped");
@@ -2491,6 +2532,8 @@
       logic [31:0] expected;
       expected = expected_register(addr);
       read_reg(addr, value);
+      if (addr == REG_STATUS)
+        expected[RETRY_STALL_BIT] = last_read_stall;
       if (value !== expected)
         fail($sformatf("%s: %s (0x%03h) reads 0x%08h, expected 0x%08h",
                        what, register_name(addr), addr, value, expected));
@@ -3569,6 +3612,321 @@
           hist_check_field(hist_index(1, n, t, 0), confirmed, 0);
     endtask
 
+    // retry_stall as a read accepted at the edge at accept_ps returns it
+    function bit retry_stall_before(longint accept_ps);
+      return stall_first_ps >= 0 && stall_first_ps < accept_ps;
+    endfunction
+
+    task check_stall(bit expected, string what);
+      logic [31:0] data;
+      read_reg(REG_STATUS, data);
+      if (data[RETRY_STALL_BIT] !== expected)
+        fail($sformatf("%s: STATUS 0x%08h, retry_stall %b, expected %0d", what, data, data[RETRY_STALL_BIT], expected));
+      if (last_read_stall != expected)
+        fail($sformatf("bench: %s: the stall record gives retry_stall %0d, the test expects %0d",
+                       what, last_read_stall, expected));
+    endtask
+
+    // STATUS read whose address goes out now, 100 ps after a clk_cfg edge,
+    // and must be accepted at the next clk_cfg edge
+    task status_read_now(output logic [31:0] data, output longint accept_ps, input string what);
+      axi_drive.araddr = REG_STATUS;
+      axi_drive.arvalid = 1'b1;
+      axi_drive.rready = 1'b1;
+      -> axi_update;
+      cfg_edge();
+      accept_ps = now_ps();
+      if (!snap_arready) begin
+        fail($sformatf("bench: %s: STATUS read not accepted at the first clk_cfg edge", what));
+        do
+          cfg_edge();
+        while (!snap_arready);
+        accept_ps = now_ps();
+      end
+      last_read_stall = retry_stall_before(accept_ps);
+      #100;
+      axi_drive.arvalid = 1'b0;
+      -> axi_update;
+      do
+        cfg_edge();
+      while (!snap_rvalid);
+      data = snap_rdata;
+      if (snap_rresp != 2'b00)
+        fail($sformatf("%s: STATUS read answered %0d", what, snap_rresp));
+      #100;
+      axi_drive.rready = 1'b0;
+      -> axi_update;
+    endtask
+
+    // Requests that the test holds are not timed against the latency bound
+    function void scheduler_manual(bit on);
+      sched_manual = on;
+      sched_manual_ready = 1'b1;
+      sched_hold = 0;
+      sched_trap = 0;
+      sched_ready_permille = on ? 0 : 1000;
+    endfunction
+
+    task stall_core_reset(string what);
+      traffic(0, 1000, 0);
+      drain_retries(2000);
+      pulse_core_reset(16);
+      wait_core(20);
+      check_stall(0, $sformatf("after the core reset ahead of %s", what));
+    endtask
+
+    // Waits for a request of device d, 50 ps into the first clk_core cycle
+    // in which it is offered
+    task wait_request(int d, string what);
+      int waited;
+      bit seen;
+      seen = 0;
+      waited = 0;
+      while (!seen && waited < 200) begin
+        @(posedge clk_core);
+        #50;
+        waited++;
+        seen = sched_retry_valid && sched_retry_device[d];
+      end
+      if (!seen)
+        fail($sformatf("bench: %s: no retry request of device %0d", what, d));
+    endtask
+
+    // Misses on every device with the scheduler always ready: the bit stays 0
+    task no_stall();
+      int stalls_before;
+      int requests;
+      stalls_before = stall_cycles;
+      requests = 0;
+      for (int d = 0; d < 4; d++)
+        requests -= requests_seen[d];
+      scheduler_manual(0);
+      traffic(1, 1000, 25);
+      for (int k = 0; k < 6; k++) begin
+        wait_rck(0, 300);
+        check_stall(0, $sformatf("no stall, %0d rck cycles of misses", 300 * (k + 1)));
+      end
+      traffic(0, 1000, 0);
+      drain_retries(2000);
+      check_stall(0, "no stall, after the retries");
+      for (int d = 0; d < 4; d++)
+        requests += requests_seen[d];
+      if (requests < 100)
+        fail($sformatf("bench: only %0d retry requests in the run without stalls", requests));
+      if (stall_cycles != stalls_before)
+        fail($sformatf("bench: %0d stall cycles with the scheduler always ready", stall_cycles - stalls_before));
+      $display("retry_stall: %0d requests, no stall, retry_stall stayed 0", requests);
+    endtask
+
+    // The first stall in the first clk_core cycle of a clk_cfg cycle, with a
+    // STATUS read accepted at the end of that clk_cfg cycle, which sees it
+    task stall_in_first_core_cycle();
+      logic [31:0] data;
+      longint accept_ps;
+      longint stall_ps;
+      bit done;
+      int tries;
+      scheduler_manual(1);
+      traffic(1, 1000, 40);
+      done = 0;
+      tries = 0;
+      while (!done && tries < 400) begin
+        cfg_edge();
+        #50;
+        tries++;
+        if (sched_retry_valid) begin
+          sched_hold = 1;
+          stall_ps = now_ps() - 50 + core_ps;
+          #50;
+          status_read_now(data, accept_ps, "stall in the first clk_core cycle");
+          done = 1;
+        end
+      end
+      traffic(0, 1000, 0);
+      if (!done) begin
+        fail("bench: no request offered in the first clk_core cycle of a clk_cfg cycle");
+      end else begin
+        if (stall_first_ps != stall_ps)
+          fail($sformatf("bench: first stall cycle ended at %0d ps, planned at %0d", stall_first_ps, stall_ps));
+        if (accept_ps != stall_ps + core_ps)
+          fail($sformatf("bench: STATUS read accepted %0d ps after the stall, planned one clk_core cycle", accept_ps - stall_ps));
+        if (data[RETRY_STALL_BIT] !== 1'b1)
+          fail($sformatf("stall in the first clk_core cycle of a clk_cfg cycle, read accepted at its end: STATUS 0x%08h, retry_stall %b, expected 1",
+                         data, data[RETRY_STALL_BIT]));
+        if (!last_read_stall)
+          fail("bench: the stall record gives retry_stall 0 one cycle after the stall");
+        $display("retry_stall: stall in the first clk_core cycle of a clk_cfg cycle after %0d tries, STATUS 0x%08h", tries, data);
+      end
+      drain_retries(2000);
+      scheduler_manual(0);
+      check_stall(1, "after the stall in the first clk_core cycle of a clk_cfg cycle");
+    endtask
+
+    // A STATUS read accepted at the very clk_cfg edge that ends the first
+    // stall cycle returns 0 in bit 17, and the next read returns 1. Each try
+    // sends a read and arms the trap, which holds a request only if one is
+    // offered in the core cycle that ends on the edge taking the read.
+    task stall_at_read_edge();
+      logic [31:0] data;
+      longint accept_ps;
+      bit done;
+      int tries;
+      scheduler_manual(1);
+      traffic(1, 1000, 40);
+      trap_stall_ps = -1;
+      done = 0;
+      tries = 0;
+      while (!done && tries < 400) begin
+        cfg_edge();
+        #50;
+        tries++;
+        sched_trap = 1;
+        #50;
+        status_read_now(data, accept_ps, "stall at the edge of the read");
+        if (trap_stall_ps < 0) begin
+          if (data[RETRY_STALL_BIT] !== 1'b0)
+            fail($sformatf("STATUS 0x%08h before any stall, retry_stall %b, expected 0", data, data[RETRY_STALL_BIT]));
+        end else begin
+          done = 1;
+          if (trap_stall_ps != accept_ps || stall_first_ps != accept_ps)
+            fail($sformatf("bench: trap stall at %0d ps, first stall at %0d ps, read accepted at %0d ps",
+                           trap_stall_ps, stall_first_ps, accept_ps));
+          if (data[RETRY_STALL_BIT] !== 1'b0)
+            fail($sformatf("read accepted at the clk_cfg edge that ends the first stall cycle: STATUS 0x%08h, retry_stall %b, expected 0",
+                           data, data[RETRY_STALL_BIT]));
+          if (last_read_stall)
+            fail("bench: the stall record gives retry_stall 1 at the edge of the stall");
+        end
+      end
+      traffic(0, 1000, 0);
+      if (!done)
+        fail("bench: no request offered in the core cycle ending on the edge of a STATUS read");
+      else
+        $display("retry_stall: stall ending at the edge of a STATUS read after %0d tries, STATUS 0x%08h", tries, data);
+      check_stall(1, "the read after the one accepted at the edge of the first stall");
+      drain_retries(2000);
+      scheduler_manual(0);
+    endtask
+
+    // A request of each device held for exactly one clk_core cycle, each
+    // after its own core reset
+    task stall_each_device();
+      int stalls_before;
+      for (int d = 0; d < 4; d++) begin
+        stall_core_reset($sformatf("the stall of device %0d", d));
+        stalls_before = stall_cycles;
+        scheduler_manual(1);
+        tap_on[d] = 1;
+        valid_permille[d] = 1000;
+        miss_permille[d] = 0;
+        force_miss[d] = 1;
+        wait_request(d, $sformatf("one-cycle stall of device %0d", d));
+        sched_hold = 1;
+        wait_core(4);
+        tap_on[d] = 0;
+        if (stall_cycles - stalls_before != 1)
+          fail($sformatf("bench: %0d stall cycles on the request of device %0d, expected one", stall_cycles - stalls_before, d));
+        check_stall(1, $sformatf("one-cycle stall of a request of device %0d", d));
+        drain_retries(2000);
+        scheduler_manual(0);
+        check_stall(1, $sformatf("after the request of device %0d was taken", d));
+      end
+    endtask
+
+    // Requests of devices 2 and 3 held for 300 core cycles
+    task long_stall();
+      int stalls_before;
+      stall_core_reset("the long stall");
+      stalls_before = stall_cycles;
+      scheduler_manual(1);
+      traffic(1, 1000, 0);
+      force_miss[2] = 3;
+      force_miss[3] = 3;
+      wait_request(2, "long stall");
+      sched_manual_ready = 1'b0;
+      wait_core(100);
+      check_stall(1, "during a long stall");
+      wait_core(200);
+      sched_manual_ready = 1'b1;
+      traffic(0, 1000, 0);
+      if (stall_cycles - stalls_before < 300)
+        fail($sformatf("bench: %0d stall cycles in the long stall", stall_cycles - stalls_before));
+      drain_retries(2000);
+      scheduler_manual(0);
+      check_stall(1, "after the long stall");
+    endtask
+
+    // Held through a reset of rck1 alone and through the AXI reset, and
+    // cleared by the core reset: 0 during it and after it until the next stall
+    task stall_resets();
+      wait_rck(1, 1);
+      #211;
+      rck_reset_assert(1);
+      wait_rck(1, 8);
+      check_stall(1, "during a reset of rck1 alone");
+      wait_rck(1, 12);
+      #300;
+      rck_reset_release(1);
+      wait_rck(1, 80);
+      check_stall(1, "after a reset of rck1 alone");
+
+      cfg_edge();
+      #200;
+      drive_cfg_reset(0);
+      wait_core(20);
+      #137;
+      drive_cfg_reset(1);
+      reg_track = 0;
+      reg_window = 36;
+      reg_hit_limit = 8;
+      reg_alt_offset = 0;
+      reg_hist_index = 0;
+      wait_core(8);
+      check_stall(1, "after the AXI reset");
+
+      drive_core_reset(1'b0);
+      core_reset_begin();
+      wait_core(6);
+      check_stall(0, "during the core reset");
+      wait_core(16);
+      #37;
+      drive_core_reset(1'b1);
+      for (int d = 0; d < 4; d++) begin
+        model[d].core_reset();
+        session_open[d] = 0;
+        code_reset_entries(d, cycle[d], cycle[d] + 70);
+      end
+      hist.clear();
+      wait_core(6);
+      prev_offer_valid = 0;
+      wait_core(4);
+      core_zone_open = 0;
+      check_stall(0, "after the core reset");
+
+      // requests with the scheduler ready do not set it again
+      scheduler_manual(0);
+      traffic(1, 1000, 25);
+      wait_rck(0, 600);
+      traffic(0, 1000, 0);
+      drain_retries(2000);
+      check_stall(0, "after requests taken at once following the core reset");
+    endtask
+
+    task run_retry_stall();
+      power_on();
+      wait_hist_idle(2000);
+      check_stall(0, "after power-on");
+      no_stall();
+      stall_in_first_core_cycle();
+      stall_core_reset("the stall at the edge of a read");
+      stall_at_read_edge();
+      stall_each_device();
+      long_stall();
+      stall_resets();
+      wait_hist_idle(3000);
+      check_stats("retry_stall");
+    endtask
+
   endclass
 
   bench_env env = new();
@@ -3632,6 +3990,12 @@
       "record_hold": env.record_hold();
       "core_reset_at_start": env.core_reset_at_start();
       "saturation": env.run_saturation();
+      // The bench is held to twelve runs, so core_reset_at_start shares
+      // this one. run_retry_stall begins with a power-on of its own.
+      "retry_stall": begin
+        env.core_reset_at_start();
+        env.run_retry_stall();
+      end
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
