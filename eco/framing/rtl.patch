diff --git a/rtl/ime.v b/rtl/ime.v
index 0f93110..d3194b1 100644
--- a/rtl/ime.v
+++ b/rtl/ime.v
@@ -8,11 +8,7 @@ module ime (
   input  [255:0] pix_tdata,
   input          pix_tdest,
   input          pix_tuser,
-  // The bank counters mark the end of a column or block, so tlast is not
-  // read. A misplaced tlast is not detected.
-  /* verilator lint_off UNUSEDSIGNAL */
   input          pix_tlast,
-  /* verilator lint_on UNUSEDSIGNAL */
   input          pix_tvalid,
   output         pix_tready,
   input  [31:0]  pred_data,
@@ -168,6 +164,7 @@ module ime (
   wire [3:0]    cur_wr_en;
   wire [23:0]   cur_wr_addr;
   wire [1023:0] cur_wr_data;
+  wire          framing;
 
   ime_fill u_fill (
     .clk(clk),
@@ -176,6 +173,7 @@ module ime (
     .pix_tdata(pix_tdata),
     .pix_tdest(pix_tdest),
     .pix_tuser(pix_tuser),
+    .pix_tlast(pix_tlast),
     .pix_tvalid(pix_tvalid),
     .strip_issue(strip_issue),
     .strip_issue_d2(strip_issue_d2),
@@ -189,6 +187,7 @@ module ime (
     .row_start(row_start),
     .row_start_seen(row_start_seen),
     .cur_done(cur_done),
+    .framing(framing),
     .win_wr_en(win_wr_en),
     .win_wr_addr(win_wr_addr),
     .win_wr_data(win_wr_data),
@@ -528,6 +527,7 @@ module ime (
     .rst_n(core_rst_n),
     .search_busy(status_busy),
     .results_pending(results_pending),
+    .framing(framing),
     .blocks_done(blocks_done),
     .lambda_next(lambda_next),
     .wbase_next(wbase_next),
diff --git a/rtl/ime_fill.v b/rtl/ime_fill.v
index c292093..3e6e0d7 100644
--- a/rtl/ime_fill.v
+++ b/rtl/ime_fill.v
@@ -7,6 +7,7 @@ module ime_fill (
   input      [255:0]  pix_tdata,
   input               pix_tdest,
   input               pix_tuser,
+  input               pix_tlast,
   input               pix_tvalid,
   input               strip_issue,
   input               strip_issue_d2,
@@ -20,6 +21,7 @@ module ime_fill (
   output reg [2:0]    row_start,
   output reg          row_start_seen,
   output reg [3:0]    cur_done,
+  output              framing,
   output reg [7:0]    win_wr_en,
   output     [47:0]   win_wr_addr,
   output     [1023:0] win_wr_data,
@@ -38,6 +40,7 @@ module ime_fill (
   reg  [255:0] beat_data_q;
   reg          beat_dest_q;
   reg          beat_user_q;
+  reg          beat_last_q;
 
   // Mark a beat left at the port over a core reset
   // beat_stale samples pix_tvalid in every cycle of core reset and then
@@ -89,6 +92,7 @@ module ime_fill (
     beat_data_q <= pix_tdata;
     beat_dest_q <= pix_tdest;
     beat_user_q <= pix_tuser;
+    beat_last_q <= pix_tlast;
   end
 
   // Registered beat by kind
@@ -101,8 +105,10 @@ module ime_fill (
   // Window stream position
   reg  [6:0] win_row;
   reg  [2:0] win_col;
+  wire       win_row_first;
   wire       win_row_last;
 
+  assign win_row_first = win_row == 7'd0;
   assign win_row_last = win_row == 7'd127;
 
   always @(posedge clk) begin
@@ -155,6 +161,20 @@ module ime_fill (
     end
   end
 
+  // Framing of the stored beats
+  ime_framing u_framing (
+    .clk(clk),
+    .rst_n(rst_n),
+    .win_beat(win_beat),
+    .cur_beat(cur_beat),
+    .beat_user(beat_user_q),
+    .beat_last(beat_last_q),
+    .win_row_first(win_row_first),
+    .win_row_last(win_row_last),
+    .cur_row_last(cur_row_last),
+    .framing(framing)
+  );
+
   // Staging entries
   // Each entry has its own clock gate, so an entry loads without a hold
   // multiplexer.
diff --git a/rtl/ime_framing.v b/rtl/ime_framing.v
new file mode 100644
index 0000000..c8c4c43
--- /dev/null
+++ b/rtl/ime_framing.v
@@ -0,0 +1,34 @@
+// Stream framing check
+
+module ime_framing (
+  input      clk,
+  input      rst_n,
+  input      win_beat,
+  input      cur_beat,
+  input      beat_user,
+  input      beat_last,
+  input      win_row_first,
+  input      win_row_last,
+  input      cur_row_last,
+  output reg framing
+);
+
+  // Compare the flags with the row counters
+  wire win_error;
+  wire cur_error;
+
+  assign win_error = win_beat & ((beat_last ^ win_row_last) | (beat_user & ~win_row_first));
+  assign cur_error = cur_beat & ((beat_last ^ cur_row_last) | beat_user);
+
+  // Keep the first error until a core reset
+  // The flag stays on the ungated clock. Behind the input gate it would see
+  // no edge while the reset holds pix_tready low, and could never clear.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      framing <= 1'b0;
+    end else if (win_error | cur_error) begin
+      framing <= 1'b1;
+    end
+  end
+
+endmodule
diff --git a/rtl/ime_regs.v b/rtl/ime_regs.v
index 101f0a6..7e3bc9a 100644
--- a/rtl/ime_regs.v
+++ b/rtl/ime_regs.v
@@ -26,6 +26,7 @@ module ime_regs (
   input             rst_n,
   input             search_busy,
   input             results_pending,
+  input             framing,
   input      [15:0] blocks_done,
   output reg [15:0] lambda_next,
   output reg [6:0]  wbase_next,
@@ -191,8 +192,10 @@ module ime_regs (
   end
 
   // Status crossing, fabric side
-  reg  [17:0] status_q;
-  reg  [17:0] status_hold;
+  // The framing flag takes the new top bit, so that every status register
+  // of the released stepping keeps its name.
+  reg  [18:0] status_q;
+  reg  [18:0] status_hold;
 
   ime_sync u_sack_sync (
     .clk(hclk),
@@ -212,7 +215,7 @@ module ime_regs (
 
   always @(posedge hclk) begin
     if (!ahb_hresetn) begin
-      status_q <= 18'd0;
+      status_q <= 19'd0;
     end else if (sreq & sack_sync) begin
       status_q <= status_hold;
     end
@@ -225,7 +228,7 @@ module ime_regs (
 
   assign read_value = sel_lambda ? {16'd0, lambda_new} :
                       sel_wbase ? {25'd0, wbase_new} :
-                      sel_status ? {status_q[17:2], 13'd0, update_pending | write_param, status_q[1:0]} :
+                      sel_status ? {status_q[17:2], 12'd0, status_q[18], update_pending | write_param, status_q[1:0]} :
                       32'd0;
 
   always @(posedge hclk) begin
@@ -298,7 +301,7 @@ module ime_regs (
 
   always @(posedge clk) begin
     if (status_capture) begin
-      status_hold <= {blocks_done, results_pending, search_busy};
+      status_hold <= {framing, blocks_done, results_pending, search_busy};
     end
   end
 
