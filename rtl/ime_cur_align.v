// Current strip row alignment

module ime_cur_align (
  input               clk,
  input               rst_n,
  input               test_en,
  input      [1023:0] cur_rd_data,
  input               cur_valid,
  input      [1:0]    cur_rot,
  output reg [1023:0] cur_row
);

  wire          select_clk;
  wire          align_clk;
  wire          hold_clk;
  wire          row_clk;
  reg  [3:0]    rot_select;
  reg  [1023:0] align_q;
  reg  [1023:0] hold_q;
  reg           select_valid;
  reg           align_valid;
  reg           hold_valid;
  wire [1023:0] align_next;

  // E-2 rotation select
  ime_clock_gate u_select_gate (
    .clk(clk),
    .enable(cur_valid),
    .test_en(test_en),
    .gclk(select_clk)
  );

  always @(posedge select_clk) begin
    rot_select <= 4'b0001 << cur_rot;
  end

  // Rotate the bank outputs onto PE rows
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_row
      assign align_next[256*j +: 256] = ({256{rot_select[0]}} & cur_rd_data[256*j +: 256])
                                      | ({256{rot_select[1]}} & cur_rd_data[256*((j+3)%4) +: 256])
                                      | ({256{rot_select[2]}} & cur_rd_data[256*((j+2)%4) +: 256])
                                      | ({256{rot_select[3]}} & cur_rd_data[256*((j+1)%4) +: 256]);
    end
  endgenerate

  // E-1 aligned rows
  ime_clock_gate u_align_gate (
    .clk(clk),
    .enable(select_valid),
    .test_en(test_en),
    .gclk(align_clk)
  );

  always @(posedge align_clk) begin
    align_q <= align_next;
  end

  // E0 transport
  ime_clock_gate u_hold_gate (
    .clk(clk),
    .enable(align_valid),
    .test_en(test_en),
    .gclk(hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_q <= align_q;
  end

  // E1 output
  ime_clock_gate u_row_gate (
    .clk(clk),
    .enable(hold_valid),
    .test_en(test_en),
    .gclk(row_clk)
  );

  always @(posedge row_clk) begin
    cur_row <= hold_q;
  end

  // Stage valids
  always @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      align_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      select_valid <= cur_valid;
      align_valid <= select_valid;
      hold_valid <= align_valid;
    end
  end

endmodule
