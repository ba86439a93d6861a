// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CORE_CHAINS = 15;
  localparam int CYCLES = 2400;
  localparam int LEAST_COMPARED = 256;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  ime dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .ahb_hresetn(1'b1),
    .pix_tdata(256'd0),
    .pix_tdest(1'b0),
    .pix_tuser(1'b0),
    .pix_tlast(1'b0),
    .pix_tvalid(1'b0),
    .pix_tready(),
    .pred_data(32'd0),
    .pred_valid(1'b0),
    .pred_ready(),
    .res_data(),
    .res_valid(),
    .res_ready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int length [CHAINS];
  bit inverted [CHAINS];

  // Find the delay and polarity at which scan_out repeats scan_in
  function automatic void measure(int chain);
    length[chain] = -1;
    for (int delay = 1; delay <= CYCLES - LEAST_COMPARED && length[chain] < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && length[chain] < 0; polarity++) begin
        bit same;
        same = 1'b1;
        for (int t = delay; t < CYCLES && same; t++) begin
          same = seen[chain][t] == (sent[chain][t - delay] ^ polarity[0]);
        end
        if (same) begin
          length[chain] = delay;
          inverted[chain] = polarity[0];
        end
      end
    end
  endfunction

  initial begin
    int clk_flops;
    int hclk_flops;
    int shortest;
    int core_total;
    int failures;

    if (!$value$plusargs("clk_flops=%d", clk_flops) || !$value$plusargs("hclk_flops=%d", hclk_flops)) begin
      $display("+clk_flops and +hclk_flops are required");
      $finish;
    end
    shortest = clk_flops / CORE_CHAINS;

    // Shift random data through every chain
    // scan_out is sampled and scan_in changed in the low phase, so after a
    // chain of L flops scan_out at cycle t shows scan_in of cycle t - L.
    $display("Shifting %0d cycles with scan_mode and scan_en high", CYCLES);
    for (int t = 0; t < CYCLES; t++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = 1'($urandom_range(1));
        scan_in[chain] = sent[chain][t];
      end
      #5;
      clk = 1'b1;
      hclk = 1'b1;
      #5;
      clk = 1'b0;
      hclk = 1'b0;
      if (t % 600 == 599) begin
        $display("  cycle %0d", t + 1);
      end
    end

    // Compare lengths and polarity with the flop counts
    // The clk flops are split evenly over chains 0 to 14, and every scan
    // flop inverts, so a chain of odd length inverts its data. An ECO that
    // adds flops to chains states each clk chain's length (+length_N), and
    // that length must then be met exactly.
    failures = 0;
    core_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit ok;
      measure(chain);
      if (chain < CORE_CHAINS) begin
        string name;
        int stated;
        name = $sformatf("length_%0d=%%d", chain);
        if ($value$plusargs(name, stated)) begin
          ok = length[chain] == stated;
        end else begin
          ok = length[chain] == shortest || length[chain] == shortest + 1;
        end
        core_total += length[chain];
      end else begin
        ok = length[chain] == hclk_flops;
      end
      ok = ok && length[chain] > 0 && inverted[chain] == length[chain][0];
      if (length[chain] < 0) begin
        $display("  chain %2d  scan_out never repeats scan_in  FAIL", chain);
      end else begin
        $display("  chain %2d  %s  length %4d  %s  %s", chain, chain < CORE_CHAINS ? "clk " : "hclk",
          length[chain], inverted[chain] ? "inverted    " : "not inverted", ok ? "ok" : "FAIL");
      end
      failures += ok ? 0 : 1;
    end
    $display("  clk chains hold %0d flops of %0d, hclk chain %0d of %0d", core_total, clk_flops,
      length[CHAINS - 1], hclk_flops);
    if (core_total != clk_flops) begin
      failures++;
    end

    if (failures == 0) begin
      $display("Every chain shifts as expected");
    end else begin
      $display("%0d chain figures wrong", failures);
    end
    $finish;
  end

endmodule
