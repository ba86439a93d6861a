// Strip pair SAD accumulator

module ime_sad_acc (
  input              clk,
  input              rst_n,
  input              test_en,
  input      [175:0] slice_sum,
  input              pe_valid,
  input      [15:0]  pe_tag,
  output reg [55:0]  sad_row,
  output reg         sad_valid,
  output reg [15:0]  sad_tag
);

  wire        even_strip;
  wire        odd_strip;
  wire        partial_clk;
  wire        row_clk;
  reg  [51:0] partial;
  wire [51:0] column;
  wire [55:0] row_next;

  assign even_strip = pe_valid & ~pe_tag[0];
  assign odd_strip = pe_valid & pe_tag[0];

  // Sum the four rows of each column slice, then add the even strip
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_column
      wire [11:0] upper;
      wire [11:0] lower;

      assign upper = slice_sum[11*n +: 11] + slice_sum[11*(4+n) +: 11];
      assign lower = slice_sum[11*(8+n) +: 11] + slice_sum[11*(12+n) +: 11];
      assign column[13*n +: 13] = upper + lower;
      assign row_next[14*n +: 14] = partial[13*n +: 13] + column[13*n +: 13];
    end
  endgenerate

  // E5 even strip partial
  // The gate enables act as the load enables, so the partial holds across bubbles.
  ime_clock_gate u_partial_gate (
    .clk(clk),
    .enable(even_strip),
    .test_en(test_en),
    .gclk(partial_clk)
  );

  always @(posedge partial_clk) begin
    partial <= column;
  end

  // E5 row result
  ime_clock_gate u_row_gate (
    .clk(clk),
    .enable(odd_strip),
    .test_en(test_en),
    .gclk(row_clk)
  );

  always @(posedge row_clk) begin
    sad_row <= row_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sad_valid <= 1'b0;
      sad_tag <= 16'd0;
    end else begin
      sad_valid <= odd_strip;
      sad_tag <= pe_tag;
    end
  end

endmodule
