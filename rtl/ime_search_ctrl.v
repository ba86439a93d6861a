// Search control

module ime_search_ctrl (
  input             clk,
  input             rst_n,
  // Bit 26 (last block of the CTU) and bits 31:28 are not read, because the
  // left column follows from the block position alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input      [31:0] pred_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input             pred_valid,
  input      [15:0] lambda_next,
  input      [6:0]  wbase_next,
  input             param_busy,
  input      [2:0]  win_done,
  input      [2:0]  row_start,
  input             row_start_seen,
  input      [3:0]  cur_done,
  input             buf_empty,
  input             buf_load,
  input             slot_req,
  output reg        pred_ready_q,
  output            strip_issue,
  output            strip_issue_d2,
  output reg        busy,
  output reg [2:0]  win_base,
  output     [3:0]  cur_hold,
  output            row_start_take,
  output reg        win_rd_en,
  output reg [47:0] win_rd_addr,
  output reg        cur_rd_en,
  output reg [23:0] cur_rd_addr,
  output reg        rot_valid,
  output reg [4:0]  rot_shift,
  output reg        rot_swap,
  output reg [15:0] rot_tag,
  output reg        cur_valid,
  output reg [1:0]  cur_rot,
  output reg        blk_start,
  output            blk_par,
  output reg [11:0] blk_px,
  output reg [11:0] blk_py,
  output reg [8:0]  blk_mvbx,
  output reg [8:0]  blk_mvby,
  output reg [15:0] blk_lambda,
  output reg [1:0]  blk_pos,
  output reg [11:0] blk_num,
  output            status_busy
);

  // Predictor copy
  reg        pred_valid_q;
  reg [25:0] pred_q;
  reg        pred_row_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      pred_valid_q <= 1'b0;
    end else begin
      pred_valid_q <= pred_valid;
    end
  end

  always @(posedge clk) begin
    pred_q <= pred_data[25:0];
    pred_row_first <= pred_data[27];
  end

  reg         ready_q;
  wire [11:0] pred_x;
  wire [11:0] pred_y;
  wire        pred_bottom;
  wire        transfer;
  wire        pred_load;

  assign pred_x = pred_q[11:0];
  assign pred_y = pred_q[23:12];
  assign pred_bottom = pred_q[24];
  assign transfer = pred_valid & ready_q;

  // Load the block data registers on ready_q alone
  // A ready cycle always ends in a transfer, because a presented predictor
  // stays valid until it is taken. Only state and valid flags wait for
  // pred_valid, which keeps the late input off the wide enables.
  assign pred_load = ready_q;

  // Block state
  reg  [2:0]  left_last;
  reg  [11:0] blk_count;
  reg  [6:0]  wbase_active;
  reg  [5:0]  center_x;

  // Left column of the presented block
  wire [2:0] next_left;
  wire       next_known;

  assign next_left = pred_row_first ? row_start : left_last + {2'b00, ~pred_bottom};
  assign next_known = ~pred_row_first | row_start_seen;

  // Readiness
  reg        tok2_valid;
  reg        tok2_end;
  reg        aligned;
  reg        drop_q;
  reg        drop_d;
  reg  [1:0] owed;
  wire       search_end;
  wire       search_idle;
  wire [2:0] win_ahead;
  wire [3:0] cur_ahead;
  wire       win_ok;
  wire       cur_ok;
  wire       row_ok;
  wire       room_ok;
  wire       pred_fresh;
  wire       pred_usable;
  wire       ready_next;
  wire       drop_next;

  assign search_end = tok2_valid & tok2_end;
  assign search_idle = ~busy | search_end;
  assign win_ahead = win_done - next_left;
  assign win_ok = (win_ahead == 3'd3) | (win_ahead == 3'd4);
  assign cur_ahead = cur_done - blk_count[3:0];
  assign cur_ok = (cur_ahead != 4'd0) & (cur_ahead <= 4'd8);
  assign row_ok = ~pred_row_first | (row_start_seen & ~param_busy);

  // Find room for the results
  // owed counts blocks whose results have not yet entered the result buffer.
  // A new block may start when none is owed, or when the one owed finds the
  // buffer empty now, because nothing else can fill the buffer before that
  // block ends. The trackers then never receive a new block while they hold
  // one.
  assign room_ok = ~owed[1] & (~owed[0] | buf_empty);

  // Mark a predictor left at the port over a core reset
  // pred_stale samples pred_valid in every cycle of core reset and then
  // clears when pred_valid is low or the port is ready. It is set while the
  // predictor that was presented at the last edge of core reset stays
  // presented, and that predictor belongs to the aborted work.
  reg pred_stale;

  always @(posedge clk) begin
    if (!rst_n) begin
      pred_stale <= pred_valid;
    end else if (~pred_valid | pred_ready_q) begin
      pred_stale <= 1'b0;
    end
  end

  // Take or drop the presented predictor
  // The registered copy still shows a predictor in the cycle after its
  // transfer, so drop_d keeps a dropped one from being seen twice. Until
  // the first block of a row has been taken after reset, every other
  // predictor is accepted and dropped, and so is a first-of-row predictor
  // marked by pred_stale.
  assign pred_fresh = pred_valid_q & ~ready_q & ~drop_q & ~drop_d;
  assign pred_usable = aligned | (pred_row_first & ~pred_stale);
  assign ready_next = pred_fresh & pred_usable & search_idle & win_ok & cur_ok & room_ok & row_ok;
  assign drop_next = pred_fresh & ~pred_usable;

  // Register ready twice
  // pred_ready_q only drives the port gate, and ready_q the block logic, so
  // that the port path starts at a lightly loaded flop. The keep stops
  // synthesis from merging the two. ready_q stands in for the transfer in
  // ready_next, which keeps pred_valid off both flops.
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pred_ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      pred_ready_q <= ready_next | drop_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
      drop_d <= 1'b0;
    end else begin
      drop_q <= drop_next;
      drop_d <= drop_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (ready_q) begin
      aligned <= 1'b1;
    end
  end

  // Select parameters for the presented block
  // A first block of a row takes the latest captured values, every other
  // block keeps those of its row.
  wire [6:0]  base_sel;
  wire [15:0] lambda_sel;

  assign base_sel = pred_row_first ? wbase_next : wbase_active;
  assign lambda_sel = pred_row_first ? lambda_next : blk_lambda;

  // Clamp the horizontal center
  // The limits are compared on the quarter-sample value: ix < -24 means
  // px < -98, and ix > 24 means px >= 98.
  // Quarter-sample sums drop their two fraction bits.
  /* verilator lint_off UNUSEDSIGNAL */
  wire       x_low;
  wire       x_high;
  wire [7:0] x_mid_q4;
  wire [5:0] x_center;

  assign x_low = $signed(pred_x) < -12'sd98;
  assign x_high = $signed(pred_x) >= 12'sd98;
  assign x_mid_q4 = pred_x[7:0] + 8'd98;
  assign x_center = x_low ? 6'd0 : (x_high ? 6'd48 : x_mid_q4[7:2]);

  // Round the vertical position
  wire [7:0]  block_y;
  wire [13:0] y_sum_q4;
  wire [13:0] y_mid_q4;
  wire [8:0]  mv_y_low;
  wire [8:0]  mv_y_high;
  /* verilator lint_on UNUSEDSIGNAL */

  assign block_y = {1'b0, base_sel} + {2'b00, pred_bottom, 5'd0};
  assign y_sum_q4 = {{2{pred_y[11]}}, pred_y} + {4'd0, block_y, 2'b10};
  assign y_mid_q4 = {{2{pred_y[11]}}, pred_y} - 14'd30;
  assign mv_y_low = 9'd0 - {1'b0, block_y};
  assign mv_y_high = 9'd80 - {1'b0, block_y};

  // First precompute stage
  reg [2:0]  pre_left;
  reg [5:0]  pre_center_x;
  reg [11:0] pre_y;
  reg [8:0]  pre_mv_y_low;
  reg [8:0]  pre_mv_y_high;
  reg [8:0]  pre_mv_y_mid;
  reg [6:0]  pre_base;
  reg [15:0] pre_lambda;

  always @(posedge clk) begin
    pre_left <= next_left;
    pre_center_x <= x_center;
    pre_y <= y_sum_q4[13:2];
    pre_mv_y_low <= mv_y_low;
    pre_mv_y_high <= mv_y_high;
    pre_mv_y_mid <= y_mid_q4[10:2];
    pre_base <= base_sel;
    pre_lambda <= lambda_sel;
  end

  // Clamp the vertical center
  wire       y_low;
  wire       y_high;
  wire [6:0] y_mid;
  wire [6:0] y_center;
  wire [8:0] mv_y;
  wire [8:0] mv_x;

  assign y_low = $signed(pre_y) < 12'sd8;
  assign y_high = $signed(pre_y) > 12'sd88;
  assign y_mid = pre_y[6:0] - 7'd8;
  assign y_center = y_low ? 7'd0 : (y_high ? 7'd80 : y_mid);
  assign mv_y = y_low ? pre_mv_y_low : (y_high ? pre_mv_y_high : pre_mv_y_mid);
  assign mv_x = {3'b000, pre_center_x} - 9'd32;

  // Block registers
  // blk_count_next holds the count after a transfer, so that pred_valid only
  // selects it. It follows blk_count one cycle late, which is in time because
  // no transfer comes in the cycle after another.
  reg [11:0] blk_count_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      left_last <= 3'd0;
      blk_count <= 12'd0;
      blk_num <= 12'd0;
    end else if (transfer) begin
      left_last <= pre_left;
      blk_count <= blk_count_next;
      blk_num <= blk_count;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      blk_count_next <= 12'd1;
    end else begin
      blk_count_next <= blk_count + 12'd1;
    end
  end

  always @(posedge clk) begin
    if (pred_load) begin
      center_x <= pre_center_x;
      wbase_active <= pre_base;
      blk_lambda <= pre_lambda;
      blk_px <= pred_x;
      blk_py <= pred_y;
      blk_pos <= pred_q[25:24];
      blk_mvbx <= mv_x;
      blk_mvby <= mv_y;
    end
  end

  assign blk_par = blk_num[0];
  assign row_start_take = transfer & pred_row_first;

  // Count blocks owed to the result buffer
  always @(posedge clk) begin
    if (!rst_n) begin
      owed <= 2'd0;
    end else if (transfer & ~buf_load) begin
      owed <= owed + 2'd1;
    end else if (buf_load & ~transfer) begin
      owed <= owed - 2'd1;
    end
  end

  // Check that the buffer loads only owed blocks and at most two are owed
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(buf_load && owed == 2'd0));
      assert (!(transfer && owed[1]));
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      blk_start <= 1'b0;
    end else begin
      blk_start <= transfer;
    end
  end

  // Search state
  reg        issue_left;
  reg  [3:0] bubbles;
  wire       busy_next;
  wire       bubble;
  wire       issue;

  assign busy_next = transfer | (busy & ~search_end);
  assign bubble = issue_left & slot_req & (bubbles < 4'd10);
  assign issue = issue_left & ~bubble;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bubbles <= 4'd0;
    end else if (transfer) begin
      bubbles <= 4'd0;
    end else if (bubble) begin
      bubbles <= bubbles + 4'd1;
    end
  end

  // Ring base and current hold for the fill
  // The base without a transfer is formed from registers alone, and the
  // transfer only selects the left column of the new block.
  wire [2:0] base_hold;
  wire [2:0] base_next;

  assign base_hold = (search_idle & pred_valid_q & pred_usable & next_known) ? next_left : left_last;
  assign base_next = transfer ? pre_left : base_hold;
  assign cur_hold = busy ? blk_num[3:0] : blk_count[3:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      win_base <= 3'd0;
    end else begin
      win_base <= base_next;
    end
  end

  // Next strip to issue
  reg  [4:0] next_dx;
  reg  [4:0] next_dy;
  reg  [2:0] next_strip;
  reg  [6:0] next_x;
  reg  [6:0] next_y;
  wire       next_strip_wrap;
  wire       next_row_wrap;
  wire       next_end;

  assign next_strip_wrap = next_strip == 3'd7;
  assign next_row_wrap = next_dx == 5'd16;
  assign next_end = next_strip_wrap & next_row_wrap & (next_dy == 5'd16);

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_left <= 1'b0;
    end else if (transfer) begin
      issue_left <= 1'b1;
    end else if (issue & next_end) begin
      issue_left <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pred_load) begin
      next_dx <= 5'd0;
      next_dy <= 5'd0;
      next_strip <= 3'd1;
      next_x <= {1'b0, pre_center_x};
      next_y <= y_center;
    end else if (issue) begin
      next_strip <= next_strip + 3'd1;
      if (next_strip_wrap & next_row_wrap) begin
        next_dx <= 5'd0;
        next_x <= {1'b0, center_x};
        next_dy <= next_dy + 5'd1;
        next_y <= next_y + 7'd1;
      end else if (next_strip_wrap) begin
        next_dx <= next_dx + 5'd1;
        next_x <= next_x + 7'd1;
      end
    end
  end

  // Token stage 0
  // The first strip enters at the transfer edge so that its current read
  // registers are set one edge later.
  reg       tok0_valid;
  reg       tok0_end;
  reg [4:0] tok0_dx;
  reg [4:0] tok0_dy;
  reg [2:0] tok0_strip;
  reg [6:0] tok0_x;
  reg [6:0] tok0_y;

  always @(posedge clk) begin
    if (!rst_n) begin
      tok0_valid <= 1'b0;
    end else begin
      tok0_valid <= transfer | issue;
    end
  end

  always @(posedge clk) begin
    if (pred_load) begin
      tok0_end <= 1'b0;
      tok0_dx <= 5'd0;
      tok0_dy <= 5'd0;
      tok0_strip <= 3'd0;
      tok0_x <= {1'b0, pre_center_x};
      tok0_y <= y_center;
    end else if (issue) begin
      tok0_end <= next_end;
      tok0_dx <= next_dx;
      tok0_dy <= next_dy;
      tok0_strip <= next_strip;
      tok0_x <= next_x;
      tok0_y <= next_y;
    end
  end

  assign strip_issue = tok0_valid;

  // Current bank reads
  always @(posedge clk) begin
    if (!rst_n) begin
      cur_rd_en <= 1'b0;
      cur_rd_addr <= 24'd0;
    end else begin
      cur_rd_en <= tok0_valid;
      cur_rd_addr <= {4{blk_num[2:0], tok0_strip}};
    end
  end

  // Current alignment controls
  always @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_rot <= 2'd0;
    end else begin
      cur_valid <= tok0_valid;
      cur_rot <= tok0_y[1:0];
    end
  end

  // Token stage 1
  reg       tok1_valid;
  reg       tok1_end;
  reg [4:0] tok1_dx;
  reg [4:0] tok1_dy;
  reg [2:0] tok1_strip;
  reg [4:0] tok1_x;
  reg [6:0] tok1_y;
  reg       tok1_first;
  reg       tok1_last;
  reg [1:0] tok1_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      tok1_valid <= 1'b0;
    end else begin
      tok1_valid <= tok0_valid;
    end
  end

  always @(posedge clk) begin
    tok1_end <= tok0_end;
    tok1_dx <= tok0_dx;
    tok1_dy <= tok0_dy;
    tok1_strip <= tok0_strip;
    tok1_x <= tok0_x[4:0];
    tok1_y <= tok0_y + {2'b00, tok0_strip, 2'b00};
    tok1_first <= (tok0_dx == 5'd0) & (tok0_dy == 5'd0);
    tok1_last <= (tok0_dx == 5'd16) & (tok0_dy == 5'd16);
    tok1_slot <= left_last[1:0] + tok0_x[6:5];
  end

  // Token stage 2
  reg [15:0] tok2_tag;
  reg [4:0]  tok2_shift;
  reg [1:0]  tok2_slot;
  reg [4:0]  tok2_row;
  reg [4:0]  tok2_row_next;
  reg [1:0]  tok2_phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      tok2_valid <= 1'b0;
    end else begin
      tok2_valid <= tok1_valid;
    end
  end

  always @(posedge clk) begin
    tok2_end <= tok1_end;
    tok2_tag <= {tok1_last, tok1_first, blk_num[0], tok1_dy, tok1_dx, tok1_strip};
    tok2_shift <= tok1_x;
    tok2_slot <= tok1_slot;
    tok2_row <= tok1_y[6:2];
    tok2_row_next <= tok1_y[6:2] + 5'd1;
    tok2_phase <= tok1_y[1:0];
  end

  assign strip_issue_d2 = tok2_valid;

  // Window bank addresses
  // Bank {p, j} reads the strip row with row mod 4 = j. Its word is the left
  // one when the left slot has parity p, else the right one.
  wire       even_slot_high;
  wire       odd_slot_high;
  wire [3:0] row_wrap;

  assign even_slot_high = tok2_slot[1] ^ tok2_slot[0];
  assign odd_slot_high = tok2_slot[1];
  assign row_wrap = (4'b0001 << tok2_phase) - 4'd1;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_bank_row
      wire [4:0] row;

      assign row = row_wrap[j] ? tok2_row_next : tok2_row;

      always @(posedge clk) begin
        if (!rst_n) begin
          win_rd_addr[6*j +: 6] <= 6'd0;
          win_rd_addr[6*(4+j) +: 6] <= 6'd0;
        end else begin
          win_rd_addr[6*j +: 6] <= {row, even_slot_high};
          win_rd_addr[6*(4+j) +: 6] <= {row, odd_slot_high};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      win_rd_en <= 1'b0;
    end else begin
      win_rd_en <= tok2_valid;
    end
  end

  // Rotator controls beside the window bank addresses
  always @(posedge clk) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
      rot_shift <= 5'd0;
      rot_swap <= 1'b0;
      rot_tag <= 16'd0;
    end else begin
      rot_valid <= tok2_valid;
      rot_shift <= tok2_shift;
      rot_swap <= tok2_slot[0];
      rot_tag <= tok2_tag;
    end
  end

  // Status busy
  // Hold the flag until the last strip has reached the trackers (E10), so
  // that the results-pending flag takes over without a gap.
  reg [3:0] drain;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain <= 4'd0;
    end else if (search_end) begin
      drain <= 4'd11;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  assign status_busy = busy | (drain != 4'd0);

endmodule
