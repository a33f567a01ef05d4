diff --git a/tb/edc_monitor_tb.sv b/tb/edc_monitor_tb.sv
index 66a8e74..9e7bf25 100644
--- a/tb/edc_monitor_tb.sv
+++ b/tb/edc_monitor_tb.sv
@@ -1844,6 +1844,113 @@ module edc_monitor_tb;
       write_reg(REG_HIST_INDEX, 32'h0);
     endtask
 
+    // Record holds reaching lane 7. HIST_DATA reads at the full AXI rate on
+    // macro 0 hold the record links back, and clk_core at 990 ps makes the
+    // holds reach lane 7 of every device, so that its records of a window are
+    // still waiting when the next window ends. The clock stays faster than
+    // rck, so no hit entry is dropped. A held record keeps the bin of its own
+    // window, so every field of lane 7's pins reads its record's count or
+    // nothing. record_overload covers the upper lanes.
+    task record_hold();
+      logic [31:0] data;
+      logic [31:0] status;
+      int unsigned value [4][2][2][BINS];
+      int nominal_ps;
+      int first_record;
+      int windows;
+      int bin_count;
+      int dropped [4];
+      int reads;
+      nominal_ps = core_ps;
+      power_on();
+      wait_hist_idle(2000);
+      write_reg(REG_WINDOW, 32'd36);
+      for (int d = 0; d < 4; d++)
+        force_hits_bin[d] = 1;
+      traffic(1, 1000, 0);
+      first_record = records_made[0];
+      start_training();
+      wait_windows(2);
+      write_reg(REG_HIST_INDEX, 32'(hist_index(0, 0, 0, 0)));
+
+      // reads back to back from device 0 pin 0, on macro 0 for the first 128
+      core_ps = 990;
+      cfg_edge();
+      #100;
+      axi_drive.araddr = REG_HIST_DATA;
+      axi_drive.arvalid = 1'b1;
+      axi_drive.rready = 1'b1;
+      -> axi_update;
+      reads = 0;
+      while (cycle[0] < model[0].window_last_sample(40)) begin
+        cfg_edge();
+        if (snap_rvalid)
+          reads++;
+      end
+      #100;
+      axi_drive.arvalid = 1'b0;
+      -> axi_update;
+      do
+        cfg_edge();
+      while (!snap_arready);
+      #100;
+      axi_drive.rready = 1'b0;
+      -> axi_update;
+      core_ps = nominal_ps;
+      stop_training();
+      traffic(0, 1000, 0);
+      for (int d = 0; d < 4; d++)
+        force_hits_bin[d] = 0;
+      wait_core(300);
+
+      windows = (records_made[0] - first_record) / (2 * TRACKING_LANES);
+      bin_count = (windows + P - 1) / P;
+      if (windows < 30 || bin_count > BINS)
+        fail($sformatf("bench: %0d windows in the record hold", windows));
+      for (int d = 0; d < 4; d++)
+        for (int k = 0; k < 2; k++)
+          for (int t = 0; t < 2; t++) begin
+            write_reg(REG_HIST_INDEX, 32'(hist_index(d, 14 + k, t, 0)));
+            for (int b = 0; b < bin_count; b++) begin
+              read_reg(REG_HIST_DATA, data);
+              value[d][k][t][b] = data;
+            end
+          end
+      write_reg(REG_HIST_INDEX, 32'h0);
+
+      read_reg(REG_STATUS, status);
+      if (status[7:0] != 8'h0)
+        fail($sformatf("record hold: STATUS 0x%08h, hit entries dropped", status));
+      for (int d = 0; d < 4; d++) begin
+        dropped[d] = 0;
+        for (int w = 0; w < windows; w++) begin
+          int n;
+          int b;
+          bit kept [2];
+          n = lane_pin(7, w);
+          b = sweep_bin(w);
+          for (int t = 0; t < 2; t++) begin
+            kept[t] = value[d][n - 14][t][b] != 0;
+            if (kept[t] && value[d][n - 14][t][b] != hist.get(hist_index(d, n, t, b)))
+              fail($sformatf("record hold: device %0d window %0d pin %0d threshold %0d reads %0d, record count %0d",
+                             d, w, n, t, value[d][n - 14][t][b], hist.get(hist_index(d, n, t, b))));
+          end
+          if (kept[0] != kept[1])
+            fail($sformatf("record hold: device %0d lane 7 of window %0d kept its record of threshold %0d alone",
+                           d, w, kept[0] ? 0 : 1));
+          if (!kept[0] && !kept[1])
+            dropped[d]++;
+        end
+        if (dropped[d] > 0 && !status[8 + d])
+          fail($sformatf("record hold: %0d windows of lane 7 of device %0d dropped without record_drop", dropped[d], d));
+        // Without a drop at lane 7 the run has not reached what it is for.
+        if (dropped[d] == 0)
+          fail($sformatf("bench: no window of lane 7 of device %0d dropped in the record hold", d));
+      end
+      $display("record_hold: %0d HIST_DATA reads over %0d windows, lane 7 windows dropped %0d %0d %0d %0d, STATUS 0x%08h",
+               reads, windows, dropped[0], dropped[1], dropped[2], dropped[3], status);
+    endtask
+
     // A clk_core slower than rck overflows the hit FIFO of every device. The
     // training of this phase is not checked, only the hit_drop flags: set,
     // read as 0 while the core side sees the rck side in reset, and cleared
@@ -2725,6 +2832,48 @@ module edc_monitor_tb;
       $display("resets: %0d fields confirmed after a core reset in training", confirmed);
     endtask
 
+    // Core reset right after training is enabled, at 0 to 3 core cycles
+    // after the write response. No rck side has pushed a sample yet and no
+    // code is waiting, so only the reset itself can open the partitions'
+    // tracking clock gates. The lanes must still return to the reset codes
+    // and send them again. CONTROL is cleared during the reset, so training
+    // does not start again after it.
+    task core_reset_at_start();
+      power_on();
+      wait_hist_idle(2000);
+      for (int k = 0; k < 4; k++) begin
+        move_codes(4);
+        start_training();
+        wait_core(k);
+        #37;
+        drive_core_reset(1'b0);
+        core_reset_begin();
+        write_reg(REG_CONTROL, 32'h0);
+        wait_core(24);
+        #37;
+        drive_core_reset(1'b1);
+        for (int d = 0; d < 4; d++) begin
+          model[d].stop(cycle[d]);
+          take_model_output(d);
+          model[d].core_reset();
+          session_open[d] = 0;
+          code_reset_entries(d, cycle[d], cycle[d] + 70);
+        end
+        hist.clear();
+        wait_core(6);
+        prev_offer_valid = 0;
+        wait_core(4);
+        core_zone_open = 0;
+        wait_rck(0, 100);
+        for (int d = 0; d < 4; d++)
+          if (moved_pins(d) != 0)
+            fail($sformatf("device %0d: %0d pins off the reset codes after a core reset at offset %0d from the training start",
+                           d, moved_pins(d), k));
+        wait_hist_idle(3000);
+      end
+      expect_status(32'h0, "after the core resets at training start");
+    endtask
+
     // A core reset cancels the alternate code of a retry whose return is
     // still out, so phy_alt_valid falls once the rck side sees the reset and
     // stays low. A cancelled burst comes back without phy_tap_retry, so the
@@ -3133,6 +3282,8 @@ module edc_monitor_tb;
       "reset_sweep": env.run_reset_sweep();
       "rck_late": env.run_rck_late();
       "training": env.run_training();
+      "record_hold": env.record_hold();
+      "core_reset_at_start": env.core_reset_at_start();
       "saturation": env.run_saturation();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
