// Drift-tube segment finder of one chamber: hit banks, seed finders, fit lanes and ranking.
module segfind
  import segfind_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic [7:0]   hit_valid,
  input  logic [55:0]  hit_cell,
  input  logic [135:0] hit_time,

  output logic [1:0]   seg_valid,
  output logic [79:0]  seg_data,

  input  logic [11:0]  bx_id,
  input  logic         bx_strobe,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int REQUESTERS = LANES + 1;  // lanes, then the fan-out
  localparam int FANOUT = LANES;

  // Chains are stitched in the layout, which drives these ports from the chain ends.
  assign scan_out = '0;

  // RESETS
  // Copies: 0 west column, 1 west band and banks, 2 centre, 3 east band and banks.
  logic [3:0] core_rst;
  logic       fabric_rst;

  reset_tree #(.COPIES(4)) u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  // The slave must idle its outputs from the first edge of a fabric reset and accept a transfer
  // in the first cycle after it, so its few registers take HRESETn directly as a synchronous reset.
  assign fabric_rst = !fabric_rst_n;

  // CROSSING NUMBER
  logic        strobe;
  logic [11:0] bx_now;
  logic        bx_seen;

  bx_port u_bx_port (
    .clk       (core_clk),
    .rst       (core_rst[0]),
    .bx_strobe (bx_strobe),
    .bx_id     (bx_id),
    .strobe    (strobe),
    .bx_now    (bx_now),
    .bx_seen   (bx_seen)
  );

  // CONFIGURATION AND EVENTS
  config_t                   cfg;
  logic [LANES-1:0]          lane_en;
  logic [LANES-1:0]          lane_idle;
  logic [EVENTS*EVENT_BITS-1:0] events;

  // HIT PATH AND SEED FINDERS
  logic [1:0]       sweep;
  logic [1:0][8:0]  sweep_addr;
  logic [1:0][2:0]  bad_cells;
  logic [7:0]       acc_valid;
  logic [55:0]      acc_cell;
  logic [135:0]     acc_time;

  logic [7:0]       wr_en;
  logic [7:0][8:0]  wr_addr;
  logic [7:0][31:0] wr_data;
  logic [7:0]       scrub_miss;

  logic [1:0]       seed_valid;
  logic [1:0][31:0] seed_word;
  logic [1:0][4:0]  seed_extra;
  logic [1:0]       seed_dropped;
  logic [1:0]       head_valid;
  logic [1:0][31:0] head_word;
  logic [1:0]       head_pop;

  for (genvar s = 0; s < 2; s++) begin : g_sl
    hit_port u_hit_port (
      .clk        (core_clk),
      .rst        (core_rst[1 + 2*s]),
      .hit_valid  (hit_valid[4*s +: 4]),
      .hit_cell   (hit_cell[28*s +: 28]),
      .hit_time   (hit_time[68*s +: 68]),
      .acc_valid  (acc_valid[4*s +: 4]),
      .acc_cell   (acc_cell[28*s +: 28]),
      .acc_time   (acc_time[68*s +: 68]),
      .sweep      (sweep[s]),
      .sweep_addr (sweep_addr[s]),
      .bad_cells  (bad_cells[s])
    );

    seed_finder u_seed_finder (
      .clk         (core_clk),
      .rst         (core_rst[1 + 2*s]),
      .test_enable (scan_en),
      .acc_valid   (acc_valid[4*s +: 4]),
      .acc_cell    (acc_cell[28*s +: 28]),
      .acc_time    (acc_time[68*s +: 68]),
      .drift_max   (cfg.drift_max),
      .seed_valid  (seed_valid[s]),
      .seed_word   (seed_word[s]),
      .extra       (seed_extra[s])
    );

    seed_queue u_seed_queue (
      .clk        (core_clk),
      .rst        (core_rst[1 + 2*s]),
      .push       (seed_valid[s]),
      .push_word  (seed_word[s]),
      .dropped    (seed_dropped[s]),
      .head_valid (head_valid[s]),
      .head_word  (head_word[s]),
      .pop        (head_pop[s])
    );
  end

  // HIT BANKS
  logic [LANES-1:0][7:0]  lane_bank_req;
  logic [LANES-1:0][8:0]  lane_bank_addr;
  logic [7:0]             fan_bank_req;
  logic [7:0][8:0]        fan_bank_addr;
  logic [7:0][REQUESTERS-1:0] bank_grant;
  logic [7:0][31:0]       bank_data;
  logic [LANES-1:0]       lane_other_req;
  logic [LANES-1:0][1:0]  lane_other_bin;
  logic [7:0][LANES-1:0]  bank_other_grant;
  logic [7:0][17:0]       bank_other_data;

  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    logic [REQUESTERS-1:0]       rd_req;
    logic [REQUESTERS-1:0][8:0]  rd_addr;
    logic [LANES-1:0]            other_req;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_request
      assign rd_req[lane] = lane_bank_req[lane][layer];
      assign rd_addr[lane] = lane_bank_addr[lane];
      assign other_req[lane] = lane_bank_req[lane][layer] && lane_other_req[lane];
    end
    assign rd_req[FANOUT] = fan_bank_req[layer];
    assign rd_addr[FANOUT] = fan_bank_addr[layer];

    hit_writer u_hit_writer (
      .clk        (core_clk),
      .rst        (core_rst[layer < 4 ? 1 : 3]),
      .acc_valid  (acc_valid[layer]),
      .acc_cell   (acc_cell[7*layer +: 7]),
      .acc_time   (acc_time[17*layer +: 17]),
      .sweep      (sweep[layer / 4]),
      .sweep_addr (sweep_addr[layer / 4]),
      .bx_seen    (bx_seen),
      .bx_period  (bx_now[7:6]),
      .wr_en      (wr_en[layer]),
      .wr_addr    (wr_addr[layer]),
      .wr_data    (wr_data[layer]),
      .scrub_miss (scrub_miss[layer])
    );

    hit_bank #(.REQUESTERS(REQUESTERS)) u_hit_bank (
      .clk         (core_clk),
      .rst         (core_rst[layer < 4 ? 1 : 3]),
      .wr_en       (wr_en[layer]),
      .wr_addr     (wr_addr[layer]),
      .wr_data     (wr_data[layer]),
      .rd_req      (rd_req),
      .rd_addr     (rd_addr),
      .rd_grant    (bank_grant[layer]),
      .rd_data     (bank_data[layer]),
      .other_req   (other_req),
      .other_bin   (lane_other_bin),
      .other_grant (bank_other_grant[layer]),
      .other_data  (bank_other_data[layer])
    );
  end

  // FAN-OUT
  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0] issue_ready;
  logic [LANES-1:0] issue_busy;
  branch_t          issue_state;
  logic [1:0]       seed_old;
  logic             seed_stale;
  logic             seed_issued;
  logic [7:0]       fan_bank_grant;

  for (genvar layer = 0; layer < 8; layer++) begin : g_fan_grant
    assign fan_bank_grant[layer] = bank_grant[layer][FANOUT];
  end

  fanout #(.LANES(LANES)) u_fanout (
    .clk         (core_clk),
    .rst         (core_rst[2]),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .pop         (head_pop),
    .bx_now      (bx_now),
    .bx_seen     (bx_seen),
    .cfg         (cfg),
    .lane_en     (lane_en),
    .bank_req    (fan_bank_req),
    .bank_addr   (fan_bank_addr),
    .bank_grant  (fan_bank_grant),
    .bank_data   (bank_data),
    .issue_valid (issue_valid),
    .issue_state (issue_state),
    .issue_ready (issue_ready),
    .issue_busy  (issue_busy),
    .seed_old    (seed_old),
    .seed_stale  (seed_stale),
    .seed_issued (seed_issued)
  );

  // FIT LANES AND GAIN TABLES
  logic [LANES-1:0]        gain_read;
  logic [LANES-1:0][7:0]   gain_addr;
  logic [LANES-1:0][31:0]  gain_data;
  logic [LANES-1:0]        host_req;
  logic                    host_write;
  logic [7:0]              host_addr;
  logic [31:0]             host_wdata;
  logic [LANES-1:0][31:0]  host_rdata;
  logic [LANES-1:0]        host_done;
  logic [LANES-1:0]        lane_seg_valid;
  segment_t [LANES-1:0]    lane_seg;
  logic [LANES-1:0]        lane_empty;
  logic [LANES-1:0]        lane_refused;
  logic [LANES-1:0]        lane_cut;
  logic [LANES-1:0]        lane_short;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] grant;
    logic [7:0] other_grant;

    for (genvar layer = 0; layer < 8; layer++) begin : g_grant
      assign grant[layer] = bank_grant[layer][lane];
      assign other_grant[layer] = bank_other_grant[layer][lane];
    end

    fit_lane u_fit_lane (
      .clk         (core_clk),
      .rst         (core_rst[2]),
      .cfg         (cfg),
      .issue_valid (issue_valid[lane]),
      .issue_state (issue_state),
      .issue_ready (issue_ready[lane]),
      .bank_req    (lane_bank_req[lane]),
      .bank_addr   (lane_bank_addr[lane]),
      .bank_grant  (grant),
      .bank_data   (bank_data),
      .other_req   (lane_other_req[lane]),
      .other_bin   (lane_other_bin[lane]),
      .other_grant (other_grant),
      .other_data  (bank_other_data),
      .gain_read   (gain_read[lane]),
      .gain_addr   (gain_addr[lane]),
      .gain_data   (gain_data[lane]),
      .seg_valid   (lane_seg_valid[lane]),
      .seg         (lane_seg[lane]),
      .empty       (lane_empty[lane]),
      .refused     (lane_refused[lane]),
      .cut         (lane_cut[lane]),
      .short_      (lane_short[lane])
    );

    gain_table u_gain_table (
      .clk        (core_clk),
      .rst        (core_rst[2]),
      .lane_read  (gain_read[lane]),
      .lane_addr  (gain_addr[lane]),
      .lane_data  (gain_data[lane]),
      .host_req   (host_req[lane]),
      .host_write (host_write),
      .host_addr  (host_addr),
      .host_wdata (host_wdata),
      .host_rdata (host_rdata[lane]),
      .host_done  (host_done[lane])
    );

    assign lane_idle[lane] = lane_empty[lane] && !issue_busy[lane];
  end

  // RANKING
  logic       seg_late;
  logic [2:0] rank_full;
  logic       rank_overflow;
  logic [1:0] seg_sent;

  ranking #(.LANES(LANES)) u_ranking (
    .clk         (core_clk),
    .rst         (core_rst[2]),
    .test_enable (scan_en),
    .seg_in_valid(lane_seg_valid),
    .seg_in      (lane_seg),
    .strobe      (strobe),
    .bx_now      (bx_now),
    .bx_seen     (bx_seen),
    .cfg         (cfg),
    .seg_valid   (seg_valid),
    .seg_data    (seg_data),
    .late        (seg_late),
    .full        (rank_full),
    .overflow    (rank_overflow),
    .sent        (seg_sent)
  );

  // SLOW-CONTROL BRIDGE
  logic        bridge_req;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_write;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_error;
  logic        core_in_reset;

  ahb_slave u_ahb_slave (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .req           (bridge_req),
    .req_addr      (bridge_addr),
    .req_wdata     (bridge_wdata),
    .req_write     (bridge_write),
    .ack           (bridge_ack),
    .resp_rdata    (bridge_rdata),
    .resp_error    (bridge_error),
    .core_in_reset (core_in_reset)
  );

  logic        acc_req;
  logic [15:0] acc_addr;
  logic        acc_write;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;

  bridge_core u_bridge_core (
    .clk        (core_clk),
    .rst        (core_rst[0]),
    .req        (bridge_req),
    .req_addr   (bridge_addr),
    .req_wdata  (bridge_wdata),
    .req_write  (bridge_write),
    .ack        (bridge_ack),
    .resp_rdata (bridge_rdata),
    .resp_error (bridge_error),
    .in_reset   (core_in_reset),
    .acc_req    (acc_req),
    .acc_addr   (acc_addr),
    .acc_write  (acc_write),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error)
  );

  // EVENT SUMS
  always_comb begin
    events = '0;
    events[EV_HIT_BAD_CELL*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'(bad_cells[0]) + EVENT_BITS'(bad_cells[1]);
    events[EV_SEED_EXTRA*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'(seed_extra[0]) + EVENT_BITS'(seed_extra[1]);
    events[EV_SEED_FULL*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'(seed_dropped[0]) + EVENT_BITS'(seed_dropped[1]);
    events[EV_SEED_OLD*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'(seed_old[0]) + EVENT_BITS'(seed_old[1]);
    events[EV_SEED_STALE*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'(seed_stale);
    events[EV_BANK_REFUSED*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'($countones(lane_refused));
    events[EV_BRANCH_CUT*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'($countones(lane_cut));
    events[EV_BRANCH_SHORT*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'($countones(lane_short));
    events[EV_SEG_LATE*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'(seg_late);
    events[EV_RANK_FULL*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'(rank_full);
    events[EV_RANK_OVERFLOW*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'(rank_overflow);
    events[EV_SCRUB_MISS*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'($countones(scrub_miss));
    events[EV_SEG_SENT*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'(seg_sent);
    events[EV_SEEDS_ISSUED*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'(seed_issued);
  end

  // REGISTERS AND COUNTERS
  reg_block #(.LANES(LANES)) u_reg_block (
    .clk         (core_clk),
    .rst         (core_rst[0]),
    .test_enable (scan_en),
    .acc_req     (acc_req),
    .acc_addr    (acc_addr),
    .acc_write   (acc_write),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_rdata   (acc_rdata),
    .acc_error   (acc_error),
    .cfg         (cfg),
    .lane_en     (lane_en),
    .lane_idle   (lane_idle),
    .sweep       (sweep[0]),
    .bx_seen     (bx_seen),
    .events      (events),
    .host_req    (host_req),
    .host_write  (host_write),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_rdata  (host_rdata),
    .host_done   (host_done)
  );

endmodule
