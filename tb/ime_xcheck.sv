// Unknown outputs after reset

`timescale 1ns/1ps

module ime_xcheck;

  real period_ns = 0.8928;
  real hclk_period_ns = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'bx;
  logic ahb_hresetn = 1'bx;

  // Idle sources
  // Valid and select are low. Data is unknown, as a source may leave it
  // while valid is low, so that nothing may depend on it.
  logic [255:0] pix_tdata = 'x;
  logic pix_tdest = 1'bx;
  logic pix_tuser = 1'bx;
  logic pix_tlast = 1'bx;
  logic pix_tvalid = 1'b0;
  logic [31:0] pred_data = 'x;
  logic pred_valid = 1'b0;
  logic res_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready = 1'b1;

  wire pix_tready;
  wire pred_ready;
  wire [63:0] res_data;
  wire res_valid;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [15:0] scan_out;

  ime dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .pix_tdata(pix_tdata),
    .pix_tdest(pix_tdest),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pred_data(pred_data),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(period_ns / 2) clk = ~clk;
  always #(hclk_period_ns / 2) hclk = ~hclk;

  int cycles = 2000;
  bit watching = 1'b0;
  int errors = 0;
  int core_cycles = 0;
  int fabric_cycles = 0;

  // Report every change to an unknown value once both resets are over
  task automatic unknown(input string name, input logic [63:0] value, input int width = 1);
    string bits;
    if (watching && $isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        bits = "";
        for (int i = width - 1; i >= 0; i--) begin
          bits = {bits, $sformatf("%b", value[i])};
        end
        $display("  %0.3f ns: %s is %s", $realtime, name, bits);
      end
    end
  endtask

  always @(pix_tready) unknown("pix_tready", 64'(pix_tready));
  always @(pred_ready) unknown("pred_ready", 64'(pred_ready));
  always @(res_valid) unknown("res_valid", 64'(res_valid));
  always @(res_data) if (res_valid === 1'b1) unknown("res_data", res_data, 64);
  always @(ahb_hreadyout) unknown("ahb_hreadyout", 64'(ahb_hreadyout));
  always @(ahb_hresp) unknown("ahb_hresp", 64'(ahb_hresp));
  always @(ahb_hrdata) unknown("ahb_hrdata", 64'(ahb_hrdata), 32);

  // Sample at every edge of either clock
  always @(posedge clk) begin
    if (watching) begin
      core_cycles++;
      unknown("pix_tready", 64'(pix_tready));
      unknown("pred_ready", 64'(pred_ready));
      unknown("res_valid", 64'(res_valid));
      if (res_valid === 1'b1) begin
        unknown("res_data", res_data, 64);
      end
    end
  end

  always @(posedge hclk) begin
    if (watching) begin
      fabric_cycles++;
      unknown("ahb_hreadyout", 64'(ahb_hreadyout));
      unknown("ahb_hresp", 64'(ahb_hresp));
      unknown("ahb_hrdata", 64'(ahb_hrdata), 32);
    end
  end

  // Read a register over AHB and check the data phase
  task automatic read_register(input logic [11:0] address);
    @(posedge hclk);
    #0.05;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1 && !$isunknown(ahb_hreadyout));
    #0.05;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1 && !$isunknown(ahb_hreadyout));
    $display("  read 0x%03h: %h, hresp %b", address, ahb_hrdata, ahb_hresp);
    unknown("ahb_hrdata", 64'(ahb_hrdata), 32);
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // Assert both resets from power-up, then release them on their own clocks
    // rst_n is released away from a clk edge, ahb_hresetn just after an
    // hclk edge as an AHB master does.
    $display("Asserting rst_n and ahb_hresetn");
    #0.1;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    $display("  %0.3f ns: rst_n released", $realtime);
    @(posedge hclk);
    #0.05;
    ahb_hresetn = 1'b1;
    $display("  %0.3f ns: ahb_hresetn released", $realtime);

    // Watch the outputs with the sources idle
    watching = 1'b1;
    unknown("pix_tready", 64'(pix_tready));
    unknown("pred_ready", 64'(pred_ready));
    unknown("res_valid", 64'(res_valid));
    unknown("ahb_hreadyout", 64'(ahb_hreadyout));
    unknown("ahb_hresp", 64'(ahb_hresp));
    unknown("ahb_hrdata", 64'(ahb_hrdata), 32);
    $display("Watching outputs for %0d clk cycles", cycles);
    repeat (cycles) @(posedge clk);
    $display("  %0d clk and %0d hclk edges, %0d unknown values", core_cycles, fabric_cycles, errors);
    $display("  pix_tready %b, pred_ready %b, res_valid %b, ahb_hreadyout %b, ahb_hresp %b",
      pix_tready, pred_ready, res_valid, ahb_hreadyout, ahb_hresp);

    // Read every register once
    // res_data is checked only while res_valid is high, which an idle run
    // never reaches.
    $display("Reading the registers");
    read_register(12'h000);
    read_register(12'h004);
    read_register(12'h008);
    $display("  %0d unknown values in all", errors);
    if (errors == 0) begin
      $display("No output unknown after reset");
    end else begin
      $display("Unknown outputs after reset");
    end
    $finish;
  end

endmodule
