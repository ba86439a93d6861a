// Partition merge and cost

module ime_merge (
  input              clk,
  input              rst_n,
  input      [55:0]  sad_row,
  input              sad_valid,
  input      [15:0]  sad_tag,
  input              blk_start,
  input              blk_par,
  input      [11:0]  blk_px,
  input      [11:0]  blk_py,
  input      [8:0]   blk_mvbx,
  input      [8:0]   blk_mvby,
  input      [15:0]  blk_lambda,
  input      [1:0]   blk_pos,
  input      [11:0]  blk_num,
  output reg [968:0] cost,
  output reg         cost_valid,
  output reg [4:0]   cost_dxi,
  output reg [4:0]   cost_dyi,
  output reg         cost_first,
  output reg         cost_last,
  output reg [8:0]   cost_mvbx,
  output reg [8:0]   cost_mvby,
  output reg [1:0]   cost_pos,
  output reg [11:0]  cost_num
);

  reg  [12:0]  base_x [0:1];
  reg  [12:0]  base_y [0:1];
  reg  [15:0]  lambda [0:1];
  reg  [17:0]  lambda3 [0:1];
  reg  [8:0]   mvb_x [0:1];
  reg  [8:0]   mvb_y [0:1];
  reg  [1:0]   block_pos [0:1];
  reg  [11:0]  block_num [0:1];

  reg  [55:0]  row_q;
  reg  [15:0]  tag_q;
  reg          row_valid;
  wire [3:0]   row_load;

  reg  [223:0] sum8x8;
  reg  [119:0] sum16x8;
  reg  [63:0]  sum32x8;
  reg  [119:0] sum8x16;
  reg  [63:0]  sum8x24;
  reg  [63:0]  sum8x32;
  reg  [63:0]  sum16x16;
  reg  [16:0]  sum32x16_top;
  reg  [16:0]  sum32x16_mid;
  reg  [17:0]  sum32x24;
  reg  [50:0]  sum16x32;
  reg  [18:0]  head32x32;
  reg  [18:0]  head32x16;
  reg          tag_par;
  reg          valid_e7;
  reg          valid_e8;

  reg  [12:0]  mvd_x;
  reg  [12:0]  mvd_y;
  reg          mvd_par;
  reg  [11:0]  mag_x;
  reg  [11:0]  mag_y;
  reg          mag_par;
  reg  [3:0]   length_x;
  reg  [3:0]   length_y;
  reg          length_par;
  reg  [4:0]   half_bins;
  reg          bins_par;
  reg  [16:0]  product_low;
  reg          product_top;
  reg          product_par;
  reg  [17:0]  mv_cost;
  wire [17:0]  mv_cost_next;

  // Copies of the MVD cost, one for each group of partitions
  // Each copy drives about twelve adders, so the cost add at E9 does not wait
  // on a buffer tree of 49 loads. keep stops synthesis from merging them.
  (* keep *) reg [17:0] mv_cost_quarter;
  (* keep *) reg [17:0] mv_cost_eighth;
  (* keep *) reg [17:0] mv_cost_cell;

  wire [19:0]  product_sum;
  wire [17:0]  digit_low;
  wire [17:0]  digit_high;
  wire [968:0] addend_a;
  wire [968:0] addend_b;
  wire [968:0] cost_next;

  // Count the significant bits of a magnitude
  function [3:0] bit_length;
    input [11:0] value;
    integer i;
    begin
      bit_length = 4'd0;
      for (i = 0; i < 12; i = i + 1) begin
        if (value[i])
          bit_length = i[3:0] + 4'd1;
      end
    end
  endfunction

  // Select the lambda multiple for a radix-4 digit
  function [17:0] lambda_digit;
    input [1:0]  digit;
    input [15:0] single;
    input [17:0] triple;
    begin
      case (digit)
        2'd0: lambda_digit = 18'd0;
        2'd1: lambda_digit = {2'b00, single};
        2'd2: lambda_digit = {1'b0, single, 1'b0};
        default: lambda_digit = triple;
      endcase
    end
  endfunction

  // Latch block parameters
  // The MVD base (4 * mvb - predictor) and 3 * lambda are formed once per block
  // here, so the per-candidate stages below hold one add each.
  always @(posedge clk) begin
    if (blk_start) begin
      base_x[blk_par] <= {{2{blk_mvbx[8]}}, blk_mvbx, 2'b00} - {blk_px[11], blk_px};
      base_y[blk_par] <= {{2{blk_mvby[8]}}, blk_mvby, 2'b00} - {blk_py[11], blk_py};
      lambda[blk_par] <= blk_lambda;
      lambda3[blk_par] <= {2'b00, blk_lambda} + {1'b0, blk_lambda, 1'b0};
      mvb_x[blk_par] <= blk_mvbx;
      mvb_y[blk_par] <= blk_mvby;
      block_pos[blk_par] <= blk_pos;
      block_num[blk_par] <= blk_num;
    end
  end

  // Register the row for transport at E6
  always @(posedge clk) begin
    row_q <= sad_row;
    tag_q <= sad_tag;
  end

  always @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= sad_valid;
  end

  // Check row spacing and parity
  // Rows must arrive at least two cycles apart. The sums over rows 0 to 2 and
  // the MVD cost rely on that spacing to be ready at E7 and to hold until E9.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_valid && sad_valid));
      assert (!row_valid || tag_q[0]);
    end
  end

  // Decode the row in the transport register
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_row_load
      assign row_load[m] = row_valid & (tag_q[2:1] == m);
    end
  endgenerate

  // Capture each row with its 16x8 sums
  // Row 3 lands here at E7.
  integer r;
  always @(posedge clk) begin
    for (r = 0; r < 4; r = r + 1) begin
      if (row_load[r]) begin
        sum8x8[56*r +: 56] <= row_q;
        sum16x8[30*r +: 15] <= {1'b0, row_q[13:0]} + {1'b0, row_q[27:14]};
        sum16x8[30*r+15 +: 15] <= {1'b0, row_q[41:28]} + {1'b0, row_q[55:42]};
      end
    end
  end

  // Add row 3 to the column sums at E7 and keep the tag
  integer n;
  always @(posedge clk) begin
    if (row_load[3]) begin
      for (n = 0; n < 4; n = n + 1)
        sum8x32[16*n +: 16] <= sum8x24[16*n +: 16] + {2'b00, row_q[14*n +: 14]};
      cost_dxi <= tag_q[7:3];
      cost_dyi <= tag_q[12:8];
      tag_par <= tag_q[13];
      cost_first <= tag_q[14];
      cost_last <= tag_q[15];
    end
  end

  // Sum rows and row pairs
  // These registers follow their sources, which hold until the same row of
  // the next candidate, so they need no load enable.
  integer k;
  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      sum32x8[16*k +: 16] <= {1'b0, sum16x8[30*k +: 15]} + {1'b0, sum16x8[30*k+15 +: 15]};
      sum8x16[15*k +: 15] <= {1'b0, sum8x8[14*k +: 14]} + {1'b0, sum8x8[14*(4+k) +: 14]};
      sum8x16[15*(4+k) +: 15] <= {1'b0, sum8x8[14*(8+k) +: 14]} + {1'b0, sum8x8[14*(12+k) +: 14]};
      sum8x24[16*k +: 16] <= {1'b0, sum8x16[15*k +: 15]} + {2'b00, sum8x8[14*(8+k) +: 14]};
    end
    sum16x16[15:0] <= {1'b0, sum16x8[14:0]} + {1'b0, sum16x8[44:30]};
    sum16x16[31:16] <= {1'b0, sum16x8[29:15]} + {1'b0, sum16x8[59:45]};
    sum16x16[47:32] <= {1'b0, sum16x8[74:60]} + {1'b0, sum16x8[104:90]};
    sum16x16[63:48] <= {1'b0, sum16x8[89:75]} + {1'b0, sum16x8[119:105]};
    sum32x16_top <= {1'b0, sum32x8[15:0]} + {1'b0, sum32x8[31:16]};
    sum32x16_mid <= {1'b0, sum32x8[31:16]} + {1'b0, sum32x8[47:32]};
    sum32x24 <= {1'b0, sum32x16_top} + {2'b00, sum32x8[47:32]};
  end

  // Form the 16x32 sums and the rate-folded heads at E8
  // The 32x32 and lower 32x16 sums need row 3 twice over, so the MVD cost is
  // added to their upper rows here and row 3 is added at E9.
  always @(posedge clk) begin
    sum16x32[16:0] <= {1'b0, sum8x32[15:0]} + {1'b0, sum8x32[31:16]};
    sum16x32[33:17] <= {1'b0, sum8x32[47:32]} + {1'b0, sum8x32[63:48]};
    sum16x32[50:34] <= {1'b0, sum8x32[31:16]} + {1'b0, sum8x32[47:32]};
    head32x32 <= {1'b0, sum32x24} + {1'b0, mv_cost};
    head32x16 <= {3'b000, sum32x8[47:32]} + {1'b0, mv_cost};
  end

  // Form the MVD components
  always @(posedge clk) begin
    if (row_valid) begin
      mvd_x <= base_x[tag_q[13]] + {6'd0, tag_q[7:3], 2'b00};
      mvd_y <= base_y[tag_q[13]] + {6'd0, tag_q[12:8], 2'b00};
      mvd_par <= tag_q[13];
    end
  end

  // Take magnitude, bit length, bins and lambda product
  // With L the bit length of a magnitude, one component takes 2 * L + 1 bins,
  // so the two take 2 * (L_x + L_y + 1) and the cost is lambda * (L_x + L_y + 1) / 8.
  assign digit_low = lambda_digit(half_bins[1:0], lambda[bins_par], lambda3[bins_par]);
  assign digit_high = lambda_digit(half_bins[3:2], lambda[bins_par], lambda3[bins_par]);
  assign product_sum = {2'b00, digit_low} + {digit_high, 2'b00};

  always @(posedge clk) begin
    mag_x <= mvd_x[12] ? 12'd0 - mvd_x[11:0] : mvd_x[11:0];
    mag_y <= mvd_y[12] ? 12'd0 - mvd_y[11:0] : mvd_y[11:0];
    mag_par <= mvd_par;
    length_x <= bit_length(mag_x);
    length_y <= bit_length(mag_y);
    length_par <= mag_par;
    half_bins <= {1'b0, length_x} + {1'b0, length_y} + 5'd1;
    bins_par <= length_par;
    product_low <= product_sum[19:3];
    product_top <= half_bins[4];
    product_par <= bins_par;
    mv_cost <= mv_cost_next;
    mv_cost_quarter <= mv_cost_next;
    mv_cost_eighth <= mv_cost_next;
    mv_cost_cell <= mv_cost_next;
  end

  assign mv_cost_next = {1'b0, product_low} + (product_top ? {1'b0, lambda[product_par], 1'b0} : 18'd0);

  // Pair each partition sum with its addend
  assign addend_a[18:0] = head32x32;
  assign addend_b[18:0] = {3'b000, sum32x8[63:48]};
  assign addend_a[37:19] = {2'b00, sum32x16_top};
  assign addend_a[56:38] = head32x16;
  assign addend_b[56:38] = {3'b000, sum32x8[63:48]};
  assign addend_a[75:57] = {2'b00, sum16x32[16:0]};
  assign addend_a[94:76] = {2'b00, sum16x32[33:17]};
  assign addend_a[113:95] = {2'b00, sum32x16_mid};
  assign addend_a[132:114] = {2'b00, sum16x32[50:34]};
  assign addend_b[37:19] = {1'b0, mv_cost};
  assign addend_b[132:57] = {4{1'b0, mv_cost}};

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_quarter
      assign addend_a[19*(7+p) +: 19] = {3'b000, sum32x8[16*p +: 16]};
      assign addend_a[19*(11+p) +: 19] = {3'b000, sum8x32[16*p +: 16]};
      assign addend_a[19*(15+p) +: 19] = {3'b000, sum16x16[16*p +: 16]};
    end
    for (p = 0; p < 8; p = p + 1) begin : g_eighth
      assign addend_a[19*(19+p) +: 19] = {4'b0000, sum16x8[15*p +: 15]};
      assign addend_a[19*(27+p) +: 19] = {4'b0000, sum8x16[15*p +: 15]};
    end
    for (p = 0; p < 16; p = p + 1) begin : g_cell
      assign addend_a[19*(35+p) +: 19] = {5'b00000, sum8x8[14*p +: 14]};
    end
    for (p = 7; p < 19; p = p + 1) begin : g_rate_quarter
      assign addend_b[19*p +: 19] = {1'b0, mv_cost_quarter};
    end
    for (p = 19; p < 35; p = p + 1) begin : g_rate_eighth
      assign addend_b[19*p +: 19] = {1'b0, mv_cost_eighth};
    end
    for (p = 35; p < 51; p = p + 1) begin : g_rate_cell
      assign addend_b[19*p +: 19] = {1'b0, mv_cost_cell};
    end
    for (p = 0; p < 51; p = p + 1) begin : g_cost
      assign cost_next[19*p +: 19] = addend_a[19*p +: 19] + addend_b[19*p +: 19];
    end
  endgenerate

  // Register costs and block information at E9
  always @(posedge clk) begin
    cost <= cost_next;
    cost_mvbx <= mvb_x[tag_par];
    cost_mvby <= mvb_y[tag_par];
    cost_pos <= block_pos[tag_par];
    cost_num <= block_num[tag_par];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_e7 <= 1'b0;
      valid_e8 <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      valid_e7 <= row_load[3];
      valid_e8 <= valid_e7;
      cost_valid <= valid_e8;
    end
  end

endmodule
