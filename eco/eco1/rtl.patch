--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -87,6 +87,7 @@
   logic [1:0]  write_strobe;
   logic        write_in_map;
   logic [3:0]  write_word;
+  logic        write_read_only;
   logic        clear_command;
   logic        index_write;
 
@@ -101,6 +102,10 @@
   assign write_strobe = data_held ? held_strobe : s_axi_wstrb[1:0];
   assign write_in_map = write_address[11:6] == 6'd0;
   assign write_word = write_address[5:2];
+  // ID, STATUS, HIST_DATA and the statistics words 8 to 15 are read-only:
+  // a write to them changes nothing and answers SLVERR.
+  assign write_read_only = write_word == WORD_ID || write_word == WORD_STATUS ||
+                           write_word == WORD_HIST_DATA || write_word[3];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -123,7 +128,7 @@
       held_strobe <= s_axi_wstrb[1:0];
     end
     if (write_fire) begin
-      s_axi_bresp <= write_in_map ? RESP_OKAY : RESP_SLVERR;
+      s_axi_bresp <= write_in_map && !write_read_only ? RESP_OKAY : RESP_SLVERR;
     end
   end
 
