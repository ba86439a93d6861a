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
  localparam int PORT_NONE = 0;
  localparam int PORT_PIX = 1;
  localparam int PORT_PRED = 2;
  localparam int PORT_RES = 3;

  // Reset lengths
  localparam int CORE_RESET_EDGES = 8;
  localparam int MID_RESET_EDGES = 6;
  localparam int FABRIC_RESET_EDGES = 4;
  localparam int STALL_CYCLES = 6000;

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
  int reset_port = PORT_NONE;
  bit fabric_reset_run = 1'b0;
  bit register_run = 1'b0;
  bit measure_run = 1'b0;
  bit row_report = 1'b0;
  bit status_poll = 1'b0;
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
  int reset_hold_edges = CORE_RESET_EDGES;
  bit mid_reset = 1'b0;
  bit switch_pending = 1'b0;
  longint release_edge = 0;
  bit first_beat_pending = 1'b0;
  bit register_hold = 1'b0;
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
  bit ahb_hold = 1'b0;
  bit fabric_reset_seen = 1'b0;
  logic [15:0] shadow_lambda = LAMBDA_RESET;
  logic [6:0] shadow_window_base = WINDOW_BASE_RESET;
  int status_reads = 0;
  int status_last_count = 0;
  bit status_seen_busy = 1'b0;
  bit status_seen_pending = 1'b0;
  bit status_update_check = 1'b0;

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
  endtask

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
      end
      "lambda_update": begin
        first_case = "lambda_update";
        row_end_holds = 1'b1;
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
        reset_port = PORT_PIX;
      end
      "reset_pred": begin
        first_case = "short";
        second_case = "short_b";
        reset_port = PORT_PRED;
      end
      "reset_res": begin
        first_case = "short";
        second_case = "short_b";
        reset_port = PORT_RES;
      end
      "fabric_reset": begin
        first_case = "fabric_reset";
        fabric_reset_run = 1'b1;
      end
      "edges": begin
        first_case = "edges";
        predictor_holds = 1'b1;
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
    bit releasing;
    bit pix_next;
    bit pred_next;
    bit ready_next;
    int cycles;
    edge_count = edge_count + 1;

    if (edge_limit > 0 && edge_count > edge_limit) begin
      error($sformatf("watchdog: time out after %0d core cycles (%0d of %0d beats, %0d of %0d predictors, %0d of %0d results)",
                      edge_count, beat_index, nbeats, pred_index, npreds, result_index, nresults));
      finish_run();
    end

    // Core reset: outputs stay low, release after a few edges
    releasing = 1'b0;
    if (!rst_n) begin
      reset_edges++;
      if (mid_reset && (pix_tready || pred_ready || res_valid))
        error($sformatf("rst_n is low but pix_tready %0d pred_ready %0d res_valid %0d", pix_tready, pred_ready, res_valid));
      if (switch_pending) begin
        switch_pending = 1'b0;
        load_case(second_case);
        restart_case();
        case_final = 1'b1;
        $display("core reset: %s restarts from its beginning", second_case);
      end
      if (reset_edges >= reset_hold_edges && !switch_pending) begin
        releasing = 1'b1;
        reset_releases <= reset_releases + 1;
        release_edge = edge_count;
        first_beat_pending = mid_reset;
        $display("rst_n released at core cycle %0d", edge_count);
      end
    end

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

    // Pixel transfer
    pix_next = pix_tvalid;
    if (rst_n && pix_tvalid && pix_tready) begin
      if (first_beat_pending) begin
        first_beat_pending = 1'b0;
        $display("first beat after the core reset taken %0d cycles after rst_n rose", edge_count - release_edge);
        if (edge_count - release_edge > 12)
          error($sformatf("first beat after the core reset waited %0d cycles from the release of rst_n, over 12",
                          edge_count - release_edge));
      end
      if (pix_tdest)
        current_beats++;
      beat_index++;
      beats_total++;
      pix_next = 1'b0;
      if (source_mode == SOURCE_RANDOM && random_word() % 4 == 0)
        pix_gap = 1 + random_word() % 8;

      // Pause before the last strip of a current block, which a search reads first
      if (tail_gaps && beat_index < nbeats && beat_at(beat_index)[256] && current_beats % 32 == 28)
        pix_gap = CURRENT_TAIL_GAP;
    end

    // Pixel source
    if (!(rst_n || releasing))
      pix_next = 1'b0;
    else if (!pix_next && beat_index < nbeats) begin
      case (source_mode)
        SOURCE_RATE: pix_next = (edge_count >= pix_rise_edge + rate_interval);
        SOURCE_RANDOM: begin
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

    // Predictor transfer
    pred_next = pred_valid;
    if (rst_n && pred_valid && pred_ready) begin
      pred_edge[pred_index] = edge_count;
      $display("predictor %0d taken at cycle %0d, position %0d%s", pred_index, edge_count, pred_data[25:24],
               pred_data[27] ? string'(", first of row") : string'(""));
      pred_index++;
      pred_next = 1'b0;
      if (source_mode == SOURCE_RANDOM && random_word() % 2 == 0)
        pred_delay = random_word() % 200;

      // Hold a predictor back, so that the fill runs as far ahead as the window ring allows
      if (predictor_holds && pred_index % 2 == 0)
        pred_delay = PREDICTOR_HOLD;

      // Hold the last block of a row back until the next row's first window column is in
      if (row_end_holds && pred_index + 1 < npreds && pred_at(pred_index + 1)[27])
        pred_delay = PREDICTOR_HOLD;
    end

    // Predictor source
    if (!(rst_n || releasing))
      pred_next = 1'b0;
    else if (!pred_next && pred_enable && pred_index < npreds) begin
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

    // Result sink
    if (rst_n && res_valid && res_ready) begin
      if (result_index >= nresults)
        error($sformatf("unexpected result beat %s", result_text(res_data)));
      else begin
        if (res_data !== result_at(result_index))
          error($sformatf("%s result beat %0d: got %s, expected %s", case_name, result_index,
                          result_text(res_data), result_text(result_at(result_index))));
        if (result_at(result_index)[6] && blocks_done < npreds) begin
          cycles = int'(edge_count - pred_edge[blocks_done]);
          if (cycles > worst_block_cycles)
            worst_block_cycles = cycles;
          $display("block %0d done at cycle %0d, %0d cycles from its predictor", blocks_done, edge_count, cycles);
          blocks_done++;
        end
      end
      result_index++;
      results_total++;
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
      default: ready_next = 1'b1;
    endcase
    if (register_hold)
      ready_next = 1'b0;
    res_ready <= ready_next;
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

  always @(posedge hclk) begin
    logic [3:0] lanes;
    logic [31:0] expected;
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

      // Assert the fabric reset in the cycle right after a cut write's data phase
      if (d_valid && d_op.cut) begin
        fabric_reset_seen = 1'b1;
        ahb_hresetn <= 1'b0;
        hreset_count = FABRIC_RESET_EDGES;
        hreset_edges = 0;
        shadow_lambda = LAMBDA_RESET;
        shadow_window_base = WINDOW_BASE_RESET;
        $display("ahb_hresetn asserted at %0t ps, right after the data phase of a write to %03h", $realtime, d_op.addr);
        d_valid <= 1'b0;
      end else begin
        d_valid <= a_valid;
        d_op <= a_op;
        d_num <= a_num;
      end
      d_waits = 0;
      if (a_valid && a_op.write)
        ahb_hwdata <= a_op.data;
      else
        ahb_hwdata <= random_word();
      issue_next();
    end else begin
      d_waits++;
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
    if (wait_log[second % LOG_SIZE] == 0)
      error("a parameter write during a crossing completed without wait states");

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

  // Core reset in mid-traffic, one cycle before a transfer on the chosen port
  task automatic core_reset_in_traffic();
    bit armed;
    bit due;
    int target;
    target = npreds > 1 ? 1 : 0;
    wait (pred_index > 0);
    forever begin
      @(posedge clk);
      #(0.25 * period_ns);
      case (reset_port)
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
    #(0.15 * period_ns);
    reset_edges = 0;
    reset_hold_edges = MID_RESET_EDGES;
    mid_reset = 1'b1;
    reset_asserts++;
    $display("rst_n asserted at %0t ps before a %s transfer, after %0d beats, %0d predictors and %0d results", $realtime,
             reset_port == PORT_PIX ? string'("pixel") : reset_port == PORT_PRED ? string'("predictor") : string'("result"),
             beat_index, pred_index, result_index);
    #0.02;
    if (pix_tready || pred_ready || res_valid)
      error($sformatf("pix_tready %0d pred_ready %0d res_valid %0d did not fall with rst_n", pix_tready, pred_ready, res_valid));
    switch_pending = 1'b1;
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
    $display("fabric reset during the search of block %0d, held until predictor %0d is taken", cut_after, hreset_release_after);

    // Write the first group, the last write carrying the reset
    last = -1;
    for (int i = 0; i < nwrites; i++)
      if (int'(write_mem[i][63:48]) == cut_after)
        last = i;
    for (int i = 0; i <= last; i++)
      if (int'(write_mem[i][63:48]) == cut_after)
        void'(ahb_push(1'b1, write_mem[i][43:32], 3'b010, write_mem[i][31:0], 1'b0, i == last));
    wait (fabric_reset_seen);

    // Write LAMBDA one byte lane at a time, so that the first read shows the other lane at its reset value
    count = 0;
    for (int i = 0; i < nwrites; i++)
      if (int'(write_mem[i][63:48]) == hreset_release_after) begin
        if (count == 0 && write_mem[i][43:34] == 10'd0) begin
          void'(ahb_write_narrow(LAMBDA + 12'h1, 3'b000, write_mem[i][31:0]));
          void'(ahb_read(LAMBDA));
          void'(ahb_write_narrow(LAMBDA, 3'b000, write_mem[i][31:0]));
        end else
          void'(ahb_write(write_mem[i][43:32], write_mem[i][31:0]));
        count++;
      end
    void'(ahb_read(LAMBDA));
    void'(ahb_read(WINDOW_BASE));
    void'(ahb_read(12'h00c));
    ahb_sync();
    $display("fabric reset done, LAMBDA reads %04h, WINDOW_BASE reads %02h", shadow_lambda, shadow_window_base);
    read_status(value);
    if (value[15:3] != 0)
      error($sformatf("STATUS %08h after the fabric reset", value));
  endtask

  // STATUS polled while the case runs
  task automatic poll_status();
    logic [31:0] value;
    while (!finished && !(case_final && result_index >= nresults)) begin
      read_status(value);
      check_status(value, "while running");
      repeat (3) @(posedge hclk);
    end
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
      $display("every second predictor held back %0d cycles", PREDICTOR_HOLD);
    if (row_end_holds)
      $display("the last predictor of every row held back %0d cycles", PREDICTOR_HOLD);

    // Watchdog from the size of the run
    total_blocks = npreds + (second_case != "" ? 8 : 0);
    per_block = source_mode == SOURCE_RATE ? 9000 : source_mode == SOURCE_RANDOM ? 9000 : predictor_holds || row_end_holds ? 6000 : 3500;
    edge_limit = 20000 + longint'(total_blocks) * per_block + (ready_mode == READY_STALL ? STALL_CYCLES : 0);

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
    if (reset_port != PORT_NONE) begin
      core_reset_in_traffic();
      wait (case_final);
      second_case_writes();
      fork
        launch_writes(case_generation);
      join_none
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
      $display("STATUS read %0d times while running", status_reads);
      if (!status_seen_pending)
        error("STATUS never showed results pending");
      if (register_run && !status_seen_busy)
        error("STATUS never showed a search in progress");
    end
    if (row_report)
      report_rows();
    if (source_mode == SOURCE_RATE && npreds > 1)
      $display("rate limited source: blocks %0d cycles apart on average, %0d cycles at most from predictor to last result",
               int'((pred_edge[npreds - 1] - pred_edge[0] + npreds - 2) / (npreds - 1)), worst_block_cycles);
    @(posedge clk);
    #0.1;
    finish_run();
  end

endmodule
