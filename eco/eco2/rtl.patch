--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -52,6 +52,7 @@
   input  logic [DEVICES-1:0]        hit_drop,
   input  logic [DEVICES-1:0]        miss_drop,
   input  logic [DEVICES-1:0]        record_drop,
+  input  logic                      retry_stall,
   input  logic [DEVICES-1:0][31:0]  stat_words,
   input  logic [DEVICES-1:0][31:0]  stat_misses
 );
@@ -189,7 +190,7 @@
     case (read_word)
       WORD_ID: read_value = ID_VALUE;
       WORD_CONTROL: read_value = {31'd0, track_enable};
-      WORD_STATUS: read_value = {15'd0, hist_busy || clear_pending || clear_request, 4'd0, record_drop, miss_drop, hit_drop};
+      WORD_STATUS: read_value = {14'd0, retry_stall, hist_busy || clear_pending || clear_request, 4'd0, record_drop, miss_drop, hit_drop};
       WORD_WINDOW: read_value = {16'd0, window_length};
       WORD_HIT_LIMIT: read_value = {16'd0, hit_limit};
       WORD_ALT_OFFSET: read_value = {25'd0, alt_offset};
--- a/rtl/edc_monitor.sv
+++ b/rtl/edc_monitor.sv
@@ -187,6 +187,7 @@
   logic [DEVICES-1:0]       hit_drop;
   logic [DEVICES-1:0]       miss_drop;
   logic [DEVICES-1:0]       record_drop;
+  logic                     retry_stall;
 
   always_ff @(posedge clk_core) begin
     stat_words_core <= stat_words;
@@ -345,7 +346,8 @@
     .sched_retry_valid(sched_retry_valid),
     .sched_retry_ready(sched_retry_ready),
     .sched_retry_device(sched_retry_device),
-    .sched_retry_sequence(sched_retry_sequence)
+    .sched_retry_sequence(sched_retry_sequence),
+    .retry_stall(retry_stall)
   );
 
   // histogram
@@ -473,6 +475,7 @@
     .hit_drop(hit_drop),
     .miss_drop(miss_drop),
     .record_drop(record_drop),
+    .retry_stall(retry_stall),
     .stat_words(stat_words_core),
     .stat_misses(stat_misses_core)
   );
--- a/rtl/retry_merge.sv
+++ b/rtl/retry_merge.sv
@@ -3,6 +3,8 @@
 // once, and that move is the issue that is pulsed back to the partition. The
 // output register takes every pending device when it is free or accepted, and
 // holds its mask and sequence numbers while the scheduler is not ready.
+// retry_stall records any cycle in which the scheduler held an offered
+// request back, until the core reset.
 module retry_merge
   import edc_pkg::*;
 (
@@ -19,7 +21,10 @@
   output logic                        sched_retry_valid,
   input  logic                        sched_retry_ready,
   output logic [DEVICES-1:0]          sched_retry_device,
-  output logic [8*DEVICES-1:0]        sched_retry_sequence
+  output logic [8*DEVICES-1:0]        sched_retry_sequence,
+
+  // status
+  output logic                        retry_stall
 );
 
   logic [DEVICES-1:0]         link_valid;
@@ -105,4 +110,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      retry_stall <= 1'b0;
+    end else if (sched_retry_valid && !sched_retry_ready) begin
+      retry_stall <= 1'b1;
+    end
+  end
+
 endmodule
