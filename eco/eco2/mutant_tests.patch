--- a/tb/edc_monitor_tb.sv
+++ b/tb/edc_monitor_tb.sv
@@ -368,6 +368,16 @@
   code_allow_t code_allow [4][PINS][$];
   longint code_check_from [4];
 
+`ifdef CLOCK_GATE_WATCH
+  // Edges of the regional clock gates, counted by clock_gate_watch: slots 0
+  // to 3 are the partitions' gates, 4 is the histogram gate
+  int gate_edges [5];
+  bit gate_found [5];
+`endif
+
+  // clk_cfg edge that accepted the last write of axi_write
+  longint last_write_ps = 0;
+
   function automatic longint now_ps();
     return longint'($time);
   endfunction
@@ -1059,6 +1069,8 @@
           aw_done = 1;
         if (snap_wready && axi_drive.wvalid)
           w_done = 1;
+        if (aw_done && w_done)
+          last_write_ps = now_ps();
         #100;
         if (aw_done)
           axi_drive.awvalid = 1'b0;
@@ -2108,6 +2120,10 @@
       end
       wait_hist_idle(2000);
       expect_status(32'h0, "reset");
+`ifdef CLOCK_GATE_WATCH
+      expect_gates_closed("idle after reset", 200);
+`endif
+      clear_sweep_end();
 
       // write strobes and field widths
       axi_write(REG_WINDOW, 32'h12345678, 4'b0001, resp);
@@ -3563,11 +3579,23 @@
 
       // stop and restart: the gates close and open, windows start again at 0
       wait_core(200);
+`ifdef CLOCK_GATE_WATCH
+      traffic(0, 1000, 0);
+      expect_gates_closed("training stopped", 300);
+      traffic(1, 1000, 0);
+      start_training();
+      wait_windows(1);
+      expect_partition_gates_open("training restarted", 100);
+`else
       start_training();
+`endif
       wait_windows(3);
       stop_training();
       traffic(0, 1000, 0);
       wait_core(300);
+`ifdef CLOCK_GATE_WATCH
+      expect_gates_closed("training stopped again", 300);
+`endif
 
       // A reset of rck alone right after a window end discards the code
       // updates of that window on their way to device 0, and the stop lets
@@ -3912,6 +3940,88 @@
       check_stall(0, "after requests taken at once following the core reset");
     endtask
 
+`ifdef CLOCK_GATE_WATCH
+    function string gate_name(int slot);
+      return slot < 4 ? $sformatf("regional clock gate of partition %0d", slot) : "histogram clock gate";
+    endfunction
+
+    function void check_gates_found();
+      for (int slot = 0; slot < 5; slot++)
+        if (!gate_found[slot])
+          fail($sformatf("bench: no clock gate cell found for the %s", gate_name(slot)));
+    endfunction
+
+    // Idle with training stopped, taps idle, nothing in flight and no reset:
+    // every regional gate is closed, so its clock has no edge
+    task expect_gates_closed(string what, int cycles);
+      int edges [5];
+      check_gates_found();
+      for (int slot = 0; slot < 5; slot++)
+        edges[slot] = gate_edges[slot];
+      wait_core(cycles);
+      for (int slot = 0; slot < 5; slot++)
+        if (gate_edges[slot] != edges[slot])
+          fail($sformatf("%s: %s open, %0d edges in %0d idle clk_core cycles",
+                         what, gate_name(slot), gate_edges[slot] - edges[slot], cycles));
+    endtask
+
+    // While training runs, every partition's gated clock runs. The edge at
+    // either end of the window may fall on either side of the count.
+    task expect_partition_gates_open(string what, int cycles);
+      int edges [4];
+      check_gates_found();
+      for (int d = 0; d < 4; d++)
+        edges[d] = gate_edges[d];
+      wait_core(cycles);
+      for (int d = 0; d < 4; d++)
+        if (gate_edges[d] - edges[d] < cycles - 1)
+          fail($sformatf("%s: %0d edges of the %s in %0d clk_core cycles of training",
+                         what, gate_edges[d] - edges[d], gate_name(d), cycles));
+    endtask
+`endif
+
+    // With the histogram idle, a clear sweep keeps hist_busy set for the
+    // reads accepted up to the 258th clk_cfg edge after the clear write's
+    // and clears it for the reads from the 259th on. Each clear is probed at
+    // one edge, after core resets released at both phases of clk_cfg.
+    task clear_sweep_end();
+      logic [31:0] data;
+      longint accept_ps;
+      longint target_ps;
+      int edge_count;
+`ifdef CLOCK_GATE_WATCH
+      int hist_edges;
+`endif
+      for (int phase = 0; phase < 2; phase++) begin
+        cfg_edge();
+        wait_core(phase);
+        pulse_core_reset(16);
+        wait_hist_idle(3000);
+        for (edge_count = 257; edge_count <= 260; edge_count++) begin
+`ifdef CLOCK_GATE_WATCH
+          hist_edges = gate_edges[4];
+`endif
+          write_reg(REG_CONTROL, 32'h2);
+          target_ps = last_write_ps + longint'(edge_count) * 2 * core_ps;
+          while (now_ps() < target_ps - 2 * core_ps)
+            cfg_edge();
+          #100;
+          status_read_now(data, accept_ps, "clear sweep end");
+          if (accept_ps != target_ps)
+            fail($sformatf("bench: STATUS read accepted at %0d ps, planned at %0d ps", accept_ps, target_ps));
+          if (data[16] !== (edge_count <= 258))
+            fail($sformatf("core reset at phase %0d: STATUS read at clk_cfg edge %0d after the clear write: hist_busy %b, expected %0d",
+                           phase, edge_count, data[16], edge_count <= 258));
+          wait_hist_idle(3000);
+`ifdef CLOCK_GATE_WATCH
+          if (gate_edges[4] - hist_edges < 512)
+            fail($sformatf("%0d edges of the %s in a clear sweep", gate_edges[4] - hist_edges, gate_name(4)));
+`endif
+        end
+      end
+      hist.clear();
+    endtask
+
     task run_retry_stall();
       power_on();
       wait_hist_idle(2000);
--- /dev/null
+++ b/tb/clock_gate_watch.sv
@@ -0,0 +1,33 @@
+// Rising edges of a clock gate cell's output, counted in the bench under the
+// gate's instance path, which the RTL, flattened and gate-level views share
+module clock_gate_watch (input wire gated);
+
+  int slot = -1;
+
+  function automatic bit path_has(string path, string part);
+    for (int i = 0; i + part.len() <= path.len(); i++)
+      if (path.substr(i, i + part.len() - 1) == part)
+        return 1;
+    return 0;
+  endfunction
+
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    if (path_has(path, "u_hist_gate"))
+      slot = 4;
+    else if (path_has(path, "u_core_gate"))
+      for (int d = 0; d < 4; d++)
+        if (path_has(path, $sformatf("u_channel%0d", d)))
+          slot = d;
+    if (slot >= 0)
+      edc_monitor_tb.gate_found[slot] = 1;
+  end
+
+  always @(posedge gated)
+    if (slot >= 0)
+      edc_monitor_tb.gate_edges[slot]++;
+
+endmodule
+
+bind ICGx1_ASAP7_75t_R clock_gate_watch u_gate_watch (.gated(GCLK));
