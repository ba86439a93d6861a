// Fill stream intake and bank writes

module ime_fill (
  input               clk,
  input               rst_n,
  input               test_en,
  input      [255:0]  pix_tdata,
  input               pix_tdest,
  input               pix_tuser,
  input               pix_tvalid,
  input               strip_issue,
  input               strip_issue_d2,
  input               busy,
  input      [2:0]    win_base,
  input      [3:0]    cur_hold,
  input               row_start_take,
  output reg          pix_tready_q,
  output              slot_req,
  output reg [2:0]    win_done,
  output reg [2:0]    row_start,
  output reg          row_start_seen,
  output reg [3:0]    cur_done,
  output reg [7:0]    win_wr_en,
  output     [47:0]   win_wr_addr,
  output     [1023:0] win_wr_data,
  output reg [3:0]    cur_wr_en,
  output     [23:0]   cur_wr_addr,
  output     [1023:0] cur_wr_data
);

  // Input register
  // The beat registers load in every ready cycle, and beat_valid_q marks the
  // cycles in which they hold an accepted beat.
  wire         input_clk;
  reg          ready_q;
  reg          aligned;
  reg          beat_valid_q;
  reg  [255:0] beat_data_q;
  reg          beat_dest_q;
  reg          beat_user_q;

  // Mark a beat left at the port over a core reset
  // beat_stale samples pix_tvalid in every cycle of core reset and then
  // clears when pix_tvalid is low or the port is ready. It is set while the
  // beat that was presented at the last edge of core reset stays presented,
  // and that beat belongs to the aborted work.
  reg          beat_stale;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_stale <= pix_tvalid;
    end else if (~pix_tvalid | ready_q) begin
      beat_stale <= 1'b0;
    end
  end

  // Drop beats until a row start after reset
  // Beats left at the port from before a core reset are accepted and
  // discarded, so the first beat stored is the pix_tuser beat of a new row,
  // and never one marked by beat_stale.
  wire         row_begin;

  assign row_begin = pix_tuser & ~beat_stale;

  always @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (pix_tvalid & ready_q & row_begin) begin
      aligned <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= pix_tvalid & ready_q & (aligned | row_begin);
    end
  end

  ime_clock_gate u_input_gate (
    .clk(clk),
    .enable(ready_q),
    .test_en(test_en),
    .gclk(input_clk)
  );

  always @(posedge input_clk) begin
    beat_data_q <= pix_tdata;
    beat_dest_q <= pix_tdest;
    beat_user_q <= pix_tuser;
  end

  // Registered beat by kind
  wire win_beat;
  wire cur_beat;

  assign win_beat = beat_valid_q & ~beat_dest_q;
  assign cur_beat = beat_valid_q & beat_dest_q;

  // Window stream position
  reg  [6:0] win_row;
  reg  [2:0] win_col;
  wire       win_row_last;

  assign win_row_last = win_row == 7'd127;

  always @(posedge clk) begin
    if (!rst_n) begin
      win_row <= 7'd0;
      win_col <= 3'd0;
    end else if (win_beat) begin
      win_row <= win_row + 7'd1;
      if (win_row_last) begin
        win_col <= win_col + 3'd1;
      end
    end
  end

  // Row start marker
  always @(posedge clk) begin
    if (!rst_n) begin
      row_start <= 3'd0;
    end else if (win_beat & beat_user_q) begin
      row_start <= win_col;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      row_start_seen <= 1'b0;
    end else if (win_beat & beat_user_q) begin
      row_start_seen <= 1'b1;
    end else if (row_start_take) begin
      row_start_seen <= 1'b0;
    end
  end

  // Current stream position
  reg  [4:0] cur_row;
  reg  [3:0] cur_blk;
  wire       cur_row_last;

  assign cur_row_last = cur_row == 5'd31;

  always @(posedge clk) begin
    if (!rst_n) begin
      cur_row <= 5'd0;
      cur_blk <= 4'd0;
    end else if (cur_beat) begin
      cur_row <= cur_row + 5'd1;
      if (cur_row_last) begin
        cur_blk <= cur_blk + 4'd1;
      end
    end
  end

  // Staging entries
  // Each entry has its own clock gate, so an entry loads without a hold
  // multiplexer.
  wire [3:0]   win_parity;
  reg  [3:0]   win_full;
  wire [3:0]   win_writing;
  wire [3:0]   win_schedule;
  wire [3:0]   win_load;
  wire [1:0]   win_entry;
  reg  [3:0]   cur_full;
  wire [3:0]   cur_schedule;
  wire [3:0]   cur_load;
  wire [1:0]   cur_entry;

  assign win_entry = win_row[1:0];
  assign cur_entry = cur_row[1:0];
  assign win_writing = win_wr_en[3:0] | win_wr_en[7:4];
  assign win_load = {4{win_beat}} & (4'b0001 << win_entry);
  assign cur_load = {4{cur_beat}} & (4'b0001 << cur_entry);

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_entry
      wire         win_clk;
      wire         cur_clk;
      reg  [255:0] win_word;
      reg  [5:0]   win_address;
      reg          win_odd;
      reg  [255:0] cur_word;
      reg  [5:0]   cur_address;

      ime_clock_gate u_win_gate (
        .clk(clk),
        .enable(win_load[j]),
        .test_en(test_en),
        .gclk(win_clk)
      );

      ime_clock_gate u_cur_gate (
        .clk(clk),
        .enable(cur_load[j]),
        .test_en(test_en),
        .gclk(cur_clk)
      );

      // Load the beat and its bank address
      always @(posedge win_clk) begin
        win_word <= beat_data_q;
        win_address <= {win_row[6:2], win_col[1]};
        win_odd <= win_col[0];
      end

      always @(posedge cur_clk) begin
        cur_word <= beat_data_q;
        cur_address <= {cur_blk[2:0], cur_row[4:2]};
      end

      assign win_parity[j] = win_odd;
      assign win_wr_addr[6*j +: 6] = win_address;
      assign win_wr_addr[6*(4+j) +: 6] = win_address;
      assign win_wr_data[256*j +: 256] = win_word;
      assign cur_wr_addr[6*j +: 6] = cur_address;
      assign cur_wr_data[256*j +: 256] = cur_word;
    end
  endgenerate

  // Schedule writes where the banks are not read
  // An empty token stage 0 frees the current banks two edges later, an empty
  // stage 2 frees the window banks two edges later. Every waiting entry of the
  // group is written in that slot.
  assign win_schedule = {4{~strip_issue_d2}} & win_full & ~win_writing;
  assign cur_schedule = {4{~strip_issue}} & cur_full & ~cur_wr_en;

  // Track occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      win_full <= 4'd0;
      cur_full <= 4'd0;
    end else begin
      win_full <= win_load | (win_full & ~win_writing);
      cur_full <= cur_load | (cur_full & ~cur_wr_en);
    end
  end

  // Register bank enables one edge before the write
  always @(posedge clk) begin
    if (!rst_n) begin
      win_wr_en <= 8'd0;
      cur_wr_en <= 4'd0;
    end else begin
      win_wr_en <= {win_schedule & win_parity, win_schedule & ~win_parity};
      cur_wr_en <= cur_schedule;
    end
  end

  // Check that no beat loads an entry that still waits for its write
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(win_load & win_full & ~win_writing)));
      assert (!(|(cur_load & cur_full & ~cur_wr_en)));
    end
  end

  // Count columns and blocks in the banks
  // Entry 3 holds the last row of a column or block when its row address is
  // all ones.
  wire win_end_written;
  wire cur_end_written;

  assign win_end_written = win_writing[3] & (win_wr_addr[23:19] == 5'd31);
  assign cur_end_written = cur_wr_en[3] & (cur_wr_addr[20:18] == 3'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      win_done <= 3'd0;
    end else if (win_end_written) begin
      win_done <= win_done + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cur_done <= 4'd0;
    end else if (cur_end_written) begin
      cur_done <= cur_done + 4'd1;
    end
  end

  // Delay the token stage 0 flag
  reg strip_issue_d1;

  always @(posedge clk) begin
    if (!rst_n) begin
      strip_issue_d1 <= 1'b0;
    end else begin
      strip_issue_d1 <= strip_issue;
    end
  end

  // Ready for the beat after the next edge
  // Only registered state is used, so a beat taken at the next edge is not yet
  // known. While ready_q is high, room is kept for such a beat of either
  // kind in front of the one that the new ready admits. The next beat's tdest
  // is unknown as well, so both kinds must fit.
  wire [3:0] win_free_soon;
  wire [3:0] cur_free_soon;
  wire [1:0] win_entry_next;
  wire [1:0] cur_entry_next;
  wire [1:0] win_entry_after;
  wire [1:0] cur_entry_after;
  wire       win_entry_ok;
  wire       cur_entry_ok;
  wire       win_ending;
  wire       cur_ending;
  wire       win_row_ending;
  wire       cur_row_ending;
  wire [2:0] win_ahead;
  wire [3:0] cur_ahead;
  wire       win_col_ok;
  wire       cur_blk_ok;
  wire       ready_next;

  // Find the entries that are free when the admitted beat loads
  // An empty stage 1 now means a window slot in the next cycle, which writes
  // every occupied window entry in time. Stage 0 of the next cycle depends on
  // pred_valid, so the current entries count only writes already scheduled.
  assign win_free_soon = ~win_full | win_writing | win_schedule | {4{~strip_issue_d1}};
  assign cur_free_soon = ~cur_full | cur_wr_en | cur_schedule;
  assign win_entry_next = win_entry + {1'b0, win_beat};
  assign cur_entry_next = cur_entry + {1'b0, cur_beat};
  assign win_entry_after = win_entry_next + 2'd1;
  assign cur_entry_after = cur_entry_next + 2'd1;
  assign win_entry_ok = win_free_soon[win_entry_next] & (~ready_q | win_free_soon[win_entry_after]);
  assign cur_entry_ok = cur_free_soon[cur_entry_next] & (~ready_q | cur_free_soon[cur_entry_after]);

  // Check the allowance of the column and block after the registered beat,
  // and of the following ones when a beat in flight may end them
  assign win_ending = win_beat & win_row_last;
  assign cur_ending = cur_beat & cur_row_last;
  assign win_row_ending = win_beat ? (win_row == 7'd126) : win_row_last;
  assign cur_row_ending = cur_beat ? (cur_row == 5'd30) : cur_row_last;
  assign win_ahead = win_col - win_base + {2'b00, win_ending};
  assign cur_ahead = cur_blk - cur_hold + {3'b000, cur_ending};
  assign win_col_ok = (ready_q & win_row_ending) ? (win_ahead <= 3'd2) : (win_ahead <= 3'd3);
  assign cur_blk_ok = (ready_q & cur_row_ending) ? (cur_ahead <= 4'd6) : (cur_ahead <= 4'd7);
  assign ready_next = win_entry_ok & cur_entry_ok & win_col_ok & cur_blk_ok;

  // Register ready twice
  // pix_tready_q only drives the port gate, and ready_q feeds the fill, so
  // that the port path starts at a lightly loaded flop. The keep stops
  // synthesis from merging the two.
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pix_tready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      pix_tready_q <= ready_next;
    end
  end

  // Fill slot request
  // A full group asks for a bubble unless one is already on its way: for the
  // window group a bubble anywhere in token stages 0 to 2.
  wire win_wait;
  wire cur_wait;

  assign win_wait = win_full[win_entry] & ~win_writing[win_entry] & strip_issue & strip_issue_d1 & strip_issue_d2;
  assign cur_wait = cur_full[cur_entry] & ~cur_wr_en[cur_entry] & strip_issue;
  assign slot_req = busy & (win_wait | cur_wait);

endmodule
