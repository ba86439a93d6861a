// Best cost tracker

module ime_tracker (
  input              clk,
  input              rst_n,
  input              test_en,
  input      [968:0] cost,
  input              cost_valid,
  input      [4:0]   cost_dxi,
  input      [4:0]   cost_dyi,
  input              cost_first,
  input              cost_last,
  input      [8:0]   cost_mvbx,
  input      [8:0]   cost_mvby,
  input      [1:0]   cost_pos,
  input      [11:0]  cost_num,
  input              buf_empty,
  output reg         trk_full,
  output             buf_load,
  output     [968:0] best_cost,
  output     [254:0] best_dxi,
  output     [254:0] best_dyi,
  output reg [8:0]   trk_mvbx,
  output reg [8:0]   trk_mvby,
  output reg [1:0]   trk_pos,
  output reg [11:0]  trk_num
);

  wire block_end;
  wire block_clk;

  assign block_end = cost_valid & cost_last;
  assign buf_load = trk_full & buf_empty;

  // Compare and update each partition bank at E10
  // The bank clock runs only on an update, so the gate enable is the whole
  // compare and the bank registers need no load multiplexer.
  genvar p;
  generate
    for (p = 0; p < 51; p = p + 1) begin : g_bank
      wire        update;
      wire        bank_clk;
      reg  [18:0] cost_q;
      reg  [4:0]  dxi_q;
      reg  [4:0]  dyi_q;

      assign update = cost_valid & (cost_first | (cost[19*p +: 19] < cost_q));

      ime_clock_gate u_bank_gate (
        .clk(clk),
        .enable(update),
        .test_en(test_en),
        .gclk(bank_clk)
      );

      always @(posedge bank_clk) begin
        cost_q <= cost[19*p +: 19];
        dxi_q <= cost_dxi;
        dyi_q <= cost_dyi;
      end

      assign best_cost[19*p +: 19] = cost_q;
      assign best_dxi[5*p +: 5] = dxi_q;
      assign best_dyi[5*p +: 5] = dyi_q;
    end
  endgenerate

  // Keep the block information of the last candidate
  ime_clock_gate u_block_gate (
    .clk(clk),
    .enable(block_end),
    .test_en(test_en),
    .gclk(block_clk)
  );

  always @(posedge block_clk) begin
    trk_mvbx <= cost_mvbx;
    trk_mvby <= cost_mvby;
    trk_pos <= cost_pos;
    trk_num <= cost_num;
  end

  // Hold a finished block until the result buffer takes it
  always @(posedge clk) begin
    if (!rst_n)
      trk_full <= 1'b0;
    else if (block_end)
      trk_full <= 1'b1;
    else if (buf_load)
      trk_full <= 1'b0;
  end

  // Check that no candidate arrives while a block is held
  always @(posedge clk) begin
    if (rst_n)
      assert (!(cost_valid && trk_full));
  end

endmodule
