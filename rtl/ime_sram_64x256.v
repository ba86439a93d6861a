// Single-port SRAM wrapper

module ime_sram_64x256 (
  input          clk,
  // Only the assertion reads the reset, so that it holds off until reset has acted
  /* verilator lint_off UNUSEDSIGNAL */
  input          rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input          rd_en,
  input  [5:0]   rd_addr,
  output [255:0] rd_data,
  input          wr_en,
  input  [5:0]   wr_addr,
  input  [255:0] wr_data
);

  wire [5:0] addr;

  assign addr = wr_en ? wr_addr : rd_addr;

  fakeram7_64x256 u_ram (
    .rd_out(rd_data),
    .addr_in(addr),
    .we_in(wr_en),
    .wd_in(wr_data),
    .clk(clk),
    .ce_in(rd_en | wr_en)
  );

  // The macro has one port, so a read and a write never share a cycle
  always @(posedge clk) begin
    assert (!rst_n || !(rd_en && wr_en));
  end

endmodule
