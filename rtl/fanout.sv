// Seed release, seed hit reads and the four starting branches of every seed.
module fanout
  import segfind_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [1:0]            head_valid,
  input  logic [1:0][31:0]      head_word,
  output logic [1:0]            pop,

  input  logic [11:0]           bx_now,
  input  logic                  bx_seen,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t               cfg,          // drift, velocity, release and age fields only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]      lane_en,

  output logic [7:0]            bank_req,
  output logic [7:0][8:0]       bank_addr,
  input  logic [7:0]            bank_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][31:0]      bank_data,    // valid bit and time only
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [LANES-1:0]      issue_valid,
  output branch_t               issue_state,
  input  logic [LANES-1:0]      issue_ready,
  output logic [LANES-1:0]      issue_busy,

  output logic [1:0]            seed_old,     // one bit a queue
  output logic                  seed_stale,
  output logic                  seed_issued
);

  // HEAD CLASSIFICATION
  // Taken from the heads as they stand, so that each queue can discard an old head in every cycle,
  // as fast as a seed finder can fill it. A head of age 2048 or more is a crossing in the future,
  // which no track can have, and is discarded with the old ones.
  logic [1:0]       head_release;
  logic [1:0]       head_old;
  logic [1:0][11:0] head_age;

  always_comb begin
    for (int queue = 0; queue < 2; queue++) begin
      head_age[queue] = bx_now - head_word[queue][11:0];
      head_release[queue] = bx_seen && head_valid[queue]
                            && head_age[queue] >= 12'(cfg.release_delay)
                            && head_age[queue] <= 12'(cfg.seed_max_age);
      head_old[queue] = bx_seen && head_valid[queue] && head_age[queue] > 12'(cfg.seed_max_age);
    end
  end

  // SEED SELECTION
  logic             read_valid;
  logic             read_free;
  logic             have_a;
  logic             have_b;
  logic             c1_valid;
  logic [1:0]       releasable;
  logic             prefer;                   // queue looked at first for a release
  logic             chosen;
  logic             start;

  // A released seed is taken only when the read stage is free and some lane is enabled, one seed at a
  // time. Old heads are popped in both queues in any cycle.
  assign read_free = !read_valid || (have_a && have_b && !c1_valid);
  assign releasable = head_release & {2{read_free && |lane_en}};
  assign chosen = releasable[prefer] ? prefer : !prefer;
  assign start = |releasable;
  assign pop[0] = head_old[0] || (releasable[0] && !chosen);
  assign pop[1] = head_old[1] || (releasable[1] && chosen);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer <= 1'b0;
      seed_old <= '0;
    end else begin
      if (start) begin
        prefer <= !chosen;
      end
      seed_old <= head_old;
    end
  end

  // HIT READS
  logic [31:0]      read_word;
  logic             read_superlayer;
  logic [2:0]       layer_a;
  logic [2:0]       layer_b;
  logic [7:0]       select_a;
  logic [7:0]       select_b;
  logic             pending_a;
  logic             pending_b;
  logic             grant_a;
  logic             grant_b;
  logic [1:0]       flight_a;                 // grant seen one and two cycles ago
  logic [1:0]       flight_b;
  logic [17:0]      word_a;                   // valid bit and hit time
  logic [17:0]      word_b;
  logic             read_advance;

  assign layer_a = {read_superlayer, read_word[31:30]};
  assign layer_b = layer_a + 3'd1;

  // Layers a and b differ in bit 0, so one even and one odd bank hold the two words.
  logic [1:0]  even_bank;
  logic [1:0]  odd_bank;
  logic [17:0] even_data;
  logic [17:0] odd_data;

  assign even_bank = layer_a[0] ? layer_b[2:1] : layer_a[2:1];
  assign odd_bank = layer_a[0] ? layer_a[2:1] : layer_b[2:1];
  assign even_data = bank_data[{even_bank, 1'b0}][17:0];
  assign odd_data = bank_data[{odd_bank, 1'b1}][17:0];
  assign select_a = 8'd1 << layer_a;
  assign select_b = 8'd1 << layer_b;
  assign grant_a = |(bank_grant & select_a);
  assign grant_b = |(bank_grant & select_b);

  // All even banks share one address and all odd banks the other. A request drops in the cycle its
  // grant is seen, so a granted read is never repeated.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_addr[bank] = (bank % 2 == int'(layer_a[0])) ? read_word[29:21] : read_word[20:12];
    end
  end
  assign bank_req = ((select_a & {8{pending_a}}) | (select_b & {8{pending_b}})) & ~bank_grant;

  // A seed moves on only into an empty stage 1, so the read stage never waits on the lanes.
  assign read_advance = read_valid && have_a && have_b && !c1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      pending_a <= 1'b0;
      pending_b <= 1'b0;
      flight_a <= '0;
      flight_b <= '0;
      have_a <= 1'b0;
      have_b <= 1'b0;
    end else begin
      flight_a <= {flight_a[0], grant_a};
      flight_b <= {flight_b[0], grant_b};
      if (start) begin
        read_valid <= 1'b1;
        pending_a <= 1'b1;
        pending_b <= 1'b1;
        have_a <= 1'b0;
        have_b <= 1'b0;
      end else begin
        if (read_advance) begin
          read_valid <= 1'b0;
        end
        if (grant_a) begin
          pending_a <= 1'b0;
        end
        if (grant_b) begin
          pending_b <= 1'b0;
        end
        if (flight_a[1]) begin
          have_a <= 1'b1;
        end
        if (flight_b[1]) begin
          have_b <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_word <= head_word[chosen];
      read_superlayer <= chosen;
    end
    if (flight_a[1]) begin
      word_a <= layer_a[0] ? odd_data : even_data;
    end
    if (flight_b[1]) begin
      word_b <= layer_a[0] ? even_data : odd_data;
    end
  end

  // STAGE 1: TIME DIFFERENCE, WINDOW AND DRIFT DISTANCES
  logic [16:0]        seed_t0;
  logic signed [16:0] time_diff;
  logic signed [17:0] drift_max;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] diff_less_drift;        // halved by dropping bit 0
  logic signed [17:0] diff_plus_drift;        // sign only
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] offset_a;
  logic signed [16:0] offset_b;
  logic [8:0]         drift_a;
  logic [8:0]         drift_b;

  assign seed_t0 = {read_word[11:0], 5'd0};
  assign time_diff = word_b[16:0] - word_a[16:0];
  assign drift_max = 18'(cfg.drift_max);
  assign diff_less_drift = 18'(time_diff) - drift_max;
  assign diff_plus_drift = 18'(time_diff) + drift_max;
  assign offset_a = word_a[16:0] - seed_t0;
  assign offset_b = word_b[16:0] - seed_t0;

  always_comb begin
    if (offset_a < 0) begin
      drift_a = '0;
    end else if (offset_a > 17'sd511) begin
      drift_a = 9'd511;
    end else begin
      drift_a = offset_a[8:0];
    end
    if (offset_b < 0) begin
      drift_b = '0;
    end else if (offset_b > 17'sd511) begin
      drift_b = 9'd511;
    end else begin
      drift_b = offset_b[8:0];
    end
  end

  // Stage 1 holds a seed for four cycles, in which one multiplier forms ra = (da*V) >> 8,
  // rb = (db*V) >> 8, ra*(Z+1) and rb*Z in turn. Each radius replaces its drift distance.
  logic [1:0]       c1_phase;
  logic             c1_window;
  logic [16:0]      c1_half;                  // (D - DRIFT_MAX) >>> 1, modulo 2^17
  logic [16:0]      c1_time_a;
  logic [8:0]       c1_radius_a;              // da in phase 0, then ra
  logic [8:0]       c1_radius_b;              // db up to phase 1, then rb
  logic [13:0]      c1_scaled_a;              // ra*(Z+1)
  logic [1:0]       c1_pair;
  logic [6:0]       c1_cell_a;
  logic [6:0]       c1_cell_b;
  logic [11:0]      c1_bx;
  logic             c1_superlayer;
  logic             c1_stale;                 // valid from phase 1
  logic             c1_advance;
  logic             c2_ready;

  // A stale seed leaves at the end of its last phase without waiting for stage 2.
  assign c1_advance = c1_valid && c1_phase == 2'd3 && (c1_stale || c2_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c1_phase <= '0;
      seed_stale <= 1'b0;
    end else begin
      if (!c1_valid) begin
        c1_valid <= read_advance;
        c1_phase <= '0;
      end else if (c1_advance) begin
        c1_valid <= 1'b0;
      end else if (c1_phase != 2'd3) begin
        c1_phase <= c1_phase + 2'd1;
      end
      seed_stale <= c1_advance && c1_stale;
    end
  end

  // CROSSING CHECK AND SHARED MULTIPLIER
  logic [2:0]  layer;
  logic [4:0]  height;                        // Z of layer a
  logic [4:0]  height_above;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] mean_time;                     // crossing in bits 16:5
  logic [16:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  multiplicand;
  logic [7:0]  multiplier;

  assign layer = {c1_superlayer, c1_pair};
  assign height = layer_height(layer);
  assign height_above = height + 5'd1;
  assign mean_time = c1_time_a + c1_half + 17'd16;

  always_comb begin
    case (c1_phase)
      2'd0: multiplier = cfg.vdrift;
      2'd1: multiplier = cfg.vdrift;
      2'd2: multiplier = 8'(height_above);
      default: multiplier = 8'(height);
    endcase
  end
  assign multiplicand = c1_phase[0] ? c1_radius_b : c1_radius_a;
  assign product = multiplicand * multiplier;

  always_ff @(posedge clk) begin
    if (!c1_valid) begin
      c1_window <= word_a[17] && word_b[17]
                   && (diff_less_drift[17] || diff_less_drift == 0) && !diff_plus_drift[17];
      c1_half <= diff_less_drift[17:1];
      c1_time_a <= word_a[16:0];
      c1_radius_a <= drift_a;
      c1_radius_b <= drift_b;
      c1_pair <= read_word[31:30];
      c1_cell_a <= read_word[29:23];
      c1_cell_b <= read_word[20:14];
      c1_bx <= read_word[11:0];
      c1_superlayer <= read_superlayer;
    end else begin
      c1_stale <= !c1_window || mean_time[16:5] != c1_bx;
      if (c1_phase == 2'd0) begin
        c1_radius_a <= product[16:8];
      end
      if (c1_phase == 2'd1) begin
        c1_radius_b <= product[16:8];
      end
      if (c1_phase == 2'd2) begin
        c1_scaled_a <= product[13:0];
      end
    end
  end

  // STAGE 2: BRANCH OPERANDS
  // Wire positions are multiples of 128: wa = 128*ua and wb - wa = 128*e. A branch of laterality
  // signs sa and sb then has slope/64 = 128*e + sb*rb - sa*ra and
  // x0 = 128*(ua - e*Z) + sa*ra*(Z+1) - sb*rb*Z, of which the low 12 and 18 bits are kept.
  logic [10:0]        unit_a;
  logic [10:0]        unit_diff;
  logic [10:0]        origin;

  assign unit_a = {3'd0, c1_cell_a, 1'b1} + 11'(layer[0]);
  assign unit_diff = {3'd0, c1_cell_b, 1'b0} - {3'd0, c1_cell_a, 1'b0} + (layer[0] ? 11'h7ff : 11'd1);
  assign origin = unit_a - unit_diff * 11'(height);

  logic               c2_valid;
  logic [1:0]         c2_branch;              // next branch to issue
  logic [10:0]        c2_origin;
  logic [4:0]         c2_unit_diff;
  logic [13:0]        c2_scaled_a;            // ra*(Z+1)
  logic [13:0]        c2_scaled_b;            // rb*Z
  logic [8:0]         c2_radius_a;
  logic [8:0]         c2_radius_b;
  logic [11:0]        c2_bx;
  logic [1:0]         c2_pair;
  logic               c2_superlayer;
  logic               out_load;

  // Stage 2 takes the next seed when its fourth branch moves to the issue register.
  assign c2_ready = !c2_valid || (out_load && c2_branch == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c2_branch <= '0;
    end else begin
      if (c2_ready) begin
        c2_valid <= c1_advance && !c1_stale;
        c2_branch <= '0;
      end else if (out_load) begin
        c2_branch <= c2_branch + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c2_ready) begin
      c2_origin <= origin;
      c2_unit_diff <= unit_diff[4:0];
      c2_scaled_a <= c1_scaled_a;
      c2_scaled_b <= product[13:0];
      c2_radius_a <= c1_radius_a;
      c2_radius_b <= c1_radius_b;
      c2_bx <= c1_bx;
      c2_pair <= c1_pair;
      c2_superlayer <= c1_superlayer;
    end
  end

  // BRANCH ISSUE
  // Branch k has laterality (la, lb) = (k[1], k[0]). A negative term is its complement plus one.
  logic        side_a;
  logic        side_b;
  logic [17:0] position_a;
  logic [17:0] position_b;
  logic [11:0] slope_a;
  logic [11:0] slope_b;
  logic [17:0] branch_x0;
  logic [11:0] branch_slope;

  assign side_a = c2_branch[1];
  assign side_b = c2_branch[0];
  assign position_a = side_a ? 18'(c2_scaled_a) : ~18'(c2_scaled_a);
  assign position_b = side_b ? ~18'(c2_scaled_b) : 18'(c2_scaled_b);
  assign slope_a = side_a ? ~12'(c2_radius_a) : 12'(c2_radius_a);
  assign slope_b = side_b ? 12'(c2_radius_b) : ~12'(c2_radius_b);
  assign branch_x0 = {c2_origin, 7'd0} + position_a + position_b + 18'(!side_a) + 18'(side_b);
  assign branch_slope = {c2_unit_diff, 7'd0} + slope_a + slope_b + 12'(side_a) + 12'(!side_b);

  logic             out_valid;
  logic             out_last;
  logic [LANES-1:0] last_issue;               // one-hot, lane of the last branch
  logic [LANES-1:0] open_lane;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] upper;
  logic [LANES-1:0] issue_lane;
  logic [17:0]      out_x0;
  logic [11:0]      out_slope;                // slope / 64, modulo 2^12
  logic [11:0]      out_bx;
  logic [1:0]       out_pair;
  logic             out_superlayer;
  logic             accepted;
  logic [2:0]       out_layer_a;

  // Each branch goes to the next enabled lane, in rotating order, whose insertion slot is free in
  // this cycle. One branch leaves per cycle, so the branches of one seed never reach a bank in the
  // same cycle.
  assign open_lane = lane_en & issue_ready;
  assign after_last = ~(last_issue | (last_issue - 1'b1));
  assign upper = open_lane & after_last;

  always_comb begin
    if (|upper) begin
      issue_lane = upper & (~upper + 1'b1);
    end else begin
      issue_lane = open_lane & (~open_lane + 1'b1);
    end
  end

  assign accepted = out_valid && |open_lane;
  assign out_load = c2_valid && (!out_valid || accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      seed_issued <= 1'b0;
      last_issue <= LANES'(1) << (LANES - 1);
    end else begin
      if (accepted) begin
        last_issue <= issue_lane;
      end
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (accepted) begin
        out_valid <= 1'b0;
      end
      seed_issued <= accepted && out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_last <= c2_branch == 2'd3;
      out_x0 <= branch_x0;
      out_slope <= branch_slope;
      out_bx <= c2_bx;
      out_pair <= c2_pair;
      out_superlayer <= c2_superlayer;
    end
  end

  assign issue_valid = issue_lane & {LANES{out_valid}};
  assign out_layer_a = {out_superlayer, out_pair};

  always_comb begin
    issue_state = '0;
    issue_state.pair = out_superlayer ? {1'b0, out_pair} + 3'd3 : {1'b0, out_pair};
    issue_state.bx = out_bx;
    issue_state.t0 = {out_bx, 5'd0};
    issue_state.x0 = out_x0;
    issue_state.slope = {out_slope, 6'd0};
    issue_state.hits = 4'd2;
    issue_state.used = (8'd3 << out_layer_a);
  end

  // LANE RESERVATION
  always_comb begin
    issue_busy = lane_en & {LANES{read_valid || c1_valid || c2_valid || out_valid}};
  end

endmodule
