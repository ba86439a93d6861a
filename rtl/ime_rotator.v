// Window strip rotator

module ime_rotator (
  input               clk,
  input               rst_n,
  input               test_en,
  input      [2047:0] win_rd_data,
  input               rot_valid,
  input      [4:0]    rot_shift,
  input               rot_swap,
  input      [15:0]   rot_tag,
  output     [1023:0] win_row,
  output reg          win_valid,
  output reg [15:0]   win_tag
);

  reg         select_valid;
  reg  [15:0] select_tag;

  // E0 and E1 controls
  always @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_tag <= 16'd0;
      win_valid <= 1'b0;
      win_tag <= 16'd0;
    end else begin
      select_valid <= rot_valid;
      select_tag <= rot_tag;
      win_valid <= select_valid;
      win_tag <= select_tag;
    end
  end

  // Swap and shift each row
  // Every row keeps its own select copies behind its own clock gates. No select
  // net then spans the four slices, and each copy drives a quarter of the muxes.
  // Row j pairs bank j (even word) with bank 4+j (odd word).
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_row
      wire         select_clk;
      wire         row_clk;
      wire [255:0] even_word;
      wire [255:0] odd_word;
      reg  [3:0]   swap16_select;
      reg  [3:0]   shift4_select;
      reg  [3:0]   shift1_select;
      wire [503:0] even_left;
      wire [503:0] odd_left;
      wire [375:0] by16;
      wire [279:0] by4;
      wire [255:0] row_next;
      reg  [255:0] row_q;

      // E0 select registers
      ime_clock_gate u_select_gate (
        .clk(clk),
        .enable(rot_valid),
        .test_en(test_en),
        .gclk(select_clk)
      );

      // Decode the selects ahead of the register to keep the decoder out of
      // the select fan-out. Every 4:1 mux bit is then a plain AND-OR.
      always @(posedge select_clk) begin
        swap16_select <= 4'b0001 << {rot_shift[4], rot_swap};
        shift4_select <= 4'b0001 << rot_shift[3:2];
        shift1_select <= 4'b0001 << rot_shift[1:0];
      end

      // Feed the bank outputs straight into the muxes
      // There is no read register. The 218 ps SRAM clock-to-output leaves
      // about 600 ps of the cycle after E0 for the three mux levels.
      assign even_word = win_rd_data[256*j +: 256];
      assign odd_word = win_rd_data[256*(4+j) +: 256];
      assign even_left = {odd_word[247:0], even_word};
      assign odd_left = {even_word[247:0], odd_word};

      // Put the left word low and shift by 0 or 16 pixels
      // Each level keeps only the pixels that the later levels can reach.
      assign by16 = ({376{swap16_select[0]}} & even_left[375:0])
                  | ({376{swap16_select[1]}} & odd_left[375:0])
                  | ({376{swap16_select[2]}} & even_left[503:128])
                  | ({376{swap16_select[3]}} & odd_left[503:128]);

      // Shift by 0, 4, 8 or 12 pixels
      assign by4 = ({280{shift4_select[0]}} & by16[279:0])
                 | ({280{shift4_select[1]}} & by16[311:32])
                 | ({280{shift4_select[2]}} & by16[343:64])
                 | ({280{shift4_select[3]}} & by16[375:96]);

      // Shift by 0 to 3 pixels
      assign row_next = ({256{shift1_select[0]}} & by4[255:0])
                      | ({256{shift1_select[1]}} & by4[263:8])
                      | ({256{shift1_select[2]}} & by4[271:16])
                      | ({256{shift1_select[3]}} & by4[279:24]);

      // E1 row registers
      ime_clock_gate u_row_gate (
        .clk(clk),
        .enable(select_valid),
        .test_en(test_en),
        .gclk(row_clk)
      );

      always @(posedge row_clk) begin
        row_q <= row_next;
      end

      assign win_row[256*j +: 256] = row_q;
    end
  endgenerate

endmodule
