diff --git a/tb/edc_monitor_tb.sv b/tb/edc_monitor_tb.sv
index 66a8e74..c02536f 100644
--- a/tb/edc_monitor_tb.sv
+++ b/tb/edc_monitor_tb.sv
@@ -269,6 +269,7 @@ module edc_monitor_tb;
   int reg_hit_limit = 8;
   int reg_alt_offset = 0;
   int reg_hist_index = 0;
+  logic [31:0] reg_status = 32'h0;
 
   // per-device PHY and traffic state
   longint cycle [4];
@@ -1098,6 +1099,15 @@ module edc_monitor_tb;
         fail($sformatf("write of 0x%03h answered %0d", addr, resp));
     endtask
 
+    task write_refused(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
+                       input string what);
+      logic [1:0] resp;
+      axi_write(addr, data, strb, resp);
+      if (resp != 2'b10)
+        fail($sformatf("%s: write of 0x%03h (%s) with wstrb %04b answered %0d, expected SLVERR (2)",
+                       what, addr, register_name(addr), strb, resp));
+    endtask
+
     task read_reg(input logic [11:0] addr, output logic [31:0] data);
       logic [1:0] resp;
       axi_read(addr, data, resp);
@@ -1389,6 +1399,7 @@ module edc_monitor_tb;
       reg_hit_limit = 8;
       reg_alt_offset = 0;
       reg_hist_index = 0;
+      reg_status = 32'h0;
       hist.clear();
       for (int d = 0; d < 4; d++) begin
         model[d].crossing_init();
@@ -1929,6 +1940,7 @@ module edc_monitor_tb;
     task run_axi();
       logic [31:0] data;
       logic [1:0] resp;
+      logic [1:0] read_resp;
       int confirmed;
 
       // reset values, with the first access in the first clk_cfg cycle after reset
@@ -1972,11 +1984,11 @@ module edc_monitor_tb;
       expect_reg(REG_CONTROL, 32'h0, "CONTROL reserved bits");
 
       // read-only registers and addresses outside the map
-      write_reg(REG_ID, 32'h0);
+      write_refused(REG_ID, 32'h0, 4'hF, "axi");
       expect_reg(REG_ID, 32'h4544434D, "ID after a write");
-      write_reg(REG_STAT_BASE, 32'h1234);
+      write_refused(REG_STAT_BASE, 32'h1234, 4'hF, "axi");
       expect_reg(REG_STAT_BASE, 32'h0, "STAT_WORDS after a write");
-      write_reg(REG_STATUS, 32'hFFFFFFFF);
+      write_refused(REG_STATUS, 32'hFFFFFFFF, 4'hF, "axi");
       expect_status(32'h0, "STATUS after a write");
       for (int i = 0; i < 4; i++) begin
         logic [11:0] addr;
@@ -1991,9 +2003,13 @@ module edc_monitor_tb;
       expect_reg(REG_WINDOW, 32'h0000CC78, "after SLVERR writes");
 
       // read and write of one register in the same cycle
-      axi_same_cycle(REG_WINDOW, 32'h00000123);
+      axi_same_cycle(REG_WINDOW, 32'h00000123, resp, read_resp, data);
+      if (resp != 2'b00 || read_resp != 2'b00)
+        fail($sformatf("WINDOW write beside a read answered %0d, the read %0d, expected OKAY", resp, read_resp));
       expect_reg(REG_WINDOW, 32'h00000123, "after a write beside a read");
-      axi_same_cycle(REG_ALT_OFFSET, 32'h00000011);
+      axi_same_cycle(REG_ALT_OFFSET, 32'h00000011, resp, read_resp, data);
+      if (resp != 2'b00 || read_resp != 2'b00)
+        fail($sformatf("ALT_OFFSET write beside a read answered %0d, the read %0d, expected OKAY", resp, read_resp));
       axi_split_write(REG_HIT_LIMIT, 32'h00000009);
       expect_reg(REG_HIT_LIMIT, 32'h00000009, "write with W after AW");
       axi_slow_read(REG_ID);
@@ -2052,13 +2068,20 @@ module edc_monitor_tb;
       check_stats("axi");
     endtask
 
-    task axi_same_cycle(logic [11:0] addr, logic [31:0] data);
+    task axi_same_cycle(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] write_resp,
+                        output logic [1:0] read_resp, output logic [31:0] read_data);
       logic [31:0] earlier;
+      int earlier_index;
       bit aw_done;
       bit w_done;
       bit ar_done;
       bit r_done;
+      earlier_index = reg_hist_index;
       read_reg(addr, earlier);
+      // The HIST_DATA read above moved the index on, so step it back to
+      // read the same field beside the write.
+      if (addr == REG_HIST_DATA)
+        write_reg(REG_HIST_INDEX, 32'(earlier_index));
       cfg_edge();
       #100;
       axi_drive.awaddr = addr;
@@ -2098,6 +2121,8 @@ module edc_monitor_tb;
         cfg_edge();
         if (snap_rvalid && !r_done) begin
           r_done = 1;
+          read_resp = snap_rresp;
+          read_data = snap_rdata;
           if (snap_rdata != earlier)
             fail($sformatf("read beside a write of 0x%03h returned 0x%08h, expected the old 0x%08h",
                            addr, snap_rdata, earlier));
@@ -2105,6 +2130,7 @@ module edc_monitor_tb;
         if (snap_bvalid)
           break;
       end while (1);
+      write_resp = snap_bresp;
       #100;
       axi_drive.bready = 0;
       -> axi_update;
@@ -2112,11 +2138,15 @@ module edc_monitor_tb;
         cfg_edge();
         if (snap_rvalid) begin
           r_done = 1;
+          read_resp = snap_rresp;
+          read_data = snap_rdata;
           if (snap_rdata != earlier)
             fail($sformatf("read beside a write of 0x%03h returned 0x%08h, expected the old 0x%08h",
                            addr, snap_rdata, earlier));
         end
       end
+      if (addr == REG_HIST_DATA && read_resp == 2'b00)
+        reg_hist_index = (reg_hist_index + 1) % 8192;
       #100;
       axi_drive.rready = 0;
       -> axi_update;
@@ -2233,6 +2263,187 @@ module edc_monitor_tb;
       end
     endtask
 
+    function string register_name(logic [11:0] addr);
+      int word;
+      word = int'(addr[5:2]);
+      if (addr[11:6] != 6'd0)
+        return "outside the map";
+      case (word)
+        0: return "ID";
+        1: return "CONTROL";
+        2: return "STATUS";
+        3: return "WINDOW";
+        4: return "HIT_LIMIT";
+        5: return "ALT_OFFSET";
+        6: return "HIST_INDEX";
+        7: return "HIST_DATA";
+        default: return $sformatf("%s%0d", word[0] ? "STAT_MISSES" : "STAT_WORDS", (word - 8) / 2);
+      endcase
+    endfunction
+
+    function logic [31:0] expected_register(logic [11:0] addr);
+      int word;
+      word = int'(addr[5:2]);
+      case (word)
+        0: return 32'h4544434D;
+        1: return {31'b0, reg_track};
+        2: return reg_status;
+        3: return 32'(reg_window);
+        4: return 32'(reg_hit_limit);
+        5: return 32'(reg_alt_offset);
+        6: return 32'(reg_hist_index);
+        7: return 32'(hist.get(reg_hist_index));
+        default: return word[0] ? model[(word - 8) / 2].misses[31:0] : model[(word - 8) / 2].words[31:0];
+      endcase
+    endfunction
+
+    task read_register(input logic [11:0] addr, output logic [31:0] value, input string what);
+      logic [31:0] expected;
+      expected = expected_register(addr);
+      read_reg(addr, value);
+      if (value !== expected)
+        fail($sformatf("%s: %s (0x%03h) reads 0x%08h, expected 0x%08h",
+                       what, register_name(addr), addr, value, expected));
+    endtask
+
+    // Every register against the bench's own copy. HIST_DATA goes last, and
+    // HIST_INDEX is written back after it, so that two reads of the map see
+    // the same index.
+    task read_registers(output logic [31:0] values [16], input string what);
+      int index;
+      for (int word = 0; word < 16; word++)
+        if (word != 7)
+          read_register(12'(4 * word), values[word], what);
+      index = reg_hist_index;
+      read_register(REG_HIST_DATA, values[7], what);
+      write_reg(REG_HIST_INDEX, 32'(index));
+    endtask
+
+    task compare_registers(logic [31:0] saved [16], logic [31:0] current [16], string what);
+      for (int word = 0; word < 16; word++)
+        if (current[word] !== saved[word])
+          fail($sformatf("%s: %s (0x%03h) changed from 0x%08h to 0x%08h",
+                         what, register_name(12'(4 * word)), 4 * word, saved[word], current[word]));
+    endtask
+
+    task run_read_only_writes();
+      logic [11:0] read_only [$];
+      logic [11:0] read_write [$];
+      logic [31:0] read_write_value [$];
+      logic [11:0] outside [$];
+      logic [31:0] saved [16];
+      logic [31:0] current [16];
+      logic [31:0] data;
+      logic [31:0] kept;
+      logic [1:0] write_resp;
+      logic [1:0] read_resp;
+      logic [3:0] word;
+      int index;
+      int writes;
+
+      read_only = '{REG_ID, REG_STATUS, REG_HIST_DATA};
+      for (int d = 0; d < 4; d++) begin
+        read_only.push_back(REG_STAT_BASE + 12'(8 * d));
+        read_only.push_back(REG_STAT_BASE + 12'(8 * d + 4));
+      end
+      read_write = '{REG_CONTROL, REG_WINDOW, REG_HIT_LIMIT, REG_ALT_OFFSET, REG_HIST_INDEX};
+      outside = '{12'h040, 12'h05C, 12'h804, 12'hFFC};
+      writes = 0;
+
+      power_on();
+      wait_hist_idle(2000);
+
+      // Sticky hit_drop bits give STATUS something that a write could clear.
+      // The overflow leaves them on devices 0 and 2 and puts counts in the
+      // histogram that the model never saw, so a clear follows.
+      hit_overflow();
+      reg_status = 32'h5;
+      write_reg(REG_CONTROL, 32'h2);
+      wait_hist_idle(3000);
+      hist.clear();
+
+      // counters, histogram and settings away from reset
+      write_reg(REG_WINDOW, 32'd40);
+      write_reg(REG_HIT_LIMIT, 32'd12);
+      write_reg(REG_ALT_OFFSET, 32'h2A);
+      traffic(1, 950, 20);
+      start_training();
+      wait_windows(4);
+      stop_training();
+
+      // traffic held for stable counters
+      traffic(0, 1000, 0);
+      drain_retries(2000);
+      wait_core(300);
+      check_stats("read-only writes");
+
+      // The last nonzero field of device 0 has bits set in both bytes of
+      // HIST_INDEX, so that a write reaching either byte shows.
+      index = -1;
+      for (int k = 0; k < PINS * 2 * 32; k++)
+        if (hist.known(k) && hist.get(k) != 0)
+          index = k;
+      if (index < 0) begin
+        fail("bench: no nonzero histogram field of device 0 after the training");
+        index = 0;
+      end
+      write_reg(REG_HIST_INDEX, 32'(index));
+      read_registers(saved, "before the read-only writes");
+
+      // read-only registers with all strobes, none, and two at an unaligned address
+      for (int i = 0; i < read_only.size(); i++) begin
+        data = ~saved[read_only[i][5:2]];
+        write_refused(read_only[i], data, 4'hF, "read-only write");
+        write_refused(read_only[i], data, 4'h0, "read-only write");
+        write_refused(read_only[i] | 12'h3, data, 4'b0101, "read-only write");
+        writes += 3;
+      end
+      read_registers(current, "after the read-only writes");
+      compare_registers(saved, current, "read-only writes");
+
+      // a read beside a write of the same read-only register
+      for (int i = 0; i < read_only.size(); i++) begin
+        word = read_only[i][5:2];
+        axi_same_cycle(read_only[i], ~saved[word], write_resp, read_resp, data);
+        writes++;
+        if (write_resp != 2'b10)
+          fail($sformatf("write of 0x%03h (%s) beside a read answered %0d, expected SLVERR (2)",
+                         read_only[i], register_name(read_only[i]), write_resp));
+        if (read_resp != 2'b00 || data !== saved[word])
+          fail($sformatf("read of 0x%03h (%s) beside a write answered %0d with 0x%08h, expected OKAY with 0x%08h",
+                         read_only[i], register_name(read_only[i]), read_resp, data, saved[word]));
+      end
+      expect_reg(REG_HIST_INDEX, 32'((index + 1) % 8192), "HIST_INDEX after a HIST_DATA read beside a write");
+      write_reg(REG_HIST_INDEX, 32'(index));
+      read_registers(current, "after the writes beside reads");
+      compare_registers(saved, current, "writes beside reads");
+
+      // read-write registers answer OKAY whatever the strobes
+      read_write_value = '{32'h0, 32'd48, 32'd16, 32'h15, 32'(hist_index(0, 5, 1, 2))};
+      for (int i = 0; i < read_write.size(); i++) begin
+        kept = expected_register(read_write[i]);
+        axi_write(read_write[i], ~kept, 4'h0, write_resp);
+        if (write_resp != 2'b00)
+          fail($sformatf("write of 0x%03h (%s) with wstrb 0000 answered %0d, expected OKAY",
+                         read_write[i], register_name(read_write[i]), write_resp));
+        expect_reg(read_write[i], kept, "read-write register after a write with no strobes");
+        axi_write(read_write[i], read_write_value[i], 4'hF, write_resp);
+        if (write_resp != 2'b00)
+          fail($sformatf("write of 0x%03h (%s) with wstrb 1111 answered %0d, expected OKAY",
+                         read_write[i], register_name(read_write[i]), write_resp));
+        expect_reg(read_write[i], read_write_value[i], "read-write register after a write");
+      end
+
+      // addresses outside the map
+      for (int i = 0; i < outside.size(); i++) begin
+        write_refused(outside[i], 32'hFFFFFFFF, 4'hF, "write outside the map");
+        write_refused(outside[i], 32'hFFFFFFFF, 4'h0, "write outside the map");
+      end
+      read_registers(current, "after the writes outside the map");
+      $display("read_only_writes: %0d writes to %0d read-only registers; STATUS 0x%08h, HIST_DATA at 0x%04h %0d, STAT_WORDS0 %0d, STAT_MISSES0 %0d",
+               writes, read_only.size(), saved[2], index, saved[7], saved[8], saved[9]);
+    endtask
+
     task run_resets();
       logic [31:0] data;
       logic [1:0] resp;
@@ -3129,6 +3340,7 @@ module edc_monitor_tb;
       "retries": env.run_retries();
       "storm": env.run_storm();
       "axi": env.run_axi();
+      "read_only_writes": env.run_read_only_writes();
       "resets": env.run_resets();
       "reset_sweep": env.run_reset_sweep();
       "rck_late": env.run_rck_late();
