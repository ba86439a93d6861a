// Absolute difference array and slice adders

module ime_pe_array (
  input               clk,
  input               rst_n,
  input               test_en,
  input      [1023:0] win_row,
  input               win_valid,
  input      [15:0]   win_tag,
  input      [1023:0] cur_row,
  output reg [175:0]  slice_sum,
  output reg          pe_valid,
  output reg [15:0]   pe_tag
);

  wire          pair_clk;
  wire          sum_clk;
  reg  [575:0]  pair_q;
  reg  [63:0]   greater_q;
  reg           pair_valid;
  reg  [15:0]   pair_tag;
  wire [1023:0] diff_next;
  wire [127:0]  greater_next;
  wire [575:0]  pair_next;
  wire [175:0]  sum_next;

  genvar p;
  generate
    for (p = 0; p < 128; p = p + 1) begin : g_pixel
      wire [7:0] win_pixel;
      wire [7:0] cur_pixel;
      wire [8:0] sum;

      assign win_pixel = win_row[8*p +: 8];
      assign cur_pixel = cur_row[8*p +: 8];
      assign sum = {1'b0, win_pixel} + {1'b0, ~cur_pixel};
      assign diff_next[8*p +: 8] = sum[8] ? sum[7:0] : ~sum[7:0];
      assign greater_next[p] = sum[8];
    end
  endgenerate

  wire [63:0] odd_greater;

  genvar q;
  generate
    for (q = 0; q < 64; q = q + 1) begin : g_pair
      assign odd_greater[q] = greater_next[2*q+1];
      assign pair_next[9*q +: 9] = diff_next[16*q +: 8] + diff_next[16*q+8 +: 8] + {8'd0, greater_next[2*q]};
    end
  endgenerate

  ime_clock_gate u_pair_gate (
    .clk(clk),
    .enable(win_valid),
    .test_en(test_en),
    .gclk(pair_clk)
  );

  always @(posedge pair_clk) begin
    pair_q <= pair_next;
    greater_q <= odd_greater;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_tag <= 16'd0;
    end else begin
      pair_valid <= win_valid;
      pair_tag <= win_tag;
    end
  end

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_slice
      wire [35:0] pair;
      wire [3:0]  carry;
      wire [9:0]  quad0;
      wire [9:0]  quad1;

      assign pair = pair_q[36*s +: 36];
      assign carry = greater_q[4*s +: 4];
      assign quad0 = pair[8:0] + pair[17:9] + carry[0];
      assign quad1 = pair[26:18] + pair[35:27] + carry[1];
      assign sum_next[11*s +: 11] = quad0 + quad1 + carry[2] + carry[3];
    end
  endgenerate

  ime_clock_gate u_sum_gate (
    .clk(clk),
    .enable(pair_valid),
    .test_en(test_en),
    .gclk(sum_clk)
  );

  always @(posedge sum_clk) begin
    slice_sum <= sum_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pe_valid <= 1'b0;
      pe_tag <= 16'd0;
    end else begin
      pe_valid <= pair_valid;
      pe_tag <= pair_tag;
    end
  end

endmodule
