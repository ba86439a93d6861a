// Integer motion estimation engine

module ime (
  input          clk,
  input          rst_n,
  input          hclk,
  input          ahb_hresetn,
  input  [255:0] pix_tdata,
  input          pix_tdest,
  input          pix_tuser,
  // The bank counters mark the end of a column or block, so tlast is not
  // read. A misplaced tlast is not detected.
  /* verilator lint_off UNUSEDSIGNAL */
  input          pix_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input          pix_tvalid,
  output         pix_tready,
  input  [31:0]  pred_data,
  input          pred_valid,
  output         pred_ready,
  output [63:0]  res_data,
  output         res_valid,
  input          res_ready,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,
  input          scan_en,
  input          scan_mode,
  // The scan chains are stitched into the netlist after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // Core reset
  // rst_n is sampled on clk for assertion and release alike, so the ports and
  // the core change only at clk edges. Two copies of the synchronizer output
  // take the same edge, one for the core and one for the port gates, so that
  // the gates stay off the far end of the core reset tree and close in
  // exactly the cycles in which the core is in reset. Scan mode takes the pin
  // directly so that the tester controls every flop.
  wire rst_sync_n;
  reg  rst_core_q;
  reg  rst_port_q;
  wire core_rst_n;
  wire port_rst_n;

  ime_sync u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_sync_n)
  );

  (* keep *)
  always @(posedge clk) begin
    rst_core_q <= rst_sync_n;
    rst_port_q <= rst_sync_n;
  end

  assign core_rst_n = scan_mode ? rst_n : rst_core_q;
  assign port_rst_n = scan_mode ? rst_n : rst_port_q;

  // Gate the handshake outputs
  wire pix_tready_q;
  wire pred_ready_q;
  wire res_valid_q;

  assign pix_tready = pix_tready_q & port_rst_n;
  assign pred_ready = pred_ready_q & port_rst_n;
  assign res_valid = res_valid_q & port_rst_n;

  // Search control
  wire [15:0]   lambda_next;
  wire [6:0]    wbase_next;
  wire          param_busy;
  wire [2:0]    win_done;
  wire [2:0]    row_start;
  wire          row_start_seen;
  wire [3:0]    cur_done;
  wire          buf_empty;
  wire          buf_load;
  wire          slot_req;
  wire          strip_issue;
  wire          strip_issue_d2;
  wire          search_busy;
  wire [2:0]    win_base;
  wire [3:0]    cur_hold;
  wire          row_start_take;
  wire          win_rd_en;
  wire [47:0]   win_rd_addr;
  wire          cur_rd_en;
  wire [23:0]   cur_rd_addr;
  wire          rot_valid;
  wire [4:0]    rot_shift;
  wire          rot_swap;
  wire [15:0]   rot_tag;
  wire          cur_valid;
  wire [1:0]    cur_rot;
  wire          blk_start;
  wire          blk_par;
  wire [11:0]   blk_px;
  wire [11:0]   blk_py;
  wire [8:0]    blk_mvbx;
  wire [8:0]    blk_mvby;
  wire [15:0]   blk_lambda;
  wire [1:0]    blk_pos;
  wire [11:0]   blk_num;
  wire          status_busy;

  ime_search_ctrl u_search (
    .clk(clk),
    .rst_n(core_rst_n),
    .pred_data(pred_data),
    .pred_valid(pred_valid),
    .lambda_next(lambda_next),
    .wbase_next(wbase_next),
    .param_busy(param_busy),
    .win_done(win_done),
    .row_start(row_start),
    .row_start_seen(row_start_seen),
    .cur_done(cur_done),
    .buf_empty(buf_empty),
    .buf_load(buf_load),
    .slot_req(slot_req),
    .pred_ready_q(pred_ready_q),
    .strip_issue(strip_issue),
    .strip_issue_d2(strip_issue_d2),
    .busy(search_busy),
    .win_base(win_base),
    .cur_hold(cur_hold),
    .row_start_take(row_start_take),
    .win_rd_en(win_rd_en),
    .win_rd_addr(win_rd_addr),
    .cur_rd_en(cur_rd_en),
    .cur_rd_addr(cur_rd_addr),
    .rot_valid(rot_valid),
    .rot_shift(rot_shift),
    .rot_swap(rot_swap),
    .rot_tag(rot_tag),
    .cur_valid(cur_valid),
    .cur_rot(cur_rot),
    .blk_start(blk_start),
    .blk_par(blk_par),
    .blk_px(blk_px),
    .blk_py(blk_py),
    .blk_mvbx(blk_mvbx),
    .blk_mvby(blk_mvby),
    .blk_lambda(blk_lambda),
    .blk_pos(blk_pos),
    .blk_num(blk_num),
    .status_busy(status_busy)
  );

  // Fill
  wire [7:0]    win_wr_en;
  wire [47:0]   win_wr_addr;
  wire [1023:0] win_wr_data;
  wire [3:0]    cur_wr_en;
  wire [23:0]   cur_wr_addr;
  wire [1023:0] cur_wr_data;

  ime_fill u_fill (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .pix_tdata(pix_tdata),
    .pix_tdest(pix_tdest),
    .pix_tuser(pix_tuser),
    .pix_tvalid(pix_tvalid),
    .strip_issue(strip_issue),
    .strip_issue_d2(strip_issue_d2),
    .busy(search_busy),
    .win_base(win_base),
    .cur_hold(cur_hold),
    .row_start_take(row_start_take),
    .pix_tready_q(pix_tready_q),
    .slot_req(slot_req),
    .win_done(win_done),
    .row_start(row_start),
    .row_start_seen(row_start_seen),
    .cur_done(cur_done),
    .win_wr_en(win_wr_en),
    .win_wr_addr(win_wr_addr),
    .win_wr_data(win_wr_data),
    .cur_wr_en(cur_wr_en),
    .cur_wr_addr(cur_wr_addr),
    .cur_wr_data(cur_wr_data)
  );

  // Window banks
  // Bank {w[0], y[1:0]}: banks 0 to 3 hold even words, 4 to 7 odd words.
  // Staging entry j feeds banks j and 4+j.
  wire [2047:0] win_rd_data;

  ime_sram_64x256 u_win_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(win_rd_en),
    .rd_addr(win_rd_addr[5:0]),
    .rd_data(win_rd_data[255:0]),
    .wr_en(win_wr_en[0]),
    .wr_addr(win_wr_addr[5:0]),
    .wr_data(win_wr_data[255:0])
  );

  ime_sram_64x256 u_win_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(win_rd_en),
    .rd_addr(win_rd_addr[11:6]),
    .rd_data(win_rd_data[511:256]),
    .wr_en(win_wr_en[1]),
    .wr_addr(win_wr_addr[11:6]),
    .wr_data(win_wr_data[511:256])
  );

  ime_sram_64x256 u_win_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(win_rd_en),
    .rd_addr(win_rd_addr[17:12]),
    .rd_data(win_rd_data[767:512]),
    .wr_en(win_wr_en[2]),
    .wr_addr(win_wr_addr[17:12]),
    .wr_data(win_wr_data[767:512])
  );

  ime_sram_64x256 u_win_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(win_rd_en),
    .rd_addr(win_rd_addr[23:18]),
    .rd_data(win_rd_data[1023:768]),
    .wr_en(win_wr_en[3]),
    .wr_addr(win_wr_addr[23:18]),
    .wr_data(win_wr_data[1023:768])
  );

  ime_sram_64x256 u_win_bank4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(win_rd_en),
    .rd_addr(win_rd_addr[29:24]),
    .rd_data(win_rd_data[1279:1024]),
    .wr_en(win_wr_en[4]),
    .wr_addr(win_wr_addr[29:24]),
    .wr_data(win_wr_data[255:0])
  );

  ime_sram_64x256 u_win_bank5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(win_rd_en),
    .rd_addr(win_rd_addr[35:30]),
    .rd_data(win_rd_data[1535:1280]),
    .wr_en(win_wr_en[5]),
    .wr_addr(win_wr_addr[35:30]),
    .wr_data(win_wr_data[511:256])
  );

  ime_sram_64x256 u_win_bank6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(win_rd_en),
    .rd_addr(win_rd_addr[41:36]),
    .rd_data(win_rd_data[1791:1536]),
    .wr_en(win_wr_en[6]),
    .wr_addr(win_wr_addr[41:36]),
    .wr_data(win_wr_data[767:512])
  );

  ime_sram_64x256 u_win_bank7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(win_rd_en),
    .rd_addr(win_rd_addr[47:42]),
    .rd_data(win_rd_data[2047:1792]),
    .wr_en(win_wr_en[7]),
    .wr_addr(win_wr_addr[47:42]),
    .wr_data(win_wr_data[1023:768])
  );

  // Current banks
  wire [1023:0] cur_rd_data;

  ime_sram_64x256 u_cur_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(cur_rd_en),
    .rd_addr(cur_rd_addr[5:0]),
    .rd_data(cur_rd_data[255:0]),
    .wr_en(cur_wr_en[0]),
    .wr_addr(cur_wr_addr[5:0]),
    .wr_data(cur_wr_data[255:0])
  );

  ime_sram_64x256 u_cur_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(cur_rd_en),
    .rd_addr(cur_rd_addr[11:6]),
    .rd_data(cur_rd_data[511:256]),
    .wr_en(cur_wr_en[1]),
    .wr_addr(cur_wr_addr[11:6]),
    .wr_data(cur_wr_data[511:256])
  );

  ime_sram_64x256 u_cur_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(cur_rd_en),
    .rd_addr(cur_rd_addr[17:12]),
    .rd_data(cur_rd_data[767:512]),
    .wr_en(cur_wr_en[2]),
    .wr_addr(cur_wr_addr[17:12]),
    .wr_data(cur_wr_data[767:512])
  );

  ime_sram_64x256 u_cur_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_en(cur_rd_en),
    .rd_addr(cur_rd_addr[23:18]),
    .rd_data(cur_rd_data[1023:768]),
    .wr_en(cur_wr_en[3]),
    .wr_addr(cur_wr_addr[23:18]),
    .wr_data(cur_wr_data[1023:768])
  );

  // Window strip alignment
  wire [1023:0] win_row;
  wire          win_valid;
  wire [15:0]   win_tag;

  ime_rotator u_rotator (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .win_rd_data(win_rd_data),
    .rot_valid(rot_valid),
    .rot_shift(rot_shift),
    .rot_swap(rot_swap),
    .rot_tag(rot_tag),
    .win_row(win_row),
    .win_valid(win_valid),
    .win_tag(win_tag)
  );

  // Current strip alignment
  wire [1023:0] cur_row;

  ime_cur_align u_cur_align (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .cur_rd_data(cur_rd_data),
    .cur_valid(cur_valid),
    .cur_rot(cur_rot),
    .cur_row(cur_row)
  );

  // Absolute differences
  wire [175:0] slice_sum;
  wire         pe_valid;
  wire [15:0]  pe_tag;

  ime_pe_array u_pe_array (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .win_row(win_row),
    .win_valid(win_valid),
    .win_tag(win_tag),
    .cur_row(cur_row),
    .slice_sum(slice_sum),
    .pe_valid(pe_valid),
    .pe_tag(pe_tag)
  );

  // 8x8 row sums
  wire [55:0] sad_row;
  wire        sad_valid;
  wire [15:0] sad_tag;

  ime_sad_acc u_sad_acc (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .slice_sum(slice_sum),
    .pe_valid(pe_valid),
    .pe_tag(pe_tag),
    .sad_row(sad_row),
    .sad_valid(sad_valid),
    .sad_tag(sad_tag)
  );

  // Partition costs
  wire [968:0] cost;
  wire         cost_valid;
  wire [4:0]   cost_dxi;
  wire [4:0]   cost_dyi;
  wire         cost_first;
  wire         cost_last;
  wire [8:0]   cost_mvbx;
  wire [8:0]   cost_mvby;
  wire [1:0]   cost_pos;
  wire [11:0]  cost_num;

  ime_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .sad_row(sad_row),
    .sad_valid(sad_valid),
    .sad_tag(sad_tag),
    .blk_start(blk_start),
    .blk_par(blk_par),
    .blk_px(blk_px),
    .blk_py(blk_py),
    .blk_mvbx(blk_mvbx),
    .blk_mvby(blk_mvby),
    .blk_lambda(blk_lambda),
    .blk_pos(blk_pos),
    .blk_num(blk_num),
    .cost(cost),
    .cost_valid(cost_valid),
    .cost_dxi(cost_dxi),
    .cost_dyi(cost_dyi),
    .cost_first(cost_first),
    .cost_last(cost_last),
    .cost_mvbx(cost_mvbx),
    .cost_mvby(cost_mvby),
    .cost_pos(cost_pos),
    .cost_num(cost_num)
  );

  // Best costs
  wire         trk_full;
  wire [968:0] best_cost;
  wire [254:0] best_dxi;
  wire [254:0] best_dyi;
  wire [8:0]   trk_mvbx;
  wire [8:0]   trk_mvby;
  wire [1:0]   trk_pos;
  wire [11:0]  trk_num;

  ime_tracker u_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .cost(cost),
    .cost_valid(cost_valid),
    .cost_dxi(cost_dxi),
    .cost_dyi(cost_dyi),
    .cost_first(cost_first),
    .cost_last(cost_last),
    .cost_mvbx(cost_mvbx),
    .cost_mvby(cost_mvby),
    .cost_pos(cost_pos),
    .cost_num(cost_num),
    .buf_empty(buf_empty),
    .trk_full(trk_full),
    .buf_load(buf_load),
    .best_cost(best_cost),
    .best_dxi(best_dxi),
    .best_dyi(best_dyi),
    .trk_mvbx(trk_mvbx),
    .trk_mvby(trk_mvby),
    .trk_pos(trk_pos),
    .trk_num(trk_num)
  );

  // Result drain
  wire [15:0] blocks_done;
  wire        count_due;
  wire        results_pending;

  ime_result_buf u_result_buf (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .cost_valid(cost_valid),
    .cost_last(cost_last),
    .trk_full(trk_full),
    .buf_load(buf_load),
    .best_cost(best_cost),
    .best_dxi(best_dxi),
    .best_dyi(best_dyi),
    .trk_mvbx(trk_mvbx),
    .trk_mvby(trk_mvby),
    .trk_pos(trk_pos),
    .trk_num(trk_num),
    .res_ready(res_ready),
    .res_data_q(res_data),
    .res_valid_q(res_valid_q),
    .buf_empty(buf_empty),
    .count_due(count_due),
    .blocks_done(blocks_done)
  );

  // Registers
  // A block is pending from its tracker until its count is in blocks_done.
  assign results_pending = trk_full | ~buf_empty | count_due;

  ime_regs u_regs (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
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
    .clk(clk),
    .rst_n(core_rst_n),
    .search_busy(status_busy),
    .results_pending(results_pending),
    .blocks_done(blocks_done),
    .lambda_next(lambda_next),
    .wbase_next(wbase_next),
    .param_busy(param_busy)
  );

endmodule
