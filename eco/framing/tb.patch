diff --git a/tb/ime_tb.sv b/tb/ime_tb.sv
index 5114f02..08d2088 100644
--- a/tb/ime_tb.sv
+++ b/tb/ime_tb.sv
@@ -97,6 +97,29 @@ module ime_tb;
   // count is then seen only in its low bits.
   localparam int REGISTER_ROWS = 1;
 
+  // Framing faults, written by the model's case generator into the build folder
+  localparam string FRAMING_CASE = "build/ime/framing/cases/framing/";
+  localparam string FRAMING_SOURCE = "short";
+  localparam int MAX_FAULTS = 32;
+  localparam int FAULT_FULL = 1;
+  localparam int FAULT_STALL = 2;
+  localparam int FAULT_FABRIC = 4;
+  localparam int FAULT_EDGES = 4000;
+
+  // Age of the core state that a STATUS read returns, at most, in hclk cycles
+  localparam int STATUS_AGE_CYCLES = 15;
+
+  // First hclk cycle after a fabric reset whose STATUS read returns a new snapshot
+  // A reset of at least four cycles finds the handshake idle. A shorter one
+  // may have to wait for the core to drop an acknowledge first.
+  localparam int FABRIC_LONG_EDGES = 4;
+  localparam int FABRIC_FRESH_LONG = 6;
+  localparam int FABRIC_FRESH_SHORT = 9;
+  localparam int FABRIC_READS = 12;
+
+  // Cycles that pix_tready must stay low after the last beat before a stall
+  localparam int FRAMING_STALL_CYCLES = 200;
+
   // Clocks and resets
   real period_ns = 0.8928;
   real hclk_period_ns = 2.5;
@@ -190,6 +213,7 @@ module ime_tb;
   bit drain_stall = 1'b0;
   bit fabric_reset_run = 1'b0;
   bit register_run = 1'b0;
+  bit framing_run = 1'b0;
   bit measure_run = 1'b0;
   bit row_report = 1'b0;
   bit status_poll = 1'b0;
@@ -269,6 +293,19 @@ module ime_tb;
   longint first_result_edge [MAX_PREDS];
   logic [31:0] rng = 32'h1234_5678;
 
