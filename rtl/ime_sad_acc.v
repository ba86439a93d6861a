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

  wire        pair_clk;
  wire        partial_clk;
  wire        row_clk;
  reg  [47:0] upper;
  reg  [47:0] lower;
  reg         pair_valid;
  reg  [15:0] pair_tag;
  reg  [51:0] partial;
  wire [47:0] upper_next;
  wire [47:0] lower_next;
  wire [51:0] column;
  wire [55:0] row_next;
  wire        even_strip;
  wire        odd_strip;

  // Add row pairs of each column slice
  // The slices of rows 0 and 1, and those of rows 2 and 3, lie next to each
  // other in the spine. Each pair sum is placed with its two slices, and only
  // its 12 bits a column travel to the final add.
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_pair
      assign upper_next[12*n +: 12] = slice_sum[11*n +: 11] + slice_sum[11*(4+n) +: 11];
      assign lower_next[12*n +: 12] = slice_sum[11*(8+n) +: 11] + slice_sum[11*(12+n) +: 11];
    end
  endgenerate

  // E4 pair sums
  ime_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pe_valid),
    .test_en(test_en),
    .gclk(pair_clk)
  );

  always @(posedge pair_clk) begin
    upper <= upper_next;
    lower <= lower_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_tag <= 16'd0;
    end else begin
      pair_valid <= pe_valid;
      pair_tag <= pe_tag;
    end
  end

  assign even_strip = pair_valid & ~pair_tag[0];
  assign odd_strip = pair_valid & pair_tag[0];

  // Finish the column and add the even strip
  // The odd strip sum takes the three terms in one expression, so that
  // synthesis adds them in a carry-save stage ahead of a single carry chain.
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_column
      assign column[13*n +: 13] = upper[12*n +: 12] + lower[12*n +: 12];
      assign row_next[14*n +: 14] = partial[13*n +: 13] + {2'b00, upper[12*n +: 12]} + {2'b00, lower[12*n +: 12]};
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
      sad_tag <= pair_tag;
    end
  end

endmodule
