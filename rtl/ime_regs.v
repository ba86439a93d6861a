// Register file and clock crossings

module ime_regs (
  input             hclk,
  input             ahb_hresetn,
  input             ahb_hsel,
  input      [11:0] ahb_haddr,
  // HTRANS[0] (sequential) and HSIZE[2] carry nothing for single word
  // registers.
  /* verilator lint_off UNUSEDSIGNAL */
  input      [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input             ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [2:0]  ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  // Register bits sit in the two low byte lanes only.
  /* verilator lint_off UNUSEDSIGNAL */
  input      [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input             ahb_hready,
  output            ahb_hreadyout,
  output reg [31:0] ahb_hrdata,
  output            ahb_hresp,
  input             clk,
  input             rst_n,
  input             search_busy,
  input             results_pending,
  input      [15:0] blocks_done,
  output reg [15:0] lambda_next,
  output reg [6:0]  wbase_next,
  output            param_busy
);

  // Crossing handshakes
  reg  xreq;
  reg  xack;
  reg  refresh;
  reg  sreq;
  reg  sack;
  wire xreq_sync;
  wire xack_sync;
  wire refresh_sync;
  wire sreq_sync;
  wire sack_sync;

  // Complete every transfer at once
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Address phase decode
  wire       take;
  wire       sel_lambda;
  wire       sel_wbase;
  wire       sel_status;
  wire [1:0] lanes;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign sel_lambda = ahb_haddr[11:2] == 10'd0;
  assign sel_wbase = ahb_haddr[11:2] == 10'd1;
  assign sel_status = ahb_haddr[11:2] == 10'd2;
  assign lanes[0] = ahb_hsize[1] | (~ahb_haddr[1] & (ahb_hsize[0] | ~ahb_haddr[0]));
  assign lanes[1] = ahb_hsize[1] | (~ahb_haddr[1] & (ahb_hsize[0] | ahb_haddr[0]));

  // Write data phase
  reg        write_lambda;
  reg        write_wbase;
  reg [1:0]  write_lanes;
  wire       write_param;

  assign write_param = write_lambda | write_wbase;

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      write_lambda <= 1'b0;
      write_wbase <= 1'b0;
    end else begin
      write_lambda <= take & ahb_hwrite & sel_lambda;
      write_wbase <= take & ahb_hwrite & sel_wbase;
    end
  end

  always @(posedge hclk) begin
    if (take) begin
      write_lanes <= lanes;
    end
  end

  // Register values after the write in its data phase
  reg  [15:0] lambda_q;
  reg  [6:0]  wbase_q;
  wire [15:0] lambda_new;
  wire [6:0]  wbase_new;

  assign lambda_new[7:0] = (write_lambda & write_lanes[0]) ? ahb_hwdata[7:0] : lambda_q[7:0];
  assign lambda_new[15:8] = (write_lambda & write_lanes[1]) ? ahb_hwdata[15:8] : lambda_q[15:8];
  assign wbase_new = (write_wbase & write_lanes[0]) ? ahb_hwdata[6:0] : wbase_q;

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      lambda_q <= 16'd0;
      wbase_q <= 7'd32;
    end else if (write_param) begin
      lambda_q <= lambda_new;
      wbase_q <= wbase_new;
    end
  end

  // Parameter crossing, fabric side
  reg        resend;
  reg        update_pending;
  reg  [1:0] settle;
  wire       cross_idle;
  wire       cross_start;
  wire       xreq_next;

  ime_sync u_xack_sync (
    .clk(hclk),
    .d(xack),
    .q(xack_sync)
  );

  ime_sync u_refresh_sync (
    .clk(hclk),
    .d(refresh),
    .q(refresh_sync)
  );

  // Hold the crossing for two cycles after a fabric reset
  // A request cut by the reset can still reach the core through its
  // synchronizer, and the core may take the values and acknowledge late.
  // The wait covers both at the clock ratio of the design, so the transfer
  // register never changes while the core may sample it.
  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      settle <= 2'd0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Start a crossing only when the handshake is fully idle
  // A write during a crossing completes at once and marks the values for a
  // second crossing, which starts once the first has ended, so the core
  // ends with the last values written.
  assign cross_idle = ~xreq & ~xack_sync & settle[1];
  assign cross_start = cross_idle & (write_param | resend | refresh_sync);
  assign xreq_next = cross_start | (xreq & ~xack_sync);

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      xreq <= 1'b0;
    end else begin
      xreq <= xreq_next;
    end
  end

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      resend <= 1'b0;
    end else if (cross_start) begin
      resend <= 1'b0;
    end else if (write_param) begin
      resend <= 1'b1;
    end
  end

  // Values carried by the crossing
  // These copies have no reset, so that a fabric reset in mid-crossing still
  // hands the core a consistent pair of the values written before it. They
  // load only at the start of a crossing.
  reg  [15:0] lambda_cross;
  reg  [6:0]  wbase_cross;

  always @(posedge hclk) begin
    if (cross_start) begin
      lambda_cross <= lambda_new;
      wbase_cross <= wbase_new;
    end
  end

  // Flag a written value until its crossing has ended
  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      update_pending <= 1'b0;
    end else if (write_param) begin
      update_pending <= 1'b1;
    end else if (cross_idle & ~resend) begin
      update_pending <= 1'b0;
    end
  end

  // Status crossing, fabric side
  reg  [17:0] status_q;
  reg  [17:0] status_hold;

  ime_sync u_sack_sync (
    .clk(hclk),
    .d(sack),
    .q(sack_sync)
  );

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      sreq <= 1'b0;
    end else if (sreq & sack_sync) begin
      sreq <= 1'b0;
    end else if (~sreq & ~sack_sync) begin
      sreq <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      status_q <= 18'd0;
    end else if (sreq & sack_sync) begin
      status_q <= status_hold;
    end
  end

  // Read data
  // A read right behind a write to the same register returns the written
  // value.
  wire [31:0] read_value;

  assign read_value = sel_lambda ? {16'd0, lambda_new} :
                      sel_wbase ? {25'd0, wbase_new} :
                      sel_status ? {status_q[17:2], 13'd0, update_pending | write_param, status_q[1:0]} :
                      32'd0;

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (take & ~ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // Parameter crossing, core side
  wire capture;

  ime_sync u_xreq_sync (
    .clk(clk),
    .d(xreq),
    .q(xreq_sync)
  );

  assign capture = xreq_sync & ~xack;
  assign param_busy = refresh | capture;

  always @(posedge clk) begin
    if (!rst_n) begin
      xack <= 1'b0;
    end else if (capture) begin
      xack <= 1'b1;
    end else if (~xreq_sync) begin
      xack <= 1'b0;
    end
  end

  // Fetch the registers again after a core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      refresh <= 1'b1;
    end else if (capture) begin
      refresh <= 1'b0;
    end
  end

  // The fabric holds both copies while xreq is up
  always @(posedge clk) begin
    if (capture) begin
      lambda_next <= lambda_cross;
      wbase_next <= wbase_cross;
    end
  end

  // Status crossing, core side
  wire status_capture;

  ime_sync u_sreq_sync (
    .clk(clk),
    .d(sreq),
    .q(sreq_sync)
  );

  assign status_capture = sreq_sync & ~sack;

  always @(posedge clk) begin
    if (!rst_n) begin
      sack <= 1'b0;
    end else if (status_capture) begin
      sack <= 1'b1;
    end else if (~sreq_sync) begin
      sack <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (status_capture) begin
      status_hold <= {blocks_done, results_pending, search_busy};
    end
  end

endmodule
