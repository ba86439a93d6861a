// Two-flop synchronizer

module ime_sync (
  input      clk,
  input      clear_n,
  input      d,
  output reg q
);

  reg meta;

  // Clear asynchronously, release through both flops
  // The flops are kept, because synthesis would otherwise merge the reset
  // synchronizer with its copy for the port gates.
  (* keep *)
  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
