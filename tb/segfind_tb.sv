`timescale 1ns/1ps

module segfind_tb;
  import segfind_model_pkg::*;

  // ADDRESS MAP
  localparam bit [15:0] REG_ID            = 16'h0000;
  localparam bit [15:0] REG_STATUS        = 16'h0004;
  localparam bit [15:0] REG_LANE_EN       = 16'h0008;
  localparam bit [15:0] REG_DRIFT_MAX     = 16'h000C;
  localparam bit [15:0] REG_VDRIFT        = 16'h0010;
  localparam bit [15:0] REG_RES_CUT       = 16'h0014;
  localparam bit [15:0] REG_MIN_HITS      = 16'h0018;
  localparam bit [15:0] REG_CELL_MARGIN   = 16'h001C;
  localparam bit [15:0] REG_RELEASE_DELAY = 16'h0020;
  localparam bit [15:0] REG_SEED_MAX_AGE  = 16'h0024;
  localparam bit [15:0] REG_SEND_DELAY    = 16'h0028;
  localparam bit [15:0] REG_DUP_POS       = 16'h002C;
  localparam bit [15:0] REG_DUP_SLOPE     = 16'h0030;
  localparam bit [15:0] REG_CONFIG        = 16'h0034;
  localparam bit [15:0] REG_COUNTERS      = 16'h0080;
  localparam bit [15:0] REG_VEL_OFFSET    = 16'h0100;
  localparam bit [15:0] REG_GAIN          = 16'h1000;

  localparam int MAX_LANES = 4;
  localparam int ID_VALUE  = 32'h53460001;
  localparam int SWEEP_END = 520;          // last edge index whose hits are ignored
  localparam int RACE_FIRST = -2;           // offsets of the other-bin write from its pair
  localparam int RACE_LAST  = 34;
  localparam int RESET_LAST = 60;           // last offset of the core reset from its pair

  localparam int TUNABLES = 11;
  localparam bit [15:0] TUNABLE_ADDRESS[TUNABLES] = '{REG_LANE_EN, REG_DRIFT_MAX, REG_VDRIFT, REG_RES_CUT,
      REG_MIN_HITS, REG_CELL_MARGIN, REG_RELEASE_DELAY, REG_SEED_MAX_AGE, REG_SEND_DELAY, REG_DUP_POS, REG_DUP_SLOPE};
  // LANE_EN entries are filled in from CONFIG
  int tunable_reset[TUNABLES] = '{0, 493, 66, 48, 4, 16, 17, 40, 80, 64, 256};
  int tunable_mask[TUNABLES]  = '{0, 'h1ff, 'hff, 'h3ff, 'hf, 'h7f, 'h7f, 'h7f, 'h7f, 'h3ff, 'h3ff};

  localparam int COUNTERS = 14;
  localparam int C_HIT_BAD_CELL = 0, C_SEED_EXTRA = 1, C_SEED_FULL = 2, C_SEED_OLD = 3, C_SEED_STALE = 4,
                 C_BANK_REFUSED = 5, C_BRANCH_CUT = 6, C_BRANCH_SHORT = 7, C_SEG_LATE = 8, C_RANK_FULL = 9,
                 C_RANK_OVERFLOW = 10, C_SCRUB_MISS = 11, C_SEG_SENT = 12, C_SEEDS_ISSUED = 13;
  localparam string COUNTER_NAME[COUNTERS] = '{"HIT_BAD_CELL", "SEED_EXTRA", "SEED_FULL", "SEED_OLD", "SEED_STALE",
      "BANK_REFUSED", "BRANCH_CUT", "BRANCH_SHORT", "SEG_LATE", "RANK_FULL", "RANK_OVERFLOW", "SCRUB_MISS",
      "SEG_SENT", "SEEDS_ISSUED"};

  localparam int HEIGHT[8] = '{0, 1, 2, 3, 20, 21, 22, 23};

  localparam int OKAY = 0, ERROR = 1, ABORTED = 2;
  localparam bit [1:0] IDLE = 2'd0, BUSY = 2'd1, NONSEQ = 2'd2;

  // PORTS
  logic         core_clk     = 0;
  logic         core_rst_n   = 0;
  logic         fabric_clk   = 0;
  logic         fabric_rst_n = 0;
  logic [7:0]   hit_valid    = '0;
  logic [55:0]  hit_cell     = '0;
  logic [135:0] hit_time     = '0;
  logic [11:0]  bx_id        = '0;
  logic         bx_strobe    = 0;
  wire  [1:0]   seg_valid;
  wire  [79:0]  seg_data;
  logic         ahb_hsel     = 0;
  logic [15:0]  ahb_haddr    = '0;
  logic [1:0]   ahb_htrans   = '0;
  logic         ahb_hwrite   = 0;
  logic [2:0]   ahb_hsize    = '0;
  logic [31:0]  ahb_hwdata   = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_en      = 0;
  logic [15:0]  scan_in      = '0;
  wire  [15:0]  scan_out;

  // single slave, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  segfind dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .hit_valid     (hit_valid),
    .hit_cell      (hit_cell),
    .hit_time      (hit_time),
    .bx_id         (bx_id),
    .bx_strobe     (bx_strobe),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  real period_ns = 8.333;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  real fabric_stretch = 0;                   // added once to a fabric low phase, to move fabric against core

  // The odd picosecond keeps fabric edges off the core falling edges, where the bench drives core_rst_n.
  initial begin
    #3.701;
    forever begin
      #12.5 fabric_clk = ~fabric_clk;
      if (!fabric_clk && fabric_stretch > 0) begin
        #(fabric_stretch);
        fabric_stretch = 0;
      end
    end
  end

  // BENCH STATE
  segfind_model model;
  string        test_name = "workload";
  int           seed      = 1;
  bit           finished  = 0;
  bit [31:0]    gains[256];
  int           lane_count = 0;              // from CONFIG at start-up
  int           lane_mask  = 0;
  int           errors_left = 0;           // +max_errors lets a debugging run go on after mismatches
  int           mismatches  = 0;

  function automatic void fail(string message);
    if (finished) return;
    if (errors_left > 0) begin
      errors_left--;
      mismatches++;
      $display("MISMATCH at %0t: %s", $realtime, message);
      return;
    end
    finished = 1;
    $display("FAILED at %0t: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string pick(bit condition, string chosen, string other);
    if (condition) return chosen;
    return other;
  endfunction

  function automatic void note(string message);
    if (!finished) $display("[%0t] %s", $realtime, message);
  endfunction

  function automatic void pass();
    if (finished) return;
    finished = 1;
    if (mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  longint watchdog_ns = 6_000_000;
  string  phase = "start";
  realtime test_start = 0;                   // the watchdog counts from the start of each test of a run

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    void'($value$plusargs("max_errors=%d", errors_left));
    forever begin
      #(10_000ns);
      if ($realtime - test_start > watchdog_ns * 1ns) fail($sformatf("watchdog expired during %s", phase));
    end
  end

  // CORE SIDE
  typedef struct packed {
    logic [7:0]       valid;
    logic [7:0][6:0]  cells;
    logic [7:0][16:0] tm;
  } hit_word_t;

  hit_word_t hit_queue[$];
  hit_word_t scheduled_hits[longint];        // by absolute core edge
  longint    core_edge          = 0;
  int        release_edges      = 0;         // index of the last edge since the reset was released
  longint    release_edge       = 0;         // absolute edge that is edge 1
  bit        core_reset_seen    = 0;
  int        core_reset_hold    = 30;
  longint    core_resets        = 0;
  int        junk_strobes_until = 0;

  int        strobe_spacing  = 0;            // 0 stops the automatic strobes
  int        strobe_jitter   = 0;
  int        strobe_skip     = 0;            // percent of strobes that skip crossings
  int        strobe_wait     = 0;
  int        next_crossing   = 0;
  int        crossing_now    = -1;           // unwrapped, -1 before the first strobe
  longint    strobes_done    = 0;
  bit        manual_strobe   = 0;
  int        manual_crossing = 0;

  bit [81:0] expect_at[longint];
  int        expect_crossing[longint];
  bit [81:0] optional_at[longint];           // sends under way when the core reset is first sampled
  longint    reset_sampled_edge = 0;         // first edge sampling core_rst_n low
  longint    power_up_low_edge  = 0;         // first edge of all, sampling core_rst_n low
  bit        dropped_crossing[int];          // 12-bit crossings whose words the DUT must drop
  int        seg_sent_adjust = 0;
  bit [81:0] model_sent[int];                // by unwrapped crossing
  longint    words_checked   = 0;
  longint    last_pop_edge   = 0;
  int        last_hit_crossing = 0;
  int        last_write[8][128];             // unwrapped crossing of the last hit into each cell
  bit        recording_releases = 0;
  int        released_at[longint];           // model's released seeds after each core edge's strobe
  int        crossing_at[longint];
  int        capture_tag  = -1;              // 12-bit crossing whose send a test judges itself
  longint    capture_edge = -1;
  bit [81:0] captured;

  always @(posedge core_clk) begin
    core_edge++;
    if (!core_rst_n) begin
      release_edges   = 0;
      if (!core_reset_seen) power_up_low_edge = core_edge;
      core_reset_seen = 1;
    end else release_edges++;
  end

  always @(negedge core_clk) if (!finished && model != null) core_step();

  task automatic core_step();
    hit_word_t word;
    bit        strobe;
    int        crossing;
    int        index;

    check_segments();

    // reset
    if (core_reset_hold > 0) begin
      if (core_rst_n) begin
        core_resets++;
        reset_sampled_edge = core_edge + 1;
        // The reset reaches the logic two edges late, so a send due after either of the first two edges
        // may still appear.
        optional_at.delete();
        foreach (expect_at[edge_number])
          if (edge_number <= reset_sampled_edge + 1) optional_at[edge_number] = expect_at[edge_number];
        model.reset();
        model_defaults();
        expect_at.delete();
        expect_crossing.delete();
        dropped_crossing.delete();
        seg_sent_adjust = 0;
        crossing_now    = -1;
        forget_writes();
      end
      core_rst_n = 0;
      core_reset_hold--;
    end else begin
      if (!core_rst_n) release_edge = core_edge + 1;
      core_rst_n = 1;
    end
    index = core_rst_n ? release_edges + 1 : 0;

    // hit word, junk on the invalid layers
    word = '0;
    if (scheduled_hits.exists(core_edge + 1)) begin
      word = scheduled_hits[core_edge + 1];
      scheduled_hits.delete(core_edge + 1);
    end else if (hit_queue.size() > 0) begin
      word          = hit_queue.pop_front();
      last_pop_edge = core_edge + 1;
    end
    hit_valid = word.valid;
    for (int layer = 0; layer < 8; layer++) begin
      hit_cell[7*layer +: 7]  = word.valid[layer] ? word.cells[layer] : 7'($urandom);
      hit_time[17*layer +: 17] = word.valid[layer] ? word.tm[layer] : 17'($urandom);
    end

    // crossing strobe
    strobe   = 0;
    crossing = 0;
    if (index < junk_strobes_until) begin
      strobe   = 1;
      crossing = $urandom_range(0, 4095);
    end else if (manual_strobe) begin
      strobe        = 1;
      crossing      = manual_crossing;
      manual_strobe = 0;
    end else if (strobe_spacing > 0) begin
      strobe_wait--;
      if (strobe_wait <= 0) begin
        strobe = 1;
        if (strobe_skip > 0 && $urandom_range(1, 100) <= strobe_skip) next_crossing += $urandom_range(1, 3);
        crossing = next_crossing;
        next_crossing++;
        strobe_wait = strobe_spacing + (strobe_jitter > 0 ? $urandom_range(0, strobe_jitter) : 0);
      end
    end
    bx_strobe = strobe;
    bx_id     = strobe ? 12'(crossing) : 12'($urandom);

    // reference model
    if (core_rst_n && index > SWEEP_END && word.valid != 0) model_hit_cycle(word);
    if (strobe && core_rst_n && index >= 3) begin
      model.strobe(12'(crossing), core_edge + 1);
      crossing_now = crossing;
      strobes_done++;
      expect_send(crossing);
    end
    if (core_rst_n) model.cycle(core_edge + 1);
    if (recording_releases) begin
      released_at[core_edge] = model.seeds_issued;
      crossing_at[core_edge] = crossing_now;
    end
  endtask

  function automatic void model_hit_cycle(hit_word_t word);
    bit [6:0]  cells[8];
    bit [16:0] times[8];
    for (int layer = 0; layer < 8; layer++) begin
      cells[layer] = word.cells[layer];
      times[layer] = word.tm[layer];
    end
    model.hit_cycle(word.valid, cells, times, core_edge + 1);
  endfunction

  function automatic void expect_send(int crossing);
    bit [1:0]  valid;
    bit [79:0] data;
    int        sent = crossing - (model.send_delay & 'h7f);
    int        tag  = sent & 'hfff;
    model.expected(12'(tag), valid, data);
    if (tag == capture_tag) capture_edge = core_edge + 5;
    if (dropped_crossing.exists(tag)) begin
      seg_sent_adjust += int'(valid[0]) + int'(valid[1]);
      valid = '0;
      dropped_crossing.delete(tag);
    end
    if (!valid[0]) data[39:0] = '0;
    if (!valid[1]) data[79:40] = '0;
    model_sent[sent] = {valid, data};
    if (valid != 0) begin
      expect_at[core_edge + 5]       = {valid, data};
      expect_crossing[core_edge + 5] = sent;
    end
  endfunction

  function automatic void check_segments();
    bit [81:0] seen, wanted;
    if (!core_reset_seen) return;
    // The state before the first reset is unknown, and the reset holds seg_valid at 0 only from the
    // second edge after it is sampled.
    if (core_resets == 0 && core_edge < power_up_low_edge + 2) return;
    seen   = {seg_valid, seg_data};
    wanted = expect_at.exists(core_edge) ? expect_at[core_edge] : '0;
    if ($isunknown(seen)) fail($sformatf("seg_valid/seg_data unknown after core edge %0d", core_edge));

    if (core_edge == capture_edge) begin
      captured = seen;
      seg_sent_adjust += int'(wanted[80]) + int'(wanted[81]) - int'(seen[80]) - int'(seen[81]);
      expect_at.delete(core_edge);
      expect_crossing.delete(core_edge);
      capture_edge = -1;
      return;
    end

    // send under way in the first two cycles of a core reset
    if (optional_at.exists(core_edge)) begin
      wanted = optional_at[core_edge];
      if (seen !== wanted && seen !== '0)
        fail($sformatf("segment output after core edge %0d (reset cycle %0d): expected nothing or valid %b words %h %h, %s",
                       core_edge, core_edge - reset_sampled_edge + 1, wanted[81:80], wanted[79:40], wanted[39:0],
                       $sformatf("got valid %b words %h %h", seen[81:80], seen[79:40], seen[39:0])));
      note($sformatf("case send under way after core edge %0d, reset cycle %0d: %s", core_edge,
                     core_edge - reset_sampled_edge + 1, pick(seen === '0, "cut", "sent")));
      words_checked += int'(seen[80]) + int'(seen[81]);
      optional_at.delete(core_edge);
      return;
    end

    if (seen !== wanted)
      fail($sformatf("segment output after core edge %0d%s%s: expected valid %b words %h %h, got valid %b words %h %h",
                     core_edge, core_rst_n ? $sformatf(" (edge %0d after reset)", release_edges) : " (in reset)",
                     expect_crossing.exists(core_edge) ? $sformatf(" (crossing %0d)", expect_crossing[core_edge]) : "",
                     wanted[81:80], wanted[79:40], wanted[39:0], seen[81:80], seen[79:40], seen[39:0]));
    words_checked += int'(wanted[80]) + int'(wanted[81]);
    expect_at.delete(core_edge);
    expect_crossing.delete(core_edge);
  endfunction

  function automatic void model_defaults();
    for (int i = 1; i < TUNABLES; i++) mirror(TUNABLE_ADDRESS[i], tunable_reset[i]);
  endfunction

  function automatic void mirror(bit [15:0] address, int value);
    case (address)
      REG_DRIFT_MAX:     model.drift_max     = value & 'h1ff;
      REG_VDRIFT:        model.vdrift        = value & 'hff;
      REG_RES_CUT:       model.res_cut       = value & 'h3ff;
      REG_MIN_HITS:      model.min_hits      = value & 'hf;
      REG_CELL_MARGIN:   model.cell_margin   = value & 'h7f;
      REG_RELEASE_DELAY: model.release_delay = value & 'h7f;
      REG_SEED_MAX_AGE:  model.seed_max_age  = value & 'h7f;
      REG_SEND_DELAY:    model.send_delay    = value & 'h7f;
      REG_DUP_POS:       model.dup_pos       = value & 'h3ff;
      REG_DUP_SLOPE:     model.dup_slope     = value & 'h3ff;
      default: ;
    endcase
  endfunction

  function automatic void forget_writes();
    for (int layer = 0; layer < 8; layer++)
      for (int cell_index = 0; cell_index < 128; cell_index++) last_write[layer][cell_index] = -100000;
  endfunction

  // FABRIC SIDE
  longint fabric_edge        = 0;
  int     core_seen          = 1000;         // -1 while core_rst_n is sampled low, then fabric edges since release
  bit     fabric_low_sampled = 0;
  bit     fabric_reset_seen  = 0;
  int     fabric_reset_hold  = 6;
  longint fabric_resets      = 0;
  longint fabric_release_edge = 0;           // first fabric edge sampling fabric_rst_n high after a reset

  always @(posedge fabric_clk) begin
    fabric_edge++;
    if (!core_rst_n) core_seen = -1;
    else if (core_seen < 1000) core_seen++;
    if (fabric_rst_n && fabric_low_sampled) fabric_release_edge = fabric_edge;
    fabric_low_sampled = !fabric_rst_n;
    if (!fabric_rst_n) fabric_reset_seen = 1;
  end

  always @(negedge fabric_clk) if (!finished) begin
    if (fabric_reset_hold > 0) begin
      if (fabric_rst_n) fabric_resets++;
      fabric_rst_n = 0;
      fabric_reset_hold--;
    end else fabric_rst_n = 1;
    if (fabric_reset_seen) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("ahb_hreadyout or ahb_hresp unknown");
      if (fabric_low_sampled && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0))
        fail($sformatf("during fabric reset: hreadyout %b hresp %b hrdata %h, expected 1, OKAY, 0",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
      // Read data appear only in the last cycle of a transfer, and the slave holds ahb_hrdata at 0 before it.
      if (ahb_hreadyout === 1'b0 && ahb_hrdata !== 32'h0)
        fail($sformatf("hrdata %h in a wait state, expected 0 until the last cycle", ahb_hrdata));
    end
  end

  // AHB MASTER
  bit     ahb_lock = 0;
  longint ahb_address_edge;                  // fabric edge that sampled the address phase
  longint ahb_start_core, ahb_end_core;      // core edges at the address phase and at the end
  int     ahb_waits;
  bit     ahb_either;                        // a core reset allows either ERROR or completion
  int     ahb_core_state;

  // requests to the AHB driver
  bit        ahb_go = 0, ahb_done = 0;
  bit        request_write;
  bit [15:0] request_address;
  bit [31:0] request_wdata, reply_rdata;
  bit [2:0]  request_size;
  bit [1:0]  request_trans;
  int        reply_response;

  // All AHB inputs change 1 ns after the fabric falling edge.
  initial forever begin
    longint resets;
    wait (ahb_go);
    ahb_go         = 0;
    reply_rdata    = '0;
    reply_response = OKAY;
    @(negedge fabric_clk);
    #1;
    while (!fabric_rst_n) begin
      @(negedge fabric_clk);
      #1;
    end

    // address phase
    ahb_hsel       = 1;
    ahb_haddr      = request_address;
    ahb_htrans     = request_trans;
    ahb_hwrite     = request_write;
    ahb_hsize      = request_size;
    ahb_hwdata     = $urandom;
    ahb_start_core = core_edge;
    resets         = core_resets;
    @(negedge fabric_clk);
    #1;
    ahb_address_edge = fabric_edge;
    ahb_core_state   = core_seen;
    ahb_hsel         = 0;
    ahb_htrans       = IDLE;
    ahb_haddr        = 16'($urandom);
    ahb_hwrite       = 1'($urandom);
    ahb_hwdata       = request_write ? request_wdata : $urandom;
    ahb_waits        = 0;

    // data phase
    forever begin
      if (fabric_low_sampled) begin
        reply_response = ABORTED;
        break;
      end
      if (ahb_hresp === 1'b1) begin
        if (ahb_hreadyout !== 1'b0) fail($sformatf("ERROR response at 0x%04h without its first cycle", request_address));
        @(negedge fabric_clk);
        #1;
        if (fabric_low_sampled) begin
          reply_response = ABORTED;
          break;
        end
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1)
          fail($sformatf("ERROR response at 0x%04h not completed in its second cycle", request_address));
        reply_response = ERROR;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        reply_rdata = ahb_hrdata;
        if (!request_write && $isunknown(ahb_hrdata))
          fail($sformatf("read of 0x%04h returned unknown bits", request_address));
        break;
      end
      ahb_waits++;
      if (ahb_waits > 1000) fail($sformatf("AHB transfer at 0x%04h never completed", request_address));
      @(negedge fabric_clk);
      #1;
    end
    ahb_end_core = core_edge;

    // core reset rules
    // A reset that starts during the transfer allows either outcome, but not one already sampled with the address.
    ahb_either = (core_resets != resets) || (ahb_core_state >= 2 && ahb_core_state <= 4);
    if (reply_response == OKAY && request_trans == NONSEQ &&
        (ahb_core_state < 0 || (!ahb_either && ahb_core_state < 2)))
      fail($sformatf("access to 0x%04h sampled %s completed instead of ERROR", request_address,
                     pick(ahb_core_state < 0, "during core reset", "in the first fabric cycles after core reset")));
    ahb_done = 1;
  end

  // TRACKS
  class track;
    int        crossing;                     // unwrapped
    int        fine;                         // ticks after the start of the crossing
    int        position;                     // at height 0, 1/256 cell
    int        slope;                        // position units per layer spacing
    int        offset[8];                    // displacement of single hits
    bit [7:0]  layers;
    bit [7:0]  valid;
    int        cells[8];
    int        drift[8];
    bit [16:0] tm[8];

    function new();
      layers = 8'hff;
      fine   = 0;
      foreach (offset[i]) offset[i] = 0;
    endfunction

    // A hit's drift time is the shortest one that gives back its distance from the wire.
    function void place(int vdrift);
      for (int layer = 0; layer < 8; layer++) begin
        int x = position + slope * (layer < 4 ? layer : layer + 16) + offset[layer];
        int u = x - 128 * (layer % 2);
        int c = u >>> 8;
        int f = u - 256 * c;
        int d = f >= 128 ? f - 128 : 128 - f;
        cells[layer] = c;
        drift[layer] = (d * 256 + vdrift - 1) / vdrift;
        tm[layer]    = 17'(crossing * 32 + fine + drift[layer]);
      end
      valid = layers;
    endfunction
  endclass

  // BENCH
  class bench;

    task fabric_cycles(int count);
      repeat (count) @(negedge fabric_clk);
    endtask

    // One driver process serves every access, which keeps Verilator from copying it into each caller.
    task ahb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata, input bit [2:0] size,
                    input bit [1:0] trans, output bit [31:0] rdata, output int response);
      while (ahb_lock) @(negedge fabric_clk);
      ahb_lock        = 1;
      request_write   = write;
      request_address = address;
      request_wdata   = wdata;
      request_size    = size;
      request_trans   = trans;
      ahb_done        = 0;
      ahb_go          = 1;
      wait (ahb_done);
      rdata    = reply_rdata;
      response = reply_response;
      ahb_lock = 0;
    endtask

    task reg_write(input bit [15:0] address, input bit [31:0] data);
      bit [31:0] unused;
      int        response;
      ahb_access(1, address, data, 3'd2, NONSEQ, unused, response);
      if (response != OKAY)
        fail($sformatf("write of %h to 0x%04h got %s", data, address, pick(response == ERROR, "ERROR", "aborted")));
    endtask

    task reg_read(input bit [15:0] address, output bit [31:0] data);
      int response;
      ahb_access(0, address, '0, 3'd2, NONSEQ, data, response);
      if (response != OKAY) fail($sformatf("read of 0x%04h got %s", address, pick(response == ERROR, "ERROR", "aborted")));
    endtask

    task expect_register(input bit [15:0] address, input bit [31:0] expected, input string what);
      bit [31:0] value;
      reg_read(address, value);
      if (value !== expected) fail($sformatf("%s at 0x%04h reads %h, expected %h", what, address, value, expected));
    endtask

    task expect_refused(input bit write, input bit [15:0] address, input bit [2:0] size, input string what);
      bit [31:0] unused;
      int        response;
      ahb_access(write, address, 32'hA5A5_5A5A, size, NONSEQ, unused, response);
      if (response != ERROR) fail($sformatf("%s: %s of 0x%04h size %0d got OKAY, expected ERROR", what,
                                            pick(write, "write", "read"), address, size));
    endtask

    task set_register(input bit [15:0] address, input int value);
      reg_write(address, value);
      mirror(address, value);
    endtask

    task restore_registers();
      for (int i = 1; i < TUNABLES; i++) set_register(TUNABLE_ADDRESS[i], tunable_reset[i]);
    endtask

    function bit [15:0] gain_address(int lane, int index);
      return REG_GAIN + 16'(lane * 'h400 + index * 4);
    endfunction

    // COUNTERS
    int counter_expect[COUNTERS];              // bench-known values of counters that the model leaves out, -1 unknown
    int overflow_dropped = 0;                  // queue drops from entries that overflow anyway, one less RANK_OVERFLOW each

    function void counter_defaults();
      foreach (counter_expect[i]) counter_expect[i] = 0;
      counter_expect[C_BANK_REFUSED] = -1;
    endfunction

    function int model_counter(int index);
      case (index)
        C_HIT_BAD_CELL:  return model.hit_bad_cell;
        C_SEED_EXTRA:    return model.seed_extra;
        C_SEED_OLD:      return model.seed_old;
        C_SEED_STALE:    return model.seed_stale;
        C_BRANCH_CUT:    return model.branch_cut;
        C_BRANCH_SHORT:  return model.branch_short;
        C_RANK_OVERFLOW: return model.rank_overflow - overflow_dropped;
        C_SEG_SENT:      return model.seg_sent - seg_sent_adjust;
        C_SEEDS_ISSUED:  return model.seeds_issued;
        default:         return counter_expect[index];
      endcase
    endfunction

    task read_counter(input int index, output int value);
      bit [31:0] data;
      reg_read(REG_COUNTERS + 16'(4 * index), data);
      if (data[31:16] != 0) fail($sformatf("%s reads %h, wider than 16 bits", COUNTER_NAME[index], data));
      value = data;
    endtask

    // Counters are compared only while no seed is pending, because the model counts at strobes.
    task check_counters(input string tag);
      int    value, wanted;
      string line;
      line = "";
      for (int i = 0; i < COUNTERS; i++) begin
        read_counter(i, value);
        wanted = model_counter(i);
        if (wanted > 65535) wanted = 65535;
        if (wanted >= 0 && value != wanted)
          fail($sformatf("%s: counter %s is %0d, expected %0d", tag, COUNTER_NAME[i], value, wanted));
        if (value != 0) line = {line, $sformatf(" %s=%0d", COUNTER_NAME[i], value)};
      end
      note($sformatf("case counters after %s match:%s", tag, line));
    endtask

    task expect_counter(input int index, input int wanted, input string tag);
      int value;
      read_counter(index, value);
      if (value != wanted) fail($sformatf("%s: %s is %0d, expected %0d", tag, COUNTER_NAME[index], value, wanted));
    endtask

    // GEOMETRY
    function int wire_position(int layer, int cell_index);
      return 256 * cell_index + 128 + 128 * (layer % 2);
    endfunction

    function int signed17(int value);
      int bits = value & 'h1ffff;
      return bits >= 'h10000 ? bits - 'h20000 : bits;
    endfunction

    function int max(int a, int b);
      return a > b ? a : b;
    endfunction

    function int magnitude(int value);
      return value < 0 ? -value : value;
    endfunction

    function int clamp(int value, int low, int high);
      return value < low ? low : (value > high ? high : value);
    endfunction

    function bit compatible(int layer_a, int cell_a, int time_a, int cell_b, int time_b);
      int offset = wire_position(layer_a + 1, cell_b) - wire_position(layer_a, cell_a);
      int drift  = signed17(time_b - time_a);
      return (offset == 128 || offset == -128) && magnitude(drift) <= model.drift_max;
    endfunction

    function int seed_crossing(int time_a, int time_b);
      int start = (time_a + ((signed17(time_b - time_a) - model.drift_max) >>> 1)) & 'h1ffff;
      return ((start + 16) & 'h1ffff) >> 5;
    endfunction

    function bit [31:0] seed_word(int pair, int cell_a, int time_a, int cell_b, int time_b);
      return {2'(pair), 7'(cell_a), 2'(time_a >> 11), 7'(cell_b), 2'(time_b >> 11), 12'(seed_crossing(time_a, time_b))};
    endfunction

    function int word_position(bit [39:0] word);
      return int'(word[15:0]);
    endfunction

    function int word_slope(bit [39:0] word);
      return int'(signed'(word[29:16]));
    endfunction

    function int word_hits(bit [39:0] word);
      return int'(word[33:30]);
    endfunction

    function string word_text(bit [39:0] word);
      return $sformatf("position %0d slope %0d hits %0d quality %0d", word_position(word), word_slope(word),
                       word_hits(word), int'(word[39:34]));
    endfunction

    // TRACK GENERATION

    function track line_track(int crossing, int position, int slope, bit [7:0] layers);
      track t = new;
      t.crossing = crossing;
      t.position = position;
      t.slope    = slope;
      t.layers   = layers;
      t.place(model.vdrift);
      return t;
    endfunction

    function bit in_chamber(track t);
      for (int layer = 0; layer < 8; layer++)
        if (t.layers[layer] && (t.cells[layer] < 1 || t.cells[layer] > 118 || t.drift[layer] > model.drift_max - 4))
          return 0;
      return 1;
    endfunction

    function bit seeds_at_crossing(track t, int superlayer);
      int a = 4 * superlayer;
      if (!t.layers[a] || !t.layers[a+1]) return 0;
      return compatible(a, t.cells[a], t.tm[a], t.cells[a+1], t.tm[a+1]) &&
             seed_crossing(t.tm[a], t.tm[a+1]) == (t.crossing & 'hfff);
    endfunction

    // Cells written in the last 100 crossings are not written again, so no bank word that a pending fit reads
    // can change between the model's fit and the DUT's.
    function bit cells_free(track t, int now);
      for (int layer = 0; layer < 8; layer++)
        if (t.layers[layer] && t.cells[layer] >= 0 && t.cells[layer] < 128 && now - last_write[layer][t.cells[layer]] <= 100)
          return 0;
      return 1;
    endfunction

    function hit_word_t track_word(track t, bit [7:0] layers);
      hit_word_t word = '0;
      word.valid = t.valid & layers;
      for (int layer = 0; layer < 8; layer++) begin
        word.cells[layer] = 7'(t.cells[layer]);
        word.tm[layer]   = t.tm[layer];
      end
      return word;
    endfunction

    function void note_writes(hit_word_t word, int crossing = -1000000);
      if (crossing == -1000000) crossing = crossing_now;
      for (int layer = 0; layer < 8; layer++)
        if (word.valid[layer]) last_write[layer][word.cells[layer]] = crossing;
      last_hit_crossing = crossing;
    endfunction

    function void push_word(hit_word_t word);
      note_writes(word);
      hit_queue.push_back(word);
    endfunction

    function void push_track(track t, bit [7:0] layers = 8'hff);
      push_word(track_word(t, layers));
    endfunction

    // random clean track in the current crossing, null when none fits
    function track random_track(int crossing, bit need_seeds, int kink, bit fine_time, int missing);
      for (int attempt = 0; attempt < 200; attempt++) begin
        track t = new;
        t.crossing = crossing;
        t.position = $urandom_range(3 * 256, 116 * 256);
        t.slope    = int'($urandom_range(0, 12)) - 6;
        if (fine_time) t.fine = $urandom_range(0, 7);
        if (kink > 0) foreach (t.offset[i]) t.offset[i] = int'($urandom_range(0, 2 * kink)) - kink;
        if (missing > 0 && $urandom_range(1, 100) <= missing) t.layers[$urandom_range(0, 7)] = 0;
        t.place(model.vdrift);
        if (!in_chamber(t) || !cells_free(t, crossing_now)) continue;
        if (need_seeds && !(seeds_at_crossing(t, 0) && seeds_at_crossing(t, 1))) continue;
        return t;
      end
      return null;
    endfunction

    // noise hit in the current crossing's drift window, in a free cell
    function bit noise_word(output hit_word_t word);
      word = '0;
      for (int attempt = 0; attempt < 50; attempt++) begin
        int layer = $urandom_range(0, 7);
        int cell_index  = $urandom_range(0, 119);
        if (crossing_now - last_write[layer][cell_index] <= 100) continue;
        word.valid[layer] = 1;
        word.cells[layer]  = 7'(cell_index);
        word.tm[layer]    = 17'(crossing_now * 32 + $urandom_range(0, 480));
        return 1;
      end
      return 0;
    endfunction

    // GAINS
    // Roughly the least-squares gains for the layers in the mask, with a small spread per mask.
    function bit [31:0] gain_word(int mask);
      int hits = $countones(mask);
      int spread = 0;
      int position_gain, slope_gain, time_gain;
      for (int layer = 0; layer < 8; layer++)
        if (mask[layer]) spread += (HEIGHT[layer] - 12) * (HEIGHT[layer] - 12);
      if (hits == 0 || spread == 0) return 32'(mask * 32'h9E3779B1);
      position_gain = clamp(1024 / hits + (mask % 7), 0, 1023);
      slope_gain    = clamp(16384 / spread + (mask % 5), 0, 1023);
      time_gain     = clamp(256 / hits + (mask % 11), 0, 1023);
      return {2'(mask), 10'(time_gain), 10'(slope_gain), 10'(position_gain)};
    endfunction

    task write_gains(input bit zero);
      for (int i = 0; i < 256; i++) gains[i] = zero ? 32'h0 : gain_word(i);
      set_register(REG_LANE_EN, 0);
      wait_lanes_idle();
      for (int lane = 0; lane < lane_count; lane++)
        for (int i = 0; i < 256; i++) reg_write(gain_address(lane, i), gains[i]);
      foreach (gains[i]) model.gain[i] = gains[i];
      set_register(REG_LANE_EN, lane_mask);
    endtask

    // CROSSINGS AND TRAFFIC
    task start_strobes(int spacing, int first);
      next_crossing  = first;
      strobe_wait    = 1;
      strobe_spacing = spacing;
    endtask

    task next_strobe();
      longint count = strobes_done;
      wait (strobes_done != count || finished);
    endtask

    task wait_crossing(int crossing);
      if (strobe_spacing == 0 && crossing_now < crossing) fail($sformatf("waiting for crossing %0d with no strobes", crossing));
      wait (crossing_now >= crossing || finished);
    endtask

    task wait_core(int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    task wait_queue_empty();
      wait (hit_queue.size() == 0);
      wait_core(2);
    endtask

    task wait_lanes_idle();
      bit [31:0] status;
      for (int poll = 0; ; poll++) begin
        reg_read(REG_STATUS, status);
        if (status[3:0] == 4'hf) break;
        if (poll > 4000) fail("lanes never went idle");
      end
    endtask

    // Every crossing with traffic has been sent and the lanes are idle.
    task settle(input string tag);
      phase = $sformatf("settle after %s", tag);
      wait_queue_empty();
      wait_crossing(last_hit_crossing + 16 + (model.send_delay & 'h7f) + 3);
      wait_lanes_idle();
      wait_core(12);
    endtask

    task sent_words(input int crossing, output bit [1:0] valid, output bit [39:0] first, output bit [39:0] second);
      bit [81:0] words;
      wait_crossing(crossing + (model.send_delay & 'h7f));
      wait_core(8);
      words  = model_sent.exists(crossing) ? model_sent[crossing] : '0;
      valid  = words[81:80];
      first  = words[39:0];
      second = words[79:40];
    endtask

    int traffic_generation = 0;

    function void stop_traffic();
      traffic_generation++;
    endfunction

    task random_traffic(input int crossings, input int gap, input bit noise);
      int    generation = traffic_generation;
      int    last_crossing;
      int    next_track;
      track  t;
      hit_word_t word;
      wait (crossing_now >= 0);
      last_crossing = crossing_now + crossings;
      next_track    = crossing_now + 2;
      while (crossing_now < last_crossing && generation == traffic_generation && !finished) begin
        next_strobe();
        if (generation != traffic_generation) break;
        if (!core_rst_n || crossing_now < 0) continue;
        if (crossing_now >= next_track) begin
          t = random_track(crossing_now, 0, $urandom_range(0, 1) ? 6 : 0, $urandom_range(0, 1), 15);
          if (t != null) begin
            if ($urandom_range(0, 3) == 0) begin
              push_track(t, 8'h0f);
              push_track(t, 8'hf0);
            end else push_track(t);
          end
          if ($urandom_range(0, 9) == 0) begin
            t = random_track(crossing_now, 0, 4, 0, 0);
            if (t != null) push_track(t);
          end
          next_track = crossing_now + $urandom_range(3, 2 * gap - 3);
        end
        if (noise && $urandom_range(0, 4) == 0 && noise_word(word)) push_word(word);
        if ($urandom_range(0, 39) == 0) begin
          word = '0;
          word.valid[$urandom_range(0, 7)] = 1;
          for (int layer = 0; layer < 8; layer++) word.cells[layer] = 7'($urandom_range(120, 127));
          hit_queue.push_back(word);
        end
      end
    endtask

    // RESETS AND START
    // A run may hold several tests. Each after the first starts from a core reset with the bench's traffic,
    // strobes and expectations back at their start values.
    task next_test();
      stop_traffic();
      wait_queue_empty();
      strobe_spacing   = 0;
      strobe_jitter    = 0;
      strobe_skip      = 0;
      watching_refused = 0;
      polling          = 0;
      recording_releases = 0;
      wait (!ahb_lock);
      core_reset(24);
      counter_defaults();
      overflow_dropped = 0;
      last_refused     = 0;
      fabric_stretch   = 0;
    endtask

    task core_reset(int cycles);
      core_reset_hold = cycles;
      wait (!core_rst_n);
      wait (core_rst_n);
    endtask

    task wait_core_edge_index(int index);
      wait (core_rst_n && release_edges >= index);
    endtask

    // AHB is usable from the fifth fabric cycle after the core reset is seen released.
    task wait_bridge();
      wait (core_rst_n && core_seen >= 6);
    endtask

    // Every lane-dependent value of the bench follows CONFIG.
    task read_config();
      bit [31:0] value;
      reg_read(REG_CONFIG, value);
      if (value[2:0] < 2 || value[2:0] > MAX_LANES)
        fail($sformatf("CONFIG reads %h, expected 2 to %0d lanes", value, MAX_LANES));
      lane_count       = value[2:0];
      lane_mask        = (1 << lane_count) - 1;
      tunable_reset[0] = lane_mask;
      tunable_mask[0]  = lane_mask;
      note($sformatf("CONFIG: %0d lanes", lane_count));
    endtask

    task start_up(input bit configure);
      phase = "start-up";
      wait (core_rst_n && fabric_rst_n);
      wait_bridge();
      read_config();
      if (configure) begin
        write_gains(0);
        wait_core_edge_index(SWEEP_END + 8);
      end
    endtask

    // TESTS
    // workload
    // A poll keeps the core edges of its transfer, between which the counter was sampled, the seeds that the
    // model had released before the transfer began, and the crossings at both ends.
    typedef struct {
      longint start_edge;
      longint end_edge;
      int     issued;
      int     released;
      int     first_crossing;
      int     crossing;
    } poll_t;

    poll_t polls[$];
    int    poll_issued = 0;
    bit    polling     = 0;

    task poll_seeds_issued();
      bit [31:0] value;
      poll_t     poll;
      while (polling && !finished) begin
        reg_read(REG_COUNTERS + 16'(4 * C_SEEDS_ISSUED), value);
        poll.start_edge     = ahb_start_core;
        poll.end_edge       = ahb_end_core;
        poll.issued         = value;
        poll.released       = released_at.exists(ahb_start_core - 1) ? released_at[ahb_start_core - 1] : 0;
        poll.first_crossing = crossing_at.exists(ahb_start_core) ? crossing_at[ahb_start_core] : 0;
        poll.crossing       = crossing_now;
        polls.push_back(poll);
        poll_issued = value;
      end
    endtask

    // Tracks are offered at a fixed rate of one every 15 / LANES crossings. Ideal lanes take the two seeds of a
    // track in 48 / LANES core cycles (24 passes each), or 16 / LANES crossings, so the offer is a sixteenth
    // above their rate. No lane can keep up with it, and a track is turned away while more than the valve's
    // seeds lie between injection and issue. Turned-away tracks are shared out evenly among the eight phase
    // classes of the 64-crossing time bin, so the fitted seeds keep the offered share of bin-edge crossings
    // whatever the rate of the design.
    //
    // RELEASE_DELAY stays at 17, because the hits of tracks up to 15 crossings later can lie in a seed's drift
    // window and the model fits at the release. SEND_DELAY is at its largest. SEED_MAX_AGE 80 leaves 47
    // crossings for a fit, more than the 40 (ten passes) that the plan allows, because branches of this
    // workload can take longer. The valve is what ideal lanes take in the 63 crossings between release and
    // SEED_MAX_AGE, 15 seeds with two lanes.
    task test_workload();
      int     offered = 0, tracks = 0, turned = 0, unplaced = 0;
      int     turned_in[8] = '{default: 0};
      int     next_offer = 0;                  // 1/16 crossing
      int     valve = 0, max_age = 80, send_delay = 127;
      int     first = -1, last = -1;
      int     track_crossing[$];
      int     refused, lowest, starved, oldest, oldest_low, waiting, old, full, stale;
      longint starved_cycles;
      real    waiting_sum;
      string  classes;
      longint start_edge, end_edge;
      track   t;

      void'($value$plusargs("valve=%d", valve));
      void'($value$plusargs("max_age=%d", max_age));
      void'($value$plusargs("send_delay=%d", send_delay));
      start_up(1);
      if (valve <= 0) valve = (max_age - model.release_delay) * 3 * lane_count / 24;
      set_register(REG_SEED_MAX_AGE, max_age);
      set_register(REG_SEND_DELAY, send_delay);
      start_strobes(3, 0);
      phase = "workload";
      recording_releases = 1;
      polling = 1;
      fork
        poll_seeds_issued();
      join_none

      while (last < 0 && !finished) begin
        next_strobe();
        if (16 * crossing_now >= next_offer) begin
          next_offer += 240 / lane_count;
          offered++;
          if (2 * tracks - poll_issued > valve && turned_in[(crossing_now & 63) / 8] <= turned / 8) begin
            turned++;
            turned_in[(crossing_now & 63) / 8]++;
          end else begin
            t = random_track(crossing_now, 1, 3, 0, 0);
            if (t == null) unplaced++;
            else begin
              push_track(t);
              tracks++;
              track_crossing.push_back(crossing_now);
            end
          end
        end
        if (first < 0 && poll_issued >= 200) first = polls.size() - 1;
        if (first >= 0 && poll_issued >= polls[first].issued + 1000) last = polls.size() - 1;
        if (crossing_now > 30000) fail("workload never issued 1,200 seeds");
      end
      polling = 0;
      wait (!ahb_lock);
      recording_releases = 0;

      settle("workload");
      read_counter(C_BANK_REFUSED, refused);
      read_counter(C_SEED_OLD, old);
      read_counter(C_SEED_FULL, full);
      read_counter(C_SEED_STALE, stale);
      check_counters("workload");
      if (model.seeds_issued != 2 * tracks || model.seed_stale != 0 || model.seed_old != 0)
        fail($sformatf("bench geometry: %0d tracks gave %0d seeds, %0d stale and %0d old", tracks, model.seeds_issued,
                       model.seed_stale, model.seed_old));

      // Between two polls no more seeds were issued than the later one counts, and none released by the model
      // before the earlier one began was withdrawn, so their difference is a floor for the seeds waiting or in
      // the fan-out throughout. Where the floor is below one the lanes may have lacked a seed, at most for the
      // whole span of both polls, and those spans bound the cycles that the figure may hold beyond the design's
      // own rate.
      lowest      = 1 << 30;
      starved     = 0;
      starved_cycles = 0;
      waiting_sum = 0;
      for (int k = first; k < last; k++) begin
        waiting = polls[k].released - polls[k + 1].issued;
        waiting_sum += waiting;
        if (waiting < lowest) lowest = waiting;
        if (waiting < 1) begin
          note($sformatf("case workload: no released seed shown waiting between core edges %0d and %0d",
                         polls[k].start_edge, polls[k + 1].end_edge));
          starved++;
          starved_cycles += polls[k + 1].end_edge - polls[k].start_edge;
        end
      end

      // A seed first counted at a poll was issued before the poll ended, and the seeds of a track are issued in
      // turn from the two queues.
      oldest     = 0;
      oldest_low = 0;
      for (int k = 1; k < polls.size(); k++)
        for (int n = polls[k - 1].issued; n < polls[k].issued && n / 2 < track_crossing.size(); n++) begin
          oldest     = max(oldest, polls[k].crossing - track_crossing[n / 2]);
          oldest_low = max(oldest_low, polls[k - 1].first_crossing - track_crossing[n / 2]);
        end

      start_edge = (polls[first].start_edge + polls[first].end_edge) / 2;
      end_edge   = (polls[last].start_edge + polls[last].end_edge) / 2;
      classes = "";
      foreach (turned_in[i]) classes = {classes, $sformatf(" %0d", turned_in[i])};
      note($sformatf("case workload: %0d tracks offered at one per %0.1f crossings, %0d fitted, %0d turned away (%s%s), %0d %s",
                     offered, 15.0 / lane_count, tracks, turned, "by bin phase class:", classes, unplaced,
                     "found no free cells"));
      note($sformatf("case workload: %0d seeds issued in %0d core cycles of steady state, BANK_REFUSED %0d",
                     polls[last].issued - polls[first].issued, end_edge - start_edge, refused));
      $display("LANES %0d, ideal %0d core cycles per 1000 seeds", lane_count, 24000 / lane_count);
      $display("FIGURE cycles_per_kseed %0d", (end_edge - start_edge) * 1000 / (polls[last].issued - polls[first].issued));
      print_breakdown(polls[first].issued, polls[last].issued, end_edge - start_edge, start_edge, refused);
      $display("Saturation over the window's %0d poll intervals: released seeds not yet issued, at least %0d %s %0.1f",
               last - first, lowest, "(floor from the polls), mean floor", waiting_sum / (last - first));
      $display("Intervals without a seed shown waiting: %0d, spanning %0d of the window's %0d cycles (limit %0d)",
               starved, starved_cycles, end_edge - start_edge, (end_edge - start_edge) / 100);
      $display("Seed queues after the run: SEED_OLD %0d, SEED_FULL %0d, SEED_STALE %0d, oldest seed at its issue %0d to %0d %s",
               old, full, stale, oldest_low, oldest, $sformatf("crossings (RELEASE_DELAY %0d, SEED_MAX_AGE %0d, SEND_DELAY %0d)",
                                 model.release_delay, max_age, send_delay));
      if (starved_cycles * 100 > end_edge - start_edge)
        fail($sformatf("workload not saturated: %0d poll intervals without a released seed shown waiting span %0d %s",
                       starved, starved_cycles, $sformatf("cycles, over 1%% of the window's %0d", end_edge - start_edge)));
    endtask

    // CYCLE BREAKDOWN
    // The window's passes come from the model's counts for the seeds issued in it, refused reads from the whole
    // run at its rate per seed, and the idle lane slots are the rest of the window's lane cycles. The model counts
    // one row a pass. A design that reads rows 1 and 3 with rows 0 and 2 saves some of those passes, and the
    // saving shows as a negative rest.
    task print_breakdown(input int first, input int last, input longint cycles, input longint start_edge,
                         input int refused);
      pass_count_t opening, closing;
      int          seeds = last - first;
      int          issued;
      real         per_pass = 1000.0 / (lane_count * seeds);
      real         figure, ideal, cut, short_, row1, row2, row3, refusals, idle;

      if (last > model.passes_after.size()) begin
        fail($sformatf("model released %0d seeds, the window needs %0d", model.passes_after.size(), last));
        return;
      end
      opening  = first > 0 ? model.passes_after[first - 1] : '0;
      closing  = model.passes_after[last - 1];
      read_counter(C_SEEDS_ISSUED, issued);
      figure   = cycles * 1000.0 / seeds;
      ideal    = 24000.0 / lane_count;
      cut      = -(closing.cut_steps - opening.cut_steps) * per_pass;
      short_   = -(closing.short_steps - opening.short_steps) * per_pass;
      row1     = (closing.row1 - opening.row1) * per_pass;
      row2     = (closing.row2 - opening.row2) * per_pass;
      row3     = (closing.row3 - opening.row3) * per_pass;
      refusals = real'(refused) * seeds / issued * per_pass;
      idle     = figure - ideal - cut - short_ - row1 - row2 - row3 - refusals;
      $display("Workload window: seeds %0d to %0d, core edges %0d to %0d", first, last, start_edge, start_edge + cycles);
      $display("Core cycles per 1000 seeds, from the passes of the window's seeds:");
      $display("  ideal, 24 passes a seed              %6.0f", ideal);
      $display("  steps that cut branches leave undone %6.0f", cut);
      $display("  steps left by branches ending early  %6.0f", short_);
      $display("  retries at a time-bin edge (row 1)   %6.0f", row1);
      $display("  retries at a cell edge (row 2)       %6.0f", row2);
      $display("  retries at both edges (row 3)        %6.0f", row3);
      $display("  refused reads, the run's rate        %6.0f", refusals);
      $display("  idle slots less shared passes, rest  %6.0f", idle);
      $display("  measured                             %6.0f", figure);
      $display("Passes a seed: %0.2f steps, %0.2f row 1, %0.2f row 2, %0.2f row 3, %0.2f refused (%0d in %0d seeds)",
               real'(closing.steps - opening.steps) / seeds, real'(closing.row1 - opening.row1) / seeds,
               real'(closing.row2 - opening.row2) / seeds, real'(closing.row3 - opening.row3) / seeds,
               real'(refused) / issued, refused, issued);
      $display("Steps left undone a seed: %0.2f by cut branches, %0.2f by branches ending early",
               real'(closing.cut_steps - opening.cut_steps) / seeds, real'(closing.short_steps - opening.short_steps) / seeds);
    endtask

    // A counter that is not cleared never falls, so BANK_REFUSED is read throughout the traffic and compared
    // with the read before.
    bit watching_refused = 0;
    int last_refused     = 0;

    task watch_refused();
      int value;
      while (watching_refused && !finished) begin
        read_counter(C_BANK_REFUSED, value);
        if (value < last_refused) fail($sformatf("BANK_REFUSED fell from %0d to %0d during traffic", last_refused, value));
        last_refused = value;
        // The pause lets a waiting LANE_EN write take the bus.
        fabric_cycles(2);
      end
    endtask

    // random traffic with bank conflicts
    // +lanes keeps that many lanes enabled throughout, and without it LANE_EN changes during the traffic.
    // The track spacing loads the enabled lanes to about a third.
    task test_random();
      int lanes = 0;
      int refused;
      void'($value$plusargs("lanes=%d", lanes));
      start_up(1);
      if (lanes > lane_count) lanes = lane_count;
      set_register(REG_LANE_EN, lanes > 0 ? (1 << lanes) - 1 : lane_mask);
      set_register(REG_SEED_MAX_AGE, 80);
      set_register(REG_SEND_DELAY, 127);
      start_strobes(3, 0);
      phase = "random traffic";
      watching_refused = 1;
      fork
        random_traffic(1600, 48 / (lanes > 0 ? lanes : lane_count), 1);
        watch_refused();
      join_none
      if (lanes == 0) lane_enables_during_traffic(1600);
      else wait_crossing(1600);
      watching_refused = 0;
      settle("random traffic");
      check_counters("random traffic");
      read_counter(C_BANK_REFUSED, refused);
      if (refused == 0) fail("random traffic produced no refused bank read");
      if (refused < last_refused) fail($sformatf("BANK_REFUSED fell from %0d to %0d after traffic", last_refused, refused));
      note($sformatf("case lanes reading one bank: %0d refused reads, every segment as the model's, %s", refused,
                     "BANK_REFUSED never fell"));
    endtask

    // LANE_EN writes change no result, so they test register writes that race the traffic.
    // At least half of the lanes stay enabled, to avoid seeds growing old behind a single lane.
    task lane_enables_during_traffic(int last_crossing);
      int choices[$];
      int writes = 0;
      for (int enables = 1; enables <= lane_mask; enables++)
        if (2 * $countones(enables) >= lane_count) choices.push_back(enables);
      while (crossing_now < last_crossing) begin
        wait_crossing(crossing_now + $urandom_range(20, 40));
        set_register(REG_LANE_EN, choices[$urandom_range(0, choices.size() - 1)]);
        writes++;
      end
      set_register(REG_LANE_EN, lane_mask);
      note($sformatf("case %0d LANE_EN writes during traffic", writes));
    endtask

    // registers
    task test_registers();
      bit [31:0] value, pattern;
      bit [31:0] unused;
      int        response;
      int        count, low, high;
      longint    clear_start, clear_end;
      track      t;
      int        probes[3] = '{0, 10, 255};
      bit [15:0] unmapped[$] = '{16'h0038, 16'h003C, 16'h0040, 16'h007C, 16'h00B8, 16'h00FC, 16'h0140, 16'h0200,
                                 16'h0800, 16'h0FFC, 16'h2000, 16'h8000, 16'hFFFC};

      phase = "reset values";
      start_up(0);
      reg_read(REG_STATUS, value);
      if (ahb_end_core - release_edge > 500) fail("first STATUS read came after the sweep");
      if (value[8] !== 1'b1) fail($sformatf("STATUS %h: SWEEP not set during the clear sweep", value));
      if (value[9] !== 1'b0) fail($sformatf("STATUS %h: crossing flag set before any strobe", value));
      if (value[3:0] !== 4'hf) fail($sformatf("STATUS %h: lanes not idle after reset", value));
      for (int i = 0; i < COUNTERS; i++) expect_counter(i, 0, "after reset");
      expect_register(REG_ID, ID_VALUE, "ID");
      for (int i = 0; i < TUNABLES; i++) expect_register(TUNABLE_ADDRESS[i], tunable_reset[i], "reset value");
      reg_read(REG_CONFIG, value);
      if (value[2:0] != lane_count) fail($sformatf("CONFIG reads %h, first read gave %0d lanes", value, lane_count));
      wait_core_edge_index(SWEEP_END + 10);
      reg_read(REG_STATUS, value);
      if (value[8] !== 1'b0) fail($sformatf("STATUS %h: SWEEP still set after edge %0d", value, SWEEP_END + 10));
      note("case reset values, STATUS.SWEEP during and after the sweep");

      phase = "register fields";
      for (int i = 0; i < TUNABLES; i++) begin
        pattern = $urandom;
        reg_write(TUNABLE_ADDRESS[i], 32'hffff_ffff);
        expect_register(TUNABLE_ADDRESS[i], tunable_mask[i], "all ones");
        reg_write(TUNABLE_ADDRESS[i], pattern);
        expect_register(TUNABLE_ADDRESS[i], pattern & tunable_mask[i], "pattern");
        reg_write(TUNABLE_ADDRESS[i], 0);
        expect_register(TUNABLE_ADDRESS[i], 0, "zero");
      end
      restore_registers();
      set_register(REG_LANE_EN, lane_mask);
      foreach (TUNABLE_ADDRESS[i]) expect_register(TUNABLE_ADDRESS[i], tunable_reset[i], "restored");
      reg_write(REG_ID, 32'hffff_ffff);
      reg_write(REG_STATUS, 32'hffff_ffff);
      reg_write(REG_CONFIG, 32'hffff_ffff);
      expect_register(REG_ID, ID_VALUE, "ID after write");
      reg_read(REG_CONFIG, value);
      if (value[2:0] != lane_count) fail("CONFIG changed by a write");
      for (int i = 0; i < 16; i++) begin
        reg_write(REG_VEL_OFFSET + 16'(4 * i), 32'hdead_beef);
        expect_register(REG_VEL_OFFSET + 16'(4 * i), 0, "reserved velocity offset");
      end
      note("case register fields, read-only writes ignored, velocity offsets read 0");

      phase = "refused accesses";
      foreach (unmapped[i]) begin
        expect_refused(1, unmapped[i], 3'd2, "unmapped");
        expect_refused(0, unmapped[i], 3'd2, "unmapped");
      end
      expect_refused(1, REG_DUP_POS, 3'd0, "byte write");
      expect_refused(1, REG_DUP_POS, 3'd1, "halfword write");
      expect_refused(1, REG_DUP_POS, 3'd3, "doubleword write");
      expect_refused(0, REG_DUP_POS, 3'd0, "byte read");
      expect_refused(0, REG_DUP_POS, 3'd1, "halfword read");
      expect_refused(1, REG_DUP_POS + 16'd1, 3'd2, "misaligned write");
      expect_refused(1, REG_DUP_POS + 16'd2, 3'd2, "misaligned write");
      expect_refused(1, REG_DUP_POS + 16'd3, 3'd2, "misaligned write");
      expect_refused(0, REG_DUP_POS + 16'd2, 3'd2, "misaligned read");
      expect_register(REG_DUP_POS, 64, "DUP_POS after refused writes");
      ahb_access(1, REG_DUP_POS, 5, 3'd2, IDLE, unused, response);
      if (response != OKAY || ahb_waits != 0) fail("IDLE transfer did not get a zero-wait OKAY");
      ahb_access(1, REG_DUP_POS, 5, 3'd2, BUSY, unused, response);
      if (response != OKAY || ahb_waits != 0) fail("BUSY transfer did not get a zero-wait OKAY");
      unselected_write(REG_DUP_POS, 7);
      expect_register(REG_DUP_POS, 64, "DUP_POS after IDLE, BUSY and unselected writes");
      note("case unmapped address, wrong size, misaligned: ERROR without effect; IDLE and BUSY: zero-wait OKAY");

      phase = "gain table access";
      set_register(REG_LANE_EN, 0);
      reg_write(gain_address(1, 10), 32'h1234_5678);
      set_register(REG_LANE_EN, lane_mask);
      expect_refused(1, gain_address(1, 10), 3'd2, "gain write to an enabled lane");
      expect_refused(0, gain_address(1, 10), 3'd2, "gain read of an enabled lane");
      set_register(REG_LANE_EN, lane_mask & ~2);
      reg_write(gain_address(1, 10), 32'h8765_4321);
      for (int lane = 0; lane < lane_count; lane++)
        if (lane != 1) expect_refused(1, gain_address(lane, 10), 3'd2, "gain write to an enabled lane");
      expect_register(gain_address(1, 10), 32'h8765_4321, "gain word of a disabled lane");
      set_register(REG_LANE_EN, 0);
      for (int lane = 0; lane < lane_count; lane++)
        for (int i = 0; i < 256; i++) reg_write(gain_address(lane, i), table_pattern(lane, i));

      // Tables beyond LANES do not exist, even with every lane disabled and idle, and must not alias a real one.
      for (int lane = lane_count; lane < MAX_LANES; lane++)
        foreach (probes[i]) begin
          expect_refused(1, gain_address(lane, probes[i]), 3'd2, $sformatf("gain table %0d beyond LANES", lane));
          expect_refused(0, gain_address(lane, probes[i]), 3'd2, $sformatf("gain table %0d beyond LANES", lane));
        end
      for (int lane = 0; lane < lane_count; lane++)
        for (int i = 0; i < 256; i++) expect_register(gain_address(lane, i), table_pattern(lane, i), "gain table");
      note($sformatf("case gain tables: enabled lane gets ERROR without change, disabled idle lane served, %0d x 256 %s",
                     lane_count, $sformatf("words kept, %0d tables beyond LANES refused", MAX_LANES - lane_count)));

      phase = "counters";
      set_register(REG_LANE_EN, lane_mask);
      for (int cycle = 0; cycle < 8200; cycle++) hit_queue.push_back(bad_cells(8'hff));
      wait_queue_empty();
      expect_counter(C_HIT_BAD_CELL, 'hffff, "8 bad cells a cycle for 8200 cycles");
      if (model.hit_bad_cell != 8 * 8200) fail($sformatf("model counted %0d bad cells", model.hit_bad_cell));
      expect_refused(1, REG_COUNTERS + 16'd1, 3'd2, "misaligned counter write");
      expect_counter(C_HIT_BAD_CELL, 'hffff, "after a refused write");
      reg_write(REG_COUNTERS + 16'(4 * C_HIT_BAD_CELL), 32'h1);
      expect_counter(C_HIT_BAD_CELL, 0, "cleared by a write");
      note("case HIT_BAD_CELL saturates at 0xFFFF, a refused write keeps it, a write clears it");

      for (int cycle = 0; cycle < 600; cycle++) hit_queue.push_back(bad_cells(8'hff));
      wait_core(200);
      reg_write(REG_COUNTERS + 16'(4 * C_HIT_BAD_CELL), 32'h0);
      clear_start = ahb_start_core;
      clear_end   = ahb_end_core;
      wait_queue_empty();
      read_counter(C_HIT_BAD_CELL, count);
      low  = 8 * int'(last_pop_edge - clear_end);
      high = 8 * int'(last_pop_edge - clear_start + 1);
      if (count % 8 != 0 || count < low || count > high)
        fail($sformatf("HIT_BAD_CELL cleared during traffic reads %0d, expected a multiple of 8 in [%0d, %0d]", count, low, high));
      note($sformatf("case counter cleared while counting: %0d events after the clear", count));

      // seed finder flood, before any strobe so that nothing leaves the queues
      phase = "seed flood";
      core_reset(24);
      wait_bridge();
      wait_core_edge_index(SWEEP_END + 4);
      t = line_track(0, 256 * 20 + 40, 0, 8'hff);
      for (int cycle = 0; cycle < 1400; cycle++) hit_queue.push_back(track_word(t, 8'hff));
      wait_queue_empty();
      if (model.seed_extra < 'hffff) fail($sformatf("flood gave only %0d extra candidates", model.seed_extra));
      expect_counter(C_SEED_EXTRA, 'hffff, "saturated by the flood");
      expect_counter(C_SEED_FULL, 2 * (1400 - 256), "two queues of 256 after 1400 seeds each");
      expect_counter(C_SEEDS_ISSUED, 0, "no strobe yet");
      reg_write(REG_COUNTERS + 16'(4 * C_SEED_EXTRA), 32'hffff_ffff);
      expect_counter(C_SEED_EXTRA, 0, "cleared by a write");
      note($sformatf("case several events a cycle add up: SEED_EXTRA saturated (model %0d), SEED_FULL %0d",
                     model.seed_extra, 2 * (1400 - 256)));

      reg_read(REG_STATUS, value);
      if (value[9] !== 1'b0) fail("STATUS crossing flag set before the first strobe");
      manual_crossing = 100;
      manual_strobe   = 1;
      wait (!manual_strobe);
      wait_core(4);
      reg_read(REG_STATUS, value);
      if (value[9] !== 1'b1) fail("STATUS crossing flag not set after a strobe");
      for (int lane = lane_count; lane < MAX_LANES; lane++)
        if (value[lane] !== 1'b1) fail($sformatf("STATUS %h: lane bit %0d, beyond LANES, reads 0", value, lane));
      note("case STATUS crossing flag and unused lane bit");
      core_reset(24);
      wait_bridge();

      // Every seed of the crowd is far older than SEED_MAX_AGE at the strobe, so it is counted in SEED_OLD.
      phase = "seed candidates";
      wait_core_edge_index(SWEEP_END + 4);
      for (int cycle = 0; cycle < 240; cycle++) hit_queue.push_back(crowded_word(200 * 32));
      wait_queue_empty();
      manual_crossing = 2000;
      manual_strobe   = 1;
      wait (!manual_strobe);
      wait_core(1000);
      if (model.seed_old == 0 || model.seed_extra == 0) fail("bench geometry: the crowd formed no seed");
      check_counters("seed candidates");
      note($sformatf("case crowded pairs around DRIFT_MAX: %0d seeds and %0d extra candidates", model.seed_old,
                     model.seed_extra));
    endtask

    // hits in two neighbouring cells, with time differences on both sides of DRIFT_MAX
    function hit_word_t crowded_word(int start);
      int        offsets[8] = '{0, 1, 246, 247, 493, 494, 740, 987};
      hit_word_t word = '0;
      for (int layer = 0; layer < 8; layer++) begin
        int offset = $urandom_range(0, 3) == 0 ? $urandom_range(0, 1000) : offsets[$urandom_range(0, 7)];
        word.valid[layer] = $urandom_range(0, 99) < 40;
        word.cells[layer] = 7'(60 + $urandom_range(0, 1));
        word.tm[layer]    = 17'(start + offset);
      end
      return word;
    endfunction

    function bit [31:0] table_pattern(int lane, int index);
      return 32'((lane + 1) * 32'h0101_0101 ^ index * 32'h0007_7A31);
    endfunction

    function hit_word_t bad_cells(bit [7:0] layers);
      hit_word_t word = '0;
      word.valid = layers;
      for (int layer = 0; layer < 8; layer++) begin
        word.cells[layer] = 7'($urandom_range(120, 127));
        word.tm[layer]   = 17'($urandom);
      end
      return word;
    endfunction

    task unselected_write(input bit [15:0] address, input bit [31:0] data);
      while (ahb_lock) @(negedge fabric_clk);
      ahb_lock = 1;
      @(negedge fabric_clk);
      #1;
      ahb_hsel   = 0;
      ahb_haddr  = address;
      ahb_htrans = NONSEQ;
      ahb_hwrite = 1;
      ahb_hsize  = 3'd2;
      @(negedge fabric_clk);
      #1;
      ahb_htrans = IDLE;
      ahb_hwdata = data;
      repeat (3) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("unselected transfer answered");
        @(negedge fabric_clk);
        #1;
      end
      ahb_lock = 0;
    endtask

    int drain_rounds = 0;                      // picks the cells of the next draining seed

    // Passes of one branch are 12 cycles apart. Row 2 is always a pass of its own, while rows 1 and 3 may share a
    // pass with rows 0 and 2, so the row-0 and row-2 passes bound how soon a lone pair can drain.
    function int drain_cycles(track t);
      bit [31:0]   seed = seed_word(0, t.cells[0], t.tm[0], t.cells[1], t.tm[1]);
      bit [39:0]   fitted;
      int          sum, outcome, most = 0;
      pass_count_t tally;
      for (int branch = 0; branch < 4; branch++) begin
        model.fit_branch(0, seed, t.tm[0], t.tm[1], branch >> 1, branch & 1, fitted, sum, outcome, tally);
        most = max(most, tally.steps + tally.row2);
      end
      return 12 * (most - 1);
    endfunction

    // Lane 0 alone takes a lone pair, and LANE_EN changes to enables at offset core cycles from the edge that
    // drives the release strobe. Every empty layer costs at least two passes, so a lane stays busy for well over
    // 100 cycles after the issue. The outcome is how much of the seed was in lane 0 when the change took effect
    // (0 none, 1 part, 2 all).
    task lane_change_round(input int offset, input int enables, input string tag, output int outcome);
      track      t;
      bit [31:0] status, old;
      int        crossing, issued, short_before, counted, ran, earlier;
      bit        busy, other_busy;
      longint    release_at, write_start, write_end;
      string     text;

      read_counter(C_SEEDS_ISSUED, issued);
      read_counter(C_BRANCH_SHORT, short_before);
      crossing = crossing_now + 1;
      while ((crossing & 63) != 52) crossing++;
      wait_crossing(crossing);
      release_at = core_edge + 17 * strobe_spacing;
      t = line_track(crossing, 256 * (20 + 8 * (drain_rounds % 12)) + 6, 0, 8'h03);
      drain_rounds++;
      if (!seeds_at_crossing(t, 0) || !cells_free(t, crossing_now)) fail("bench geometry: draining seed");
      earlier = model.branch_short;
      push_track(t);

      // LANE_EN change around the release
      while (core_edge < release_at + offset) @(negedge core_clk);
      set_register(REG_LANE_EN, enables);
      write_start = ahb_start_core - release_at;
      write_end   = ahb_end_core - release_at;
      wait_crossing(crossing + 17);
      if (model.branch_short - earlier != 4) fail("bench geometry: draining seed is not four short branches");
      // Slow strobes keep a waiting seed well inside SEED_MAX_AGE while the bench polls the lanes.
      strobe_spacing = 24;
      reg_read(REG_STATUS, status);
      busy       = !status[0];
      other_busy = !status[1];
      if (ahb_end_core - release_at > drain_cycles(t))
        fail($sformatf("bench timing, %s: STATUS read %0d cycles after the release, the seed may drain in %0d", tag,
                       ahb_end_core - release_at, drain_cycles(t)));
      old        = gains[7];
      if (busy) expect_refused(1, gain_address(0, 7), 3'd2, $sformatf("gain write to a draining lane, %s", tag));
      read_counter(C_SEEDS_ISSUED, counted);
      if (counted != issued && counted != issued + 1)
        fail($sformatf("%s: SEEDS_ISSUED went from %0d to %0d for one seed", tag, issued, counted));

      // Lane 0 is idle once its own branches are done, even while the rest of the seed waits.
      reg_read(REG_STATUS, status);
      for (int poll = 0; status[0] !== 1'b1; poll++) begin
        if (poll > 2000) fail($sformatf("%s: lane 0 never drained", tag));
        reg_read(REG_STATUS, status);
      end
      read_counter(C_BRANCH_SHORT, ran);
      ran -= short_before;
      if (enables == 0) begin
        outcome = ran == 0 ? 0 : (ran < 4 ? 1 : 2);
        if (busy != (ran > 0))
          fail($sformatf("%s: lane 0 %s after the change, but it ran %0d branches", tag, pick(busy, "busy", "idle"),
                         ran));
        if ((counted == issued + 1) != (ran == 4))
          fail($sformatf("%s: SEEDS_ISSUED is %0d after %0d with %0d branches of the seed in lanes", tag, counted,
                         issued, ran));
        expect_counter(C_SEEDS_ISSUED, counted, $sformatf("%s, seed waiting for an enabled lane", tag));
        text = $sformatf("lane 0 had %0d of the four branches", ran);
        if (ran < 4)
          text = {text, $sformatf(", %s waited uncounted until it was enabled again",
                                  pick(ran == 0, "the seed", "the rest"))};
      end else begin
        outcome = !busy ? 0 : (other_busy ? 1 : 2);
        expect_counter(C_SEEDS_ISSUED, issued + 1, $sformatf("%s, rest of the seed on lane 1", tag));
        text = pick(outcome == 0, "every branch on lane 1", pick(outcome == 1, "branches on both lanes",
                                                                 "every branch on lane 0"));
      end
      expect_register(gain_address(0, 7), old, "gain word after a refused write");
      reg_write(gain_address(0, 7), ~old);
      expect_register(gain_address(0, 7), ~old, "gain word of a drained lane");
      reg_write(gain_address(0, 7), old);

      // The rest of a waiting seed goes to lane 0 as soon as it is enabled again.
      if (crossing_now - crossing + 10 > model.seed_max_age)
        fail($sformatf("bench timing, %s: seed %0d crossings old before lane 0 is enabled", tag,
                       crossing_now - crossing));
      set_register(REG_LANE_EN, 1);
      for (int poll = 0; ; poll++) begin
        read_counter(C_SEEDS_ISSUED, counted);
        if (counted == issued + 1) break;
        if (poll > 200) fail($sformatf("%s: SEEDS_ISSUED is %0d with lane 0 enabled again, expected %0d", tag, counted,
                                       issued + 1));
      end
      strobe_spacing = 3;
      wait_lanes_idle();
      expect_counter(C_BRANCH_SHORT, short_before + 4, $sformatf("%s, four branches of the seed", tag));
      expect_refused(1, gain_address(0, 7), 3'd2, "gain write to an enabled idle lane");
      set_register(REG_LANE_EN, 0);
      expect_register(gain_address(0, 7), old, "gain word after a refused write");
      set_register(REG_LANE_EN, 1);
      note($sformatf("case %s, LANE_EN written from %0d to %0d cycles after the release: %s", tag, write_start,
                     write_end, text));
    endtask

    // Lane 1 alone takes a draining seed, and in the first round it is disabled while it fits the branches. No
    // other seed is pending, so once STATUS shows the lane idle it must stay idle.
    // Each poll stretches one fabric cycle by a core period, so the polls sample every phase of the lane loop.
    task lane_one_drains(input int rounds);
      track      t;
      bit [31:0] status, old;
      int        crossing, issued, idle_reads;
      longint    release_at;

      old = gains[7];
      for (int round = 0; round < rounds; round++) begin
        set_register(REG_LANE_EN, 2);
        read_counter(C_SEEDS_ISSUED, issued);
        crossing = crossing_now + 1;
        while ((crossing & 63) != 52) crossing++;
        wait_crossing(crossing);
        t = line_track(crossing, 256 * (20 + 8 * (drain_rounds % 12)) + 6, 0, 8'h03);
        drain_rounds++;
        if (!seeds_at_crossing(t, 0) || !cells_free(t, crossing_now)) fail("bench geometry: draining seed");
        push_track(t);
        wait_crossing(crossing + 17);
        release_at = core_edge;
        // The four branches are issued within about 35 cycles of the release.
        wait_core(60);
        if (round == 0) set_register(REG_LANE_EN, 0);
        reg_read(REG_STATUS, status);
        if (ahb_end_core - release_at > drain_cycles(t))
          fail($sformatf("bench timing: STATUS read %0d cycles after the release, the seed may drain in %0d",
                         ahb_end_core - release_at, drain_cycles(t)));
        if (status[1] !== 1'b0) fail($sformatf("STATUS %h: lane 1 reads idle while it fits a seed", status));
        if (round == 0) expect_refused(1, gain_address(1, 7), 3'd2, "gain write to draining lane 1");
        expect_counter(C_SEEDS_ISSUED, issued + 1, "seed issued to lane 1");
        idle_reads = 0;
        for (int poll = 0; idle_reads < 3; poll++) begin
          if (poll > 2000) fail("lane 1 never drained");
          fabric_stretch = period_ns;
          reg_read(REG_STATUS, status);
          if (status[1] === 1'b1) idle_reads++;
          else if (idle_reads > 0)
            fail($sformatf("STATUS %h: lane 1 busy again after reading idle, with nothing sent to it", status));
        end
      end
      set_register(REG_LANE_EN, 0);
      expect_register(gain_address(1, 7), old, "gain word after a refused write");
      reg_write(gain_address(1, 7), ~old);
      expect_register(gain_address(1, 7), ~old, "gain word of drained lane 1");
      reg_write(gain_address(1, 7), old);
      note($sformatf("case lane 1 busy in STATUS while it drains, %0d rounds, gain table refused until it is idle",
                     rounds));
    endtask

    // The first round's write ends before the release and the second starts well after it. Bisection between
    // them then finds a write that takes effect while the fan-out is issuing the branches, one per cycle.
    task lane_change_during_issue(input int enables, input string tag);
      int low = -45, high = 45, offset, outcome;
      lane_change_round(low, enables, tag, outcome);
      if (outcome != 0) fail($sformatf("bench timing, %s: part of the seed in lane 0 before the release", tag));
      lane_change_round(high, enables, tag, outcome);
      if (outcome != 2)
        fail($sformatf("bench timing, %s: seed not yet in lane 0 %0d cycles after the release", tag, high));
      while (outcome != 1) begin
        if (high - low < 2) fail($sformatf("%s: no LANE_EN write took effect while the seed was partly issued", tag));
        offset = (low + high) / 2;
        lane_change_round(offset, enables, tag, outcome);
        if (outcome == 0) low = offset;
        if (outcome == 2) high = offset;
      end
    endtask

    // arbitration
    task test_arbitration();
      track      t;
      hit_word_t word;
      int        refused, crossing, distant;

      start_up(1);
      start_strobes(3, 0);

      // one lane, no write to an address being read: fan-out reads that lose to the lane are not counted
      phase = "one lane";
      set_register(REG_SEED_MAX_AGE, 100);
      set_register(REG_SEND_DELAY, 127);
      set_register(REG_LANE_EN, 1);
      wait_crossing(3);
      for (int i = 0; i < 4; i++) begin
        t = random_track(crossing_now, 1, 3, 0, 0);
        if (t == null) fail("no free track");
        push_track(t);
        next_strobe();
      end
      settle("one lane");
      expect_counter(C_BANK_REFUSED, 0, "one lane and no same-address write");
      check_counters("one lane");
      note("case fan-out and a lane on one bank: the lane wins, nothing counted, segments as the model's");

      // the same hit written again while a branch reads it
      phase = "same-address write";
      crossing = crossing_now + 1;
      wait_crossing(crossing);
      t = random_track(crossing_now, 1, 0, 0, 0);
      if (t == null) fail("no free track");
      push_track(t);
      distant = t.cells[1] > 60 ? t.cells[1] - 50 : t.cells[1] + 50;
      for (int k = 0; k < 4; k++) begin
        word = '0;
        word.valid = 8'b0000_1010;
        word.cells[1] = 7'(distant + 2 * k);
        word.cells[3] = 7'(distant + 2 * k);
        word.tm[1]   = 17'(crossing_now * 32 + 100);
        word.tm[3]   = 17'(crossing_now * 32 + 100);
        push_word(word);
      end
      // Rewriting for 60 cycles leaves the scrub of bank 2 enough free cycles in its period.
      wait_crossing(crossing + 17);
      for (int cycle = 0; cycle < 60; cycle++) hit_queue.push_back(track_word(t, 8'h04));
      settle("same-address write");
      read_counter(C_BANK_REFUSED, refused);
      if (refused == 0) fail("a read of the address being written was not refused");
      check_counters("same-address write");
      note($sformatf("case lane read of the address being written: %0d refused, replayed, segment as the model's", refused));
      reg_write(REG_COUNTERS + 16'(4 * C_BANK_REFUSED), 0);

      // The lanes read layer 1 only in the fifth step of the superlayer-1 branches, about 60 cycles after the
      // release. CELL_MARGIN 0 and a crossing clear of a time-bin edge keep every read on the predicted cell, so
      // only a read of the rewritten address can be refused, and a neighbouring cell never is.
      phase = "same-address write, bank 1";
      set_register(REG_CELL_MARGIN, 0);
      crossing = crossing_now + 1;
      while ((crossing & 63) > 40) crossing++;
      wait_crossing(crossing);
      t = random_track(crossing_now, 1, 0, 0, 0);
      if (t == null) fail("no free track");
      push_track(t);
      // Distant hits push the track out of the windows of layers 0 and 2, so the rewrites form no seeds.
      distant = t.cells[1] > 60 ? t.cells[1] - 50 : t.cells[1] + 50;
      for (int k = 0; k < 4; k++) begin
        word = '0;
        word.valid = 8'b0000_0101;
        word.cells[0] = 7'(distant + 2 * k);
        word.cells[2] = 7'(distant + 2 * k);
        word.tm[0]   = 17'(crossing_now * 32 + 100);
        word.tm[2]   = 17'(crossing_now * 32 + 100);
        push_word(word);
      end
      wait_crossing(crossing + 17);
      wait_core(20);
      for (int cycle = 0; cycle < 60; cycle++) hit_queue.push_back(track_word(t, 8'h02));
      settle("same-address write, bank 1");
      read_counter(C_BANK_REFUSED, refused);
      if (refused == 0) fail("a read of the address being written in bank 1 was not refused");
      check_counters("same-address write, bank 1");
      set_register(REG_CELL_MARGIN, 16);
      note($sformatf("case lane read of the address being written in bank 1: %0d refused, none on a neighbour cell",
                     refused));
      reg_write(REG_COUNTERS + 16'(4 * C_BANK_REFUSED), 0);

      // MIN_HITS 3 keeps a lone pair in its lane for all six steps, and CELL_MARGIN 127 makes every step read the
      // neighbour cell as well, so that the pair drains slowly under any read schedule.
      phase = "LANE_EN change during the issue";
      set_register(REG_MIN_HITS, 3);
      set_register(REG_CELL_MARGIN, 127);
      lane_change_during_issue(0, "every lane disabled");
      lane_change_during_issue(2, "lane 1 enabled in its place");
      lane_one_drains(4);
      set_register(REG_LANE_EN, lane_mask);
      set_register(REG_MIN_HITS, 4);
      set_register(REG_CELL_MARGIN, 16);
      note("case gain write: ERROR while the lane drains or is enabled, served once disabled and idle");

      // every lane on a burst
      phase = "burst";
      restore_registers();
      settle("gain access");
      set_register(REG_SEED_MAX_AGE, 100);
      set_register(REG_SEND_DELAY, 127);
      // Tracks clear of a time-bin boundary keep every fit short enough for SEND_DELAY, also on two lanes.
      crossing = crossing_now + 1;
      while ((crossing & 63) > 40) crossing++;
      wait_crossing(crossing);
      for (int i = 0; i < 8; i++) begin
        t = random_track(crossing_now, 1, 4, 1, 0);
        if (t != null) push_track(t);
        next_strobe();
      end
      settle("burst");
      read_counter(C_BANK_REFUSED, refused);
      check_counters("burst");
      note($sformatf("case burst on %0d lanes: %0d refused reads, segments as the model's", lane_count, refused));

      // queue full, before any strobe after a reset
      phase = "seed queue full";
      strobe_spacing = 0;
      core_reset(24);
      wait_bridge();
      wait_core_edge_index(SWEEP_END + 4);
      // An odd number of drops, so that a counter bit flipped at every event cannot cancel out.
      t = line_track(0, 256 * 40 + 40, 0, 8'h03);
      for (int cycle = 0; cycle < 301; cycle++) hit_queue.push_back(track_word(t, 8'h03));
      wait_queue_empty();
      expect_counter(C_SEED_FULL, 301 - 256, "301 seeds into a queue of 256");
      note("case queue full: 45 of 301 seeds dropped and counted in SEED_FULL");
      core_reset(24);
      wait_bridge();
    endtask

    // fit cases
    function bit [39:0] starting_word(track t);
      int        time_a = t.tm[0], time_b = t.tm[1];
      int        start  = seed_crossing(time_a, time_b) * 32;
      int        reach_a = (clamp(signed17(time_a - start), 0, 511) * model.vdrift) >> 8;
      int        reach_b = (clamp(signed17(time_b - start), 0, 511) * model.vdrift) >> 8;
      bit [39:0] best = '0;
      bit        found = 0;
      for (int branch = 0; branch < 4; branch++) begin
        int x_a = wire_position(0, t.cells[0]) + ((branch >> 1) ? reach_a : -reach_a);
        int x_b = wire_position(1, t.cells[1]) + ((branch & 1) ? reach_b : -reach_b);
        bit [39:0] word = {6'd0, 4'd2, 14'(clamp((x_b - x_a) * 64, -8192, 8191)), 16'(clamp(x_a, 0, 65535))};
        if (!found || word_position(word) < word_position(best) ||
            (word_position(word) == word_position(best) && word_slope(word) < word_slope(best))) best = word;
        found = 1;
      end
      return best;
    endfunction

    task expect_hits(input int crossing, input int hits, input string what);
      bit [1:0]  valid;
      bit [39:0] first, second;
      sent_words(crossing, valid, first, second);
      if (!valid[0] || word_hits(first) != hits)
        fail($sformatf("%s: crossing %0d sends valid %b, %s; expected a segment of %0d hits", what, crossing, valid,
                       word_text(first), hits));
      note($sformatf("case %s: %s", what, word_text(first)));
    endtask

    task directed(input track t, input bit [1:0] seeds, input string what);
      if (!cells_free(t, crossing_now)) fail($sformatf("bench geometry, %s: cells in use", what));
      if ((seeds[0] && !seeds_at_crossing(t, 0)) || (seeds[1] && !seeds_at_crossing(t, 1)))
        fail($sformatf("bench geometry, %s: no seed at the crossing", what));
    endtask

    // The branch counters are read with the lanes idle, before the track and after its send. The steps are those
    // that the model's branches ending early leave undone.
    task early_end_case(input track t, input int hits, input int shorts, input int steps, input string what);
      int        short_before, cut_before, model_short, model_cut, undone;
      bit [1:0]  valid;
      bit [39:0] first, second;

      wait_lanes_idle();
      read_counter(C_BRANCH_SHORT, short_before);
      read_counter(C_BRANCH_CUT, cut_before);
      model_short = model.branch_short;
      model_cut   = model.branch_cut;
      undone      = model.passes.short_steps;
      directed(t, 2'b01, what);
      push_track(t);
      if (hits > 0) expect_hits(t.crossing, hits, what);
      else begin
        sent_words(t.crossing, valid, first, second);
        if (valid != 0) fail($sformatf("%s: crossing %0d sends valid %b, %s", what, t.crossing, valid, word_text(first)));
      end
      if (model.branch_short - model_short != shorts || model.branch_cut != model_cut ||
          model.passes.short_steps - undone != steps)
        fail($sformatf("bench geometry, %s: the model counts %0d short and %0d cut, %0d steps undone", what,
                       model.branch_short - model_short, model.branch_cut - model_cut, model.passes.short_steps - undone));
      wait_lanes_idle();
      expect_counter(C_BRANCH_SHORT, short_before + shorts, what);
      expect_counter(C_BRANCH_CUT, cut_before, what);
      note($sformatf("case %s: BRANCH_SHORT +%0d, BRANCH_CUT +0, sent as the model's", what, shorts));
    endtask

    task test_fit();
      track      t, other;
      hit_word_t word;
      bit [1:0]  valid;
      bit [39:0] first, second, wanted;
      int        earlier, bad, crossing, predicted, branches, start;
      int        lower_bin_hits[2] = '{6, 5};
      int        distances[2] = '{59, 58};
      bit [39:0] words[4];
      bit [3:0]  sent, cut, short_;

      start_up(1);
      start_strobes(3, 0);

      phase = "starting state";
      set_register(REG_MIN_HITS, 2);
      wait_crossing(20);
      t = line_track(20, 256 * 10 + 40, 0, 8'h03);
      directed(t, 2'b01, "starting state");
      push_track(t);
      wanted = starting_word(t);
      sent_words(20, valid, first, second);
      if (!valid[0] || first !== wanted)
        fail($sformatf("seed starting state: model sends %s, the specification gives %s", word_text(first), word_text(wanted)));
      note($sformatf("case seed starting state through its segment: %s", word_text(first)));
      settle("starting state");
      set_register(REG_MIN_HITS, 4);

      phase = "lone pair";
      crossing = crossing_now + 2;
      wait_crossing(crossing);
      earlier = model.branch_short;
      t = line_track(crossing, 256 * 20 + 40, 0, 8'h03);
      directed(t, 2'b01, "lone pair");
      push_track(t);
      sent_words(crossing, valid, first, second);
      if (valid != 0) fail("a lone pair of hits was sent");
      if (model.branch_short - earlier != 4) fail($sformatf("lone pair gave %0d short branches", model.branch_short - earlier));
      note("case lone pair in layers 0 and 1: four short branches, nothing sent");

      phase = "outer hits last";
      crossing = crossing_now + 4;
      wait_crossing(crossing);
      t = line_track(crossing, 256 * 30 + 100, 2, 8'hff);
      directed(t, 2'b11, "outer hits last");
      push_track(t, 8'h33);
      wait_crossing(crossing + 15);
      push_track(t, 8'hcc);
      expect_hits(crossing, 8, "outer hits arriving last in the drift window");

      // A kink puts the layer-2 hit in the next time bin while its prediction stays in this one.
      phase = "time-bin boundary";
      crossing = crossing_now + 1;
      while ((crossing & 63) != 61) crossing++;
      wait_crossing(crossing);
      t = line_track(crossing, 256 * 40 + 108, 0, 8'hff);
      t.offset[2] = -10;
      t.place(model.vdrift);
      directed(t, 2'b11, "time-bin boundary");
      predicted = crossing * 32 + 4 * 20;
      if (predicted[12:11] == t.tm[2][12:11]) fail("bench geometry: the layer-2 hit is not across the bin boundary");
      push_track(t);
      expect_hits(crossing, 8, "hit just across a time-bin boundary (retry in the other bin)");

      // The prediction lies 6 units inside cell 50 and the hit 6 units inside cell 49.
      phase = "cell boundary";
      crossing = crossing_now + 20;
      wait_crossing(crossing);
      t = line_track(crossing, 256 * 50 + 6, 0, 8'hff);
      t.offset[2] = -12;
      t.place(model.vdrift);
      directed(t, 2'b11, "cell boundary");
      if (t.cells[2] != 49) fail("bench geometry: the layer-2 hit is not across the cell boundary");
      push_track(t);
      expect_hits(crossing, 8, "hit just across a cell boundary (retry in the neighbour cell)");

      // A crossing 51 into its bin period lies 416 ticks, or 107 units of drift, before the next bin. The layer-2
      // hit is moved to that bin's first tick, in the predicted cell. From a prediction 59 units from the wire it
      // lies exactly at the residual cut and is read in the other bin. From 58 units it would fail the cut, so the
      // other bin is not read and the branch goes on to five hits without it.
      phase = "other time bin";
      foreach (distances[k]) begin
        int start, boundary, residual;
        crossing = crossing_now + 1;
        while ((crossing & 63) != 51) crossing++;
        wait_crossing(crossing);
        t = line_track(crossing, 256 * (85 + 20 * k) + 128 + distances[k], 0, 8'h5f);
        start    = crossing * 32;
        boundary = 2048 - (start & 2047);
        residual = ((boundary * model.vdrift) >> 8) - distances[k];
        t.tm[2]  = 17'(start + boundary);
        directed(t, 2'b01, "other time bin");
        if (t.cells[2] != 85 + 20 * k || 4 * distances[k] >= boundary || boundary > model.drift_max ||
            residual != model.res_cut + k)
          fail($sformatf("bench geometry: other time bin %0d units past the prediction, cut %0d", residual, model.res_cut));
        push_track(t);
        expect_hits(crossing, 6 - k, $sformatf("hit in the other time bin %0d units from the prediction, cut %0d (%s)",
                                               residual, model.res_cut, pick(k == 0, "read", "not read")));
      end

      // A crossing 48 into its bin period does not straddle, but a prediction on a cell edge lies 512 ticks past
      // t0, in the next bin. The first step of the pair's branch predicts layer 2 on the edge of cell 25, and its
      // hit, 8 units inside that cell, lies in blo, where the first read finds it.
      phase = "prediction past the drift window";
      crossing = crossing_now + 1;
      while ((crossing & 63) != 48) crossing++;
      wait_crossing(crossing);
      t = line_track(crossing, 256 * 25 - 4, 2, 8'h0f);
      t.offset[2] = 8;
      t.place(model.vdrift);
      directed(t, 2'b01, "prediction past the drift window");
      start = crossing * 32;
      if (((start + 512) >> 11) == (start >> 11) || ((start + model.drift_max) >> 11) != (start >> 11) ||
          t.cells[2] != 25 || (t.tm[2] >> 11) != (start >> 11))
        fail("bench geometry: prediction past the drift window");
      push_track(t);
      expect_hits(crossing, 4, "prediction 512 ticks past t0 without a straddle, hit read in blo");

      // A crossing 60 into its bin period has e = 128, so dlo is 32 and dhi 33. The first step predicts layer 2
      // in bhi, 4 or 5 units right of a cell edge, and the neighbour cell holds a hit in blo exactly at dlo from
      // its wire (e - 1 ticks). With RES_CUT 100 that hit lies at the cut from the first prediction and is read
      // in row 3. From the second it would fail the cut by one unit, so blo is out of reach and not read, and
      // the branch goes on without it.
      phase = "lower bin at dlo";
      set_register(REG_RES_CUT, 100);
      foreach (distances[k]) begin
        int bin_edge, lower, neighbour;
        crossing = crossing_now + 1;
        while ((crossing & 63) != 60) crossing++;
        wait_crossing(crossing);
        t = line_track(crossing, 256 * (45 + 20 * k) + 4 + k, 0, 8'h5f);
        start     = crossing * 32;
        bin_edge      = 2048 - (start & 2047);
        lower     = ((bin_edge - 1) * model.vdrift) >> 8;
        neighbour = 132 + k;
        t.cells[2] = 44 + 20 * k;
        t.tm[2]    = 17'(start + bin_edge - 1);
        directed(t, 2'b01, "lower bin at dlo");
        if (t.cells[0] != 45 + 20 * k || bin_edge != 128 || lower != 32 || lower == ((bin_edge * model.vdrift) >> 8) ||
            neighbour - lower != model.res_cut + k || 4 * (256 - neighbour) < bin_edge)
          fail("bench geometry: lower bin at dlo");
        push_track(t);
        expect_hits(crossing, lower_bin_hits[k], $sformatf("hit in blo at dlo, %0d units from the prediction, cut %0d (%s)",
                                                           neighbour - lower, model.res_cut, pick(k == 0, "read", "not read")));
      end
      set_register(REG_RES_CUT, 48);

      // Vertical tracks 88 units left of the layer-0 wires, clear of the time-bin edges. With hits in layers 0, 1, 6
      // and 7 the right branch of each seed misses four layers and reaches MIN_HITS at its last step, while the
      // other three miss their fifth layer too and end a step early. Without layer 6 the right branch ends after
      // that layer as well, and its layer-7 hit, moved 60 units off the track, is never read. The hit would fail
      // the cut, as the model shows afterwards with MIN_HITS 3, but the branch counts as short and not as cut.
      phase = "early end";
      crossing = crossing_now + 2;
      while ((crossing & 63) > 40) crossing++;
      wait_crossing(crossing);
      t = line_track(crossing, 256 * 15 + 40, 0, 8'hc3);
      early_end_case(t, 4, 6, 6, "MIN_HITS reached at the last step, the wrong branches ending early");

      crossing = crossing_now + 2;
      while ((crossing & 63) > 40) crossing++;
      wait_crossing(crossing);
      t = line_track(crossing, 256 * 35 + 40, 0, 8'h83);
      t.offset[7] = 60;
      t.place(model.vdrift);
      early_end_case(t, 0, 4, 4, "branch ending early before a hit that fails the cut");
      earlier = model.min_hits;
      model.min_hits = 3;
      model.fit_seed(seed_word(0, t.cells[0], t.tm[0], t.cells[1], t.tm[1]), t.tm[0], t.tm[1], branches, words, sent,
                     cut, short_);
      model.min_hits = earlier;
      if (cut != 4'b0010 || t.cells[7] != 34)
        fail($sformatf("bench geometry, early end: the layer-7 hit in cell %0d cuts branches %b with MIN_HITS 3",
                       t.cells[7], cut));

      phase = "stale seed";
      crossing = crossing_now + 20;
      wait_crossing(crossing);
      earlier = model.seed_stale;
      t = line_track(crossing, 256 * 60 + 40, 0, 8'hff);
      directed(t, 2'b11, "stale seed");
      push_track(t);
      wait_crossing(crossing + 3);
      word = track_word(t, 8'h01);
      word.tm[0] = 17'(crossing_now * 32 + t.drift[0]);
      if (word.tm[0][12:11] != t.tm[0][12:11]) fail("bench geometry: stale hit in another bin");
      push_word(word);
      sent_words(crossing, valid, first, second);
      if (model.seed_stale - earlier != 1) fail($sformatf("replaced hit gave %0d stale seeds", model.seed_stale - earlier));
      note($sformatf("case stale hit in the seed's slot: one seed counted in SEED_STALE, sent %b", valid));

      phase = "two muons";
      crossing = crossing_now + 20;
      wait_crossing(crossing);
      t = line_track(crossing, 256 * 70 + 40, 0, 8'hff);
      other = line_track(crossing, 256 * 95 + 140, -3, 8'hff);
      directed(t, 2'b11, "first muon");
      directed(other, 2'b11, "second muon");
      push_track(t);
      push_track(other);
      sent_words(crossing, valid, first, second);
      if (valid != 2'b11 || magnitude(word_position(first) - t.position) > 2 ||
          magnitude(word_position(second) - other.position) > 2)
        fail($sformatf("two muons at %0d and %0d send valid %b, %s / %s", t.position, other.position, valid,
                       word_text(first), word_text(second)));
      note($sformatf("case two muons in one crossing: %s / %s", word_text(first), word_text(second)));

      phase = "bad cells";
      crossing = crossing_now + 20;
      wait_crossing(crossing);
      earlier = model.hit_bad_cell;
      t = line_track(crossing, 256 * 119 + 100, 8, 8'hff);
      bad = 0;
      for (int layer = 0; layer < 8; layer++) if (t.cells[layer] >= 120) bad++;
      if (bad == 0 || t.cells[0] >= 120) fail("bench geometry: no bad cell");
      push_track(t);
      hit_queue.push_back(bad_cells(8'hff));
      wait_queue_empty();
      if (model.hit_bad_cell - earlier != bad + 8) fail($sformatf("model counted %0d bad cells, expected %0d",
                                                                  model.hit_bad_cell - earlier, bad + 8));
      settle("fit cases");
      check_counters("fit cases");
      note($sformatf("case out-of-range cells: %0d counted in HIT_BAD_CELL", bad + 8));

      // No duplicate window, so the fits of both superlayers are sent.
      phase = "two visiting orders";
      set_register(REG_DUP_POS, 0);
      set_register(REG_DUP_SLOPE, 0);
      crossing = crossing_now + 2;
      wait_crossing(crossing);
      // Kinks off the seed layers, so both seeds still form and every hit stays within its cell.
      for (int attempt = 0; ; attempt++) begin
        t = random_track(crossing, 1, 0, 0, 0);
        if (t != null) begin
          t.offset[2] = 3;
          t.offset[3] = -3;
          t.offset[6] = -2;
          t.offset[7] = 3;
          t.place(model.vdrift);
          if (in_chamber(t) && cells_free(t, crossing_now)) break;
        end
        if (attempt > 20) fail("no free kinked track");
      end
      push_track(t);
      sent_words(crossing, valid, first, second);
      if (valid != 2'b11 || word_hits(first) != 8 || word_hits(second) != 8)
        fail($sformatf("two visiting orders: valid %b, %s / %s, expected two segments of 8 hits", valid,
                       word_text(first), word_text(second)));
      note($sformatf("case layer mask reached in two orders: %s / %s", word_text(first), word_text(second)));
      settle("two visiting orders");
      check_counters("two visiting orders");
      restore_registers();
    endtask

    // ranking
    function int sent_branches(track t);
      int        branches;
      bit [39:0] words[4];
      bit [3:0]  sent, cut, short_;
      model.fit_seed(seed_word(0, t.cells[0], t.tm[0], t.cells[1], t.tm[1]), t.tm[0], t.tm[1], branches, words, sent,
                     cut, short_);
      return $countones(sent);
    endfunction

    // clean track with one seed, in superlayer 0 (no pair in layers 4 to 7)
    function track single_seed_track(int crossing);
      for (int attempt = 0; attempt < 200; attempt++) begin
        track t = line_track(crossing, $urandom_range(3 * 256, 116 * 256), int'($urandom_range(0, 8)) - 4, 8'h5f);
        if (in_chamber(t) && cells_free(t, crossing_now) && seeds_at_crossing(t, 0)) return t;
      end
      return null;
    endfunction

    task wait_seeds_issued(input string what);
      int issued;
      next_strobe();
      for (int poll = 0; ; poll++) begin
        read_counter(C_SEEDS_ISSUED, issued);
        if (issued == model.seeds_issued) break;
        if (poll > 2000) fail($sformatf("seeds of %s never issued: %0d of %0d", what, issued, model.seeds_issued));
      end
      wait_lanes_idle();
      wait_core(20);
    endtask

    // The lone pair of the third-candidate case lies in the top cells, where its steep branches leave the
    // chamber. Every cell that they read is kept clear of other tracks.
    function int reserve_third_candidate();
      for (int first = 112; first >= 100; first--) begin
        bit clear = 1;
        for (int layer = 0; layer < 8; layer++)
          for (int cell_index = first - 1; cell_index < 120; cell_index++)
            if (crossing_now - last_write[layer][cell_index] <= 100) clear = 0;
        if (clear) begin
          for (int layer = 0; layer < 8; layer++)
            for (int cell_index = first - 1; cell_index < 120; cell_index++) last_write[layer][cell_index] = crossing_now;
          return first;
        end
      end
      fail("bench geometry: no free cells for the third-candidate case");
      return 0;
    endfunction

    // A vertical lone pair 88 units right of the layer-0 wire and 40 left of the layer-1 wire. Its four branches
    // read layer 2 in cells c+1 (two of them, 8 units either side of the wire), c and c+2. The hits 28 units from
    // the wire of c+1 and 88 units from that of c+2 give three branches a third hit. Two of them start at the
    // same position with clipped slopes and are duplicates, so the third best, with three hits, is sent second.
    task third_candidate(input int crossing, input int first_cell);
      track      t;
      hit_word_t word;
      int        tag = crossing & 'hfff;
      int        order[4];
      bit [39:0] first, second;

      set_register(REG_MIN_HITS, 3);
      set_register(REG_CELL_MARGIN, 0);
      t = line_track(crossing, 256 * first_cell + 216, 0, 8'h03);
      if (!seeds_at_crossing(t, 0)) fail("bench geometry: third-candidate pair forms no seed");

      // The crossing is already past RELEASE_DELAY, so the seed may leave as soon as it is queued. The layer-2
      // hits go in first, so that every word its branches read is written before the seed exists.
      word = '0;
      word.valid    = 8'h04;
      word.cells[2] = 7'(first_cell + 1);
      word.tm[2]    = 17'(crossing * 32 + 109);
      push_word(word);
      word.cells[2] = 7'(first_cell + 2);
      word.tm[2]    = 17'(crossing * 32 + 342);
      push_word(word);
      word = track_word(t, 8'h03);
      push_word(word);
      wait_seeds_issued("the third-candidate crossing");

      // candidates in the model's order
      if (!model.entry_live[tag] || model.entry_count[tag] < 3)
        fail($sformatf("bench geometry: third-candidate entry holds %0d segments", model.entry_count[tag]));
      for (int k = 0; k < 4; k++) order[k] = k;
      for (int i = 0; i < model.entry_count[tag]; i++)
        for (int j = i + 1; j < model.entry_count[tag]; j++)
          if (segfind_model::better(model.entry_word[4 * tag + order[j]], model.entry_sum[4 * tag + order[j]],
                                    model.entry_word[4 * tag + order[i]], model.entry_sum[4 * tag + order[i]])) begin
            int swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
      first  = model.entry_word[4 * tag + order[0]];
      second = model.entry_word[4 * tag + order[2]];
      if (word_hits(second) % 2 == 0 || !model.duplicate(model.entry_word[4 * tag + order[1]], first) ||
          model.duplicate(second, first))
        fail($sformatf("bench geometry: third candidate %s after %s", word_text(second), word_text(first)));
      set_register(REG_MIN_HITS, 4);
      set_register(REG_CELL_MARGIN, 16);
      note($sformatf("case third candidate of entry 9 sent second: %s / %s", word_text(first), word_text(second)));
    endtask

    task test_ranking();
      track      t, a, b, c;
      track      full[$];
      hit_word_t word;
      bit [1:0]  valid;
      bit [39:0] first, second;
      int        crossing, late, dropped, earlier, issued, position, first_cell;
      int        cleared[2] = '{C_RANK_FULL, C_SEG_LATE};

      start_up(1);
      start_strobes(3, 0);

      // SEND_DELAY equal to RELEASE_DELAY makes every segment late
      phase = "late segment";
      set_register(REG_SEND_DELAY, 17);
      wait_crossing(4);
      t = single_seed_track(crossing_now);
      crossing = crossing_now;
      push_track(t);
      wait_queue_empty();
      late = sent_branches(t);
      if (late == 0) fail("bench geometry: late-segment track fits no segment");
      counter_expect[C_SEG_LATE] = late;
      sent_words(crossing, valid, first, second);
      if (valid != 0) fail("a late segment was sent");
      settle("late segment");
      check_counters("late segment");
      note($sformatf("case late segment: %0d segments dropped and counted in SEG_LATE", late));
      set_register(REG_SEND_DELAY, 80);

      // sixteen crossings hold the sixteen entries when the seventeenth arrives
      // Slow strobes let every hit be written before the next strobe releases its seed.
      phase = "ranking table full";
      set_register(REG_RELEASE_DELAY, 5);
      set_register(REG_SEED_MAX_AGE, 100);
      set_register(REG_SEND_DELAY, 127);
      strobe_spacing = 24;
      crossing = crossing_now + 1;
      wait_crossing(crossing + 15);
      first_cell = reserve_third_candidate();
      for (int i = 0; i < 16; i++) begin
        // Crossings 0 to 8 hold entries 0 to 8 before crossing 9 arrives, so crossing 9 takes entry 9.
        if (i == 9) begin
          wait_seeds_issued("the first nine crossings");
          third_candidate(crossing + 9, first_cell);
          continue;
        end
        t = single_seed_track(crossing + i);
        if (t == null) fail("no free track");
        push_track(t);
        full.push_back(t);
        if (i == 8 || i == 15) begin
          wait_queue_empty();
          foreach (full[k]) if (sent_branches(full[k]) == 0) fail("bench geometry: a table entry would stay empty");
          full.delete();
        end
      end
      wait_seeds_issued("the sixteen crossings");
      if (crossing_now > crossing + 100) fail("sixteen entries took too long to fill");
      next_strobe();
      t = single_seed_track(crossing_now - 6);
      push_track(t);
      wait_queue_empty();
      dropped = sent_branches(t);
      dropped_crossing[t.crossing & 'hfff] = 1;
      counter_expect[C_RANK_FULL] = dropped;
      next_strobe();
      wait_lanes_idle();
      strobe_spacing = 3;
      settle("ranking table full");
      check_counters("ranking table full");
      if (dropped == 0) fail("bench geometry: the seventeenth crossing fits no segment");
      note($sformatf("case ranking table full: %0d segments of a seventeenth crossing dropped and counted", dropped));
      foreach (cleared[i]) begin
        reg_write(REG_COUNTERS + 16'(4 * cleared[i]), 32'h0);
        counter_expect[cleared[i]] = 0;
        expect_counter(cleared[i], 0, "cleared by a write");
      end
      note("case RANK_FULL and SEG_LATE cleared by a write");
      restore_registers();

      phase = "seed too old";
      earlier = model.seed_old;
      t = line_track(crossing_now - 45, 256 * 70 + 40, 0, 8'hff);
      directed(t, 2'b00, "old track");
      push_track(t);
      settle("seed too old");
      if (model.seed_old - earlier != 2) fail($sformatf("hits 45 crossings old gave %0d old seeds", model.seed_old - earlier));
      check_counters("seed too old");
      note("case hits of a crossing 45 ago: both seeds counted in SEED_OLD");

      // strobes 2 to 6 cycles apart, one in ten skipping crossings
      phase = "irregular strobes";
      set_register(REG_SEED_MAX_AGE, 60);
      set_register(REG_SEND_DELAY, 127);
      strobe_spacing = 2;
      strobe_jitter  = 4;
      strobe_skip    = 10;
      // jumps cut scrub periods short at times the bench does not track
      counter_expect[C_SCRUB_MISS] = -1;
      random_traffic(300, 12, 0);
      wait_crossing(last_hit_crossing + 20);
      for (int poll = 0; ; poll++) begin
        read_counter(C_SEEDS_ISSUED, issued);
        if (issued == model.seeds_issued) break;
        if (poll > 2000) fail("seeds never issued");
      end
      wait_lanes_idle();
      wait_core(20);
      next_crossing += 200;
      wait_crossing(next_crossing + 2);
      note("case irregular strobes, skipped crossings and a jump of 200 that frees pending entries");
      crossing = crossing_now;
      t = random_track(crossing, 1, 0, 0, 0);
      push_track(t);
      wait_crossing(crossing + 5);
      earlier = model.seed_old;
      next_crossing += 70;
      settle("irregular strobes");
      if (model.seed_old - earlier != 2) fail($sformatf("jump of 70 crossings gave %0d old seeds", model.seed_old - earlier));
      check_counters("irregular strobes");
      note("case jump of 70 crossings: waiting seeds counted in SEED_OLD");
      strobe_spacing = 3;
      strobe_jitter  = 0;
      strobe_skip    = 0;
      restore_registers();

      // With zero gains the fits keep their seeds' positions, so the three segments are exactly 8 apart.
      phase = "duplicates";
      set_register(REG_CELL_MARGIN, 0);
      set_register(REG_DUP_POS, 10);
      set_register(REG_SEED_MAX_AGE, 60);
      set_register(REG_SEND_DELAY, 100);
      write_gains(1);
      for (int order = 0; order < 2; order++) begin
        crossing = crossing_now + 2;
        while ((crossing & 63) > 40) crossing++;
        wait_crossing(crossing);
        position = 256 * (20 + 40 * order) + 40;
        a = line_track(crossing, position, 0, 8'h33);
        b = line_track(crossing, position + 8, 0, 8'h0c);
        c = line_track(crossing, position + 16, 0, 8'hc0);
        directed(a, 2'b11, "duplicate A");
        directed(b, 2'b00, "duplicate B");
        directed(c, 2'b00, "duplicate C");
        if (order == 0) begin
          push_track(b);
          push_track(c);
          push_track(a);
        end else begin
          set_register(REG_LANE_EN, 1);
          push_track(a);
          for (int k = 0; k < 4; k++) begin
            word = '0;
            word.valid = 8'b0010_0010;
            word.cells[1] = 7'(a.cells[1] + 40 + 2 * k);
            word.cells[5] = 7'(a.cells[5] + 40 + 2 * k);
            word.tm[1]   = 17'(crossing * 32 + 100);
            word.tm[5]   = 17'(crossing * 32 + 100);
            push_word(word);
          end
          push_track(c);
          push_track(b);
        end
        sent_words(crossing, valid, first, second);
        if (valid != 2'b11 || word_position(first) != position || word_position(second) != position + 16)
          fail($sformatf("duplicates 0, 8, 16 apart (order %0d): valid %b, %s / %s, expected positions %0d and %0d",
                         order, valid, word_text(first), word_text(second), position, position + 16));
        note($sformatf("case duplicate removal, arrival order %0d: %s / %s", order, word_text(first), word_text(second)));
        set_register(REG_LANE_EN, lane_mask);
      end
      settle("duplicates");
      check_counters("duplicates");

      // Mirror images about an odd-layer wire share their odd-layer hits and tie in hits, residual sum and
      // position. In the second pair of rounds three better duplicates arrive first, so the tie decides which
      // of the two keeps the last place of the entry and is sent second.
      phase = "slope tie-break";
      set_register(REG_DUP_POS, 600);
      set_register(REG_DUP_SLOPE, 0);
      for (int round = 0; round < 4; round++) begin
        bit   falling_first = round[0], crowded = round[1];
        track better[3];
        crossing = crossing_now + 2;
        while ((crossing & 63) > 40) crossing++;
        wait_crossing(crossing);
        position = 256 * 40;
        a = line_track(crossing, position, 4, 8'hf4);
        b = line_track(crossing, position, -4, 8'hf4);
        directed(a, 2'b10, "rising track");
        directed(b, 2'b10, "falling track");
        if (crowded)
          foreach (better[k]) begin
            better[k] = line_track(crossing, position - 256 * (14 - k), 4, 8'hf4);
            directed(better[k], 2'b10, "better track");
            push_track(better[k]);
          end
        if (falling_first) begin
          push_track(b);
          push_track(a, 8'h54);
        end else begin
          push_track(a);
          push_track(b, 8'h54);
        end
        sent_words(crossing, valid, first, second);
        if (valid != 2'b11 || word_position(second) != position ||
            (crowded && (word_position(first) != position - 256 * 14 || word_slope(second) >= 0)) ||
            (!crowded && (first[39:30] != second[39:30] || word_position(first) != position ||
                          word_slope(first) >= 0 || word_slope(second) != -word_slope(first))))
          fail($sformatf("bench geometry, slope tie-break: valid %b, %s / %s", valid, word_text(first),
                         word_text(second)));
        note($sformatf("case tie broken by the slope sign, %s track first%s: %s / %s",
                       pick(falling_first, "falling", "rising"), pick(crowded, " into a full entry", ""),
                       word_text(first), word_text(second)));
      end
      settle("slope tie-break");
      check_counters("slope tie-break");
    endtask

    // ranking drops
    // Both hits of a lone pair lie in one cell number of layers 0 and 1, 240 ticks into the crossing, where the
    // mean-timer puts the seed back at the crossing's start.
    function hit_word_t pair_word(int crossing, int cell_index);
      hit_word_t word = '0;
      word.valid    = 8'h03;
      word.cells[0] = 7'(cell_index);
      word.cells[1] = 7'(cell_index);
      word.tm[0]    = 17'(crossing * 32 + 240);
      word.tm[1]    = 17'(crossing * 32 + 240);
      return word;
    endfunction

    // Seeds and lanes are polled without strobes, which may be stopped.
    task wait_issued_idle(input string what);
      int issued;
      for (int poll = 0; ; poll++) begin
        read_counter(C_SEEDS_ISSUED, issued);
        if (issued == model.seeds_issued) break;
        if (poll > 2000) fail($sformatf("seeds of %s never issued: %0d of %0d", what, issued, model.seeds_issued));
      end
      wait_lanes_idle();
      wait_core(20);
    endtask

    // A crossing sent in full leaves its words in the table. Every candidate of the next crossing then arrives
    // after that crossing's send, and once they are all in, its send point is strobed a second time. The late
    // candidates made no entry, so nothing may be sent.
    task late_candidates();
      int        crossing, late, send_point;
      bit [1:0]  valid;
      bit [39:0] first, second;

      phase = "late candidates";
      set_register(REG_MIN_HITS, 2);
      crossing = crossing_now + 2;
      wait_crossing(crossing);
      push_word(pair_word(crossing, 10));
      sent_words(crossing, valid, first, second);
      if (valid == 0) fail("bench geometry: the first lone pair sent nothing");

      // SEND_DELAY equal to RELEASE_DELAY makes every candidate late
      set_register(REG_SEND_DELAY, model.release_delay);
      crossing = crossing_now + 2;
      while ((crossing & 63) > 40) crossing++;
      wait_crossing(crossing);
      late = model.seg_late;
      push_word(pair_word(crossing, 30));
      send_point = crossing + model.release_delay;
      wait_crossing(send_point);
      strobe_spacing = 0;
      wait_issued_idle("the late pair");
      late = model.seg_late - late;
      if (late != 4) fail($sformatf("bench geometry: %0d of the late pair's segments late, expected 4", late));

      manual_crossing = send_point;
      manual_strobe   = 1;
      wait (!manual_strobe);
      wait_core(8);
      counter_expect[C_SEG_LATE] = model.seg_late;
      expect_counter(C_SEG_LATE, model.seg_late, "late candidates");
      note($sformatf("case %0d late candidates: counted in SEG_LATE, and crossing %0d strobed again at its send point %s",
                     late, crossing, "sends nothing"));
      start_strobes(3, send_point + 1);
      set_register(REG_SEND_DELAY, 80);
      set_register(REG_MIN_HITS, 4);
    endtask

    // Sixteen crossings of two seeds each take the sixteen table entries in turn. With VDRIFT 0 the eight segments
    // of a crossing are equal and come in back to back, and the four beyond the entry's size count in
    // RANK_OVERFLOW, so a candidate lost on its way into a newly taken entry shows in that counter. Slow strobes
    // keep every crossing in the table until the last one is in.
    task entries_in_turn();
      int crossing;

      phase = "entries in turn";
      set_register(REG_VDRIFT, 0);
      set_register(REG_MIN_HITS, 2);
      set_register(REG_SEED_MAX_AGE, 100);
      set_register(REG_SEND_DELAY, 127);
      strobe_spacing = 6;
      crossing = crossing_now + 2;
      while ((crossing & 63) > 16) crossing++;
      for (int k = 0; k < 16; k++) begin
        wait_crossing(crossing + 2 * k);
        repeat (2) push_word(pair_word(crossing + 2 * k, 3 + 7 * k));
      end
      wait_crossing(crossing + 30 + model.release_delay);
      wait_issued_idle("the sixteen crossings");
      if (crossing_now >= crossing + 127) fail("bench timing: the first crossing was sent before the last one came in");
      strobe_spacing = 3;
      settle("entries in turn");
      check_counters("entries in turn");
      note("case sixteen entries taken in turn, eight equal candidates each: four kept, four counted in RANK_OVERFLOW");
      restore_registers();
    endtask

    // With VDRIFT 0 the four branches of a lone pair start alike, so six seeds of one pair give 24 equal segments,
    // and the entry keeps four of them whichever ones a full queue drops. The six seeds fill both lanes, which
    // then send their segments in one run of cycles. Meanwhile fifteen strobes in consecutive cycles send fifteen
    // older crossings, and each send holds the ranking's table read for a cycle. The latency of the lanes is not
    // specified, so the rounds sweep the start of these strobes from the six passes of a branch on.
    task queue_round(input int wait_cycles, output int dropped);
      int          crossing, first, earlier;
      hit_word_t   word;
      bit [31:0]   seed;
      bit [39:0]   fitted, alike;
      int          sum, outcome;
      pass_count_t tally;

      read_counter(C_RANK_FULL, earlier);
      // The older crossings are sent by strobes after the burst's release, and none of these crossings lies just
      // before a time-bin edge, where every step takes two passes.
      crossing = crossing_now + 123;
      while ((crossing & 63) != 8) crossing++;
      first = crossing - 121;

      // older crossings two apart, a lone pair each
      for (int i = 0; i < 15; i++) begin
        wait_crossing(first + 2 * i);
        push_word(pair_word(first + 2 * i, 12 + 7 * i));
      end
      // Their segments are all in before the burst, so that every drop comes out of the burst's entry.
      wait_crossing(first + 2 * 14 + model.release_delay);
      wait_issued_idle("the older crossings");
      if (crossing_now >= crossing) fail("bench timing: older crossings still in the lanes at the burst");

      word = pair_word(crossing, 3);
      seed = seed_word(0, 3, word.tm[0], 3, word.tm[1]);
      for (int branch = 0; branch < 4; branch++) begin
        model.fit_branch(0, seed, word.tm[0], word.tm[1], branch >> 1, branch & 1, fitted, sum, outcome, tally);
        if (branch == 0) alike = fitted;
        if (seed[11:0] != 12'(crossing) || outcome != FIT_SENT || fitted != alike)
          fail($sformatf("bench geometry: branch %0d of the lone pair at crossing %0d", branch, crossing));
      end
      wait_crossing(crossing);
      repeat (6) push_word(word);

      wait_crossing(crossing + model.release_delay);
      strobe_spacing = 0;
      wait_core(wait_cycles);
      for (int i = 0; i < 15; i++) begin
        manual_crossing = first + 2 * i + 127;
        manual_strobe   = 1;
        wait (!manual_strobe);
      end
      start_strobes(3, first + 2 * 14 + 128);
      wait_issued_idle("the queue round");
      read_counter(C_RANK_FULL, dropped);
      dropped -= earlier;
      if (dropped > 20) fail($sformatf("bench timing: %0d segments dropped, the entry may keep fewer than four", dropped));
    endtask

    task lane_queues_full();
      int    dropped, total = 0, count = 0;
      string rounds = "";

      phase = "lane queues full";
      set_register(REG_VDRIFT, 0);
      set_register(REG_MIN_HITS, 2);
      set_register(REG_RELEASE_DELAY, 5);
      set_register(REG_SEED_MAX_AGE, 100);
      set_register(REG_SEND_DELAY, 127);
      for (int wait_cycles = 72; wait_cycles <= 160; wait_cycles += 8) begin
        queue_round(wait_cycles, dropped);
        total += dropped;
        count++;
        rounds = {rounds, $sformatf(" %0d", dropped)};
      end
      settle("lane queues full");
      if (total == 0) fail("bench timing: no segment found its lane queue full");
      counter_expect[C_RANK_FULL] = total;
      overflow_dropped += total;
      check_counters("lane queues full");
      note($sformatf("case lane queues full: segments dropped and counted in RANK_FULL, by strobe wait from 72 cycles:%s", rounds));
      note($sformatf("case lane queues full: %0d of %0d segments dropped, RANK_OVERFLOW lower by as many, words as the model's",
                     total, 24 * count));
      restore_registers();
    endtask

    task test_ranking_drops();
      start_up(1);
      start_strobes(3, 0);
      late_candidates();
      entries_in_turn();
      lane_queues_full();
      settle("ranking drops");
      check_counters("ranking drops");
    endtask

    // hit time wrap
    function bit near_cells(track t, track keep);
      for (int layer = 0; layer < 8; layer++) if (magnitude(t.cells[layer] - keep.cells[layer]) <= 3) return 1;
      return 0;
    endfunction

    task test_wrap();
      track     t, other;
      bit [1:0] valid;
      bit [39:0] first, second;
      int       earlier, boundary;

      start_up(1);
      traffic_registers();
      start_strobes(2, 0);
      phase = "first pass";
      wait_crossing(10);
      t = line_track(10, 256 * 30 + 40, 0, 8'hff);
      directed(t, 2'b11, "wrap track");
      push_track(t);
      expect_hits(10, 8, "track before the wraps");
      for (int wrap = 1; wrap <= 2; wrap++) begin
        while (crossing_now < 4096 * wrap + 10 - 20) begin
          next_strobe();
          if (crossing_now % 50 == 0 && crossing_now % 4096 > 120 && crossing_now % 64 < 40) begin
            other = random_track(crossing_now, 0, 4, 1, 10);
            if (other != null && !near_cells(other, t)) push_track(other);
          end
        end
        wait_crossing(4096 * wrap + 10);
        phase = $sformatf("wrap %0d", wrap);
        earlier = model.branch_short;
        push_track(t, wrap == 1 ? 8'h03 : 8'h30);
        sent_words(4096 * wrap + 10, valid, first, second);
        if (valid != 0) fail($sformatf("after wrap %0d the old hits came back: %s", wrap, word_text(first)));
        if (model.branch_short - earlier != 4) fail($sformatf("after wrap %0d: %0d short branches, expected 4", wrap,
                                                            model.branch_short - earlier));
        note($sformatf("case wrap %0d of the hit time: the pair finds no old hit, four short branches", wrap));
      end
      settle("two wraps");
      check_counters("two wraps");

      // one crossing per cycle for two bin periods leaves the scrub 64 cycles, short of 120
      phase = "scrub miss";
      boundary = (crossing_now / 64 + 1) * 64;
      wait_crossing(boundary);
      strobe_spacing = 1;
      wait_crossing(boundary + 128);
      strobe_spacing = 2;
      wait_crossing(boundary + 200);
      counter_expect[C_SCRUB_MISS] = 16;
      check_counters("scrub miss");
      note("case scrub cut short in two bin periods: 8 banks each, SCRUB_MISS 16");
    endtask

    // resets
    // The driver checks the ERROR that the core reset's state calls for; a completed write must show.
    int dup_pos_after_reset;

    task first_cycle_accesses(input bit fabric_too);
      bit [31:0] unused;
      int        response;
      dup_pos_after_reset = 64;
      // The driver holds the access until the fabric reset ends, also when that reset began before this fork.
      if (fabric_too) begin
        ahb_access(1, REG_DUP_POS, 32'h155, 3'd2, NONSEQ, unused, response);
        if (ahb_address_edge != fabric_release_edge) fail("bench timing: first access not in the first fabric cycle");
        if (response == OKAY) dup_pos_after_reset = 'h155;
      end
      wait (core_rst_n);
      ahb_access(1, REG_DUP_POS, 32'h156, 3'd2, NONSEQ, unused, response);
      if (response == OKAY) dup_pos_after_reset = 'h156;
      note($sformatf("case write sampled %0d fabric cycles after the core reset is first seen released: %s",
                     ahb_core_state, pick(response == OKAY, "completed", "ERROR")));
    endtask

    task traffic_registers();
      set_register(REG_SEED_MAX_AGE, 80);
      set_register(REG_SEND_DELAY, 127);
    endtask

    function int bin_start(int crossing);
      return (crossing + 63) / 64 * 64;
    endfunction

    // Reset in mid-traffic, hits and strobes through the reset and the sweep, then every stated outcome.
    task reset_and_check(input int fabric_length, input string tag);
      track      a, b;
      bit [31:0] value;
      int        start, crossing;
      longint    resets = core_resets;

      phase = tag;
      stop_traffic();
      hit_queue.delete();
      strobe_spacing     = 0;
      junk_strobes_until = 3;
      core_reset_hold    = 24;
      if (fabric_length > 0) fabric_reset_hold = fabric_length;
      wait (core_resets > resets);
      for (int cycle = 0; cycle < 24 + 480; cycle++) hit_queue.push_back(junk_word());
      fork
        first_cycle_accesses(fabric_length > 0);
      join_none
      wait (core_rst_n);
      note($sformatf("case %s: released at core edge %0d", tag, release_edge));

      // hits around the end of the sweep
      crossing = bin_start(next_crossing + 10) + 4;
      a = line_track(crossing, 256 * 30 + 40, 0, 8'hff);
      b = line_track(crossing, 256 * 70 + 100, 1, 8'hff);
      scheduled_hits[release_edge + SWEEP_END - 2] = bad_cells(8'hff);
      scheduled_hits[release_edge + SWEEP_END - 1] = track_word(a, 8'hff);
      scheduled_hits[release_edge + SWEEP_END]     = track_word(b, 8'hff);
      scheduled_hits[release_edge + SWEEP_END + 1] = bad_cells(8'hff);
      note_writes(track_word(b, 8'hff), crossing);

      // The track's own strobe is sampled at edge SWEEP_END - 4, before its hits, because the fan-out discards a
      // seed of a crossing that is not current yet. No other strobe follows until the registers are set.
      fork
        begin
          wait_core_edge_index(SWEEP_END - 5);
          manual_crossing = crossing;
          manual_strobe   = 1;
        end
      join_none

      wait (!ahb_lock);
      wait_core(2);
      wait (!ahb_lock);
      reg_read(REG_STATUS, value);
      if (value[8] !== 1'b1 || value[9] !== 1'b0 || value[3:0] !== 4'hf)
        fail($sformatf("STATUS %h after the reset: expected sweep set, no crossing, lanes idle", value));
      if (crossing_now >= 0) fail("bench timing: STATUS read after the first strobe");
      for (int i = 0; i < COUNTERS; i++) expect_counter(i, 0, "after core reset");
      if (release_edges >= SWEEP_END) fail("bench timing: counters read after the sweep");
      expect_register(REG_ID, ID_VALUE, "ID after core reset");
      for (int i = 0; i < TUNABLES; i++)
        expect_register(TUNABLE_ADDRESS[i], TUNABLE_ADDRESS[i] == REG_DUP_POS ? dup_pos_after_reset : tunable_reset[i],
                        "after core reset");
      set_register(REG_DUP_POS, 64);
      note("case after the core reset: STATUS, counters and registers at their reset values, first access ERROR");

      wait_core_edge_index(SWEEP_END + 10);
      reg_read(REG_STATUS, value);
      if (value[8] !== 1'b0) fail("STATUS.SWEEP still set after the sweep");
      set_register(REG_LANE_EN, 0);
      for (int lane = 0; lane < lane_count; lane++)
        for (int i = 0; i < 256; i += 51) expect_register(gain_address(lane, i), gains[i], "gain kept through reset");
      set_register(REG_LANE_EN, lane_mask);
      if (crossing_now != crossing) fail("bench timing: the track's strobe was not sampled before its hits");
      check_counters("the sweep and the track's strobe");
      traffic_registers();
      junk_strobes_until = 0;
      start_strobes(3, crossing + 1);
      wait_crossing(crossing + 1);
      reg_read(REG_STATUS, value);
      if (value[9] !== 1'b1) fail("STATUS crossing flag not set after the first strobe");
      expect_hits(crossing, 8, $sformatf("%s, track at edge %0d accepted", tag, SWEEP_END + 1));
      expect_counter(C_HIT_BAD_CELL, 8, "bad cells at the sweep's end");
      note($sformatf("case %s: hits at edges %0d and %0d ignored, from %0d accepted, gains kept", tag, SWEEP_END - 1,
                     SWEEP_END, SWEEP_END + 1));
    endtask

    function hit_word_t junk_word();
      hit_word_t word;
      word.valid = 8'($urandom);
      for (int layer = 0; layer < 8; layer++) begin
        word.cells[layer] = 7'($urandom);
        word.tm[layer]   = 17'($urandom);
      end
      return word;
    endfunction

    // A send_cycle of 1 or 2 starts the reset so that a segment word is due after that edge of the reset.
    task traffic_then_reset(input int fabric_length, input int send_cycle, input string tag);
      longint target = 0;
      fork
        random_traffic(100000, 16, 1);
      join_none
      wait_crossing(crossing_now + 120 + $urandom_range(0, 60));
      if (send_cycle > 0) begin
        while (target == 0) begin
          @(negedge core_clk);
          foreach (expect_at[edge_number])
            if (target == 0 && edge_number > core_edge + 2) target = edge_number;
        end
        wait (core_edge == target - send_cycle);
        note($sformatf("case %s: crossing %0d due after edge %0d of the reset", tag, expect_crossing[target], send_cycle));
      end else wait_core($urandom_range(0, 2));
      reset_and_check(fabric_length, tag);
    endtask

    task resume_and_settle(input string tag);
      fork
        random_traffic(150, 16, 1);
      join_none
      wait (crossing_now >= 0);
      wait_crossing(crossing_now + 152);
      settle(tag);
      check_counters(tag);
    endtask

    task test_core_reset();
      bit [31:0] value, old, fresh, unused;
      int        response, length, state;
      longint    resets;

      start_up(1);
      traffic_registers();
      start_strobes(3, 0);
      traffic_then_reset(0, 1, "core reset in mid-traffic");
      resume_and_settle("core reset in mid-traffic");

      // access start swept over the fabric cycles after the release
      phase = "access after core reset";
      stop_traffic();
      settle("traffic");
      strobe_spacing = 0;
      for (int offset = 0; offset < 8; offset++) begin
        core_reset(24);
        wait (core_seen == 0);
        fabric_cycles(offset);
        ahb_access(1, REG_DUP_POS, 100 + offset, 3'd2, NONSEQ, unused, response);
        state = ahb_core_state;
        if (!ahb_either && state >= 5 && response != OKAY)
          fail($sformatf("access %0d fabric cycles after the core reset was seen released got ERROR", state));
        expect_register(REG_DUP_POS, response == OKAY ? 100 + offset : 64, "write just after core reset");
        note($sformatf("case access sampled %0d fabric cycles after the core reset is first seen released: %s",
                       state, pick(response == OKAY, "completed", "ERROR, no effect")));
      end

      // core reset swept over every fabric cycle of a gain write, a register write and an ID read
      phase = "core reset in a transfer";
      set_register(REG_LANE_EN, 0);
      reg_write(gain_address(0, 9), 32'h5555_aaaa);
      length = ahb_waits + 2;
      old = 32'h5555_aaaa;
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset <= length + 1; offset++) begin
          fresh  = $urandom;
          resets = core_resets;
          fork
            begin
              case (kind)
                0: ahb_access(1, gain_address(0, 9), fresh, 3'd2, NONSEQ, value, response);
                1: ahb_access(1, REG_DUP_POS, fresh, 3'd2, NONSEQ, value, response);
                default: ahb_access(0, REG_ID, 0, 3'd2, NONSEQ, value, response);
              endcase
              state = ahb_core_state;
            end
            begin
              @(negedge fabric_clk);
              #1;
              fabric_cycles(offset);
              core_reset_hold = 24;
            end
          join
          wait (core_resets > resets && core_rst_n);
          wait_bridge();
          set_register(REG_LANE_EN, 0);
          // A gain write answered with ERROR may have reached the table, which the reset does not clear, unless
          // its address phase was sampled during the reset.
          if (kind == 0) begin
            reg_read(gain_address(0, 9), value);
            if (state < 0 && value != old)
              fail($sformatf("gain write of %h sampled during the core reset changed the word to %h", fresh, value));
            if (value != fresh && (response == OKAY || value != old))
              fail($sformatf("gain write of %h cut by a core reset (%s): word reads %h, expected %s%h", fresh,
                             pick(response == OKAY, "completed", "ERROR"), value,
                             pick(response == OKAY, "", $sformatf("%h or ", old)), fresh));
            note($sformatf("case core reset %0d fabric cycles into a gain write: %s, table %s", offset,
                           pick(response == OKAY, "completed", "ERROR"), pick(value == fresh, "written", "unchanged")));
            old = value;
          end else if (kind == 1) begin
            expect_register(REG_DUP_POS, 64, "register write cut by a core reset");
            note($sformatf("case core reset %0d fabric cycles into a register write: %s, undone by the reset", offset,
                           pick(response == OKAY, "completed", "ERROR")));
          end else begin
            if (response == OKAY && value != ID_VALUE) fail($sformatf("ID read cut by a core reset gave %h", value));
            note($sformatf("case core reset %0d fabric cycles into a read: %s", offset,
                           pick(response == OKAY, "completed", "ERROR")));
          end
        end
      reg_write(gain_address(0, 9), gains[9]);
      set_register(REG_LANE_EN, lane_mask);
      traffic_registers();
      // Strobes wait for the end of the clear sweep, which holds the write port that the scrub needs.
      wait_core_edge_index(SWEEP_END + 10);
      start_strobes(3, bin_start(next_crossing + 200));
      resume_and_settle("core reset sweep");
    endtask

    // The address phase is held through every cycle of the reset and withdrawn as the reset ends.
    task write_during_fabric_reset(input bit [15:0] address, input bit [31:0] data);
      longint resets = fabric_resets;
      while (ahb_lock) @(negedge fabric_clk);
      ahb_lock          = 1;
      fabric_reset_hold = 4;
      wait (fabric_resets > resets);
      #1;
      while (!fabric_rst_n) begin
        ahb_hsel   = 1;
        ahb_haddr  = address;
        ahb_htrans = NONSEQ;
        ahb_hwrite = 1;
        ahb_hsize  = 3'd2;
        ahb_hwdata = data;
        @(negedge fabric_clk);
        #1;
      end
      ahb_hsel   = 0;
      ahb_htrans = IDLE;
      ahb_lock   = 0;
    endtask

    task test_fabric_reset();
      bit [31:0] value, unused;
      int        response, length, pos_before;
      longint    resets;

      start_up(1);
      traffic_registers();
      start_strobes(3, 0);

      // fabric reset in mid-traffic, in the middle of a register read
      phase = "fabric reset in mid-traffic";
      fork
        random_traffic(100000, 16, 1);
      join_none
      wait_crossing(100 + $urandom_range(0, 50));
      fork
        ahb_access(0, REG_COUNTERS + 16'(4 * C_SEEDS_ISSUED), 0, 3'd2, NONSEQ, value, response);
        begin
          @(negedge fabric_clk);
          #1;
          fabric_cycles(1);
          fabric_reset_hold = 4;
        end
      join
      if (response != ABORTED) fail("bench timing: the read was not cut by the fabric reset");
      ahb_access(0, REG_ID, 0, 3'd2, NONSEQ, value, response);
      if (response != OKAY || value != ID_VALUE) fail($sformatf("first read after the fabric reset: %0d, %h", response, value));
      if (ahb_address_edge != fabric_release_edge) fail("bench timing: first access not in the first fabric cycle");
      note($sformatf("case fabric reset in mid-traffic: first access accepted in the first cycle (%0d wait states)", ahb_waits));
      wait_crossing(crossing_now + 100);
      stop_traffic();
      settle("fabric reset in mid-traffic");
      check_counters("fabric reset in mid-traffic");

      // fabric reset swept over every fabric cycle of a write and a read
      phase = "fabric reset in a transfer";
      reg_write(REG_DUP_POS, 64);
      length = ahb_waits + 2;
      pos_before = 64;
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset <= length; offset++) begin
          resets = fabric_resets;
          fork
            begin
              if (kind == 0) ahb_access(1, REG_DUP_POS, 200 + offset, 3'd2, NONSEQ, value, response);
              else ahb_access(0, REG_DUP_POS, 0, 3'd2, NONSEQ, value, response);
            end
            begin
              @(negedge fabric_clk);
              #1;
              fabric_cycles(offset);
              fabric_reset_hold = 4;
            end
          join
          wait (fabric_resets > resets);
          if (kind == 0) begin
            reg_write(REG_DUP_SLOPE, 300 + offset);
            if (ahb_address_edge != fabric_release_edge) fail("bench timing: first write not in the first fabric cycle");
            reg_read(REG_DUP_POS, value);
            // The reset is first sampled offset + 1 cycles after the address phase.
            if (response == OKAY || offset >= 2) begin
              if (value != 200 + offset)
                fail($sformatf("write cut by a fabric reset %0d cycles after its address: DUP_POS %0d, expected %0d",
                               offset + 1, value, 200 + offset));
            end else if (value != 200 + offset && value != pos_before)
              fail($sformatf("write cut by a fabric reset: DUP_POS %0d", value));
            pos_before = value;
            expect_register(REG_DUP_SLOPE, 300 + offset, "first write after the fabric reset");
          end else begin
            reg_read(REG_DUP_SLOPE, value);
            if (ahb_address_edge != fabric_release_edge) fail("bench timing: first read not in the first fabric cycle");
            if (value != 300 + length) fail($sformatf("first read after a fabric reset returned %0d", value));
          end
          note($sformatf("case fabric reset sampled %0d cycles after the address of a %s: %s", offset + 1,
                         pick(kind == 0, "write", "read"), pick(response == OKAY, "completed", "cut, core finished it")));
        end
      set_register(REG_DUP_POS, 64);
      set_register(REG_DUP_SLOPE, 256);

      phase = "write during a fabric reset";
      write_during_fabric_reset(REG_DUP_POS, 32'h1ab);
      expect_register(REG_DUP_POS, 64, "write presented during a fabric reset");
      note("case write presented in every cycle of a fabric reset: ignored");
      resume_and_settle("fabric reset sweep");
    endtask

    task test_both_resets();
      start_up(1);
      traffic_registers();
      start_strobes(3, 0);
      traffic_then_reset(4, 2, "both resets, shortest lengths");
      resume_and_settle("both resets, shortest lengths");
      traffic_then_reset(8, 0, "both resets released together");
      resume_and_settle("both resets released together");
    endtask

    // bank conflicts
    // DRIFT_MAX of 32 keeps drift radii to a few units, and CELL_MARGIN at its maximum puts almost every prediction
    // near a cell edge. The loaded lane takes three seeds of layers 4 and 5 at a crossing just before a time-bin
    // edge, whose branches read bank 0 last. The light lane then takes one seed at cell 0 of layers 1 and 2, both
    // hits at the start of a crossing clear of a bin edge, so its four branches are alike and of exact slope. They
    // read the middle of cell 1 in bank 0 once and find every other layer outside the chamber. So every refused
    // read of a round is a conflict on bank 0 against one of the light lane's four reads.
    //
    // Port A may read the other time bin in a cycle in which it writes nothing, which would fold the loaded lane's
    // four rows into two passes. A hit is therefore written to cell 110 of layer 0 in every cycle from the light
    // seed's release until well after its reads, so that each row of the loaded lane is a pass of its own there.
    // The 60 writes leave the scrub of bank 0 enough free cycles in its period. The earlier layers may take two
    // to four passes, so the light seed's release is swept over the loaded lane's fit.
    task conflict_round(input int loaded, input int light, input int delay, output int refused);
      hit_word_t word;
      int        crossing, issued, counted, light_crossing;
      bit [31:0] status;

      reg_write(REG_COUNTERS + 16'(4 * C_BANK_REFUSED), 0);
      read_counter(C_SEEDS_ISSUED, issued);
      set_register(REG_LANE_EN, 1 << loaded);
      crossing = crossing_now + 1;
      while ((crossing & 63) != 63) crossing++;
      wait_crossing(crossing);
      for (int index = 0; index < 3; index++) begin
        word = '0;
        word.valid    = 8'b0011_0000;
        word.cells[4] = 7'(40 + 10 * index);
        word.cells[5] = 7'(40 + 10 * index);
        word.tm[4]    = 17'(crossing * 32 + 16);
        word.tm[5]    = 17'(crossing * 32 + 16);
        push_word(word);
      end

      // lane change once the loaded lane holds all three seeds
      wait_crossing(crossing + (model.release_delay & 'h7f) + 12);
      read_counter(C_SEEDS_ISSUED, counted);
      reg_read(REG_STATUS, status);
      if (counted != issued + 3 || status[loaded] !== 1'b0)
        fail($sformatf("bench timing: lane %0d holds %0d of the three seeds", loaded, counted - issued));
      set_register(REG_LANE_EN, 1 << light);

      // The light seed's crossing is RELEASE_DELAY old when its hits arrive, so it leaves at once.
      if (crossing_now >= crossing + delay)
        fail($sformatf("bench timing: light seed due %0d crossings after the loaded seeds, lane change ended at %0d",
                       delay, crossing_now - crossing));
      wait_crossing(crossing + delay);
      light_crossing = crossing_now - (model.release_delay & 'h7f);
      if ((light_crossing & 63) == 63) fail("bench geometry: light seed at a time-bin edge");
      word = '0;
      word.valid = 8'b0000_0110;
      word.tm[1] = 17'(light_crossing * 32);
      word.tm[2] = 17'(light_crossing * 32);
      push_word(word);
      word = '0;
      word.valid    = 8'b0000_0001;
      word.cells[0] = 7'd110;
      word.tm[0]    = 17'(crossing_now * 32 + 100);
      for (int cycle = 0; cycle < 60; cycle++) push_word(word);
      wait_crossing(crossing_now + 4);
      wait_lanes_idle();
      read_counter(C_BANK_REFUSED, refused);
    endtask

    // Between two lanes the light lane is refused at most once per grant, and the loaded lane only where the
    // light lane wins, so a round refuses at most 8 reads. A lane that always wins gives 12 and more where the
    // light seed meets the start of the loaded lane's rows on bank 0.
    task test_bank_conflict();
      int    refused, met = 0, most = 0, rounds = 0;
      string counts;

      start_up(1);
      set_register(REG_DRIFT_MAX, 32);
      set_register(REG_CELL_MARGIN, 127);
      // MIN_HITS 3 keeps the loaded lane's lone pairs from ending before their last layer, which reads bank 0.
      // RES_CUT at its largest keeps the other time bin in reach, so that layer takes all four rows.
      set_register(REG_MIN_HITS, 3);
      set_register(REG_RES_CUT, 1023);
      start_strobes(3, 0);
      phase = "bank conflicts";
      for (int loaded = 0; loaded < 2; loaded++) begin
        counts = "";
        for (int delay = 60; delay <= 112; delay += 4) begin
          conflict_round(loaded, 1 - loaded, delay, refused);
          if (refused > 8)
            fail($sformatf("lane %0d loaded, lane %0d reads bank 0 %0d crossings after the loaded seeds: %0d %s",
                           loaded, 1 - loaded, delay, refused, "refused reads, more than 8"));
          if (refused > 0) met++;
          if (refused > most) most = refused;
          rounds++;
          counts = {counts, $sformatf(" %0d", refused)};
        end
        note($sformatf("case lane %0d loaded, refused reads by light seed delay from 60 crossings:%s", loaded, counts));
      end
      if (met == 0) fail("bench timing: the two lanes never met on bank 0");
      set_register(REG_LANE_EN, lane_mask);
      restore_registers();
      settle("bank conflicts");
      check_counters("bank conflicts");
      note($sformatf("case two lanes on bank 0, each lane loaded in turn: %0d of %0d rounds met, at most %0d refused reads",
                     met, rounds, most));
    endtask


    // BOTH BINS IN ONE PASS
    // A lone pair of layers 0 and 1 at a straddle, in a bank that nothing writes while its branches run, so the
    // bank serves every other-bin request. CELL_MARGIN 127 makes every pass near and RES_CUT 1023 puts the other
    // bin within reach, so a branch takes two passes a step where release 1.0 took four.
    function int lone_pair_passes(hit_word_t word, bit served);
      bit [31:0]   seed = seed_word(0, word.cells[0], word.tm[0], word.cells[1], word.tm[1]);
      int          most = 0;
      bit [39:0]   segment;
      int          sum, outcome;
      pass_count_t tally;
      for (int branch = 0; branch < 4; branch++) begin
        int count;
        if (served) count = model.served_passes(0, seed, word.tm[0], word.tm[1], branch >> 1, branch & 1);
        else begin
          model.fit_branch(0, seed, word.tm[0], word.tm[1], branch >> 1, branch & 1, segment, sum, outcome, tally);
          count = tally.steps + tally.row1 + tally.row2 + tally.row3;
        end
        most = max(most, count);
      end
      return most;
    endfunction

    // The seed is in lanes once SEEDS_ISSUED shows it, and each branch leaves after one turn of 12 cycles a
    // pass, so the lane is idle 12 passes after the end of that read. Until 12 passes after the hits were
    // sampled it still holds a branch. Reads that lie wholly inside either bound are checked.
    task lane_turns(input int trial, input int lane, input int crossing, input int cell_index, input int shift);
      hit_word_t word = pair_word(crossing, cell_index);
      int        passes, slower, issued, busy_reads = 0;
      longint    hit_edge, issued_edge, idle_edge, busy_until;
      bit [31:0] status;

      passes = lone_pair_passes(word, 1);
      slower = lone_pair_passes(word, 0);
      if (slower - passes < 8) fail($sformatf("bench geometry, lane turns: %0d passes against %0d", passes, slower));

      @(negedge fabric_clk);
      hit_edge = core_edge + 2 + shift;
      scheduled_hits[hit_edge] = word;
      note_writes(word);
      busy_until = hit_edge + 12 * passes;

      for (int poll = 0; ; poll++) begin
        read_counter(C_SEEDS_ISSUED, issued);
        if (issued == trial + 1) break;
        if (poll > 200) fail($sformatf("lane turns: seed %0d never issued", trial));
      end
      issued_edge = ahb_end_core;
      idle_edge   = issued_edge + 12 * passes;

      forever begin
        if (core_edge + 30 >= busy_until) break;
        reg_read(REG_STATUS, status);
        if (ahb_end_core >= busy_until) break;
        busy_reads++;
        if (status[lane] !== 1'b0)
          fail($sformatf("lane turns %0d: STATUS %h between core edges %0d and %0d, lane %0d idle with its seed's %0d %s",
                         trial, status, ahb_start_core, ahb_end_core, lane, passes, "passes not done"));
      end

      wait (core_edge >= idle_edge);
      reg_read(REG_STATUS, status);
      if (status[lane] !== 1'b1)
        fail($sformatf("lane turns %0d: STATUS %h from core edge %0d, lane %0d busy %0d cycles after its seed was %s",
                       trial, status, ahb_start_core, lane, ahb_start_core - issued_edge,
                       $sformatf("shown issued, with %0d passes a branch (%0d if no other bin is served)", passes, slower)));
      if (trial < 2)
        note($sformatf("case lane turns %0d: hits at edge %0d, issued by %0d, %0d busy reads, idle read at %0d, %0d passes (%0d without)",
                       trial, hit_edge, issued_edge, busy_reads, ahb_start_core, passes, slower));
      wait_lanes_idle();
    endtask

    // Hits in both bins of the cell that a vertical track's branch predicts in layer 2, 90 units left of the
    // wire. At crossing 50 of a period the predicted time and the track's hit lie in the lower bin, and the
    // other-bin hit at the end of the drift window would pass the cut. That hit is written first, so the track's
    // seeds find both words in place. The own hit is tested first: moved 60 units it is cut, else it is taken.
    function track both_words(int crossing, int cell_index, int displacement, output hit_word_t extra);
      track t = line_track(crossing, cell_index * 256 + 38, 0, 8'hff);
      int   start = crossing * 32;
      t.offset[2] = displacement;
      t.place(model.vdrift);
      extra = '0;
      extra.valid[2] = 1;
      extra.cells[2] = 7'(cell_index);
      extra.tm[2]    = 17'(start + model.drift_max - 2);
      if (!in_chamber(t) || t.cells[2] != cell_index || (t.tm[2] >> 11 & 3) != (start >> 11 & 3) ||
          (extra.tm[2] >> 11 & 3) == (start >> 11 & 3) || !seeds_at_crossing(t, 0))
        fail($sformatf("bench geometry, both words at crossing %0d", crossing));
      return t;
    endfunction

    task test_both_bins();
      int        start = 152;                  // period 2, so seeds of crossings 113 to 127 straddle bins 1 and 2
      int        cut_before;
      track      taken, failing;
      hit_word_t extra, extra_failing;
      phase = "both bins";
      start_up(1);
      set_register(REG_CELL_MARGIN, 127);
      set_register(REG_RES_CUT, 1023);

      // One strobe, then the period's scrub runs out before the first hits.
      manual_crossing = start;
      manual_strobe   = 1;
      wait (!manual_strobe);
      wait_core(200);

      for (int trial = 0; trial < 24; trial++) begin
        int lane = trial % 2;
        set_register(REG_LANE_EN, 1 << lane);
        phase = $sformatf("both bins, lane turns %0d", trial);
        lane_turns(trial, lane, start - 39 + (trial % 14), 20 + 3 * trial, trial / 2);
      end
      set_register(REG_LANE_EN, lane_mask);

      manual_crossing = start + 1;
      manual_strobe   = 1;
      wait (!manual_strobe);
      wait_core(20);
      check_counters("lane turns");
      expect_counter(C_BANK_REFUSED, 0, "lane turns");

      // both words of one cell
      phase = "both bins, both words";
      set_register(REG_CELL_MARGIN, 16);
      set_register(REG_RES_CUT, 48);
      cut_before = model.branch_cut;
      taken   = both_words(start - 38, 100, 0, extra);
      failing = both_words(start - 38, 110, 60, extra_failing);
      @(negedge core_clk);
      scheduled_hits[core_edge + 2] = extra;
      scheduled_hits[core_edge + 3] = track_word(taken, 8'hff);
      scheduled_hits[core_edge + 4] = extra_failing;
      scheduled_hits[core_edge + 5] = track_word(failing, 8'hff);
      note_writes(extra);
      note_writes(track_word(taken, 8'hff));
      note_writes(extra_failing);
      note_writes(track_word(failing, 8'hff));
      wait_core(8);
      wait_issued_idle("both words");
      start_strobes(3, start + 2);
      next_strobe();
      if (model.branch_cut - cut_before < 1)
        fail($sformatf("bench geometry, both words: the model cuts %0d branches", model.branch_cut - cut_before));
      expect_hits(taken.crossing, 8, "both words, own hit taken");
      settle("both words");
      check_counters("both words");
      note($sformatf("case both words: BRANCH_CUT +%0d", model.branch_cut - cut_before));
      restore_registers();
    endtask

    // WRITES AGAINST THE OTHER-BIN READ
    // A lone pair in layer 0 at cell n+1 and layer 1 at cell n, both 233 ticks into crossing X, starts its branches
    // 60 units from the wires. Branch (1, 0) alone predicts layer 2 in cell n-1, 76 units right of the wire. At 52
    // crossings into a bin period that prediction lies in blo, and bhi starts 384 ticks into the drift window. The
    // layer-2 hit goes into {n-1, bhi}, whose wire is not adjacent to either seed hit, so it forms no seed.
    function hit_word_t race_pair(int crossing, int cell_index);
      hit_word_t word = '0;
      word.valid    = 8'h03;
      word.cells[0] = 7'(cell_index + 1);
      word.cells[1] = 7'(cell_index);
      word.tm[0]    = 17'(crossing * 32 + 233);
      word.tm[1]    = 17'(crossing * 32 + 233);
      return word;
    endfunction

    function hit_word_t race_hit(int crossing, int cell_index, int drift_ticks);
      hit_word_t word = '0;
      word.valid    = 8'h04;
      word.cells[2] = 7'(cell_index - 1);
      word.tm[2]    = 17'(crossing * 32 + drift_ticks);
      return word;
    endfunction

    function void schedule_hit(longint edge_number, hit_word_t word);
      hit_word_t merged = scheduled_hits.exists(edge_number) ? scheduled_hits[edge_number] : '0;
      for (int layer = 0; layer < 8; layer++)
        if (word.valid[layer]) begin
          merged.valid[layer] = 1;
          merged.cells[layer] = word.cells[layer];
          merged.tm[layer]    = word.tm[layer];
        end
      scheduled_hits[edge_number] = merged;
    endfunction

    // Branch (1, 0) with the layer-2 hit in place, from the model. Without the hit every branch is short, and no
    // other branch may read cell n-1 of layer 2, so that a write there can refuse only the reads of that branch.
    function int race_outcome(hit_word_t pair, hit_word_t hit, output bit [39:0] word, output int sum);
      bit [31:0]   seed = seed_word(0, pair.cells[0], pair.tm[0], pair.cells[1], pair.tm[1]);
      int          start = int'(seed[11:0]) * 32;
      int          target = hit.cells[2];
      int          address[3];
      bit [31:0]   saved[3];
      bit [39:0]   fitted[2][4];
      int          sums[2][4], outcome[2][4];
      pass_count_t tally;

      address[0] = 4 * int'(pair.cells[0]) + int'(pair.tm[0][12:11]);
      address[1] = 512 + 4 * int'(pair.cells[1]) + int'(pair.tm[1][12:11]);
      address[2] = 1024 + 4 * target + int'(hit.tm[2][12:11]);
      foreach (address[i]) saved[i] = model.bank[address[i]];
      model.bank[address[0]] = {14'b0, 1'b1, pair.tm[0]};
      model.bank[address[1]] = {14'b0, 1'b1, pair.tm[1]};
      for (int with_hit = 0; with_hit < 2; with_hit++) begin
        model.bank[address[2]] = with_hit ? {14'b0, 1'b1, hit.tm[2]} : '0;
        for (int branch = 0; branch < 4; branch++)
          model.fit_branch(0, seed, pair.tm[0], pair.tm[1], branch >> 1, branch & 1, fitted[with_hit][branch],
                           sums[with_hit][branch], outcome[with_hit][branch], tally);
      end
      foreach (address[i]) model.bank[address[i]] = saved[i];

      for (int branch = 0; branch < 4; branch++) begin
        int reach_a = (clamp(signed17(pair.tm[0] - start), 0, 511) * model.vdrift) >> 8;
        int reach_b = (clamp(signed17(pair.tm[1] - start), 0, 511) * model.vdrift) >> 8;
        int x_a = wire_position(0, pair.cells[0]) + ((branch >> 1) ? reach_a : -reach_a);
        int x_b = wire_position(1, pair.cells[1]) + ((branch & 1) ? reach_b : -reach_b);
        int predicted = x_a + 2 * (x_b - x_a);
        int cell_predicted = predicted >>> 8;
        int fraction = predicted - 256 * cell_predicted;
        bit near = fraction < model.cell_margin || 255 - fraction < model.cell_margin;
        int neighbour = fraction >= 128 ? cell_predicted + 1 : cell_predicted - 1;
        bit reads = cell_predicted == target || (near && neighbour == target);
        if (reads != (branch == 2) || outcome[0][branch] != FIT_SHORT ||
            (branch != 2 && outcome[1][branch] != FIT_SHORT))
          fail($sformatf("bench geometry, layer-2 race at cell %0d: branch %0d %s cell %0d, outcomes %0d and %0d",
                         target, branch, pick(reads, "reads", "does not read"), target, outcome[0][branch],
                         outcome[1][branch]));
      end
      if (((int'(hit.tm[2]) >> 11) & 3) != (((start >> 11) + 1) & 3))
        fail("bench geometry: the layer-2 hit is not in the bin above the crossing's");
      word = fitted[1][2];
      sum  = sums[1][2];
      return outcome[1][2];
    endfunction

    // The hit is written to {n-1, bhi} at an offset from the pair and again 12 cycles later. A row-0 request in the
    // cycle of the first write is not served, so row 1 reads the word one pass later, in the cycle of the second
    // write, and is refused and counted. Nothing else reads {n-1, bhi} through the read port, so a refused read
    // shows the round in which the first write met the request. Before the pair the hit must be taken. Later it
    // may be taken or not, as the order of a write against the reads is free, and the round counts what the design
    // did into the model.
    task race_round(input int crossing, input int cell_index, input int offset, input int lane, output int refused,
                    output bit taken);
      hit_word_t pair = race_pair(crossing, cell_index);
      hit_word_t hit  = race_hit(crossing, cell_index, 400);
      bit [31:0] seed = seed_word(0, pair.cells[0], pair.tm[0], pair.cells[1], pair.tm[1]);
      bit [39:0] word;
      int        sum, shorts, short_before, cut_before, refused_before;
      longint    pair_edge;

      if (race_outcome(pair, hit, word, sum) != FIT_SENT || word_hits(word) != 3)
        fail($sformatf("bench geometry, layer-2 race at cell %0d: %s", cell_index - 1, word_text(word)));
      set_register(REG_LANE_EN, 1 << lane);
      read_counter(C_BANK_REFUSED, refused_before);
      read_counter(C_BRANCH_SHORT, short_before);
      read_counter(C_BRANCH_CUT, cut_before);

      @(negedge core_clk);
      pair_edge = core_edge + 16;
      schedule_hit(pair_edge, pair);
      schedule_hit(pair_edge + offset, hit);
      schedule_hit(pair_edge + offset + 12, hit);
      note_writes(pair);
      note_writes(hit);
      wait (core_edge > pair_edge + offset + 12 && core_edge > pair_edge);

      // The model would fit the seed at the next strobe with the hit in place, so the bench takes it out and
      // counts the outcome that the design shows once it is checked.
      if (model.seed_queue[0].size() != 1 || model.seed_queue[0][0] != seed)
        fail($sformatf("bench geometry, layer-2 race at cell %0d: the model holds %0d seeds", cell_index - 1,
                       model.seed_queue[0].size()));
      void'(model.seed_queue[0].pop_back());
      model.seeds_issued++;
      wait_issued_idle("the layer-2 race");

      read_counter(C_BANK_REFUSED, refused);
      read_counter(C_BRANCH_SHORT, shorts);
      refused -= refused_before;
      shorts  -= short_before;
      expect_counter(C_BRANCH_CUT, cut_before, "layer-2 race");
      if (shorts != 3 && shorts != 4)
        fail($sformatf("layer-2 race, write at %0d: %0d short branches, expected 3 or 4", offset, shorts));
      taken = shorts == 3;
      if (refused > 1 || (refused == 1 && !taken))
        fail($sformatf("layer-2 race, write at %0d: BANK_REFUSED +%0d and the hit %s, expected row 1 to read it %s",
                       offset, refused, pick(taken, "taken", "not taken"), "after the write"));
      if (offset <= 0 && (!taken || refused != 0))
        fail($sformatf("layer-2 race, hit written %0d cycles before the pair: %s, BANK_REFUSED +%0d", -offset,
                       pick(taken, "taken", "not taken"), refused));
      model.branch_short += shorts;
      if (taken) model.enter_segment(12'(crossing), word, sum);
    endtask

    // Each lane has a sweep of its own. The second sweep takes a crossing 64 earlier, whose words lie in other
    // bins of the same cells, and SEED_MAX_AGE and SEND_DELAY are raised to keep both crossings in reach.
    task test_other_bin_write();
      int    start = 268;                        // crossing 244 is 52 into its bin period
      int    refused, met, missed;
      bit    taken;
      string outcomes;

      phase = "other-bin write";
      start_up(1);
      set_register(REG_MIN_HITS, 3);
      set_register(REG_SEED_MAX_AGE, 100);
      set_register(REG_SEND_DELAY, 127);

      // One strobe, then the period's scrub runs out before the first hits.
      manual_crossing = start;
      manual_strobe   = 1;
      wait (!manual_strobe);
      wait_core(200);

      for (int lane = 0; lane < 2; lane++) begin
        int crossing = 244 - 64 * lane;
        met      = 0;
        missed   = 0;
        outcomes = "";
        for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
          phase = $sformatf("other-bin write at %0d, lane %0d", offset, lane);
          race_round(crossing, 4 + 3 * (offset - RACE_FIRST), offset, lane, refused, taken);
          if (refused > 0) met++;
          if (!taken) missed++;
          outcomes = {outcomes, pick(refused > 0, " R", pick(taken, " T", " -"))};
        end
        note($sformatf("case other-bin write on lane %0d, offsets %0d to %0d (T taken, R refused in row 1 and %s):%s",
                       lane, RACE_FIRST, RACE_LAST, "taken, - not taken", outcomes));
        if (met == 0) fail($sformatf("bench timing: no write met a row-0 request of lane %0d for the other bin", lane));
        if (missed == 0) fail($sformatf("bench timing: no write came after the row-0 pass of lane %0d", lane));
      end
      set_register(REG_LANE_EN, lane_mask);

      start_strobes(3, start + 1);
      settle("other-bin write");
      check_counters("other-bin write");
      restore_registers();
    endtask

    // CORE RESET OVER BOTH-BINS PASSES
    // Seed A is the pair above with its layer-2 hit 400 ticks into the window, which branch (1, 0) takes through
    // the other bin. Seed B, 30 cells on, has that hit at 490 ticks, 50 units from the prediction: its both-bins
    // pass leaves the hit, the row is read again alone, and row 1 then cuts the branch. The layer-2 hits go in
    // first, so no word changes under the seeds. Each round starts a core reset one cycle later, with a seed pair
    // and bad cells at edge 1 and an AHB read in the first fabric cycle after it.
    task test_both_bins_reset();
      int        start = 268;
      int        crossing = 244;
      hit_word_t first_word, pair_a, pair_b, hit_a, hit_b;
      bit [39:0] word;
      bit [31:0] value;
      int        sum, response;
      longint    pair_edge, reset_edge;

      phase = "core reset over both-bins passes";
      start_up(1);
      pair_a = race_pair(crossing, 20);
      pair_b = race_pair(crossing, 50);
      hit_a  = race_hit(crossing, 20, 400);
      hit_b  = race_hit(crossing, 50, 490);
      first_word = race_pair(crossing, 80);
      for (int layer = 4; layer < 8; layer++) begin
        first_word.valid[layer] = 1;
        first_word.cells[layer] = 7'(120 + layer);
      end

      for (int offset = 0; offset <= RESET_LAST + 1; offset++) begin
        bit last = offset > RESET_LAST;
        phase = last ? "after the reset sweep" : $sformatf("core reset %0d cycles after the pair", offset);
        set_register(REG_MIN_HITS, 3);
        if (race_outcome(pair_a, hit_a, word, sum) != FIT_SENT || race_outcome(pair_b, hit_b, word, sum) != FIT_CUT)
          fail("bench geometry: seeds of the reset sweep");
        manual_crossing = start;
        manual_strobe   = 1;
        wait (!manual_strobe);
        wait_core(200);

        @(negedge core_clk);
        pair_edge = core_edge + 16;
        schedule_hit(pair_edge - 4, hit_a);
        schedule_hit(pair_edge - 3, hit_b);
        schedule_hit(pair_edge, pair_a);
        schedule_hit(pair_edge + 1, pair_b);
        note_writes(pair_a);
        note_writes(pair_b);
        if (last) begin
          wait (core_edge > pair_edge + 2);
          break;
        end

        reset_edge = pair_edge + offset;
        schedule_hit(reset_edge + 24, first_word);
        wait (core_edge == reset_edge - 1);
        #1;
        core_reset_hold = 24;
        wait (!core_rst_n);
        wait (core_rst_n);
        if (release_edge != reset_edge + 24) fail($sformatf("bench timing: reset released at edge %0d, expected %0d",
                                                            release_edge, reset_edge + 24));
        // The driver checks that an access sampled this early gets ERROR.
        ahb_access(0, REG_STATUS, 0, 3'd2, NONSEQ, value, response);
        wait_bridge();

        reg_read(REG_STATUS, value);
        if (value[8] !== 1'b1 || value[9] !== 1'b0 || value[3:0] !== 4'hf)
          fail($sformatf("STATUS %h after a core reset %0d cycles after the pair: expected sweep set, no crossing, %s",
                         value, offset, "lanes idle"));
        for (int i = 0; i < COUNTERS; i++) expect_counter(i, 0, $sformatf("core reset %0d cycles after the pair", offset));
        expect_register(REG_MIN_HITS, 4, "MIN_HITS after core reset");
        if (release_edges >= SWEEP_END) fail("bench timing: counters read after the sweep");

        // The send point of the crossing that the reset cut must send nothing.
        wait_core_edge_index(SWEEP_END + 10);
        manual_crossing = crossing + (model.send_delay & 'h7f);
        manual_strobe   = 1;
        wait (!manual_strobe);
        wait_core(20);
        wait_lanes_idle();
        check_counters($sformatf("core reset %0d cycles after the pair", offset));
      end

      // Without a reset the same seeds give the model's segment and cut.
      manual_crossing = start;
      manual_strobe   = 1;
      wait (!manual_strobe);
      wait_issued_idle("the seeds after the reset sweep");
      start_strobes(3, start + 1);
      settle("core reset sweep");
      check_counters("core reset sweep");
      if (model.branch_cut != 1 || model.seeds_issued != 2)
        fail($sformatf("bench geometry: the model cuts %0d branches of %0d seeds", model.branch_cut, model.seeds_issued));
      note($sformatf("case core reset swept over %0d cycles of both-bins passes and a row read again, %s", RESET_LAST + 1,
                     "access and hits in the first cycle after it: counters, STATUS and MIN_HITS reset, nothing sent"));
      restore_registers();
    endtask

    // WRITES BESIDE A LANE READ
    // With VDRIFT 0 the four branches of a lone pair in cell n of layers 2 and 3 start alike. They read layer 1
    // first, in cell n-1 of the crossing's bin, on the wire and with no straddle, so that is the only word of
    // bank 1 that they read. Hits go into cell n-2 of layer 1, the same bin, in every cycle from the pair until
    // the lane is idle. They lie 1,000 ticks after the pair and two cells from it, so they form no seed. The two
    // addresses differ in one bit, and no read of the lane may be refused.
    function hit_word_t stack_pair(int crossing, int cell_index);
      hit_word_t word = '0;
      word.valid    = 8'h0c;
      word.cells[2] = 7'(cell_index);
      word.cells[3] = 7'(cell_index);
      word.tm[2]    = 17'(crossing * 32 + 240);
      word.tm[3]    = 17'(crossing * 32 + 240);
      return word;
    endfunction

    task neighbour_round(input int crossing, input int cell_index, input int lane);
      hit_word_t   pair = stack_pair(crossing, cell_index);
      hit_word_t   beside = '0;
      bit [31:0]   seed = seed_word(2, pair.cells[2], pair.tm[2], pair.cells[3], pair.tm[3]);
      int          start = int'(seed[11:0]) * 32;
      int          x_a = wire_position(2, cell_index);
      int          x_b = wire_position(3, cell_index);
      int          predicted = x_a - (x_b - x_a) - 128;   // u of layer 1
      int          issued_before, refused_before, refused, issued;
      int          outcome, sum;
      bit [39:0]   segment;
      pass_count_t tally;
      longint      pair_edge, burst_end;

      beside.valid    = 8'h02;
      beside.cells[1] = 7'(cell_index - 2);
      beside.tm[1]    = 17'(start + 1240);
      if (cell_index % 2 != 0 || predicted != 256 * (cell_index - 1) + 128 ||
          (start >> 11 & 3) != ((start + model.drift_max) >> 11 & 3) || (start >> 11 & 3) != (int'(beside.tm[1]) >> 11 & 3))
        fail($sformatf("bench geometry, neighbour write at cell %0d", cell_index));

      set_register(REG_LANE_EN, 1 << lane);
      read_counter(C_SEEDS_ISSUED, issued_before);
      read_counter(C_BANK_REFUSED, refused_before);

      @(negedge core_clk);
      pair_edge = core_edge + 16;
      burst_end = pair_edge + 300;
      schedule_hit(pair_edge, pair);
      for (longint edge_number = pair_edge + 1; edge_number <= burst_end; edge_number++)
        schedule_hit(edge_number, beside);
      note_writes(pair);
      note_writes(beside);

      // The seed must reach the lane early enough for every pass of its branches to meet the writes.
      for (int poll = 0; ; poll++) begin
        read_counter(C_SEEDS_ISSUED, issued);
        if (issued == issued_before + 1) break;
        if (poll > 100) fail($sformatf("neighbour write at cell %0d: seed never issued", cell_index));
      end
      if (ahb_end_core + 12 * 8 > burst_end)
        fail($sformatf("bench timing: neighbour write at cell %0d, seed shown issued at edge %0d, writes end at %0d",
                       cell_index, ahb_end_core, burst_end));
      wait (core_edge > burst_end);

      if (model.seed_queue[0].size() != 1 || model.seed_queue[0][0] != seed)
        fail($sformatf("bench geometry, neighbour write at cell %0d: the model holds %0d seeds", cell_index,
                       model.seed_queue[0].size()));
      for (int branch = 0; branch < 4; branch++) begin
        model.fit_branch(0, seed, pair.tm[2], pair.tm[3], branch >> 1, branch & 1, segment, sum, outcome, tally);
        if (outcome != FIT_SHORT) fail($sformatf("bench geometry, neighbour write: branch %0d outcome %0d", branch, outcome));
      end
      void'(model.seed_queue[0].pop_back());
      model.seeds_issued++;
      model.branch_short += 4;
      wait_issued_idle("the neighbour write");

      read_counter(C_BANK_REFUSED, refused);
      if (refused != refused_before)
        fail($sformatf("neighbour write, lane %0d: BANK_REFUSED +%0d while cell %0d of layer 1 was written beside %s",
                       lane, refused - refused_before, cell_index - 2, "the lane's reads of the next cell"));
    endtask

    // The fan-out reads a lone pair of layers 0 and 1 back from cell n of bank 1 while hits go into cell n^1
    // of layer 1, the same bin, in every cycle for 600 cycles. Nothing refuses that read, so the seed must
    // reach the lanes long before the writes end.
    task fanout_neighbour_round(input int crossing, input int cell_index);
      hit_word_t   pair = pair_word(crossing, cell_index);
      hit_word_t   beside = '0;
      bit [31:0]   seed = seed_word(0, pair.cells[0], pair.tm[0], pair.cells[1], pair.tm[1]);
      int          start = int'(seed[11:0]) * 32;
      int          issued_before, issued, outcome, sum;
      bit [39:0]   segment;
      pass_count_t tally;
      longint      pair_edge, burst_end;

      beside.valid    = 8'h02;
      beside.cells[1] = 7'(cell_index ^ 1);
      beside.tm[1]    = 17'(start + 1240);
      if ((int'(pair.tm[1]) >> 11 & 3) != (int'(beside.tm[1]) >> 11 & 3))
        fail($sformatf("bench geometry, fan-out read beside a write at cell %0d", cell_index));
      read_counter(C_SEEDS_ISSUED, issued_before);

      @(negedge core_clk);
      pair_edge = core_edge + 16;
      burst_end = pair_edge + 600;
      schedule_hit(pair_edge, pair);
      for (longint edge_number = pair_edge + 1; edge_number <= burst_end; edge_number++)
        schedule_hit(edge_number, beside);
      note_writes(pair);
      note_writes(beside);

      for (int poll = 0; ; poll++) begin
        read_counter(C_SEEDS_ISSUED, issued);
        if (issued == issued_before + 1) break;
        if (poll > 200) fail($sformatf("fan-out read beside a write at cell %0d: seed never issued", cell_index));
      end
      if (ahb_end_core > burst_end)
        fail($sformatf("fan-out read of cell %0d of layer 1 waited for the writes to cell %0d: seed shown issued %s",
                       cell_index, cell_index ^ 1, $sformatf("at edge %0d, the writes ended at %0d", ahb_end_core, burst_end)));
      wait (core_edge > burst_end);

      if (model.seed_queue[0].size() != 1 || model.seed_queue[0][0] != seed)
        fail($sformatf("bench geometry, fan-out read beside a write: the model holds %0d seeds", model.seed_queue[0].size()));
      for (int branch = 0; branch < 4; branch++) begin
        model.fit_branch(0, seed, pair.tm[0], pair.tm[1], branch >> 1, branch & 1, segment, sum, outcome, tally);
        if (outcome != FIT_SHORT) fail($sformatf("bench geometry, fan-out read beside a write: branch %0d outcome %0d",
                                                 branch, outcome));
      end
      void'(model.seed_queue[0].pop_back());
      model.seeds_issued++;
      model.branch_short += 4;
      wait_issued_idle("the fan-out read beside a write");
    endtask

    task test_neighbour_write();
      int start = 150;                         // crossing 130 is 2 into its bin period
      phase = "neighbour write";
      start_up(1);
      set_register(REG_VDRIFT, 0);

      // One strobe, then the period's scrub runs out before the first hits.
      manual_crossing = start;
      manual_strobe   = 1;
      wait (!manual_strobe);
      wait_core(200);

      for (int lane = 0; lane < 2; lane++) begin
        phase = $sformatf("neighbour write, lane %0d", lane);
        neighbour_round(start - 20, 40 + 30 * lane, lane);
      end
      set_register(REG_LANE_EN, lane_mask);
      restore_registers();
      phase = "neighbour write, fan-out";
      fanout_neighbour_round(start - 18, 101);
      check_counters("neighbour write");
      note("case hits written beside a read of bank 1: no lane read refused, the fan-out read served during the writes");
    endtask

    // FINISH ORDER
    // A lone pair S straddles the time bins at the bank under test, and a lone pair Q of the other superlayer has
    // that bank among its own layers, so Q never reads it. Both are of one crossing in one lane, so with 12 passes
    // each the branches finish in the order of issue, S first, and reach the ranking through the lane's queue in
    // that order. The send point of the crossing is swept across the trials, and the words sent must be those of
    // the first segments in that order, as many as SEG_LATE leaves. An other-bin read that is not served at the
    // bank gives S two more passes, so Q overtakes it.
    localparam int ORDER_RELEASE = 4;          // RELEASE_DELAY and SEND_DELAY keep both strobes in the hits' bin
    localparam int ORDER_SEND    = 8;

    bit [39:0] order_words[8];                 // in finishing order, S then Q
    int        order_sums[8];
    int        order_crossing = 0;
    int        order_late = 0, order_full = 0, order_overflow = 0, order_sent = 0, model_overflow = 0;

    function int pair_layer(int pair);
      return 4 * (pair / 3) + pair % 3;
    endfunction

    function hit_word_t lone_pairs(int crossing, int pair_s, int cell_s, int pair_q, int cell_q);
      hit_word_t word = '0;
      int        pairs[2] = '{pair_s, pair_q};
      int        cells[2] = '{cell_s, cell_q};
      foreach (pairs[k]) begin
        if (pairs[k] < 0) continue;
        for (int layer = pair_layer(pairs[k]); layer <= pair_layer(pairs[k]) + 1; layer++) begin
          word.valid[layer] = 1;
          word.cells[layer] = 7'(cells[k]);
          word.tm[layer]    = 17'(crossing * 32 + 240);
        end
      end
      return word;
    endfunction

    // The model fits both seeds on the bank contents, so this runs once the hits are in.
    function void order_segments(int pair_s, int cell_s, int pair_q, int cell_q, int crossing);
      int pairs[2] = '{pair_s, pair_q};
      int cells[2] = '{cell_s, cell_q};
      int ticks    = crossing * 32 + 240;
      foreach (pairs[k]) begin
        bit [31:0] seed = seed_word(pairs[k] % 3, cells[k], ticks, cells[k], ticks);
        for (int branch = 0; branch < 4; branch++) begin
          int          outcome, passes;
          pass_count_t tally;
          passes = model.served_passes(pairs[k] / 3, seed, ticks, ticks, branch >> 1, branch & 1);
          model.fit_branch(pairs[k] / 3, seed, ticks, ticks, branch >> 1, branch & 1, order_words[4 * k + branch],
                           order_sums[4 * k + branch], outcome, tally);
          if (passes != 12 || outcome != FIT_SENT || word_hits(order_words[4 * k + branch]) != 2)
            fail($sformatf("bench geometry, finish order: pair %0d branch %0d takes %0d passes, outcome %0d, %s",
                           pairs[k], branch, passes, outcome, word_text(order_words[4 * k + branch])));
        end
      end
      for (int i = 0; i < 4; i++)
        for (int j = 4; j < 8; j++)
          if (order_words[i] == order_words[j]) fail("bench geometry, finish order: S and Q give one word");
    endfunction

    // what the crossing sends when the first segments in finishing order arrived in time
    function bit [81:0] prefix_send(int count);
      segfind_model scratch = new;
      scratch.dup_pos   = model.dup_pos;
      scratch.dup_slope = model.dup_slope;
      for (int i = 0; i < count; i++) scratch.enter_segment(12'd0, order_words[i], order_sums[i]);
      scratch.send(12'd0);
      return {scratch.sent_valid[0], scratch.sent_data[0]};
    endfunction

    task order_strobe(input int crossing);
      manual_crossing = crossing;
      manual_strobe   = 1;
      wait (!manual_strobe);
    endtask

    // A new bin period restarts the slot scrub, which must run out before the hits and the lanes' reads.
    task order_period();
      order_crossing += 64;
      order_strobe(order_crossing);
      wait_core(200);
    endtask

    task order_write(input hit_word_t word);
      @(negedge core_clk);
      scheduled_hits[core_edge + 2] = word;
      note_writes(word, order_crossing);
      wait_core(60);
    endtask

    // The fan-out prefers the other queue after taking a seed, so one seed of Q's superlayer first makes S's
    // queue the preferred one.
    task order_primer(input int superlayer);
      order_period();
      order_write(lone_pairs(order_crossing, 3 * superlayer, 60, -1, 0));
      order_strobe(order_crossing + ORDER_RELEASE);
      wait_issued_idle("finish order primer");
      order_strobe(order_crossing + ORDER_SEND);
      wait_core(12);
      read_counter(C_SEG_SENT, order_sent);
      read_counter(C_RANK_OVERFLOW, order_overflow);
      model_overflow = model.rank_overflow;
    endtask

    task order_trial(input int pair_s, input int pair_q, input int offset, output int late, output bit in_batch);
      int        value, full, sent, overflow, arrived;
      bit [81:0] wanted;
      int        cell_s = 20 + 70 * (pair_s / 3), cell_q = 20 + 70 * (pair_q / 3);

      order_period();
      order_write(lone_pairs(order_crossing, pair_s, cell_s, pair_q, cell_q));
      order_segments(pair_s, cell_s, pair_q, cell_q, order_crossing);
      order_strobe(order_crossing + ORDER_RELEASE);
      capture_tag = order_crossing & 'hfff;
      wait_core(offset);
      order_strobe(order_crossing + ORDER_SEND);
      wait_issued_idle("finish order");
      if (capture_edge >= 0) fail("finish order: the send was never captured");
      capture_tag = -1;

      read_counter(C_SEG_LATE, value);
      late = value - order_late;
      order_late = value;
      read_counter(C_RANK_FULL, value);
      full = value - order_full;
      order_full = value;
      read_counter(C_RANK_OVERFLOW, value);
      overflow = value - order_overflow;
      order_overflow = value;
      read_counter(C_SEG_SENT, value);
      sent = value - order_sent;
      order_sent = value;
      overflow_dropped += model.rank_overflow - model_overflow - overflow;
      model_overflow = model.rank_overflow;

      arrived = 8 - late - full;
      if (arrived < 0) fail($sformatf("finish order: SEG_LATE +%0d and RANK_FULL +%0d for 8 segments", late, full));
      if (overflow != max(arrived - 4, 0))
        fail($sformatf("finish order: RANK_OVERFLOW +%0d with %0d segments in the entry", overflow, arrived));
      if (sent != int'(captured[80]) + int'(captured[81]))
        fail($sformatf("finish order: SEG_SENT +%0d, valid %b sent", sent, captured[81:80]));

      // A full lane queue drops a segment out of turn, so such a trial shows no order.
      in_batch = 0;
      if (full > 0) note($sformatf("case finish order: send point %0d, RANK_FULL +%0d, not judged", offset, full));
      else begin
        wanted = prefix_send(arrived);
        if (captured !== wanted)
          fail($sformatf("finish order, pairs %0d and %0d: send point %0d cycles after the release with %0d of 8 %s",
                         pair_s, pair_q, offset, arrived, $sformatf(
                         "segments in time sent valid %b words %h %h, the first %0d in finishing order give valid %b words %h %h",
                         captured[81:80], captured[79:40], captured[39:0], arrived, wanted[81:80], wanted[79:40],
                         wanted[39:0])));
        in_batch = arrived > 0 && arrived < 8;
      end
    endtask

    // The first send point with a segment in time is searched for, and the sweep goes on from there.
    task order_sweep(input int pair_s, input int pair_q, input int lane, inout int guess);
      int lower = -1, upper = -1, step = 8, offset = guess, late, judged = 0;
      bit in_batch;

      phase = $sformatf("finish order, pairs %0d and %0d, lane %0d", pair_s, pair_q, lane);
      set_register(REG_LANE_EN, 1 << lane);
      while (lower < 0 || upper < 0) begin
        order_trial(pair_s, pair_q, offset, late, in_batch);
        judged += in_batch;
        if (late >= 8) begin
          lower  = offset;
          offset = upper >= 0 ? (lower + upper) / 2 : offset + step;
        end else begin
          upper  = offset;
          offset = lower >= 0 ? (lower + upper) / 2 : offset - step;
        end
        step *= 2;
        if (offset < 0 || offset > 2000) fail($sformatf("%s: no send point found between 0 and 2000 cycles", phase));
      end
      while (upper - lower > 1) begin
        offset = (lower + upper) / 2;
        order_trial(pair_s, pair_q, offset, late, in_batch);
        judged += in_batch;
        if (late >= 8) lower = offset;
        else upper = offset;
      end
      for (int extra = 2; extra <= 12; extra += 2) begin
        order_trial(pair_s, pair_q, upper + extra, late, in_batch);
        judged += in_batch;
      end
      if (judged == 0) fail($sformatf("%s: no send point fell within the crossing's segments", phase));
      note($sformatf("case finish order, pairs %0d and %0d, lane %0d: first segment in time from %0d cycles, %0d %s",
                     pair_s, pair_q, lane, upper, judged, "send points within the crossing's segments"));
      guess = upper;
    endtask

    task test_finish_order();
      int pairs[4][2] = '{'{0, 3}, '{0, 5}, '{3, 0}, '{3, 2}};
      int guess = 150;
      phase = "finish order";
      start_up(1);
      set_register(REG_CELL_MARGIN, 127);
      set_register(REG_RES_CUT, 1023);
      set_register(REG_MIN_HITS, 2);
      set_register(REG_RELEASE_DELAY, ORDER_RELEASE);
      set_register(REG_SEND_DELAY, ORDER_SEND);
      set_register(REG_LANE_EN, 1);
      counter_expect[C_BANK_REFUSED] = 0;
      order_crossing = 50;

      foreach (pairs[k]) begin
        if (k == 0 || pairs[k][0] / 3 != pairs[k - 1][0] / 3) order_primer(pairs[k][1] / 3);
        for (int lane = 0; lane < lane_count; lane++) order_sweep(pairs[k][0], pairs[k][1], lane, guess);
      end

      counter_expect[C_SEG_LATE]  = order_late;
      counter_expect[C_RANK_FULL] = order_full;
      check_counters("finish order");
      set_register(REG_LANE_EN, lane_mask);
      restore_registers();
    endtask

    // OVERLOAD, FUTURE SEEDS AND SCRUB AFTER RESET
    typedef struct {
      int     issued;
      int     old;
      int     full;
      int     stale;
      int     refused;
      longint start_edge;                      // core edges around the SEEDS_ISSUED read
      longint end_edge;
    } seed_tally_t;

    bit stream_on    = 0;
    int stream_pairs = 0;

    task seed_tally(output seed_tally_t tally);
      read_counter(C_SEEDS_ISSUED, tally.issued);
      tally.start_edge = ahb_start_core;
      tally.end_edge   = ahb_end_core;
      read_counter(C_SEED_OLD, tally.old);
      read_counter(C_SEED_FULL, tally.full);
      read_counter(C_SEED_STALE, tally.stale);
      read_counter(C_BANK_REFUSED, tally.refused);
    endtask

    function hit_word_t layer_pair(int superlayer, int cell_index, int time_a, int time_b);
      hit_word_t word = '0;
      int        a    = 4 * superlayer;
      word.valid[a]     = 1;
      word.valid[a + 1] = 1;
      word.cells[a]     = 7'(cell_index);
      word.cells[a + 1] = 7'(cell_index);
      word.tm[a]        = 17'(time_a);
      word.tm[a + 1]    = 17'(time_b);
      return word;
    endfunction

    // A word is sampled two edges after it is made, so it always follows the strobe of the crossing that it
    // reads, whichever negedge process runs first.
    task schedule_pair(input hit_word_t word);
      scheduled_hits[core_edge + 2] = word;
      note_writes(word);
      stream_pairs++;
    endtask

    // lone pairs in layers 0 and 1, count of them in every 30 cycles
    task pair_stream(input int count, input int fine_a, input int fine_b);
      int cell_index = 0;
      for (int cycle = 0; stream_on && !finished; cycle++) begin
        @(negedge core_clk);
        if (cycle * count % 30 < count) begin
          schedule_pair(layer_pair(0, cell_index, 32 * crossing_now + fine_a, 32 * crossing_now + fine_b));
          cell_index = (cell_index + 7) % 120;
        end
      end
    endtask

    // A pair every second cycle, each a seed of crossing N - 4 in superlayer 0's queue. Two lanes retire two
    // passes a cycle. A branch of these pairs ends after its fifth step, and with the rows that near and
    // straddling steps add the model counts at most 6.25 passes a branch, 25 a seed, so the lanes can take
    // 240 seeds in 3,000 cycles. The bound of 220 leaves about 8% for refused reads and for slots that the
    // fan-out fills late. It rests on the model's count, which is checked for that reason.
    //
    // The queue holds only seeds up to SEED_MAX_AGE (about 190 at 1.5 seeds a crossing), so SEED_FULL stays
    // 0. The last seed of the stream is old 124 crossings after it, so tracks 150 crossings later meet an
    // empty queue. They have no pair in layers 4 to 7, so their only seeds are in the loaded queue.
    // SEED_STALE is counted with the other outcomes, because a pair's layer-1 hit can lie in the next time
    // bin, whose slot the scrub may be clearing.
    task test_overload();
      seed_tally_t origin, start, stop, ending;
      int          start_pairs, stop_pairs, issued, old, full, window, rows, branches, offered, tracks = 0;
      longint      jump_edge;
      pass_count_t rows_start;
      real         passes_per_branch;
      track        t;
      hit_word_t   word;

      start_strobes(3, 0);
      start_up(1);
      set_register(REG_SEED_MAX_AGE, 127);
      set_register(REG_SEND_DELAY, 127);
      wait_crossing(crossing_now + 2);
      seed_tally(origin);

      // stream
      phase = "overload stream";
      stream_pairs = 0;
      stream_on    = 1;
      fork
        pair_stream(15, 2, 252);
      join_none
      wait_core(1200);
      rows_start  = model.passes;
      branches    = 4 * model.seeds_issued;
      start_pairs = stream_pairs;
      seed_tally(start);
      wait (core_edge >= start.end_edge + 3000);
      seed_tally(stop);
      stop_pairs = stream_pairs;
      stream_on  = 0;
      rows     = model.passes.steps + model.passes.row1 + model.passes.row2 + model.passes.row3 -
                 rows_start.steps - rows_start.row1 - rows_start.row2 - rows_start.row3;
      branches = 4 * model.seeds_issued - branches;
      passes_per_branch = real'(rows) / branches;
      issued = stop.issued - start.issued;
      old    = stop.old - start.old;
      full   = stop.full - origin.full;
      window = stop.end_edge - start.start_edge;
      note($sformatf("case overload: %0d pairs in %0d cycles, SEEDS_ISSUED +%0d, SEED_OLD +%0d, SEED_FULL +%0d, %s",
                     stop_pairs - start_pairs, window, issued, old, stop.full - start.full,
                     $sformatf("BANK_REFUSED +%0d, model %0.3f passes a branch", stop.refused - start.refused,
                               passes_per_branch)));
      if (passes_per_branch > 6.25)
        fail($sformatf("bench geometry, overload: the model's branches take %0.3f passes", passes_per_branch));
      if (issued < 220)
        fail($sformatf("overload: %0d seeds issued in %0d cycles, two lanes take at least 220", issued, window));
      if (4 * old <= window)
        fail($sformatf("overload: SEED_OLD +%0d in %0d cycles, not above one discard every four cycles", old, window));
      if (full != 0) fail($sformatf("overload: SEED_FULL +%0d, the queue holds only seeds up to SEED_MAX_AGE", full));

      // tracks after the stream
      phase = "tracks after overload";
      wait_crossing(crossing_now + 150);
      read_counter(C_SEEDS_ISSUED, issued);
      repeat (4) begin
        t = single_seed_track(crossing_now);
        if (t == null) fail("bench geometry: no free cells for a track after the overload");
        push_track(t);
        tracks++;
        wait_crossing(crossing_now + 10);
      end
      settle("tracks after overload");
      seed_tally(ending);
      if (ending.issued - issued != tracks)
        fail($sformatf("tracks after overload: SEEDS_ISSUED +%0d for %0d seeds", ending.issued - issued, tracks));
      offered = stream_pairs + tracks;
      note($sformatf("case overload then %0d tracks: %0d seeds offered, issued %0d, SEED_OLD %0d, SEED_FULL %0d, %s",
                     tracks, offered, ending.issued - origin.issued, ending.old - origin.old, ending.full - origin.full,
                     $sformatf("SEED_STALE %0d", ending.stale - origin.stale)));
      if (ending.issued + ending.old + ending.full + ending.stale - origin.issued - origin.old - origin.full -
          origin.stale != offered)
        fail($sformatf("overload: %0d seeds offered, but issued, SEED_OLD, SEED_FULL and SEED_STALE add up to %0d", offered,
                       ending.issued + ending.old + ending.full + ending.stale - origin.issued - origin.old - origin.full -
                       origin.stale));

      // Both queues filled while the crossing stands still, then made old at once by a jump of bx_id.
      phase = "old queues";
      strobe_spacing = 0;
      wait_core(6);
      seed_tally(origin);
      stream_pairs = 0;
      for (int k = 0; k < 300; k++) begin
        @(negedge core_clk);
        word = layer_pair(0, 7 * k % 120, 32 * crossing_now + 2, 32 * crossing_now + 252) |
               layer_pair(1, 7 * k % 120, 32 * crossing_now + 2, 32 * crossing_now + 252);
        schedule_pair(word);
      end
      wait_core(8);
      seed_tally(start);
      if (start.full - origin.full != 88)
        fail($sformatf("old queues: SEED_FULL +%0d for 300 seeds into each queue of 256", start.full - origin.full));
      order_strobe(crossing_now + 200);
      jump_edge = core_edge;
      wait (core_edge >= jump_edge + 300);
      read_counter(C_SEED_OLD, old);
      old -= start.old;
      note($sformatf("case old queues: SEED_OLD +%0d of 512 within %0d cycles of the jump", old, ahb_end_core - jump_edge));
      if (old != 512)
        fail($sformatf("old queues: SEED_OLD +%0d within %0d cycles, both queues discard one seed a cycle", old,
                       ahb_end_core - jump_edge));
      start_strobes(3, crossing_now + 1);
      wait_crossing(crossing_now + 4);
      seed_tally(ending);
      if (ending.issued != origin.issued || ending.old - origin.old != 512 || ending.full - origin.full != 88)
        fail($sformatf("old queues: issued +%0d, SEED_OLD +%0d, SEED_FULL +%0d for 600 seeds", ending.issued - origin.issued,
                       ending.old - origin.old, ending.full - origin.full));
      restore_registers();
    endtask

    // TRACKS NEXT TO A FUTURE SEED
    function track four_layer_track(int crossing);
      for (int attempt = 0; attempt < 200; attempt++) begin
        track t = line_track(crossing, $urandom_range(3 * 256, 116 * 256), int'($urandom_range(0, 8)) - 4, 8'h0f);
        if (in_chamber(t) && cells_free(t, crossing_now) && seeds_at_crossing(t, 0)) return t;
      end
      fail("bench geometry: no free cells for a track");
      return null;
    endfunction

    // The send of one seed alone, from the model's fit on the banks as they stand. The reference model's own
    // queue is not used, so the words do not rest on its rule for the odd seed.
    function bit [81:0] lone_send(track t);
      segfind_model scratch = new;
      int           tag     = t.crossing & 'hfff;
      scratch.drift_max   = model.drift_max;
      scratch.vdrift      = model.vdrift;
      scratch.res_cut     = model.res_cut;
      scratch.min_hits    = model.min_hits;
      scratch.cell_margin = model.cell_margin;
      scratch.dup_pos     = model.dup_pos;
      scratch.dup_slope   = model.dup_slope;
      scratch.gain        = model.gain;
      scratch.bank        = model.bank;
      scratch.release_seed(0, seed_word(0, t.cells[0], t.tm[0], t.cells[1], t.tm[1]));
      scratch.send(12'(tag));
      return {scratch.sent_valid[tag], scratch.sent_data[tag]};
    endfunction

    // Ten tracks 20 crossings apart from crossing first on. Each send is captured at the port and compared
    // with the track's own fit.
    task ten_tracks(input int first, input string what);
      track      tracks[10];
      bit [81:0] wanted[10];
      int        pushed = 0, fitted = 0, judged = 0, issued_before, issued, old_before, old;

      read_counter(C_SEEDS_ISSUED, issued_before);
      read_counter(C_SEED_OLD, old_before);
      if (crossing_now >= first) fail($sformatf("bench timing, %s: crossing %0d already strobed", what, first));
      while (judged < 10 && !finished) begin
        next_strobe();
        if (fitted < pushed) begin
          wanted[fitted] = lone_send(tracks[fitted]);
          if (wanted[fitted][80] !== 1'b1) fail($sformatf("bench geometry, %s: track %0d sends nothing", what, fitted));
          fitted++;
        end
        if (pushed < 10 && crossing_now >= first + 20 * pushed) begin
          tracks[pushed] = four_layer_track(crossing_now);
          push_track(tracks[pushed]);
          if (pushed == judged) capture_tag = tracks[pushed].crossing & 'hfff;
          pushed++;
        end
        if (judged < pushed && crossing_now >= tracks[judged].crossing + (model.send_delay & 'h7f) + 2) begin
          if (capture_edge >= 0) fail($sformatf("bench timing, %s: send of track %0d not captured", what, judged));
          if (captured !== wanted[judged])
            fail($sformatf("%s: track %0d of crossing %0d sends valid %b words %h %h, its fit alone gives valid %b %s",
                           what, judged, tracks[judged].crossing, captured[81:80], captured[79:40], captured[39:0],
                           wanted[judged][81:80], $sformatf("words %h %h", wanted[judged][79:40], wanted[judged][39:0])));
          judged++;
          capture_tag = judged < pushed ? tracks[judged].crossing & 'hfff : -1;
        end
      end
      capture_tag = -1;
      wait_lanes_idle();
      read_counter(C_SEEDS_ISSUED, issued);
      read_counter(C_SEED_OLD, old);
      note($sformatf("case %s: SEEDS_ISSUED +%0d and SEED_OLD +%0d by crossing %0d, %0d crossings after the first track",
                     what, issued - issued_before, old - old_before, crossing_now, crossing_now - first));
      if (issued - issued_before != 10) fail($sformatf("%s: %0d of the ten seeds issued", what, issued - issued_before));
      if (old - old_before != 0) fail($sformatf("%s: SEED_OLD +%0d during the tracks", what, old - old_before));
    endtask

    task future_registers();
      set_register(REG_SEED_MAX_AGE, 127);
      set_register(REG_SEND_DELAY, 127);
      set_register(REG_MIN_HITS, 0);
    endtask

    task test_future_seed();
      int crossing, old;

      // A: a pair whose seed lies 1496 crossings ahead
      start_strobes(3, 0);
      start_up(1);
      future_registers();
      phase = "future seed";
      wait_crossing(crossing_now + 2);
      crossing = crossing_now;
      push_word(layer_pair(0, 60, 32 * (crossing + 1500) + 4, 32 * (crossing + 1500) + 254));
      wait_crossing(crossing + 2);
      read_counter(C_SEED_OLD, old);
      note($sformatf("case future seed: SEED_OLD %0d after the pair of crossing %0d", old, crossing + 1500));
      if (old != 1) fail($sformatf("future seed: SEED_OLD %0d, the seed of a future crossing is discarded", old));
      ten_tracks(crossing_now + 30, "future_seed");

      // B: a queued seed that a jump of bx_id by 500 back puts in the future
      next_test();
      start_strobes(3, 1000);
      start_up(0);
      wait_core_edge_index(SWEEP_END + 8);
      future_registers();
      phase = "jump back";
      wait_crossing(crossing_now + 2);
      crossing = crossing_now;
      push_word(layer_pair(0, 60, 32 * crossing + 120, 32 * crossing + 370));
      if (seed_crossing(32 * crossing + 120, 32 * crossing + 370) != (crossing & 'hfff))
        fail("bench geometry: the jump-back pair is not of its own crossing");
      wait_crossing(crossing + 9);
      next_crossing -= 500;
      repeat (3) next_strobe();
      read_counter(C_SEED_OLD, old);
      note($sformatf("case jump back: SEED_OLD %0d after bx_id went from %0d to %0d", old, (crossing + 9) & 'hfff,
                     (crossing - 490) & 'hfff));
      if (old != 1) fail($sformatf("jump back: SEED_OLD %0d, the queued seed is now of a future crossing", old));
      ten_tracks(crossing_now + 30, "jump_back");
      restore_registers();
    endtask

    // STEP BACK OF BX_ID
    // Sixteen lone pairs fill the ranking table, and bx_id steps back by 500 while their entries wait for
    // their sends. Their crossings are then in the future, so the step's strobe frees the entries unsent,
    // ten pairs of the new numbering find room, and the old crossings send nothing when the new numbering
    // reaches them again about 520 crossings later. A seventeenth seed leaves the fan-out two strobes before
    // the step, so its segments reach the ranking after it as segments of a future crossing.
    localparam int STEP_BACK = 500;

    // a seed of crossing - 4
    function hit_word_t step_pair(int crossing, int cell_index);
      return layer_pair(0, cell_index, 32 * crossing + 4, 32 * crossing + 254);
    endfunction

    task test_bx_step_back();
      int        first, step, flight_tag, flight_segments, waiting, late;
      int        tags[$];
      bit [1:0]  valid;
      bit [39:0] best, other;
      string     sends = "";

      start_strobes(3, 0);
      start_up(1);
      future_registers();
      phase = "step back";

      // The step falls 60 crossings into a time bin and the new numbering 8 into one, so that the scrub
      // periods on either side run to their end.
      first = crossing_now + 2;
      while ((first + 100) % 64 != 60) first++;
      if (seed_crossing(32 * first + 4, 32 * first + 254) != ((first - 4) & 'hfff))
        fail("bench geometry: a step-back pair is not a seed of its crossing less 4");

      // sixteen entries
      for (int k = 0; k < 16; k++) begin
        wait_crossing(first + 3 * k + 1);
        push_word(step_pair(first + 3 * k, 3 + 7 * k));
      end

      // seventeenth seed, released two strobes before the step
      wait_crossing(first + 86);
      push_word(step_pair(first + 85, 115));
      read_counter(C_SEG_LATE, late);
      if (late != 0) fail($sformatf("step back: SEG_LATE %0d before the step", late));
      if (crossing_now >= first + 98)
        fail($sformatf("bench timing, step back: the SEG_LATE read ended %0d crossings after the first pair", crossing_now - first));
      wait_crossing(first + 98);
      flight_tag = (first + 81) & 'hfff;
      if (!model.entry_live[flight_tag]) fail("bench timing, step back: the seventeenth seed was not released");
      flight_segments = model.entry_count[flight_tag];
      waiting = 0;
      foreach (model.live_tags[i])
        if (model.live_tags[i] != flight_tag) waiting += model.entry_count[model.live_tags[i]];
      if (model.live_tags.size() != 17)
        fail($sformatf("bench geometry, step back: %0d entries before the step, expected 17", model.live_tags.size()));

      // step
      wait_crossing(first + 99);
      next_crossing -= STEP_BACK;
      next_strobe();
      step = crossing_now;
      note($sformatf("case step back: bx_id from %0d to %0d at core edge %0d with %0d segments of sixteen crossings %s",
                     (first + 99) & 'hfff, step & 'hfff, core_edge + 1, waiting, "in the table or the lanes"));

      // ten pairs of the new numbering
      for (int k = 0; k < 10; k++) begin
        wait_crossing(step + 11 + 12 * k);
        push_word(step_pair(step + 10 + 12 * k, 5 + 7 * k));
        tags.push_back(step + 6 + 12 * k);
      end
      foreach (tags[k]) begin
        sent_words(tags[k], valid, best, other);
        if (valid == 0) fail($sformatf("bench geometry, step back: crossing %0d sends nothing", tags[k] & 'hfff));
        sends = {sends, $sformatf(" %0d", int'(valid[0]) + int'(valid[1]))};
      end
      note($sformatf("case step back: ten crossings of the new numbering sent, words:%s", sends));

      // The model enters segments at their seed's release, so it cannot tell how many of the sixteen
      // crossings' segments were still in the lanes at the step. Those are late too, and SEG_LATE is
      // bounded instead. The seventeenth seed's are all late, because a branch takes at least six passes of
      // the 12-cycle loop.
      wait_crossing(step + 650);
      wait_lanes_idle();
      wait_core(12);
      read_counter(C_SEG_LATE, late);
      if (late < model.seg_late + flight_segments || late > model.seg_late + flight_segments + waiting)
        fail($sformatf("step back: SEG_LATE %0d, expected %0d to %0d", late, model.seg_late + flight_segments,
                       model.seg_late + flight_segments + waiting));
      counter_expect[C_SEG_LATE] = late;
      check_counters("step back");
      note($sformatf("case step back: SEG_LATE %0d, %0d of the seventeenth seed and %0d of the sixteen crossings, %s",
                     late, flight_segments, late - model.seg_late - flight_segments, $sformatf(
                     "no send of the old crossings by crossing %0d, %0d after the step", crossing_now & 'hfff,
                     crossing_now - step)));
      restore_registers();
    endtask

    // SCRUB AFTER A CORE RESET
    // A core reset with no hit and no register write, then strobes from edge 3 with bx_id counting up from
    // first, every third cycle.
    task scrub_start(input int first);
      strobe_spacing = 0;
      core_reset(24);
      wait_core_edge_index(2);
      start_strobes(3, first);
    endtask

    // From 1984, bits [7:6] of the crossing change at edges 195, 387 and 579, and each period's scrub
    // runs through the clear sweep. From 2040 the first period ends at edge 27, after 24 cycles and 24
    // cells, so every bank counts it once. The periods after it have 192 cycles.
    task test_scrub_reset();
      int misses;

      phase = "scrub after reset";
      scrub_start(1984);
      wait_core_edge_index(700);
      read_counter(C_SCRUB_MISS, misses);
      note($sformatf("case scrub after reset from crossing 1984: SCRUB_MISS %0d at edge %0d", misses, release_edges));
      if (misses != 0) fail($sformatf("scrub after reset: SCRUB_MISS %0d read from edge 700, no period ended early", misses));
      wait_core_edge_index(1400);
      expect_counter(C_SCRUB_MISS, 0, "scrub after reset, edge 1400");

      phase = "short first period";
      scrub_start(2040);
      wait_core_edge_index(700);
      read_counter(C_SCRUB_MISS, misses);
      note($sformatf("case scrub with a first period of 24 cycles: SCRUB_MISS %0d at edge %0d", misses, release_edges));
      if (misses != 8) fail($sformatf("short first period: SCRUB_MISS %0d, expected 8, one for each bank", misses));
      wait_core_edge_index(1400);
      expect_counter(C_SCRUB_MISS, 8, "short first period, edge 1400");
      strobe_spacing = 0;
    endtask

    // FOUR LANES
    // Lone pairs with DRIFT_MAX 0 and CELL_MARGIN 0 never straddle a bin or read a neighbour, and MIN_HITS 0
    // keeps every branch to its sixth step, so a seed is 24 passes and four lanes take one each 6 cycles.
    // The pairs come at 7 every 30 cycles, 40% above that. SEND_DELAY 16 is below RELEASE_DELAY, so every
    // segment is late and nothing is sent, by the reference model either, which fits every seed.
    task test_overload_lanes4();
      seed_tally_t start, stop;
      longint      window;
      int          issued;
      real         figure, tolerance;

      start_strobes(3, 0);
      start_up(0);
      if (lane_count != 4) fail($sformatf("overload_lanes4 needs a build with LANES 4, CONFIG reads %0d", lane_count));
      write_gains(1);
      wait_core_edge_index(SWEEP_END + 8);
      set_register(REG_DRIFT_MAX, 0);
      set_register(REG_CELL_MARGIN, 0);
      set_register(REG_MIN_HITS, 0);
      set_register(REG_RES_CUT, 1023);
      set_register(REG_SEND_DELAY, 16);

      phase = "four lanes";
      stream_on = 1;
      fork
        pair_stream(7, 8, 8);
      join_none
      wait_core(1500);
      seed_tally(start);
      wait (core_edge >= start.end_edge + 6000);
      seed_tally(stop);
      stream_on = 0;

      // The counter is sampled somewhere inside each read, and a seed counts once its fourth branch is in a
      // lane, so each end of the window is known to half a read and one seed.
      issued    = stop.issued - start.issued;
      window    = (stop.start_edge + stop.end_edge - start.start_edge - start.end_edge) / 2;
      figure    = real'(window) / issued;
      tolerance = (real'(stop.end_edge - stop.start_edge + start.end_edge - start.start_edge) / 2 + 2 * 6.0) / issued;
      note($sformatf("case four lanes: SEEDS_ISSUED +%0d, SEED_OLD +%0d, SEED_FULL +%0d, BANK_REFUSED +%0d in %0d %s",
                     issued, stop.old - start.old, stop.full - start.full, stop.refused - start.refused, window,
                     $sformatf("cycles, tolerance %0.3f cycles a seed", tolerance)));
      $display("FIGURE cycles_per_seed_lanes4 %0.3f", figure);
      if (figure > 6.0 + tolerance)
        fail($sformatf("four lanes: %0.3f cycles a seed, the plan's rate is 6.0 (window tolerance %0.3f)", figure, tolerance));
      wait_queue_empty();
      restore_registers();
    endtask
  endclass

  // MAIN
  initial begin
    automatic bench runner = new;
    string tests[$];
    string part = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new;
    model.reset();
    model_defaults();
    runner.counter_defaults();
    forget_writes();
    $timeformat(-9, 1, " ns", 0);
    note($sformatf("segfind bench: test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns));

    // +test takes a list such as registers,arbitration, run in turn in one simulation
    tests = {};
    foreach (test_name[i])
      if (test_name[i] == ",") begin
        tests.push_back(part);
        part = "";
      end else part = {part, test_name[i]};
    tests.push_back(part);

    foreach (tests[k]) begin
      if (k > 0) begin
        note($sformatf("next test %s", tests[k]));
        runner.next_test();
      end
      test_start = $realtime;
      case (tests[k])
        "workload":     runner.test_workload();
        "random":       runner.test_random();
        "registers":    runner.test_registers();
        "arbitration":  runner.test_arbitration();
        "fit":          runner.test_fit();
        "ranking":      runner.test_ranking();
        "ranking_drops": runner.test_ranking_drops();
        "wrap":         runner.test_wrap();
        "overload":     runner.test_overload();
        "future_seed":  runner.test_future_seed();
        "bx_step_back": runner.test_bx_step_back();
        "scrub_reset":  runner.test_scrub_reset();
        "overload_lanes4": runner.test_overload_lanes4();
        "core_reset":   runner.test_core_reset();
        "fabric_reset": runner.test_fabric_reset();
        "both_resets":  runner.test_both_resets();
        "bank_conflict": runner.test_bank_conflict();
        "neighbour_write": runner.test_neighbour_write();
        "finish_order": runner.test_finish_order();
        "both_bins":    runner.test_both_bins();
        "other_bin_write": runner.test_other_bin_write();
        "both_bins_reset": runner.test_both_bins_reset();
        default:        fail($sformatf("unknown test %s", tests[k]));
      endcase
    end

    note($sformatf("%0d segment words checked against the model", words_checked));
    pass();
  end

endmodule