+  // Framing phases
+  logic [127:0] fault_mem [MAX_FAULTS];
+  logic [263:0] fault_beats [MAX_BEATS];
+  int nfaults = 0;
+  bit framing_phase = 1'b0;
+  bit framing_allowed = 1'b0;
+  bit framing_polling = 1'b0;
+  bit framing_poll_busy = 1'b0;
+  int framing_error_index = -1;
+  realtime framing_error_time = -1;
+  int framing_faults_done = 0;
+  int framing_reads = 0;
+
   // AHB master state
   typedef struct packed {
     logic        write;
@@ -293,6 +330,12 @@ module ime_tb;
   int d_num = 0;
   int d_waits = 0;
   int hreset_count = FABRIC_RESET_EDGES;
+  int fabric_reset_length = FABRIC_RESET_EDGES;
+  bit fabric_reset_request = 1'b0;
+  longint hclk_edges = 0;
+  longint fabric_release_edge = 0;
+  realtime issue_time_log [LOG_SIZE];
+  longint issue_edge_log [LOG_SIZE];
   int hreset_edges = 0;
   int hreset_release_after = -1;
   int cut_countdown = -1;
@@ -325,6 +368,9 @@ module ime_tb;
     finished = 1'b1;
     $display("summary: test %s, %0d pixel beats, %0d predictors, %0d result beats checked, %0d blocks, %0d errors",
              test_name, beats_total, pred_index, results_total, blocks_done, errors);
+    if (framing_run)
+      $display("summary: %0d of %0d framing faults checked, %0d STATUS reads on FRAMING", framing_faults_done, nfaults,
+               framing_reads);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -866,7 +912,9 @@ module ime_tb;
       end
     endcase
     void'($value$plusargs("cut_delay=%d", cut_delay));
-    $display("test %s, core clock %0.4f ns, fabric clock %0.4f ns, seed %0d", test_name, period_ns, hclk_period_ns, seed);
+    framing_run = $test$plusargs("framing");
+    $display("test %s, core clock %0.4f ns, fabric clock %0.4f ns, seed %0d%s", test_name, period_ns, hclk_period_ns, seed,
+             framing_run ? string'(", framing faults after the case") : string'(""));
   end
 
   // Core clock
@@ -974,7 +1022,12 @@ module ime_tb;
       end else if (stale_beat_pending)
         error("the beat left at the port was taken while the core was in reset");
       else begin
-        check_order(beat_at(beat_index));
+        if (!framing_phase)
+          check_order(beat_at(beat_index));
+        if (framing_phase && beat_index == framing_error_index) begin
+          framing_error_time = clk_rise_time;
+          $display("framing: beat %0d, the first in error, taken at cycle %0d", beat_index, edge_count);
+        end
         last_beat = beat_at(beat_index);
         if (pix_tdest)
           current_beats++;
@@ -1219,6 +1272,8 @@ module ime_tb;
       a_valid <= 1'b1;
       a_op <= ahb_queue[0];
       a_num <= ahb_pushed - ahb_queue.size();
+      issue_time_log[(ahb_pushed - ahb_queue.size()) % LOG_SIZE] = $realtime;
+      issue_edge_log[(ahb_pushed - ahb_queue.size()) % LOG_SIZE] = hclk_edges;
       ahb_hsel <= 1'b1;
       ahb_htrans <= 2'b10;
       ahb_haddr <= ahb_queue[0].addr;
@@ -1240,6 +1295,7 @@ module ime_tb;
     logic [3:0] lanes;
     logic [31:0] expected;
     hclk_rise_time = $realtime;
+    hclk_edges++;
     if (hreset_count > 0) begin
       hreset_edges++;
       if (fabric_reset_seen && hreset_edges >= 2 && (!ahb_hreadyout || ahb_hresp))
@@ -1252,6 +1308,7 @@ module ime_tb;
       if (hreset_count == 0) begin
         ahb_hresetn <= 1'b1;
         ahb_hold = 1'b0;
+        fabric_release_edge = hclk_edges;
         if (fabric_reset_seen)
           $display("ahb_hresetn released at %0t ps, after %0d predictors", $realtime, pred_index);
         issue_next();
@@ -1296,6 +1353,17 @@ module ime_tb;
         shadow_window_base = WINDOW_BASE_RESET;
         $display("ahb_hresetn asserted at %0t ps, %0d cycles after the data phase of the access it cuts", $realtime, cut_delay);
         d_valid <= 1'b0;
+      end else if (fabric_reset_request) begin
+        fabric_reset_request = 1'b0;
+        fabric_reset_seen = 1'b1;
+        fabric_resets++;
+        ahb_hresetn <= 1'b0;
+        hreset_count = fabric_reset_length;
+        hreset_edges = 0;
+        shadow_lambda = LAMBDA_RESET;
+        shadow_window_base = WINDOW_BASE_RESET;
+        $display("ahb_hresetn asserted at %0t ps for %0d cycles with the bus idle", $realtime, fabric_reset_length);
+        d_valid <= 1'b0;
       end else begin
         d_valid <= a_valid;
         d_op <= a_op;
@@ -1375,8 +1443,10 @@ module ime_tb;
 
   // Check one STATUS word against the core side
   task automatic check_status(input logic [31:0] value, input string where);
-    if (value[15:3] != 0)
+    if (value[15:4] != 0)
       error($sformatf("STATUS %08h has reserved bits set %s", value, where));
+    if (value[3] && !framing_allowed)
+      error($sformatf("STATUS %08h shows FRAMING %s on a clean stream", value, where));
     if (int'(value[31:16]) > blocks_done || int'(value[31:16]) < status_last_count)
       error($sformatf("STATUS counts %0d blocks %s, %0d done, %0d read before", value[31:16], where,
                       blocks_done, status_last_count));
@@ -1713,7 +1783,7 @@ module ime_tb;
     $display("fabric reset done, LAMBDA reads %04h, WINDOW_BASE reads %02h", shadow_lambda, shadow_window_base);
     read_status(value);
     if (value[15:3] != 0)
-      error($sformatf("STATUS %08h after the fabric reset", value));
+      error($sformatf("STATUS %08h after the fabric reset, reserved bits or FRAMING set on a clean stream", value));
   endtask
 
   // STATUS polled while the case runs, a read in every hclk cycle
@@ -1813,6 +1883,250 @@ module ime_tb;
     end
   endtask
 
+  // Framing faults from the model
+  function automatic string fault_text(input logic [31:0] code);
+    string kinds [9];
+    string units [8];
+    kinds = '{"no fault", "beat lost", "beat repeated", "beat added", "tlast set", "tlast cleared", "tuser set",
+              "whole unit lost", "tlast on rows 63 and 127 of every window column"};
+    units = '{"window column 0", "window column 1", "window column 2", "current block 0", "current block 1",
+              "window column 3", "current block 2", "current block 3"};
+    if (code[31:24] > 8 || code[23:16] > 7)
+      return $sformatf("unknown fault %08h", code);
+    if (code[31:24] == 0 || code[31:24] == 8)
+      return kinds[code[31:24]];
+    if (code[31:24] == 7)
+      return $sformatf("%s lost", units[code[23:16]]);
+    return $sformatf("%s in %s row %0d", kinds[code[31:24]], units[code[23:16]], code[15:8]);
+  endfunction
+
+  task automatic load_faults();
+    for (int i = 0; i < MAX_FAULTS; i++)
+      fault_mem[i] = '0;
+    $readmemh({FRAMING_CASE, "faults.hex"}, fault_mem);
+    $readmemh({FRAMING_CASE, "beats.hex"}, fault_beats);
+    nfaults = 0;
+    while (nfaults < MAX_FAULTS && fault_mem[nfaults][95:64] != 0)
+      nfaults++;
+    if (nfaults == 0) begin
+      error($sformatf("no framing faults in %s", FRAMING_CASE));
+      finish_run();
+    end
+    $display("framing: %0d faults from %s", nfaults, FRAMING_CASE);
+  endtask
+
+  // Check FRAMING in a STATUS read against the time at which the beat in error was stored
+  task automatic framing_check_read(input logic [31:0] value, input realtime issued, input bit alone);
+    framing_reads++;
+    if (value[15:4] != 0 || alone && (value & ~32'h8) != 0)
+      error($sformatf("STATUS %08h while a fault runs without predictors", value));
+    if (framing_error_time < 0 || issued < framing_error_time + period_ns) begin
+      if (value[3])
+        error($sformatf("STATUS %08h shows FRAMING in a read issued before the beat in error was stored", value));
+    end else if (issued >= framing_error_time + period_ns + STATUS_AGE_CYCLES * hclk_period_ns) begin
+      if (!value[3])
+        error($sformatf("STATUS %08h shows no FRAMING %0.1f ns after the beat in error was stored", value,
+                        issued - framing_error_time));
+    end
+  endtask
+
+  task automatic framing_poll(input bit alone);
+    logic [31:0] value;
+    int number;
+    framing_poll_busy = 1'b1;
+    while (framing_polling) begin
+      number = ahb_read(STATUS);
+      wait (ahb_done > number);
+      value = read_log[number % LOG_SIZE];
+      framing_check_read(value, issue_time_log[number % LOG_SIZE], alone);
+      @(posedge hclk);
+    end
+    framing_poll_busy = 1'b0;
+  endtask
+
+  // Core reset with the stream idle, and STATUS from the first hclk cycle after it
+  // STATUS keeps the last snapshot over the reset, so the first read may still
+  // show it. A read that starts a snapshot age after the core has left reset
+  // must show FRAMING clear.
+  task automatic framing_core_reset(input string why);
+    logic [31:0] snapshot;
+    logic [31:0] value;
+    longint release_hclk;
+    int number;
+    int cycle;
+    repeat (STATUS_AGE_CYCLES + 5) @(posedge hclk);
+    read_status(snapshot);
+    ahb_sync();
+    @(negedge clk);
+    reset_edges = 0;
+    reset_hold_edges = CORE_RESET_EDGES;
+    mid_reset = 1'b0;
+    reset_asserts++;
+    $display("framing: rst_n asserted with the stream idle %s, STATUS %08h", why, snapshot);
+    wait (rst_n);
+    release_hclk = hclk_edges;
+    cycle = 0;
+    value = snapshot;
+    for (int i = 0; i < 3 * STATUS_AGE_CYCLES && (i == 0 || value != 0); i++) begin
+      number = ahb_read(STATUS);
+      wait (ahb_done > number);
+      value = read_log[number % LOG_SIZE];
+      cycle = int'(issue_edge_log[number % LOG_SIZE] - release_hclk);
+      if (i == 0) begin
+        $display("framing: STATUS read in hclk cycle %0d after rst_n rose returns %08h", cycle, value);
+        if (cycle != 1)
+          error($sformatf("the first STATUS read after the core reset was issued in hclk cycle %0d", cycle));
+        if (value != snapshot && value != 0)
+          error($sformatf("STATUS %08h in the first cycle after the core reset, expected the snapshot %08h or 0",
+                          value, snapshot));
+      end else if (value != snapshot && value != 0)
+        error($sformatf("STATUS %08h in hclk cycle %0d after the core reset", value, cycle));
+      if (value != 0 && cycle >= STATUS_AGE_CYCLES + 2) begin
+        error($sformatf("STATUS %08h in hclk cycle %0d after the core reset, FRAMING or the count not cleared",
+                        value, cycle));
+        break;
+      end
+    end
+    if (value == 0)
+      $display("framing: STATUS reads 0 from hclk cycle %0d after the core reset", cycle);
+  endtask
+
+  // Fabric resets alone while the core holds FRAMING
+  // Twelve STATUS reads follow each release back to back, so the reads show
+  // the cycle in which the first snapshot after the reset arrives. Reset
+  // lengths and waits vary the phase between the clocks.
+  task automatic framing_fabric_resets();
+    int lengths [9];
+    int first;
+    int fresh;
+    int bound;
+    int cycle;
+    logic [31:0] value;
+    lengths = '{4, 4, 4, 4, 1, 1, 1, 2, 3};
+    foreach (lengths[r]) begin
+      repeat (5 + 7 * r % 23) @(posedge clk);
+      ahb_sync();
+      fabric_reset_length = lengths[r];
+      fabric_reset_request = 1'b1;
+      wait (!ahb_hresetn);
+      first = ahb_pushed;
+      for (int k = 0; k < FABRIC_READS; k++)
+        void'(ahb_read(STATUS));
+      ahb_sync();
+      fabric_reset_length = FABRIC_RESET_EDGES;
+      bound = lengths[r] >= FABRIC_LONG_EDGES ? FABRIC_FRESH_LONG : FABRIC_FRESH_SHORT;
+      fresh = 0;
+      for (int k = 0; k < FABRIC_READS; k++) begin
+        value = read_log[(first + k) % LOG_SIZE];
+        cycle = int'(issue_edge_log[(first + k) % LOG_SIZE] - fabric_release_edge) + 1;
+        framing_reads++;
+        if (k == 0) begin
+          $display("framing: STATUS read in hclk cycle %0d after the fabric reset returns %08h", cycle, value);
+          if (cycle != 1 || value != 0)
+            error($sformatf("STATUS %08h in hclk cycle %0d after the fabric reset, expected 0 in cycle 1", value, cycle));
+        end
+        if (cycle != k + 1)
+          error($sformatf("STATUS read %0d after the fabric reset was issued in cycle %0d", k + 1, cycle));
+        if (fresh == 0 && value == 32'h8)
+          fresh = cycle;
+        if (value != (fresh > 0 ? 32'h8 : 32'h0))
+          error($sformatf("STATUS %08h in hclk cycle %0d after the fabric reset, expected %08h", value, cycle,
+                          fresh > 0 ? 32'h8 : 32'h0));
+      end
+      if (fresh == 0 || fresh > bound)
+        error($sformatf("after a fabric reset of %0d cycles FRAMING reads 1 from hclk cycle %0d, bound %0d", lengths[r],
+                        fresh, bound));
+      else
+        $display("framing: fabric reset of %0d cycle%s, FRAMING kept, reads 1 from hclk cycle %0d (bound %0d)", lengths[r],
+                 lengths[r] == 1 ? string'("") : string'("s"), fresh, bound);
+    end
+  endtask
+
+  // Run each fault after a core reset and compare FRAMING with the model's first error
+  task automatic framing_fault(input int number);
+    logic [127:0] entry;
+    logic [31:0] code;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int offset;
+    int length;
+    bit full;
+    bit pix_tready_low;
+    entry = fault_mem[number];
+    offset = int'(entry[127:96]);
+    length = int'(entry[95:64]);
+    code = entry[31:0];
+    full = (code[7:0] & FAULT_FULL) != 0;
+    framing_core_reset($sformatf("before fault %0d", number));
+    if (full) begin
+      load_case(FRAMING_SOURCE);
+      setup_writes();
+      if (length != nbeats)
+        error($sformatf("fault %0d has %0d beats, the case %s %0d", number, length, FRAMING_SOURCE, nbeats));
+    end else begin
+      npreds = 0;
+      nresults = 0;
+    end
+    @(negedge clk);
+    restart_case();
+    nbeats = length;
+    case_beats = length;
+    for (int i = 0; i < length; i++)
+      beat_mem[i] = fault_beats[offset + i];
+    framing_error_index = entry[63:32] == 32'hffff_ffff ? -1 : int'(entry[63:32]);
+    framing_error_time = -1;
+    framing_allowed = 1'b1;
+    framing_phase = 1'b1;
+    $display("framing: fault %0d, %s, %0d beats%s, the model's first error %s", number, fault_text(code), length,
+             full ? string'(" with predictors") : string'(" alone"),
+             framing_error_index < 0 ? string'("none") : $sformatf("at beat %0d", framing_error_index));
+    framing_polling = 1'b1;
+    fork
+      framing_poll(!full);
+    join_none
+    wait (beat_index >= nbeats && result_index >= nresults);
+    if (full)
+      $display("framing: all %0d result beats of the faulty stream match the model", nresults);
+
+    // The beat in error is the last before the ring stops the stream
+    if ((code[7:0] & FAULT_STALL) != 0) begin
+      pix_tready_low = 1'b1;
+      if (framing_error_index != nbeats - 1)
+        error($sformatf("fault %0d is on beat %0d, not on the last beat %0d", number, framing_error_index, nbeats - 1));
+      for (int i = 0; i < FRAMING_STALL_CYCLES && pix_tready_low; i++) begin
+        @(negedge clk);
+        pix_tready_low = !pix_tready;
+      end
+      if (pix_tready_low)
+        $display("framing: pix_tready low for %0d cycles after the beat in error", FRAMING_STALL_CYCLES);
+      else
+        error($sformatf("pix_tready rose within %0d cycles of the last beat of fault %0d", FRAMING_STALL_CYCLES, number));
+    end
+
+    // FRAMING as the model expects, a snapshot age after the last beat
+    repeat (STATUS_AGE_CYCLES + 2) @(posedge hclk);
+    framing_polling = 1'b0;
+    wait (!framing_poll_busy);
+    read_status(value);
+    expected = {16'(full ? npreds : 0), 12'h0, framing_error_index >= 0, 3'b000};
+    if (value != expected)
+      error($sformatf("STATUS %08h after fault %0d, expected %08h", value, number, expected));
+    else
+      $display("framing: fault %0d leaves STATUS %08h, FRAMING %0d as the model expects", number, value, value[3]);
+    if ((code[7:0] & FAULT_FABRIC) != 0)
+      framing_fabric_resets();
+    framing_phase = 1'b0;
+    framing_faults_done++;
+  endtask
+
+  task automatic framing_faults();
+    load_faults();
+    edge_limit = edge_count + 20000 + longint'(nfaults) * FAULT_EDGES + longint'(npreds) * 3500;
+    for (int n = 0; n < nfaults; n++)
+      framing_fault(n);
+    framing_core_reset("after the last fault");
+  endtask
+
   // Run sequence
   initial begin
     logic [31:0] value;
@@ -1899,6 +2213,11 @@ module ime_tb;
       read_status(value);
     if (value != {16'(npreds), 16'h0})
       error($sformatf("STATUS settles at %08h, expected %08h", value, {16'(npreds), 16'h0}));
+    if (value[3])
+      error("STATUS shows FRAMING after a clean stream");
+    else
+      $display("STATUS bit 3 (FRAMING) is 0 after the clean stream of %s%s", case_name,
+               realign_run ? string'(", and the row start dropped after the core reset was not checked") : string'(""));
     if (status_poll) begin
       $display("STATUS read %0d times while running, %0d times with no block pending after a block had ended",
                status_reads, status_idle_reads);
@@ -1926,6 +2245,8 @@ module ime_tb;
     if (source_mode == SOURCE_RATE && npreds > 1)
       $display("rate limited source: blocks %0d cycles apart on average, %0d cycles at most from predictor to last result",
                int'((pred_edge[npreds - 1] - pred_edge[0] + npreds - 2) / (npreds - 1)), worst_block_cycles);
+    if (framing_run)
+      framing_faults();
     @(posedge clk);
     #0.1;
     finish_run();
