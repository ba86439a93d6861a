// Two-flop synchronizer

module ime_sync (
  input      clk,
  input      d,
  output reg q
);

  reg meta;

  // Sample twice
  // The flops are kept so that synthesis never merges two synchronizers of
  // one signal or moves logic between their stages.
  (* keep *)
  always @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
