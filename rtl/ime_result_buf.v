// Result buffer and drain

module ime_result_buf (
  input              clk,
  input              rst_n,
  input              test_en,
  input              cost_valid,
  input              cost_last,
  input              trk_full,
  input              buf_load,
  input      [968:0] best_cost,
  input      [254:0] best_dxi,
  input      [254:0] best_dyi,
  input      [8:0]   trk_mvbx,
  input      [8:0]   trk_mvby,
  input      [1:0]   trk_pos,
  input      [11:0]  trk_num,
  input              res_ready,
  output     [63:0]  res_data_q,
  output reg         res_valid_q,
  output             buf_empty,
  output             count_due,
  output reg [15:0]  blocks_done
);

  wire          transfer;
  wire          shift_enable;
  wire          shift_clk;
  wire          load_clk;
  wire [1478:0] loaded;
  reg  [1449:0] entry_q;
  wire [28:0]   head;
  wire [8:0]    base_x;
  wire [8:0]    base_y;
  wire [9:0]    sum_x;
  wire [9:0]    sum_y;

  reg  [5:0]    part_q;
  reg           last_q;
  reg  [11:0]   mv_x_q;
  reg  [11:0]   mv_y_q;
  reg  [18:0]   cost_q;
  reg  [8:0]    mvb_x_q;
  reg  [8:0]    mvb_y_q;
  reg  [1:0]    pos_q;
  reg  [11:0]   num_q;

  assign transfer = res_valid_q & res_ready;
  assign buf_empty = ~res_valid_q;

  // Load decision
  // load_q is the tracker's buf_load (trk_full and an empty buffer) formed one
  // cycle ahead, so that the load select of the buffer flops starts at a flop.
  reg  load_q;
  wire full_next;
  wire empty_next;

  assign full_next = (cost_valid & cost_last) | (trk_full & ~load_q);
  assign empty_next = ~load_q & (~res_valid_q | (res_ready & last_q));

  always @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= full_next & empty_next;
    end
  end

  assign shift_enable = load_q | transfer;

  // Pack each partition as cost, dyi, dxi
  genvar p;
  generate
    for (p = 0; p < 51; p = p + 1) begin : g_pack
      assign loaded[29*p +: 29] = {best_cost[19*p +: 19], best_dyi[5*p +: 5], best_dxi[5*p +: 5]};
    end
  endgenerate

  // Shift entries 1 to 50 toward the output on every transfer
  // The top entry reloads from the tracker while shifting, because nothing
  // reads it again in the same block.
  ime_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_enable),
    .test_en(test_en),
    .gclk(shift_clk)
  );

  always @(posedge shift_clk) begin
    if (load_q)
      entry_q <= loaded[1478:29];
    else
      entry_q <= {loaded[1478:1450], entry_q[1449:29]};
  end

  // Select the next beat and form its MV
  assign head = load_q ? loaded[28:0] : entry_q[28:0];
  assign base_x = load_q ? trk_mvbx : mvb_x_q;
  assign base_y = load_q ? trk_mvby : mvb_y_q;
  assign sum_x = {base_x[8], base_x} + {5'd0, head[4:0]};
  assign sum_y = {base_y[8], base_y} + {5'd0, head[9:5]};

  // Register the output beat
  always @(posedge shift_clk) begin
    part_q <= load_q ? 6'd0 : part_q + 6'd1;
    last_q <= ~load_q & (part_q == 6'd49);
    mv_x_q <= {sum_x, 2'b00};
    mv_y_q <= {sum_y, 2'b00};
    cost_q <= head[28:10];
  end

  // Keep the block information
  ime_clock_gate u_load_gate (
    .clk(clk),
    .enable(load_q),
    .test_en(test_en),
    .gclk(load_clk)
  );

  always @(posedge load_clk) begin
    mvb_x_q <= trk_mvbx;
    mvb_y_q <= trk_mvby;
    pos_q <= trk_pos;
    num_q <= trk_num;
  end

  assign res_data_q = {num_q, cost_q, mv_y_q, mv_x_q, pos_q, last_q, part_q};

  // Track valid and completed blocks
  // A block is counted one cycle after its last beat, from a register, to
  // keep res_ready off the counter. count_due is high in that cycle, so that
  // the block is shown as pending until it is counted.
  reg last_taken;

  assign count_due = last_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      last_taken <= 1'b0;
      blocks_done <= 16'd0;
    end else begin
      if (load_q)
        res_valid_q <= 1'b1;
      else if (transfer && last_q)
        res_valid_q <= 1'b0;
      last_taken <= transfer & last_q;
      if (last_taken)
        blocks_done <= blocks_done + 16'd1;
    end
  end

  // Check that a block loads only into an empty buffer, at the tracker's load
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_q && res_valid_q));
      assert (load_q == buf_load);
    end
  end

endmodule
