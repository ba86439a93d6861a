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

  wire          diff_clk;
  wire          sum_clk;
  reg  [1023:0] diff_q;
  reg  [127:0]  greater_q;
  reg           diff_valid;
  reg  [15:0]   diff_tag;
  wire [1023:0] diff_next;
  wire [127:0]  greater_next;
  wire [175:0]  sum_next;

  // Form absolute differences
  // Store win + ~cur, inverted unless it carries, and the carry. The absolute
  // difference is the stored value plus the carry, which the slice adders add.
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

  // E3 difference registers
  ime_clock_gate u_diff_gate (
    .clk(clk),
    .enable(win_valid),
    .test_en(test_en),
    .gclk(diff_clk)
  );

  always @(posedge diff_clk) begin
    diff_q <= diff_next;
    greater_q <= greater_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_tag <= 16'd0;
    end else begin
      diff_valid <= win_valid;
      diff_tag <= win_tag;
    end
  end

  // Sum eight columns per slice
  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_slice
      wire [63:0] term;
      wire [7:0]  carry;
      wire [8:0]  pair0;
      wire [8:0]  pair1;
      wire [8:0]  pair2;
      wire [8:0]  pair3;
      wire [9:0]  quad0;
      wire [9:0]  quad1;

      assign term = diff_q[64*s +: 64];
      assign carry = greater_q[8*s +: 8];
      assign pair0 = term[7:0] + term[15:8] + carry[0];
      assign pair1 = term[23:16] + term[31:24] + carry[1];
      assign pair2 = term[39:32] + term[47:40] + carry[2];
      assign pair3 = term[55:48] + term[63:56] + carry[3];
      assign quad0 = pair0 + pair1 + carry[4];
      assign quad1 = pair2 + pair3 + carry[5];
      assign sum_next[11*s +: 11] = quad0 + quad1 + carry[6] + carry[7];
    end
  endgenerate

  // E4 slice sum registers
  ime_clock_gate u_sum_gate (
    .clk(clk),
    .enable(diff_valid),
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
      pe_valid <= diff_valid;
      pe_tag <= diff_tag;
    end
  end

endmodule
