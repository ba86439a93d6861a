// Motion estimation engine testbench

`timescale 1ns/1ps

module ime_tb;

  // Case storage sizes
  localparam int MAX_BEATS = 16384;
  localparam int MAX_PREDS = 1024;
  localparam int MAX_RESULTS = 65536;
  localparam int MAX_WRITES = 256;
  localparam int LOG_SIZE = 4096;

  // Throughput budget of one block slot
  localparam int SLOT_CYCLES = 2390;
  localparam int SLOT_BEATS = 96;

  // Mean interval in a full-height row that the fill schedule gives: 2,381 cycles and at most two a burst
  localparam int ROW_INTERVAL_CYCLES = 2383;

  // Edges after a predictor transfer: the latest last tracker update, and the
  // buffer load of a search that gives no fill slot
  localparam int LAST_UPDATE_EDGES = 2335;
  localparam int PLAIN_LOAD_EDGES = 2326;

  // Fill slots that a search may grant, each a cycle later to the results
  localparam int MAX_FILL_SLOTS = 10;

  // Block time and interval that the schedule gives the workload's row
  localparam int WORKLOAD_BLOCK_CYCLES = 2387;
  localparam int WORKLOAD_INTERVAL_CYCLES = 2372;

  // Register offsets and reset values
  localparam logic [11:0] LAMBDA = 12'h000;
  localparam logic [11:0] WINDOW_BASE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [15:0] LAMBDA_RESET = 16'h0000;
  localparam logic [6:0] WINDOW_BASE_RESET = 7'h20;
  localparam logic [15:0] BEFORE_FIRST = 16'hffff;

  // Run modes
  localparam int SOURCE_DUTY = 0;
  localparam int SOURCE_RATE = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_DRAIN = 3;
  localparam int SOURCE_ORDER = 3;
  localparam int PORT_NONE = 0;
  localparam int PORT_PIX = 1;
  localparam int PORT_PRED = 2;
  localparam int PORT_RES = 3;

  // Reset lengths
  localparam int CORE_RESET_EDGES = 8;
  localparam int MID_RESET_EDGES = 6;
  localparam int FABRIC_RESET_EDGES = 4;
  localparam int STALL_CYCLES = 6000;

  // Core reset: edges from the assertion of rst_n until the ports must be quiet
  // The two synchronizer flops and one register stage behind them may pass
  // before the handshake outputs close.
  localparam int RESET_QUIET_EDGES = 3;
  localparam int RESET_SWITCH_EDGES = 4;

  // Core reset: edge after the release of rst_n from which the sources present new work
  // The core leaves reset at the third or the fourth edge, and it drops a beat
  // or predictor that was presented at its last edge in reset and is still
  // presented, as work of the aborted run.
  localparam int RESET_WORK_EDGES = 4;

  // Core reset: edge after the release of rst_n at which the core leaves reset
  // The bench raises rst_n right after a clk edge, so the synchronizer takes
  // it at the next edge and the core leaves reset at the third. Had rst_n
  // risen just before that clk edge, with the synchronizer's first flop
  // resolving low, the same exit would be the fourth edge after the rise, and
  // sources that count so present new work from the exit edge itself.
  localparam int RESET_EXIT_EDGES = 3;

  // Port outputs change only this soon after a clk edge (fraction of the period)
  localparam real EDGE_WINDOW = 0.05;

  // Receiver of the drain run: res_ready low for a while in every block
  // The second pass of the case pauses longer, so that a drain is still going
  // on when a predictor that waited for the fill can be taken.
  localparam int DRAIN_DROP_CYCLES = 12;
  localparam int DRAIN_LONG_CYCLES = 100;
  localparam int DRAIN_DROP_PARTITION = 5;

  // Last result beat of each block held back, then released in the cycle after an hclk edge
  // A STATUS snapshot is taken on the third clk edge after the hclk edge that
  // starts a round of its handshake, so a last beat on the second clk edge
  // after an hclk edge falls in the cycle before a snapshot whenever that edge
  // starts a round. The hold varies the edge from block to block.
  localparam int LAST_HOLD_STEP = 7;
  localparam int LAST_HOLD_SPAN = 29;

  // Row starts left at the ports over a core reset
  // The reset comes this many cycles into the row's last search. A dropped
  // beat or predictor is taken within a few cycles of the release, and one
  // that the block keeps as new work waits for the fill.
  localparam int REALIGN_SEARCH_CYCLES = 200;
  localparam int STALE_ACCEPT_CYCLES = 100;

  // Realignment resets in turn: row starts held over the reset, row starts withdrawn for one
  // cycle after it, and new work from the earliest edge that an exit at the fourth edge allows
  localparam int REALIGN_HELD = 0;
  localparam int REALIGN_WITHDRAWN = 1;
  localparam int REALIGN_FOURTH_EDGE = 2;
  localparam int REALIGN_RESETS = 3;

  // Source pauses: before the last rows of a current block, and before every second predictor
  localparam int CURRENT_TAIL_GAP = 300;
  localparam int PREDICTOR_HOLD = 3000;

  // Rows of the registers run
  // One row keeps the run short for gate-level simulation. The STATUS block
  // count is then seen only in its low bits.
  localparam int REGISTER_ROWS = 1;

  // Clocks and resets
  real period_ns = 0.8928;
  real hclk_period_ns = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int reset_asserts = 1;
  int reset_releases = 0;
  wire rst_n = (reset_asserts == reset_releases);
  logic ahb_hresetn = 1'b0;

  // Pixel stream
  logic [255:0] pix_tdata = '0;
  logic pix_tdest = 1'b0;
  logic pix_tuser = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tvalid = 1'b0;
  wire pix_tready;

  // Predictor
  logic [31:0] pred_data = '0;
  logic pred_valid = 1'b0;
  wire pred_ready;

  // Results
  wire [63:0] res_data;
  wire res_valid;
  logic res_ready = 1'b0;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // Scan, held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run configuration
  string test_name = "workload";
  string first_case = "";
  string second_case = "";
  int source_mode = SOURCE_DUTY;
  int ready_mode = READY_HIGH;
  int reset_ports [$];
  real reset_offsets [$];
  bit realign_run = 1'b0;
  bit cross_run = 1'b0;
  int cut_delay = 0;
  bit drain_stall = 1'b0;
  bit fabric_reset_run = 1'b0;
  bit register_run = 1'b0;
  bit measure_run = 1'b0;
  bit row_report = 1'b0;
  bit status_poll = 1'b0;
  bit status_aim = 1'b0;
  bit tail_gaps = 1'b0;
  bit predictor_holds = 1'b0;
  bit row_end_holds = 1'b0;
  int seed = 1;
  int rate_interval = 0;
  longint edge_limit = 0;

  // Case data
  string case_name = "";
  logic [31:0] counts [4];
  logic [263:0] beat_mem [MAX_BEATS];
  logic [31:0] pred_mem [MAX_PREDS];
  logic [63:0] result_mem [MAX_RESULTS];
  logic [63:0] write_mem [MAX_WRITES];
  int nbeats = 0;
  int npreds = 0;
  int nresults = 0;
  int nwrites = 0;
  int case_repeats = 1;
  int case_beats = 1;
  int case_preds = 1;
  int case_results = 1;
  int case_generation = 0;
  bit case_final = 1'b0;

  // Verdict
  int errors = 0;
  bit finished = 1'b0;

  // Core-side progress
  longint edge_count = 0;
  int beat_index = 0;
  int pred_index = 0;
  int result_index = 0;
  int blocks_done = 0;
  int beats_total = 0;
  int results_total = 0;
  longint pred_edge [MAX_PREDS];
  int worst_block_cycles = 0;
  bit pred_enable = 1'b0;
  longint pix_rise_edge = -1000;
  int pix_gap = 0;
  int current_beats = 0;
  int pred_delay = 0;
  longint stall_release_edge = 0;
  bit stall_started = 1'b0;
  bit res_held = 1'b0;
  logic [63:0] res_held_data = '0;
  int reset_edges = 0;
  int resets_left = 0;
  realtime clk_rise_time = 0;
  realtime clk_last_time = 0;
  realtime hclk_rise_time = 0;
  int last_hold = -1;
  int last_released = 0;
  bit edge_monitor = 1'b0;
  logic [263:0] stale_beat = '0;
  bit stale_beat_pending = 1'b0;
  logic [31:0] stale_pred = '0;
  bit stale_pred_pending = 1'b0;
  bit realign_check = 1'b0;
  int realign_variant = REALIGN_HELD;
  int work_edges = RESET_WORK_EDGES;
  bit start_watch = 1'b0;
  longint fill_taken_edge = -1;
  int work_starts = 0;
  int drain_drop = 0;
  int window_transfers = 0;
  int drain_blocks = 0;
  logic [263:0] last_beat = '0;
  int reset_hold_edges = CORE_RESET_EDGES;
  bit mid_reset = 1'b0;
  bit switch_pending = 1'b0;
  longint release_edge = 0;
  bit first_beat_pending = 1'b0;
  bit register_hold = 1'b0;
  longint gap_low_edge = -1;
  longint gap_next_edge = -1;
  longint last_beat_edge = -1;
  bit res_valid_before = 1'b0;
  longint first_result_edge [MAX_PREDS];
  logic [31:0] rng = 32'h1234_5678;

  // AHB master state
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
    logic        check;
    logic        cut;
  } ahb_op_t;

  ahb_op_t ahb_queue [$];
  int ahb_pushed = 0;
  int ahb_done = 0;
  logic [31:0] read_log [LOG_SIZE];
  int ended_log [LOG_SIZE];
  int wait_log [LOG_SIZE];
  logic a_valid = 1'b0;
  ahb_op_t a_op = '0;
  int a_num = 0;
  logic d_valid = 1'b0;
  ahb_op_t d_op = '0;
  int d_num = 0;
  int d_waits = 0;
  int hreset_count = FABRIC_RESET_EDGES;
  int hreset_edges = 0;
  int hreset_release_after = -1;
  int cut_countdown = -1;
  int fabric_resets = 0;
  bit ahb_hold = 1'b0;
  bit fabric_reset_seen = 1'b0;
  logic [15:0] shadow_lambda = LAMBDA_RESET;
  logic [6:0] shadow_window_base = WINDOW_BASE_RESET;
  int status_reads = 0;
  int status_idle_reads = 0;
  int status_last_count = 0;
  bit status_seen_busy = 1'b0;
  bit status_seen_pending = 1'b0;
  bit status_update_check = 1'b0;

  // STATUS handshake as the interface describes it
  // The bench steps the four-phase handshake and its two-flop synchronizers
  // at the block's own edges, so it knows the clk edge of every snapshot and
  // which snapshot a read returns. The state moves by nonblocking assignment
  // as flops do, so that coinciding clk and hclk edges see the old values.
  localparam logic [31:0] SNAPSHOT_BITS = 32'hffff_fffb;
  logic status_request = 1'b0;
  logic [1:0] status_request_sync = 2'b00;
  logic status_ack = 1'b0;
  logic [1:0] status_ack_sync = 2'b00;
  logic [2:0] core_reset_sync = 3'b000;
  longint held_capture = -1;
  int held_blocks = 0;
  longint loaded_capture = -1;
  int loaded_blocks = 0;
  longint capture_log [LOG_SIZE];
  int capture_blocks_log [LOG_SIZE];

  // Last result beats aimed at the cycle before a snapshot
  bit last_aim = 1'b0;
  longint aimed_captures [$];
  int aimed_blocks = 0;
  int aimed_reads = 0;
  int aimed_missed = 0;

  assign ahb_hready = d_valid ? ahb_hreadyout : 1'b1;

  // Random numbers, own generator so that every simulator repeats a run
  function automatic logic [31:0] random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  // Verdict helpers
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: test %s, %0d pixel beats, %0d predictors, %0d result beats checked, %0d blocks, %0d errors",
             test_name, beats_total, pred_index, results_total, blocks_done, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t ps, core cycle %0d: %s", $realtime, edge_count, text);
    if (errors >= 10 && !finished) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  function automatic string result_text(input logic [63:0] word);
    return $sformatf("partition %0d last %0d position %0d mv (%0d, %0d) cost %0d block %0d",
                     word[5:0], word[6], word[8:7], $signed(word[20:9]), $signed(word[32:21]),
                     word[51:33], word[63:52]);
  endfunction

  // Load one case folder
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    counts = '{default: 32'd0};
    $readmemh({folder, "counts.hex"}, counts);
    nbeats = int'(counts[0]);
    npreds = int'(counts[1]);
    nresults = int'(counts[2]);
    nwrites = int'(counts[3]);
    if (nbeats < 1 || nbeats > MAX_BEATS || npreds < 1 || npreds > MAX_PREDS
        || nresults != 51 * npreds || nresults > MAX_RESULTS || nwrites > MAX_WRITES) begin
      error($sformatf("case %s has unusable counts: %0d beats, %0d predictors, %0d results, %0d writes",
                      name, nbeats, npreds, nresults, nwrites));
      finish_run();
    end
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "preds.hex"}, pred_mem);
    $readmemh({folder, "results.hex"}, result_mem);
    if (nwrites > 0)
      $readmemh({folder, "ahb.hex"}, write_mem);
    case_generation++;
    case_beats = nbeats;
    case_preds = npreds;
    build_units();
    $display("case %s: %0d beats, %0d predictors, %0d result beats, %0d register writes",
             name, nbeats, npreds, nresults, nwrites);

    // Repeat the case as further CTU rows, whose results differ only in the block number
    case_beats = nbeats;
    case_preds = npreds;
    case_results = nresults;
    if (case_repeats > 1) begin
      nbeats = nbeats * case_repeats;
      npreds = npreds * case_repeats;
      nresults = nresults * case_repeats;
      $display("case %s sent %0d times, %0d blocks in all", name, case_repeats, npreds);
    end
  endtask

  // Beat, predictor and expected result by their index in the run
  function automatic logic [263:0] beat_at(input int index);
    return beat_mem[index % case_beats];
  endfunction

  function automatic logic [31:0] pred_at(input int index);
    return pred_mem[index % case_preds];
  endfunction

  function automatic logic [63:0] result_at(input int index);
    logic [63:0] word;
    word = result_mem[index % case_results];
    if (case_repeats > 1)
      word[63:52] = 12'(index / 51);
    return word;
  endfunction

  // Start every counter of a case afresh
  task automatic restart_case();
    beat_index = 0;
    pred_index = 0;
    result_index = 0;
    blocks_done = 0;
    pix_rise_edge = -1000;
    pix_gap = 0;
    current_beats = 0;
    pred_delay = 0;
    res_held = 1'b0;
    drain_drop = 0;
    last_hold = -1;
    order_unit = 0;
    order_beat = 0;
  endtask

  // Stream order of the case: window columns and current blocks in the order the blocks need them
  int unit_kind [$];
  bit unit_row_start [$];
  int order_unit = 0;
  int order_beat = 0;
  int block_row [MAX_PREDS];
  int block_column [MAX_PREDS];
  int column_start [16][64];
  int current_start [MAX_PREDS];

  task automatic build_units();
    int row;
    int column;
    int offset;
    int block;
    unit_kind.delete();
    unit_row_start.delete();
    row = -1;
    column = 0;
    for (int j = 0; j < case_preds; j++) begin
      if (pred_mem[j][27]) begin
        for (int c = 0; c < 3; c++) begin
          unit_kind.push_back(0);
          unit_row_start.push_back(c == 0);
        end
        row++;
        column = 0;
      end else if (!pred_mem[j][24]) begin
        unit_kind.push_back(0);
        unit_row_start.push_back(1'b0);
        column++;
      end
      unit_kind.push_back(1);
      unit_row_start.push_back(1'b0);
      block_row[j] = row < 0 ? 0 : row;
      block_column[j] = column;
    end

    // Where each window column and current block starts in the case
    row = -1;
    column = 0;
    offset = 0;
    block = 0;
    foreach (unit_kind[u]) begin
      if (unit_kind[u] == 0) begin
        if (unit_row_start[u]) begin
          row++;
          column = 0;
        end
        if (row >= 0 && row < 16 && column < 64)
          column_start[row][column] = offset;
        column++;
        offset += 128;
      end else begin
        current_start[block] = offset;
        block++;
        offset += 32;
      end
    end
    if (offset != case_beats)
      error($sformatf("case %s holds %0d beats, its predictors need %0d", case_name, case_beats, offset));
    order_unit = 0;
    order_beat = 0;
  endtask

  // Check a beat against the stream order of the interface
  task automatic check_order(input logic [263:0] beat);
    int length;
    bit user;
    if (unit_kind.size() == 0)
      return;
    length = unit_kind[order_unit] == 0 ? 128 : 32;
    user = unit_row_start[order_unit] && order_beat == 0;
    if (beat[256] != 1'(unit_kind[order_unit]))
      error($sformatf("source order breaks the stream rule: a %s beat where row %0d of a %s is due",
                      beat[256] ? string'("current") : string'("window"), order_beat,
                      unit_kind[order_unit] == 0 ? string'("window column") : string'("current block")));
    else if (beat[257] != user || beat[258] != (order_beat == length - 1))
      error($sformatf("source marks row %0d of a %s with tuser %0d tlast %0d", order_beat,
                      unit_kind[order_unit] == 0 ? string'("window column") : string'("current block"), beat[257], beat[258]));
    order_beat++;
    if (order_beat == length) begin
      order_beat = 0;
      order_unit = (order_unit + 1) % unit_kind.size();
    end
  endtask

  // Own search of one block, for rows whose parameters the run leaves open
  byte unsigned region [128][96];
  byte unsigned block_pixels [32][32];
  int cell_sad [16];

  // Search sizes as variables, so that the simulator keeps the loops as loops
  int region_rows = 128;
  int region_columns = 3;
  int block_size = 32;
  int search_range = 8;
  int cell_count = 16;
  int cell_size = 8;
  int partition_count = 51;
  logic [63:0] reference_words [4][51];

  function automatic int mvd_bits(input int value);
    int magnitude;
    int length;
    magnitude = value < 0 ? -value : value;
    if (magnitude == 0)
      return 1;
    if (magnitude == 1)
      return 3;
    length = 0;
    while (magnitude > 1) begin
      magnitude = magnitude >> 1;
      length++;
    end
    return 3 + 2 * length;
  endfunction

  // Partition p as 8x8 cells: first column, first row, width, height
  function automatic void partition_cells(input int p, output int x, output int y, output int w, output int h);
    if (p == 0) begin x = 0; y = 0; w = 4; h = 4; end
    else if (p <= 2) begin x = 0; y = 2 * (p - 1); w = 4; h = 2; end
    else if (p <= 4) begin x = 2 * (p - 3); y = 0; w = 2; h = 4; end
    else if (p == 5) begin x = 0; y = 1; w = 4; h = 2; end
    else if (p == 6) begin x = 1; y = 0; w = 2; h = 4; end
    else if (p <= 10) begin x = 0; y = p - 7; w = 4; h = 1; end
    else if (p <= 14) begin x = p - 11; y = 0; w = 1; h = 4; end
    else if (p <= 18) begin x = 2 * ((p - 15) % 2); y = 2 * ((p - 15) / 2); w = 2; h = 2; end
    else if (p <= 26) begin x = 2 * ((p - 19) % 2); y = (p - 19) / 2; w = 2; h = 1; end
    else if (p <= 34) begin x = (p - 27) % 4; y = 2 * ((p - 27) / 4); w = 1; h = 2; end
    else begin x = (p - 35) % 4; y = (p - 35) / 4; w = 1; h = 1; end
  endfunction

  // Window beat as sent, or as stored when one more window beat went in ahead of the case
  // Only the window stream moves, because the fill counts window and current
  // rows apart. A column's row 0 then holds the row 127 before it, which is
  // only known within the case's first CTU row.
  function automatic logic [263:0] window_beat(input int row, input int column, input int r, input bit shifted);
    if (!shifted)
      return beat_mem[column_start[row][column] + r];
    if (r > 0)
      return beat_mem[column_start[row][column] + r - 1];
    if (column > 0)
      return beat_mem[column_start[row][column - 1] + 127];
    return stale_beat;
  endfunction

  task automatic reference_block(input logic [31:0] word, input int block, input int number, input logic [15:0] lam,
                                 input logic [6:0] wb, input bit shifted, input int slot);
    logic [263:0] beat;
    int px;
    int py;
    int by;
    int cx;
    int cy;
    int mvx;
    int mvy;
    int extra;
    int sum;
    int x;
    int y;
    int w;
    int h;
    int best [51];
    int best_mvx [51];
    int best_mvy [51];
    px = int'($signed(word[11:0]));
    py = int'($signed(word[23:12]));
    by = int'(wb) + 32 * int'(word[24]);
    cx = 32 + ((px + 2) >>> 2);
    cy = by + ((py + 2) >>> 2);
    cx = cx < 8 ? 8 : cx > 56 ? 56 : cx;
    cy = cy < 8 ? 8 : cy > 88 ? 88 : cy;

    // Region of three window columns and the current block
    for (int r = 0; r < region_rows; r++)
      for (int c = 0; c < region_columns; c++) begin
        beat = window_beat(block_row[block % case_preds], block_column[block % case_preds] + c, r, shifted);
        for (int i = 0; i < block_size; i++)
          region[r][32 * c + i] = beat[8 * i +: 8];
      end
    for (int r = 0; r < block_size; r++) begin
      beat = beat_mem[current_start[block % case_preds] + r];
      for (int i = 0; i < block_size; i++)
        block_pixels[r][i] = beat[8 * i +: 8];
    end

    // Candidates in raster order, a cost kept only when strictly lower
    for (int dy = -search_range; dy <= search_range; dy++)
      for (int dx = -search_range; dx <= search_range; dx++) begin
        for (int n = 0; n < cell_count; n++) begin
          sum = 0;
          for (int j = 0; j < cell_size; j++)
            for (int i = 0; i < cell_size; i++) begin
              x = 8 * (n % 4) + i;
              y = 8 * (n / 4) + j;
              sum += int'(region[cy + dy + y][cx + dx + x]) > int'(block_pixels[y][x])
                     ? int'(region[cy + dy + y][cx + dx + x]) - int'(block_pixels[y][x])
                     : int'(block_pixels[y][x]) - int'(region[cy + dy + y][cx + dx + x]);
            end
          cell_sad[n] = sum;
        end
        mvx = cx - 32 + dx;
        mvy = cy - by + dy;
        extra = (int'(lam) * (mvd_bits(4 * mvx - px) + mvd_bits(4 * mvy - py))) >> 4;
        for (int p = 0; p < partition_count; p++) begin
          partition_cells(p, x, y, w, h);
          sum = extra;
          for (int j = y; j < y + h; j++)
            for (int i = x; i < x + w; i++)
              sum += cell_sad[4 * j + i];
          if ((dx == -8 && dy == -8) || sum < best[p]) begin
            best[p] = sum;
            best_mvx[p] = 4 * mvx;
            best_mvy[p] = 4 * mvy;
          end
        end
      end
    for (int p = 0; p < partition_count; p++)
      reference_words[slot][p] = {12'(number), 19'(best[p]), 12'(best_mvy[p]), 12'(best_mvx[p]), word[25:24],
                                  p == 50, 6'(p)};
  endtask

  // Rows that may take either of two parameter pairs, and what they took
  int open_first = -1;
  int open_end = -1;
  logic [15:0] open_lambda [2];
  logic [6:0] open_window_base [2];
  bit open_match [2];

  // First block after the realignment reset, against the searches that a kept row start would give
  // Slot k of reference_words holds the search with the stale predictor when
  // bit 1 is set, and over the window with the stale beat stored ahead of it
  // when bit 0 is set. Slot 0 is the right answer and must equal the model.
  bit realign_match [4];
  bit realign_named = 1'b0;
  bit realign_done = 1'b0;

  task automatic check_realign(input int p, input logic [63:0] word);
    if (p == 0) begin
      for (int k = 0; k < 4; k++)
        reference_block(k >= 2 ? stale_pred : pred_at(0), 0, 0, shadow_lambda, shadow_window_base, k % 2 == 1, k);
      for (int q = 0; q < partition_count; q++)
        if (reference_words[0][q] !== result_at(q)) begin
          error($sformatf("bench search of block 0 gives %s, the model %s", result_text(reference_words[0][q]),
                          result_text(result_at(q))));
          break;
        end
      realign_match = '{default: 1'b1};
    end
    for (int k = 0; k < 4; k++)
      if (word !== reference_words[k][p])
        realign_match[k] = 1'b0;

    // Name what the block kept, from the beats up to the first wrong one
    if (word !== result_at(p) && !realign_named) begin
      realign_named = 1'b1;
      if (realign_match[2] || realign_match[3])
        error($sformatf("block 0 of %s is the search of the first-of-row predictor %08h left at the port over the core reset, which began the new work",
                        case_name, stale_pred));
      if (realign_match[1] || realign_match[3])
        error($sformatf("block 0 of %s was searched over a window one row down: the pix_tuser beat left at the port over the core reset was stored as row 0",
                        case_name));
      if (!realign_match[1] && !realign_match[2] && !realign_match[3])
        $display("block 0 of %s matches none of the searches that a kept row start gives", case_name);
    end
    if (p == 50) begin
      realign_check = 1'b0;
      realign_done = !realign_named;
      if (realign_done)
        $display("block 0 of %s is right, so the row starts left at the ports over the core reset were dropped", case_name);
    end
  endtask

  task automatic check_result(input int index, input logic [63:0] word);
    int block;
    int p;
    block = index / 51;
    p = index % 51;
    if (realign_check && block == 0)
      check_realign(p, word);
    if (block < open_first || block >= open_end) begin
      if (word !== result_at(index))
        error($sformatf("%s result beat %0d: got %s, expected %s", case_name, index,
                        result_text(word), result_text(result_at(index))));
      return;
    end

    // Both outcomes of the cut crossing, the bench's own search checked on the model's
    if (p == 0) begin
      for (int k = 0; k < 2; k++)
        reference_block(pred_at(block), block, block, open_lambda[k], open_window_base[k], 1'b0, k);
      for (int q = 0; q < partition_count; q++)
        if (reference_words[1][q] !== result_at(51 * block + q)) begin
          error($sformatf("bench search of block %0d gives %s, the model %s", block,
                          result_text(reference_words[1][q]), result_text(result_at(51 * block + q))));
          break;
        end
      if (block == open_first)
        open_match = '{1'b1, 1'b1};
    end
    for (int k = 0; k < 2; k++)
      if (word !== reference_words[k][p])
        open_match[k] = 1'b0;
    if (!open_match[0] && !open_match[1])
      error($sformatf("block %0d result beat %0d: got %s, LAMBDA %04h WINDOW_BASE %02h give %s, LAMBDA %04h WINDOW_BASE %02h give %s",
                      block, p, result_text(word), open_lambda[0], open_window_base[0], result_text(reference_words[0][p]),
                      open_lambda[1], open_window_base[1], result_text(reference_words[1][p])));
    if (block == open_end - 1 && p == 50 && (open_match[0] || open_match[1]))
      $display("blocks %0d to %0d all use LAMBDA %04h WINDOW_BASE %02h, the %s pair", open_first, open_end - 1,
               open_lambda[open_match[1]], open_window_base[open_match[1]], open_match[1] ? string'("new") : string'("old"));
  endtask

  // Keep the next row's starts at the ports over the core reset
  // The predictor source cannot withdraw the next row's first predictor, which
  // has waited since the row's last block was taken. The DMA, not yet told of
  // the reset, presents the next row's first beat now that pix_tready is low,
  // and cannot withdraw it either.
  task automatic keep_stale();
    stale_beat = beat_at(nbeats);
    stale_beat_pending = 1'b1;
    stale_pred = pred_data;
    stale_pred_pending = pred_valid;
    realign_check = 1'b1;
    $display("row starts kept at the ports: beat with pix_tuser %0d, predictor %08h%s", stale_beat[257], stale_pred,
             stale_pred_pending ? string'("") : string'(" not presented"));
    if (!stale_beat[257] || stale_beat[256] || !stale_pred_pending || !stale_pred[27])
      error("the sources hold no row start at each port over the core reset");
  endtask

  // Predictors that the source presents, in the realignment run's first case also the next row's first
  function automatic int presented_predictors();
    return realign_run && !case_final ? npreds + 1 : npreds;
  endfunction

  // Configure the run from its name
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8928;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 32'h9e37_79b9 ^ seed;
    case (test_name)
      "workload": begin
        first_case = "workload";
        measure_run = 1'b1;
        row_report = 1'b1;
      end
      "row_change": begin
        first_case = "row_change";
        row_report = 1'b1;
        status_poll = 1'b1;
      end
      "lambda_update": begin
        first_case = "lambda_update";
        row_end_holds = 1'b1;
        status_poll = 1'b1;
        status_aim = 1'b1;
      end
      "result_stall": begin
        first_case = "short";
        ready_mode = READY_STALL;
        status_poll = 1'b1;
      end
      "rate_limited": begin
        first_case = "short";
        source_mode = SOURCE_RATE;
      end
      "reset_pix": begin
        first_case = "short";
        second_case = "short_b";
        reset_ports = '{PORT_PIX};
        reset_offsets = '{0.4};
      end
      "reset_pred": begin
        first_case = "short";
        second_case = "short_b";
        reset_ports = '{PORT_PRED};
        reset_offsets = '{0.4};
      end
      "reset_res": begin
        first_case = "short";
        second_case = "short_b";
        reset_ports = '{PORT_RES};
        reset_offsets = '{0.4};
      end
      "reset_sync": begin
        first_case = "short";
        second_case = "short_b";
        reset_ports = '{PORT_PIX, PORT_PRED, PORT_RES, PORT_PIX, PORT_PRED, PORT_RES};
        reset_offsets = '{0.97, 0.5, 0.97, 0.15, 0.99, 0.6};
      end
      "reset_realign": begin
        first_case = "short";
        second_case = "short_b";
        realign_run = 1'b1;
      end
      "fabric_reset": begin
        first_case = "fabric_reset";
        fabric_reset_run = 1'b1;
      end
      "fabric_reset_cross": begin
        first_case = "fabric_reset";
        fabric_reset_run = 1'b1;
        cross_run = 1'b1;
        cut_delay = 1;
      end
      "src_order": begin
        first_case = "row_change";
        source_mode = SOURCE_ORDER;
        ready_mode = READY_RANDOM;
      end
      "drain_overlap": begin
        first_case = "workload";
        ready_mode = READY_DRAIN;
        case_repeats = 2;
        drain_stall = 1'b1;
        status_poll = 1'b1;
      end
      "edges": begin
        first_case = "edges";
        predictor_holds = 1'b1;
        status_poll = 1'b1;
      end
      "random": begin
        first_case = "random";
        source_mode = SOURCE_RANDOM;
        ready_mode = READY_RANDOM;
        tail_gaps = 1'b1;
      end
      "registers": begin
        first_case = "short";
        case_repeats = REGISTER_ROWS;
        register_run = 1'b1;
        status_poll = 1'b1;
      end
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    void'($value$plusargs("cut_delay=%d", cut_delay));
    $display("test %s, core clock %0.4f ns, fabric clock %0.4f ns, seed %0d", test_name, period_ns, hclk_period_ns, seed);
  end

  // Core clock
  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Fabric clock, with its own phase
  initial begin
    #0.731;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // Core side: sources, sink, core reset and watchdog
  always @(posedge clk) begin
    bit work_held;
    bit pix_next;
    bit pred_next;
    bit ready_next;
    bit capture_now;
    bit capture_soon;
    bit ack_next;
    bit ack_after;
    int cycles;
    clk_last_time = clk_rise_time;
    clk_rise_time = $realtime;
    edge_count = edge_count + 1;

    // Step the core side of the STATUS handshake and look two edges ahead
    capture_now = status_request_sync[1] && !status_ack;
    ack_next = core_reset_sync[2] && status_request_sync[1];
    ack_after = core_reset_sync[1] && status_request_sync[0];
    capture_soon = status_request && !ack_after;
    if (capture_now) begin
      held_capture <= edge_count;
      held_blocks <= blocks_done;
    end
    status_ack <= ack_next;
    status_request_sync <= {status_request_sync[0], status_request};
    core_reset_sync <= {core_reset_sync[1:0], rst_n};

    if (edge_limit > 0 && edge_count > edge_limit) begin
      error($sformatf("watchdog: time out after %0d core cycles (%0d of %0d beats, %0d of %0d predictors, %0d of %0d results)",
                      edge_count, beat_index, nbeats, pred_index, npreds, result_index, nresults));
      finish_run();
    end

    // Core reset: ports quiet two edges after rst_n falls, release after a few more
    if (!rst_n) begin
      reset_edges++;
      if (mid_reset && reset_edges > RESET_QUIET_EDGES && (pix_tready || pred_ready || res_valid))
        error($sformatf("rst_n fell %0d edges ago but pix_tready %0d pred_ready %0d res_valid %0d",
                        reset_edges - 1, pix_tready, pred_ready, res_valid));
      if (reset_edges >= reset_hold_edges && !switch_pending) begin
        reset_releases <= reset_releases + 1;
        release_edge = edge_count;
        first_beat_pending = mid_reset;
        edge_monitor = 1'b1;
        start_watch = realign_run && mid_reset;
        fill_taken_edge = -1;
        $display("rst_n released at core cycle %0d", edge_count);
      end
    end

    // Hold new work while the ports close and until the run's edge after the release
    work_held = !rst_n && (reset_edges >= RESET_SWITCH_EDGES || !mid_reset) || edge_count < release_edge + work_edges;

    // Row starts left at the ports: past the release they must be taken and dropped
    if (rst_n && stale_pred_pending && edge_count == release_edge + STALE_ACCEPT_CYCLES)
      error($sformatf("the first-of-row predictor %08h left at the port over the core reset still waits %0d cycles after it, so the block keeps it as the start of new work",
                      stale_pred, STALE_ACCEPT_CYCLES));
    if (rst_n && stale_beat_pending && edge_count == release_edge + STALE_ACCEPT_CYCLES)
      error($sformatf("the pix_tuser beat left at the port over the core reset still waits %0d cycles after it",
                      STALE_ACCEPT_CYCLES));

    // Withdraw the row starts after the last edge of core reset
    // Both valids are then low for exactly one cycle before new work, the
    // shortest gap that the interface allows.
    if (rst_n && realign_variant == REALIGN_WITHDRAWN && edge_count == release_edge + RESET_EXIT_EDGES) begin
      stale_beat_pending = 1'b0;
      stale_pred_pending = 1'b0;
      $display("row starts left at the ports withdrawn after cycle %0d, the last edge of core reset", edge_count);
    end

    // New work of a realignment run: block 0's predictor waits for its fill, and no longer
    if (start_watch && fill_taken_edge >= 0 && edge_count == fill_taken_edge + STALE_ACCEPT_CYCLES)
      error($sformatf("the %0d beats that block 0 of %s needs were taken by cycle %0d, but the first predictor of the new work still waits %0d cycles later: the block did not start the new work at its row start",
                      current_start[0] + 32, case_name, fill_taken_edge, STALE_ACCEPT_CYCLES));

    // Result valid held until taken
    if (rst_n && res_held) begin
      if (!res_valid)
        error("res_valid fell before its beat was taken");
      else if (res_data !== res_held_data)
        error($sformatf("res_data changed while waiting for res_ready: %s, then %s",
                        result_text(res_held_data), result_text(res_data)));
    end
    res_held = rst_n && res_valid && !res_ready;
    res_held_data = res_data;

    // Check the gap between blocks on res_valid
    // After a block's last beat res_valid is low for at least one cycle, and for
    // exactly one when the next block already waits in the trackers.
    if (!rst_n) begin
      gap_low_edge = -1;
      gap_next_edge = -1;
    end else begin
      if (edge_count == gap_low_edge && res_valid)
        error("res_valid high in the cycle after the last beat of a block");
      if (edge_count == gap_next_edge) begin
        if (!res_valid)
          error($sformatf("block %0d waited in the trackers, but res_valid stayed low for more than one cycle after the block before",
                          blocks_done));
        else
          $display("block %0d waited in the trackers and followed the block before after one idle cycle", blocks_done);
      end
    end

    // Check the edge at which a block's results appear
    // res_valid rises after the buffer load, which follows the transfer by
    // 2,326 edges plus the fill slots of the search, at most ten. A block that
    // finds the buffer full is loaded after the last beat of the block before.
    if (!rst_n) begin
      last_beat_edge = -1;
    end else if (edge_monitor && res_valid && !res_valid_before && blocks_done < pred_index) begin
      cycles = int'(edge_count - pred_edge[blocks_done]) - PLAIN_LOAD_EDGES - 1;
      if (cycles < 0)
        error($sformatf("res_valid rose %0d cycles after the predictor of block %0d, before the buffer load of a search without fill slots",
                        edge_count - pred_edge[blocks_done], blocks_done));
      else if (cycles > MAX_FILL_SLOTS && edge_count != last_beat_edge + 2)
        error($sformatf("res_valid rose %0d cycles after the predictor of block %0d, %0d fill slots, over %0d, and not one idle cycle after the block before",
                        edge_count - pred_edge[blocks_done], blocks_done, cycles, MAX_FILL_SLOTS));
    end
    res_valid_before = rst_n && res_valid;

    // Pixel transfer
    // A transfer counts by the port signals alone, also in the edges before the
    // synchronized reset reaches the core.
    pix_next = pix_tvalid;
    if (edge_monitor && !rst_n && (pix_tvalid && pix_tready || pred_valid && pred_ready || res_valid && res_ready))
      window_transfers++;
    if (edge_monitor && pix_tvalid && pix_tready) begin
      if (first_beat_pending && rst_n) begin
        first_beat_pending = 1'b0;
        $display("first beat after the core reset taken %0d cycles after rst_n rose", edge_count - release_edge);
        if (edge_count - release_edge > 12)
          error($sformatf("first beat after the core reset waited %0d cycles from the release of rst_n, over 12",
                          edge_count - release_edge));
      end
      pix_next = 1'b0;
      if (stale_beat_pending && rst_n) begin
        stale_beat_pending = 1'b0;
        $display("the next row's first beat, left at the port, taken %0d cycles after rst_n rose", edge_count - release_edge);
      end else if (stale_beat_pending)
        error("the beat left at the port was taken while the core was in reset");
      else begin
        check_order(beat_at(beat_index));
        last_beat = beat_at(beat_index);
        if (pix_tdest)
          current_beats++;
        beat_index++;
        beats_total++;
        if (start_watch && beat_index == current_start[0] + 32)
          fill_taken_edge = edge_count;
        if (source_mode == SOURCE_RANDOM && random_word() % 4 == 0)
          pix_gap = 1 + random_word() % 8;

        // Random gaps, none where the stream turns to the other bank group or to a new row
        if (source_mode == SOURCE_ORDER && beat_index < nbeats) begin
          if (beat_at(beat_index)[256] != last_beat[256] || beat_at(beat_index)[257])
            pix_gap = 0;
          else if (random_word() % 64 == 0)
            pix_gap = 20 + random_word() % 200;
          else if (random_word() % 3 == 0)
            pix_gap = 1 + random_word() % 12;
        end

        // Pause before the last strip of a current block, which a search reads first
        if (tail_gaps && beat_index < nbeats && beat_at(beat_index)[256] && current_beats % 32 == 28)
          pix_gap = CURRENT_TAIL_GAP;
      end
    end

    // Predictor transfer
    pred_next = pred_valid;
    if (edge_monitor && pred_valid && pred_ready) begin
      pred_next = 1'b0;
      if (stale_pred_pending && rst_n) begin
        stale_pred_pending = 1'b0;
        $display("the next row's first predictor %08h, left at the port, taken %0d cycles after rst_n rose", pred_data,
                 edge_count - release_edge);
      end else if (stale_pred_pending)
        error("the predictor left at the port was taken while the core was in reset");
      else begin
        pred_edge[pred_index] = edge_count;
        $display("predictor %0d taken at cycle %0d, position %0d%s", pred_index, edge_count, pred_data[25:24],
                 pred_data[27] ? string'(", first of row") : string'(""));

        // A first predictor of new work taken before its fill was dropped
        if (start_watch) begin
          start_watch = 1'b0;
          if (fill_taken_edge < 0)
            error($sformatf("predictor 0 of %s, the first of the new work, was taken with %0d of the %0d beats of its fill sent, so the block dropped it as left over the core reset",
                            case_name, beat_index, current_start[0] + 32));
          else begin
            work_starts++;
            $display("predictor 0 of %s taken %0d cycles after the last beat of its fill, %0d cycles after rst_n rose",
                     case_name, edge_count - fill_taken_edge, edge_count - release_edge);
          end
        end
        pred_index++;
        if (source_mode == SOURCE_RANDOM && random_word() % 2 == 0)
          pred_delay = random_word() % 200;

        // Hold a predictor back, so that the fill runs as far ahead as the window ring allows
        if (predictor_holds && pred_index % 2 == 0)
          pred_delay = PREDICTOR_HOLD;

        // Time the second predictor to the first block's buffer load
        // The first block searches with the fill stopped at the ring, so it takes
        // no slot, and its load edge is known. pred_ready rises two edges after
        // pred_valid, so the transfer then falls on the load, and the block
        // count toward the buffer must stay at one.
        if (predictor_holds && pred_index == 1)
          pred_delay = PLAIN_LOAD_EDGES - 3;

        // Hold the last block of a row back until the next row's first window column is in
        if (row_end_holds && pred_index + 1 < npreds && pred_at(pred_index + 1)[27])
          pred_delay = PREDICTOR_HOLD;
      end
    end

    // Result sink
    if (edge_monitor && res_valid && res_ready) begin
      if (result_index >= nresults)
        error($sformatf("unexpected result beat %s", result_text(res_data)));
      else begin
        check_result(result_index, res_data);
        if (res_data[5:0] == 6'd0 && blocks_done < npreds)
          first_result_edge[blocks_done] = edge_count;

        // Expect the gap after a last beat, one cycle if the next block has had its last tracker update
        if (res_data[6]) begin
          last_beat_edge = edge_count;
          gap_low_edge = edge_count + 1;
          if (blocks_done + 1 < pred_index && edge_count > pred_edge[blocks_done + 1] + LAST_UPDATE_EDGES)
            gap_next_edge = edge_count + 2;
        end
        if (result_at(result_index)[6] && blocks_done < npreds) begin
          cycles = int'(edge_count - pred_edge[blocks_done]);
          if (cycles > worst_block_cycles)
            worst_block_cycles = cycles;
          $display("block %0d done at cycle %0d, %0d cycles from its predictor", blocks_done, edge_count, cycles);
          blocks_done++;
        end

        // Hold the next beat if it is the last of its block
        if (status_poll && result_at(result_index)[5:0] == 6'd49) begin
          if (status_aim)
            last_aim = 1'b1;
          else
            last_hold = (blocks_done * LAST_HOLD_STEP) % LAST_HOLD_SPAN;
        end

        // Receiver of the drain run: a pause in every block, and one longer than a block in the last row
        if (ready_mode == READY_DRAIN && result_at(result_index)[5:0] == 6'(DRAIN_DROP_PARTITION)) begin
          if (drain_stall && !stall_started && result_index >= 51 && pred_at(result_index / 51)[27]) begin
            stall_started = 1'b1;
            stall_release_edge = edge_count + STALL_CYCLES;
            $display("res_ready held low for %0d cycles from cycle %0d", STALL_CYCLES, edge_count);
          end else begin
            drain_drop = result_index < case_results ? DRAIN_DROP_CYCLES : DRAIN_LONG_CYCLES;
            drain_blocks++;
          end
        end
      end
      result_index++;
      results_total++;
    end

    // Next case once the core is in reset
    if (!rst_n && switch_pending && reset_edges == RESET_QUIET_EDGES && realign_run && realign_variant != REALIGN_FOURTH_EDGE)
      keep_stale();
    if (!rst_n && switch_pending && reset_edges >= RESET_SWITCH_EDGES) begin
      switch_pending = 1'b0;
      load_case(case_name == first_case ? second_case : first_case);
      restart_case();
      case_final = resets_left == 0;
      $display("core reset: %0d transfers in the edges before the core was in reset, %s restarts from its beginning",
               window_transfers, case_name);
      window_transfers = 0;
    end

    // Pixel source
    // In reset the source drops its beat, apart from the row start of the realignment run.
    if (stale_beat_pending) begin
      pix_next = 1'b1;
      pix_tvalid <= 1'b1;
      pix_tdata <= stale_beat[255:0];
      pix_tdest <= stale_beat[256];
      pix_tuser <= stale_beat[257];
      pix_tlast <= stale_beat[258];
    end else begin
      if (work_held)
        pix_next = 1'b0;
      else if (!pix_next && beat_index < nbeats) begin
        case (source_mode)
          SOURCE_RATE: pix_next = (edge_count >= pix_rise_edge + rate_interval);
          SOURCE_RANDOM, SOURCE_ORDER: begin
            if (pix_gap > 0)
              pix_gap--;
            else
              pix_next = 1'b1;
          end
          default: pix_next = 1'b1;
        endcase
        if (pix_next)
          pix_rise_edge = edge_count;
      end
      pix_tvalid <= pix_next;
      if (pix_next) begin
        pix_tdata <= beat_at(beat_index)[255:0];
        pix_tdest <= beat_at(beat_index)[256];
        pix_tuser <= beat_at(beat_index)[257];
        pix_tlast <= beat_at(beat_index)[258];
      end else if (pix_tvalid) begin
        pix_tdata <= {8{random_word()}};
        pix_tdest <= random_word() % 2;
        pix_tuser <= random_word() % 2;
        pix_tlast <= random_word() % 2;
      end
    end

    // Predictor source
    if (stale_pred_pending) begin
      pred_valid <= 1'b1;
      pred_data <= stale_pred;
    end else begin
      if (work_held)
        pred_next = 1'b0;
      else if (!pred_next && pred_enable && pred_index < presented_predictors() && !switch_pending) begin
        if (pred_delay > 0)
          pred_delay--;
        else
          pred_next = 1'b1;
      end
      pred_valid <= pred_next;
      if (pred_next)
        pred_data <= pred_at(pred_index);
      else if (pred_valid)
        pred_data <= random_word();
    end

    // Report the edge from which the sources present new work after a realignment reset
    if (realign_run && realign_variant != REALIGN_HELD && mid_reset && rst_n && edge_count == release_edge + work_edges) begin
      $display("new work presented after cycle %0d, edge %0d after the release of rst_n: pix_tvalid %0d pred_valid %0d",
               edge_count, work_edges, pix_next, pred_next);
      if (realign_variant == REALIGN_FOURTH_EDGE && !(pix_next && pred_next))
        error("the sources do not both present new work at the earliest edge after the core reset");
    end

    // Result ready
    case (ready_mode)
      READY_RANDOM: ready_next = (random_word() % 8) < 5;
      READY_STALL: begin
        if (!stall_started && rst_n && res_valid) begin
          stall_started = 1'b1;
          stall_release_edge = edge_count + STALL_CYCLES;
          $display("res_ready held low for %0d cycles from cycle %0d", STALL_CYCLES, edge_count);
        end
        ready_next = stall_started && edge_count >= stall_release_edge;
      end
      READY_DRAIN: begin
        if (drain_drop > 0)
          drain_drop--;
        ready_next = drain_drop == 0 && !(stall_started && edge_count < stall_release_edge);
      end
      default: ready_next = 1'b1;
    endcase
    if (register_hold)
      ready_next = 1'b0;

    // Release the last beat at the first edge after an hclk edge, once its hold has run out
    if (last_hold > 0) begin
      last_hold--;
      ready_next = 1'b0;
    end else if (last_hold == 0) begin
      if (hclk_rise_time > clk_last_time) begin
        last_hold = -1;
        last_released++;
      end else
        ready_next = 1'b0;
    end

    // Release an aimed last beat so that it is transferred in the cycle before a snapshot
    // The snapshot then falls between the transfer and the count of the
    // block, where the block must still show as pending.
    if (last_aim) begin
      if (ready_next && capture_soon && rst_n && res_valid && !res_ready && result_at(result_index)[6]) begin
        last_aim = 1'b0;
        aimed_blocks++;
        aimed_captures.push_back(edge_count + 2);
        $display("block %0d: last result beat released for cycle %0d, the cycle before the STATUS snapshot of cycle %0d",
                 blocks_done, edge_count + 1, edge_count + 2);
      end else
        ready_next = 1'b0;
    end
    res_ready <= ready_next;
  end

  // Port outputs change only right after a clk edge
  // The synchronized core reset keeps the handshake outputs registered, so a
  // change at any other time means a path from rst_n to a port.
  always @(pix_tready or pred_ready or res_valid or res_data) begin
    if (edge_monitor && $realtime - clk_rise_time > EDGE_WINDOW * period_ns)
      error($sformatf("pix_tready %0d pred_ready %0d res_valid %0d changed %0.3f ns after the last clk edge",
                      pix_tready, pred_ready, res_valid, $realtime - clk_rise_time));
  end

  // Expected read data of an offset
  function automatic logic [31:0] register_value(input logic [11:0] addr);
    case (addr[11:2])
      10'd0: return {16'h0000, shadow_lambda};
      10'd1: return {25'h0, shadow_window_base};
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Byte lanes of a write
  function automatic logic [3:0] write_lanes(input logic [11:0] addr, input logic [2:0] size);
    case (size)
      3'b000: return 4'b0001 << addr[1:0];
      3'b001: return addr[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  // Fabric side: AHB-Lite master with pipelined address and data phases
  task automatic issue_next();
    if (ahb_queue.size() > 0 && !ahb_hold) begin
      a_valid <= 1'b1;
      a_op <= ahb_queue[0];
      a_num <= ahb_pushed - ahb_queue.size();
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= ahb_queue[0].addr;
      ahb_hwrite <= ahb_queue[0].write;
      ahb_hsize <= ahb_queue[0].size;
      capture_log[(ahb_pushed - ahb_queue.size()) % LOG_SIZE] = capture_after_edge();
      capture_blocks_log[(ahb_pushed - ahb_queue.size()) % LOG_SIZE] = blocks_after_edge();
      if (ahb_queue[0].cut)
        ahb_hold = 1'b1;
      void'(ahb_queue.pop_front());
    end else begin
      a_valid <= 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= random_word();
      ahb_hwrite <= random_word() % 2;
    end
  endtask

  // Fabric side of the STATUS handshake
  // A read issued at an hclk edge returns the snapshot loaded at that edge or
  // before, which these functions give from the state before the edge.
  function automatic bit snapshot_load();
    return ahb_hresetn && status_request && status_ack_sync[1];
  endfunction

  function automatic longint capture_after_edge();
    return !ahb_hresetn ? -1 : snapshot_load() ? held_capture : loaded_capture;
  endfunction

  function automatic int blocks_after_edge();
    return !ahb_hresetn ? 0 : snapshot_load() ? held_blocks : loaded_blocks;
  endfunction

  always @(posedge hclk) begin
    loaded_capture <= capture_after_edge();
    loaded_blocks <= blocks_after_edge();
    status_request <= ahb_hresetn && !status_ack_sync[1];
    status_ack_sync <= {status_ack_sync[0], status_ack};
  end

  always @(posedge hclk) begin
    logic [3:0] lanes;
    logic [31:0] expected;
    hclk_rise_time = $realtime;
    if (hreset_count > 0) begin
      hreset_edges++;
      if (fabric_reset_seen && hreset_edges >= 2 && (!ahb_hreadyout || ahb_hresp))
        error($sformatf("in fabric reset hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
      d_valid <= 1'b0;

      // Release no earlier than the predictor that the run names
      if (hreset_count > 1 || pred_index > hreset_release_after)
        hreset_count--;
      if (hreset_count == 0) begin
        ahb_hresetn <= 1'b1;
        ahb_hold = 1'b0;
        if (fabric_reset_seen)
          $display("ahb_hresetn released at %0t ps, after %0d predictors", $realtime, pred_index);
        issue_next();
      end
    end else if (ahb_hready) begin
      if (d_valid) begin
        if (ahb_hresp)
          error($sformatf("hresp is ERROR at offset %03h", d_op.addr));
        if (d_op.write) begin
          lanes = write_lanes(d_op.addr, d_op.size);
          if (d_op.addr[11:2] == 10'd0) begin
            if (lanes[0])
              shadow_lambda[7:0] = d_op.data[7:0];
            if (lanes[1])
              shadow_lambda[15:8] = d_op.data[15:8];
          end
          if (d_op.addr[11:2] == 10'd1 && lanes[0])
            shadow_window_base = d_op.data[6:0];
        end else begin
          read_log[d_num % LOG_SIZE] = ahb_hrdata;
          expected = register_value(d_op.addr);
          if (d_op.check && ahb_hrdata !== expected)
            error($sformatf("read of offset %03h returned %08h, expected %08h", d_op.addr, ahb_hrdata, expected));
        end
        wait_log[d_num % LOG_SIZE] = d_waits;
        ahb_done++;
      end

      // Assert the fabric reset a set number of cycles after a cut write's data phase
      if (d_valid && d_op.cut)
        cut_countdown = cut_delay;
      else if (cut_countdown > 0)
        cut_countdown--;
      if (cut_countdown == 0) begin
        cut_countdown = -1;
        fabric_reset_seen = 1'b1;
        fabric_resets++;
        ahb_hresetn <= 1'b0;
        hreset_count = FABRIC_RESET_EDGES;
        hreset_edges = 0;
        shadow_lambda = LAMBDA_RESET;
        shadow_window_base = WINDOW_BASE_RESET;
        $display("ahb_hresetn asserted at %0t ps, %0d cycles after the data phase of the access it cuts", $realtime, cut_delay);
        d_valid <= 1'b0;
      end else begin
        d_valid <= a_valid;
        d_op <= a_op;
        d_num <= a_num;
        if (a_valid)
          ended_log[a_num % LOG_SIZE] = blocks_done;
      end
      d_waits = 0;
      if (a_valid && a_op.write)
        ahb_hwdata <= a_op.data;
      else
        ahb_hwdata <= random_word();
      issue_next();
    end else begin
      d_waits++;
      if (d_waits == 1)
        error($sformatf("hreadyout low in the data phase of a %s of offset %03h", d_op.write ? string'("write") : string'("read"),
                        d_op.addr));
      if (d_waits > 400)
        error($sformatf("AHB transfer to offset %03h waits over %0d cycles", d_op.addr, d_waits));
    end
  end

  // AHB requests from the sequence
  function automatic int ahb_push(input bit write, input logic [11:0] addr, input logic [2:0] size,
                                  input logic [31:0] data, input bit check, input bit cut = 1'b0);
    ahb_op_t op;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.data = data;
    op.check = check;
    op.cut = cut;
    ahb_queue.push_back(op);
    ahb_pushed++;
    return ahb_pushed - 1;
  endfunction

  function automatic int ahb_write(input logic [11:0] addr, input logic [31:0] data);
    return ahb_push(1'b1, addr, 3'b010, data, 1'b0);
  endfunction

  // Narrow write, data in its own lanes and noise in the rest
  function automatic int ahb_write_narrow(input logic [11:0] addr, input logic [2:0] size, input logic [31:0] value);
    logic [31:0] noise;
    logic [31:0] mask;
    noise = random_word();
    mask = size == 3'b000 ? 32'h0000_00ff << (8 * addr[1:0]) : (addr[1] ? 32'hffff_0000 : 32'h0000_ffff);
    return ahb_push(1'b1, addr, size, (value & mask) | (noise & ~mask), 1'b0);
  endfunction

  function automatic int ahb_read(input logic [11:0] addr);
    return ahb_push(1'b0, addr, 3'b010, 32'h0, addr[11:2] != 10'd2);
  endfunction

  task automatic ahb_sync();
    wait (ahb_done == ahb_pushed);
  endtask

  task automatic read_status(output logic [31:0] value);
    int number;
    number = ahb_read(STATUS);
    wait (ahb_done > number);
    value = read_log[number % LOG_SIZE];
  endtask

  // Wait until no LAMBDA or WINDOW_BASE write is crossing
  task automatic wait_update_idle(input string where);
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      read_status(value);
      if (!value[2])
        return;
    end
    error($sformatf("STATUS update pending stays set %s", where));
  endtask

  // Check one STATUS word against the core side
  task automatic check_status(input logic [31:0] value, input string where);
    if (value[15:3] != 0)
      error($sformatf("STATUS %08h has reserved bits set %s", value, where));
    if (int'(value[31:16]) > blocks_done || int'(value[31:16]) < status_last_count)
      error($sformatf("STATUS counts %0d blocks %s, %0d done, %0d read before", value[31:16], where,
                      blocks_done, status_last_count));
    status_last_count = int'(value[31:16]);
    if (value[0])
      status_seen_busy = 1'b1;
    if (value[1])
      status_seen_pending = 1'b1;
    if (status_update_check && value[2])
      error($sformatf("STATUS update pending %s with no write", where));
    status_reads++;
  endtask

  // Register map, byte lanes, pipelined read after write, STATUS and holes
  task automatic register_checks();
    int number;
    int second;
    int third;
    logic [31:0] value;
    $display("registers: reset values");
    void'(ahb_read(LAMBDA));
    void'(ahb_read(WINDOW_BASE));
    read_status(value);
    if (value[31:3] != 0 || value[1:0] != 0)
      error($sformatf("STATUS after reset is %08h", value));
    void'(ahb_read(12'h00c));
    void'(ahb_read(12'h010));
    void'(ahb_read(12'h0fc));
    void'(ahb_read(12'h100));
    void'(ahb_read(12'h800));
    void'(ahb_read(12'hffc));
    ahb_sync();
    wait_update_idle("after reset");
    read_status(value);
    if (value != 0)
      error($sformatf("STATUS with nothing to do is %08h", value));

    $display("registers: full words and back-to-back parameter writes");
    number = ahb_write(LAMBDA, 32'h1234_5678);
    void'(ahb_read(LAMBDA));
    second = ahb_write(WINDOW_BASE, 32'hffff_ffff);
    void'(ahb_read(WINDOW_BASE));
    void'(ahb_read(LAMBDA));
    ahb_sync();
    $display("registers: second parameter write waited %0d cycles", wait_log[second % LOG_SIZE]);

    $display("registers: byte lanes of LAMBDA");
    void'(ahb_write_narrow(LAMBDA, 3'b000, 32'h0000_00ab));
    void'(ahb_read(LAMBDA));
    void'(ahb_write_narrow(LAMBDA + 12'h1, 3'b000, 32'h0000_cd00));
    void'(ahb_read(LAMBDA));
    void'(ahb_write_narrow(LAMBDA + 12'h2, 3'b000, 32'h00ef_0000));
    void'(ahb_read(LAMBDA));
    void'(ahb_write_narrow(LAMBDA + 12'h3, 3'b000, 32'h9900_0000));
    void'(ahb_read(LAMBDA));
    void'(ahb_write_narrow(LAMBDA, 3'b001, 32'h0000_1357));
    void'(ahb_read(LAMBDA));
    void'(ahb_write_narrow(LAMBDA + 12'h2, 3'b001, 32'h2468_0000));
    void'(ahb_read(LAMBDA));
    void'(ahb_write_narrow(LAMBDA + 12'h1, 3'b000, 32'h0000_8000));
    void'(ahb_read(LAMBDA));

    $display("registers: byte lanes of WINDOW_BASE");
    void'(ahb_write_narrow(WINDOW_BASE, 3'b000, 32'h0000_00d5));
    void'(ahb_read(WINDOW_BASE));
    void'(ahb_write_narrow(WINDOW_BASE + 12'h1, 3'b000, 32'h0000_7f00));
    void'(ahb_read(WINDOW_BASE));
    void'(ahb_write_narrow(WINDOW_BASE + 12'h2, 3'b001, 32'h7fff_0000));
    void'(ahb_read(WINDOW_BASE));
    void'(ahb_write_narrow(WINDOW_BASE, 3'b001, 32'h0000_0143));
    void'(ahb_read(WINDOW_BASE));
    void'(ahb_read(LAMBDA));
    ahb_sync();

    $display("registers: STATUS and unmapped offsets ignore writes");
    number = ahb_write(LAMBDA, 32'h0000_0777);
    second = ahb_write(STATUS, 32'hffff_ffff);
    third = ahb_write(12'h00c, 32'hffff_ffff);
    void'(ahb_write(12'h100, 32'h5555_aaaa));
    void'(ahb_write_narrow(12'h802, 3'b001, 32'hffff_0000));
    void'(ahb_read(12'h00c));
    void'(ahb_read(12'h100));
    void'(ahb_read(12'h800));
    void'(ahb_read(LAMBDA));
    void'(ahb_read(WINDOW_BASE));
    ahb_sync();
    if (wait_log[second % LOG_SIZE] != 0 || wait_log[third % LOG_SIZE] != 0)
      error($sformatf("writes to STATUS and an unmapped offset waited %0d and %0d cycles",
                      wait_log[second % LOG_SIZE], wait_log[third % LOG_SIZE]));
    wait_update_idle("after the writes");
    read_status(value);
    if (value != 0)
      error($sformatf("STATUS after writes to it is %08h", value));

    $display("registers: update pending during a crossing");
    number = ahb_write(WINDOW_BASE, 32'h0000_0011);
    ahb_sync();
    @(posedge hclk);
    read_status(value);
    if (!value[2])
      error($sformatf("STATUS %08h shows no update pending just after a WINDOW_BASE write", value));
    wait_update_idle("after a single write");

    $display("registers: back to reset values");
    void'(ahb_write(LAMBDA, {16'h0, LAMBDA_RESET}));
    void'(ahb_write(WINDOW_BASE, {25'h0, WINDOW_BASE_RESET}));
    void'(ahb_read(LAMBDA));
    void'(ahb_read(WINDOW_BASE));
    ahb_sync();
    wait_update_idle("after the registers were restored");
  endtask

  // Writes that the case asks for before its first predictor
  task automatic setup_writes();
    int count;
    count = 0;
    for (int i = 0; i < nwrites; i++)
      if (write_mem[i][63:48] == BEFORE_FIRST) begin
        void'(ahb_write(write_mem[i][43:32], write_mem[i][31:0]));
        count++;
      end
    if (count > 0) begin
      void'(ahb_read(LAMBDA));
      void'(ahb_read(WINDOW_BASE));
      ahb_sync();
      $display("%0d register writes before the first predictor, LAMBDA %04h WINDOW_BASE %02h", count,
               shadow_lambda, shadow_window_base);
    end
    wait_update_idle("before the first predictor");
  endtask

  // Writes that follow a given predictor, back to back
  task automatic launch_writes(input int generation);
    int i;
    int after;
    i = 0;
    while (i < nwrites && case_generation == generation) begin
      after = int'(write_mem[i][63:48]);
      if (write_mem[i][63:48] == BEFORE_FIRST) begin
        i++;
        continue;
      end
      wait (pred_index > after || case_generation != generation);
      if (case_generation != generation)
        return;
      while (i < nwrites && int'(write_mem[i][63:48]) == after) begin
        void'(ahb_write(write_mem[i][43:32], write_mem[i][31:0]));
        $display("register write %03h = %08h after predictor %0d", write_mem[i][43:32], write_mem[i][31:0], after);
        i++;
      end
      void'(ahb_read(LAMBDA));
      void'(ahb_read(WINDOW_BASE));
    end
  endtask

  // Core reset asserted at an offset within a clk period, before a transfer on the chosen port
  task automatic assert_core_reset(input string where);
    reset_edges = 0;
    reset_hold_edges = MID_RESET_EDGES;
    mid_reset = 1'b1;
    resets_left--;
    reset_asserts++;
    $display("rst_n asserted at %0t ps, %0.2f ns after a clk edge, %s, after %0d beats, %0d predictors and %0d results",
             $realtime, $realtime - clk_rise_time, where, beat_index, pred_index, result_index);
    switch_pending = 1'b1;
  endtask

  task automatic core_reset_in_traffic(input int port, input real offset);
    bit armed;
    bit due;
    int target;
    target = npreds > 1 ? 1 : 0;
    wait (pred_index > 0);
    forever begin
      @(posedge clk);
      #(0.01 * period_ns);
      case (port)
        PORT_PIX: begin
          armed = pred_index > target && edge_count >= pred_edge[target] + 30;
          due = pix_tvalid && pix_tready;
        end
        PORT_PRED: begin
          armed = pred_index == target;
          due = pred_valid && pred_ready;
        end
        default: begin
          armed = result_index >= 20;
          due = res_valid && res_ready;
        end
      endcase
      if (armed && due)
        break;
    end
    #((offset - 0.01) * period_ns);
    assert_core_reset(port == PORT_PIX ? "before a pixel transfer" : port == PORT_PRED ? "before a predictor transfer"
                      : "before a result transfer");
  endtask

  // Core reset in the row's last search, with the next row's first predictor waiting
  // The sources keep the row starts at the ports over the first reset and
  // withdraw them after the second. Over the third they drop them, and they
  // present new work from the edge at which the core leaves reset.
  task automatic realign_reset(input int variant);
    wait (pred_index == npreds);
    repeat (REALIGN_SEARCH_CYCLES) @(posedge clk);
    #(0.6 * period_ns);
    if (!pred_valid || pred_ready || !pred_data[27] || beat_index < nbeats)
      error($sformatf("before the core reset the stream is not all sent or no first-of-row predictor waits: beat %0d of %0d, pred_valid %0d, pred_data %08h",
                      beat_index, nbeats, pred_valid, pred_data));
    realign_variant = variant;
    work_edges = variant == REALIGN_FOURTH_EDGE ? RESET_EXIT_EDGES : RESET_WORK_EDGES;
    case (variant)
      REALIGN_WITHDRAWN:
        assert_core_reset("in the row's last search, with the next row's first predictor waiting, withdrawn after the reset");
      REALIGN_FOURTH_EDGE:
        assert_core_reset("in the row's last search, with new work from the edge at which the core leaves reset");
      default:
        assert_core_reset("in the row's last search, with the next row's first predictor waiting");
    endcase
  endtask

  // Writes of the second case before its first predictor; the registers keep their values over a core reset
  task automatic second_case_writes();
    for (int i = 0; i < nwrites; i++)
      if (write_mem[i][63:48] == BEFORE_FIRST)
        void'(ahb_write(write_mem[i][43:32], write_mem[i][31:0]));
  endtask

  // Writes during the case
  function automatic bit later_writes();
    for (int i = 0; i < nwrites; i++)
      if (write_mem[i][63:48] != BEFORE_FIRST)
        return 1'b1;
    return 1'b0;
  endfunction

  // Predictor after which a group of writes during the case comes, in file order
  function automatic int write_group(input int number);
    int count;
    int after;
    count = 0;
    after = -1;
    for (int i = 0; i < nwrites; i++)
      if (write_mem[i][63:48] != BEFORE_FIRST && int'(write_mem[i][63:48]) != after) begin
        after = int'(write_mem[i][63:48]);
        if (count == number)
          return after;
        count++;
      end
    return -1;
  endfunction

  // Fabric reset that cuts the crossing of a write, then writes in the first cycle after its release
  // The reset is held until the predictor of the second group of writes has been taken, so that the next
  // row starts with the pair that the cut crossing left in the core.
  task automatic fabric_reset_in_traffic();
    int second_after;
    int cut_after;
    int count;
    int last;
    logic [31:0] value;
    cut_after = write_group(0);
    hreset_release_after = write_group(1);
    if (cut_after < 0 || hreset_release_after <= cut_after || write_group(2) >= 0) begin
      error($sformatf("case %s needs exactly two groups of writes during the case for the fabric reset", case_name));
      return;
    end
    wait (pred_index > cut_after);
    repeat (400) @(posedge clk);
    ahb_sync();
    second_after = hreset_release_after;
    if (cross_run)
      hreset_release_after = -1;
    $display("fabric reset during the search of block %0d, %s predictor %0d is taken", cut_after,
             cross_run ? string'("released long before") : string'("held until"), second_after);

    // Row after the cut: either the pair before the cut write or the pair it wrote, the same for every block
    if (cross_run) begin
      open_lambda = '{shadow_lambda, shadow_lambda};
      open_window_base = '{shadow_window_base, shadow_window_base};
      for (int i = 0; i < nwrites; i++)
        if (int'(write_mem[i][63:48]) == cut_after) begin
          if (write_mem[i][43:32] == LAMBDA)
            open_lambda[1] = write_mem[i][15:0];
          if (write_mem[i][43:32] == WINDOW_BASE)
            open_window_base[1] = write_mem[i][6:0];
        end
      for (int i = cut_after + 1; i < npreds && open_end < 0; i++)
        if (pred_at(i)[27]) begin
          if (open_first < 0)
            open_first = i;
          else
            open_end = i;
        end
      if (open_end < 0)
        open_end = npreds;
      $display("blocks %0d to %0d may use LAMBDA %04h WINDOW_BASE %02h or LAMBDA %04h WINDOW_BASE %02h", open_first,
               open_end - 1, open_lambda[0], open_window_base[0], open_lambda[1], open_window_base[1]);
    end

    // Write the first group, the last write carrying the reset
    last = -1;
    for (int i = 0; i < nwrites; i++)
      if (int'(write_mem[i][63:48]) == cut_after)
        last = i;
    for (int i = 0; i <= last; i++)
      if (int'(write_mem[i][63:48]) == cut_after)
        void'(ahb_push(1'b1, write_mem[i][43:32], 3'b010, write_mem[i][31:0], 1'b0, i == last));
    wait (fabric_reset_seen);

    // Leave the fabric idle until the next row has started, which must take the core's own copies
    // A second reset, which cuts a read, is then followed by writes in the first cycle after its release.
    if (cross_run) begin
      wait (ahb_hresetn);
      $display("ahb_hresetn released, no access until predictor %0d is taken", second_after);
      wait (pred_index > second_after);
      repeat (100) @(posedge clk);
      void'(ahb_push(1'b0, LAMBDA, 3'b010, 32'h0, 1'b1, 1'b1));
      wait (fabric_resets == 2);
    end

    // Write other values first, back to back, so that the core must end with the last ones
    if (cross_run) begin
      void'(ahb_write(LAMBDA, 32'h0000_0abc));
      void'(ahb_write(WINDOW_BASE, 32'h0000_0055));
    end

    // Write LAMBDA one byte lane at a time, so that the first read shows the other lane at its reset value
    count = 0;
    for (int i = 0; i < nwrites; i++)
      if (int'(write_mem[i][63:48]) == second_after) begin
        if (count == 0 && write_mem[i][43:34] == 10'd0) begin
          void'(ahb_write_narrow(LAMBDA + 12'h1, 3'b000, write_mem[i][31:0]));
          void'(ahb_read(LAMBDA));
          void'(ahb_write_narrow(LAMBDA, 3'b000, write_mem[i][31:0]));
        end else
          void'(ahb_write(write_mem[i][43:32], write_mem[i][31:0]));
        count++;
      end
    if (cross_run)
      void'(ahb_write(WINDOW_BASE, {25'h0, WINDOW_BASE_RESET}));
    void'(ahb_read(LAMBDA));
    void'(ahb_read(WINDOW_BASE));
    void'(ahb_read(12'h00c));
    ahb_sync();
    $display("fabric reset done, LAMBDA reads %04h, WINDOW_BASE reads %02h", shadow_lambda, shadow_window_base);
    read_status(value);
    if (value[15:3] != 0)
      error($sformatf("STATUS %08h after the fabric reset", value));
  endtask

  // STATUS polled while the case runs, a read in every hclk cycle
  // A block drains for at least 51 clk cycles, longer than a snapshot can be
  // old, so a snapshot with no block pending counts every block that ended
  // before the read's address phase.
  task automatic poll_status();
    int numbers [$];
    int number;
    int missed;
    longint snapshot;
    longint last_snapshot;
    logic [31:0] value;
    logic [31:0] last_value;
    missed = -1;
    last_snapshot = -2;
    last_value = '0;
    while (!finished && !(case_final && result_index >= nresults && aimed_captures.size() == 0)) begin
      numbers.push_back(ahb_read(STATUS));
      @(posedge hclk);
      while (numbers.size() > 0 && ahb_done > numbers[0]) begin
        number = numbers.pop_front();
        value = read_log[number % LOG_SIZE];
        check_status(value, "while running");

        // Two reads of one snapshot return one value, or the bench has lost step with the handshake
        snapshot = capture_log[number % LOG_SIZE];
        if (snapshot == last_snapshot && (value & SNAPSHOT_BITS) != (last_value & SNAPSHOT_BITS))
          error($sformatf("STATUS %08h after %08h, but the handshake that the interface describes loads no snapshot between the two reads",
                          value, last_value));
        last_snapshot = snapshot;
        last_value = value;

        // The snapshot one cycle after an aimed last beat shows the block pending or counted
        while (aimed_captures.size() > 0 && aimed_captures[0] < snapshot) begin
          $display("no read returned the STATUS snapshot of cycle %0d", aimed_captures.pop_front());
          aimed_missed++;
        end
        if (aimed_captures.size() > 0 && aimed_captures[0] == snapshot) begin
          void'(aimed_captures.pop_front());
          aimed_reads++;
          $display("STATUS %08h, the snapshot of cycle %0d, the cycle after a last result beat, %s", value, snapshot,
                   value[1] ? string'("shows the block pending") : string'("shows no block pending"));
          if (!value[1] && int'(value[31:16]) != capture_blocks_log[number % LOG_SIZE])
            error($sformatf("STATUS %08h, the snapshot of cycle %0d, shows no block pending and counts %0d blocks, but %0d had their last result beat transferred before that cycle",
                            value, snapshot, value[31:16], capture_blocks_log[number % LOG_SIZE]));
        end
        if (!value[1] && ended_log[number % LOG_SIZE] > 0)
          status_idle_reads++;

        // Report a wrong snapshot once, although several reads return it
        if (!value[1] && int'(value[31:16]) != ended_log[number % LOG_SIZE] && ended_log[number % LOG_SIZE] != missed) begin
          missed = ended_log[number % LOG_SIZE];
          error($sformatf("STATUS %08h shows no block pending and counts %0d blocks, but %0d had their last result beat transferred before the read: a finished block is neither pending nor counted",
                          value, value[31:16], missed));
        end
      end
    end
  endtask

  // Predictor intervals with a receiver that pauses in every drain
  task automatic report_drain();
    int first;
    int row_blocks;
    int interval;
    int pause;
    for (int pass = 0; pass < case_repeats; pass++) begin
      first = pass * case_preds;
      pause = pass == 0 ? DRAIN_DROP_CYCLES : DRAIN_LONG_CYCLES;
      row_blocks = case_preds;
      for (int i = 1; i < case_preds; i++)
        if (pred_at(i)[27]) begin
          row_blocks = i;
          break;
        end
      for (int i = first + 1; i < first + row_blocks; i++)
        $display("drain_overlap: predictor %0d taken %0d cycles after the one before", i, pred_edge[i] - pred_edge[i - 1]);
      interval = int'((pred_edge[first + row_blocks - 1] - pred_edge[first] + row_blocks - 2) / (row_blocks - 1));
      if (pass == 0)
        $display("INFO drain_overlap interval %0d", interval);
      else
        $display("INFO drain_overlap long_pause_interval %0d", interval);
      $display("res_ready low for %0d cycles in every drain of blocks %0d to %0d", pause, first, first + row_blocks - 1);
      if (interval > SLOT_CYCLES)
        error($sformatf("with res_ready low %0d cycles in each drain, blocks are %0d cycles apart, over %0d",
                        pause, interval, SLOT_CYCLES));
    end
    if (drain_blocks < npreds - 1)
      error($sformatf("the receiver paused in %0d drains of %0d blocks", drain_blocks, npreds));
  endtask

  // Throughput figures of a run with a row change
  task automatic report_rows();
    int row_blocks;
    longint span;
    int interval;
    int stall;
    row_blocks = npreds;
    for (int i = 1; i < npreds; i++)
      if (pred_at(i)[27]) begin
        row_blocks = i;
        break;
      end
    if (row_blocks < 2) begin
      error("the case has no row of two blocks or more to measure");
      return;
    end
    span = pred_edge[row_blocks - 1] - pred_edge[0];
    interval = int'((span + row_blocks - 2) / (row_blocks - 1));
    $display("row A: %0d blocks, predictor transfers %0d cycles apart on average", row_blocks, interval);
    if (row_blocks < npreds) begin
      stall = int'(pred_edge[row_blocks] - pred_edge[row_blocks - 1]) - interval;
      $display("row change stall %0d cycles", stall);
    end
    if (measure_run) begin
      $display("FIGURE block_cycles %0d", worst_block_cycles);
      $display("FIGURE block_interval_cycles %0d", interval);
      if (worst_block_cycles > SLOT_CYCLES)
        error($sformatf("a block took %0d cycles from predictor to last result, over %0d", worst_block_cycles, SLOT_CYCLES));
      if (interval > SLOT_CYCLES)
        error($sformatf("blocks within a row are %0d cycles apart, over %0d", interval, SLOT_CYCLES));
      else if (interval > ROW_INTERVAL_CYCLES)
        error($sformatf("blocks within a row are %0d cycles apart, over the %0d that ten slots a block give",
                        interval, ROW_INTERVAL_CYCLES));

      // Compare with the schedule, in which the fill takes all ten slots of a search
      if (worst_block_cycles != WORKLOAD_BLOCK_CYCLES)
        error($sformatf("the slowest block took %0d cycles, but the schedule gives %0d", worst_block_cycles,
                        WORKLOAD_BLOCK_CYCLES));
      if (interval != WORKLOAD_INTERVAL_CYCLES)
        error($sformatf("blocks within the row are %0d cycles apart, but the schedule gives %0d", interval,
                        WORKLOAD_INTERVAL_CYCLES));
    end
  endtask

  // Run sequence
  initial begin
    logic [31:0] value;
    int total_blocks;
    int per_block;
    #0.002;
    if (first_case == "")
      finish_run();
    load_case(first_case);
    case_final = second_case == "";
    rate_interval = (SLOT_CYCLES + SLOT_BEATS / 2) / SLOT_BEATS;
    if (source_mode == SOURCE_RATE)
      $display("rate limited interval %0d cycles", rate_interval);
    if (tail_gaps)
      $display("source pauses %0d cycles before row 28 of every current block", CURRENT_TAIL_GAP);
    if (predictor_holds)
      $display("the first and every second predictor held back %0d cycles, predictor 1 timed to the buffer load of block 0",
               PREDICTOR_HOLD);
    if (row_end_holds)
      $display("the last predictor of every row held back %0d cycles", PREDICTOR_HOLD);

    // Watchdog from the size of the run
    total_blocks = npreds + (second_case == "" ? 0 : realign_run ? 8 * REALIGN_RESETS
                             : 8 * (reset_ports.size() > 1 ? reset_ports.size() : 1));
    per_block = source_mode == SOURCE_RATE ? 9000 : source_mode == SOURCE_RANDOM ? 9000 : predictor_holds || row_end_holds ? 6000 : 3500;
    edge_limit = 20000 + longint'(total_blocks) * per_block + (ready_mode == READY_STALL || drain_stall ? STALL_CYCLES : 0);

    // Both resets released, fabric first
    wait (rst_n && ahb_hresetn);
    repeat (2) @(posedge hclk);
    if (register_run)
      register_checks();
    setup_writes();
    status_update_check = status_poll && !later_writes();
    if (!fabric_reset_run)
      fork
        launch_writes(case_generation);
      join_none
    @(posedge clk);
    if (predictor_holds)
      pred_delay = PREDICTOR_HOLD;
    pred_enable = 1'b1;

    if (status_poll)
      fork
        poll_status();
      join_none
    if (register_run) begin
      wait (pred_index > 0);
      register_hold = 1'b1;
      wait (res_valid);
      repeat (100) @(posedge clk);
      read_status(value);
      check_status(value, "with results held");
      if (!value[1] || value[31:16] != 0)
        error($sformatf("STATUS %08h while the first block's results wait", value));
      register_hold = 1'b0;
    end
    if (reset_ports.size() > 0 || realign_run) begin
      resets_left = realign_run ? REALIGN_RESETS : reset_ports.size();
      for (int i = 0; resets_left > 0; i++) begin
        if (realign_run)
          realign_reset(i);
        else
          core_reset_in_traffic(reset_ports[i], reset_offsets[i]);
        wait (!switch_pending && rst_n);
        second_case_writes();
        fork
          launch_writes(case_generation);
        join_none
      end
    end
    if (fabric_reset_run)
      fabric_reset_in_traffic();

    // Every beat, predictor and result of the last case
    wait (case_final && beat_index >= nbeats && pred_index >= npreds && result_index >= nresults);
    $display("all %0d result beats of %s checked at cycle %0d", nresults, case_name, edge_count);
    repeat (200) @(posedge clk);
    ahb_sync();

    // STATUS settles on the block count
    value = 32'hffff_ffff;
    for (int i = 0; i < 100 && value != {16'(npreds), 16'h0}; i++)
      read_status(value);
    if (value != {16'(npreds), 16'h0})
      error($sformatf("STATUS settles at %08h, expected %08h", value, {16'(npreds), 16'h0}));
    if (status_poll) begin
      $display("STATUS read %0d times while running, %0d times with no block pending after a block had ended",
               status_reads, status_idle_reads);
      if (status_aim) begin
        $display("last result beats of %0d blocks aimed at the cycle before a STATUS snapshot, %0d of those snapshots read",
                 aimed_blocks, aimed_reads);
        if (aimed_reads == 0 || aimed_missed > 0)
          error($sformatf("%0d snapshots after aimed last result beats read, %0d never read", aimed_reads,
                          aimed_missed));
      end else
        $display("last result beats of %0d blocks released in the cycle after an hclk edge", last_released);
      if (!status_seen_pending)
        error("STATUS never showed results pending");
      if (status_idle_reads == 0)
        error("no STATUS read showed nothing pending after a block had ended, so no block count was checked exactly");
      if (register_run && !status_seen_busy)
        error("STATUS never showed a search in progress");
    end
    if (realign_run && !realign_done)
      error("block 0 after the core reset was not checked against the row starts left at the ports");
    if (realign_run && work_starts != REALIGN_RESETS)
      error($sformatf("new work started with its fill after %0d of %0d core resets", work_starts, REALIGN_RESETS));
    if (row_report)
      report_rows();
    if (ready_mode == READY_DRAIN)
      report_drain();
    if (predictor_holds) begin
      if (pred_edge[1] + 1 != first_result_edge[0])
        error($sformatf("predictor 1 was taken at cycle %0d, not in the cycle before block 0's first result at %0d",
                        pred_edge[1], first_result_edge[0]));
      else
        $display("predictor 1 taken at cycle %0d, in the cycle in which block 0 entered the result buffer", pred_edge[1]);
    end
    if (source_mode == SOURCE_RATE && npreds > 1)
      $display("rate limited source: blocks %0d cycles apart on average, %0d cycles at most from predictor to last result",
               int'((pred_edge[npreds - 1] - pred_edge[0] + npreds - 2) / (npreds - 1)), worst_block_cycles);
    @(posedge clk);
    #0.1;
    finish_run();
  end

endmodule
