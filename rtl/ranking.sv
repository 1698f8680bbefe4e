// Ranking of finished segments per crossing and the send of the two output words.
module ranking
  import segfind_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic [LANES-1:0]      seg_in_valid,
  input  segment_t [LANES-1:0]  seg_in,

  input  logic                  strobe,
  input  logic [11:0]           bx_now,
  input  logic                  bx_seen,
  input  config_t               cfg,

  output logic [1:0]            seg_valid,
  output logic [79:0]           seg_data,

  output logic                  late,
  output logic [2:0]            full,
  output logic                  overflow,
  output logic [1:0]            sent
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef struct packed {
    logic [3:0]         hits;
    logic [9:0]         sum;
    logic [15:0]        pos;
    logic signed [13:0] slope;
  } candidate_t;

  typedef candidate_t [CANDIDATES-1:0] list_t;

  // Smaller key is better: more hits, then smaller sum, position and slope.
  function automatic logic [43:0] rank_key(input candidate_t c);
    rank_key = {~c.hits, c.sum, c.pos, ~c.slope[13], c.slope[12:0]};
  endfunction

  function automatic candidate_t to_candidate(input segment_t s);
    to_candidate.hits = s.hits;
    to_candidate.sum = s.sum;
    to_candidate.pos = s.pos;
    to_candidate.slope = s.slope;
  endfunction

  function automatic logic [39:0] output_word(input candidate_t c);
    output_word = {c.sum[9:4], c.hits, c.slope, c.pos};
  endfunction

  // LANE QUEUES
  logic [LANES-1:0]     queue_ready;
  logic [LANES-1:0]     pop;
  logic [LANES-1:0]     dropped;
  segment_t [LANES-1:0] queue_head;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    segment_t   word [4];
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;
    logic       push;

    assign push = seg_in_valid[lane] && (count != 3'd4 || pop[lane]);
    assign dropped[lane] = seg_in_valid[lane] && count == 3'd4 && !pop[lane];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer + 2'(push);
        read_pointer <= read_pointer + 2'(pop[lane]);
        count <= count + 3'(push) - 3'(pop[lane]);
      end
    end

    for (genvar w = 0; w < 4; w++) begin : g_word
      logic     word_clk;
      segment_t stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == 2'(w)),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= seg_in[lane];
      end

      assign word[w] = stored;
    end

    assign queue_ready[lane] = count != 3'd0;
    assign queue_head[lane] = word[read_pointer];
  end

  // QUEUE PICK
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] pick_lane;
  logic                 pick_found;
  logic                 load;

  always_comb begin
    pick_lane = '0;
    pick_found = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      int lane;
      lane = int'(last_lane) + step;
      if (lane >= LANES)
        lane = lane - LANES;
      if (!pick_found && queue_ready[lane]) begin
        pick_found = 1'b1;
        pick_lane = LANE_BITS'(lane);
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pop
    assign pop[lane] = load && pick_found && pick_lane == LANE_BITS'(lane);
  end

  // INCOMING SEGMENT
  segment_t incoming;
  logic     incoming_valid;
  logic     incoming_clk;
  logic     send_read;
  logic     go;

  assign go = incoming_valid && !send_read;
  assign load = !incoming_valid || go;

  clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (load && pick_found),
    .test_enable (test_enable),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming <= queue_head[pick_lane];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      incoming_valid <= 1'b0;
      last_lane <= LANE_BITS'(LANES - 1);
    end else if (load) begin
      incoming_valid <= pick_found;
      if (pick_found)
        last_lane <= pick_lane;
    end
  end

  // TABLE
  logic [RANK_ENTRIES-1:0]       entry_valid;
  logic [11:0]                   entry_tag [RANK_ENTRIES];
  list_t                         entry_list [RANK_ENTRIES];
  logic [CANDIDATES-1:0]         entry_count [RANK_ENTRIES];    // thermometer, best first
  logic [RANK_ENTRIES-1:0]       allocate;
  logic [RANK_ENTRIES-1:0]       release_entry;
  logic [RANK_ENTRIES-1:0]       write_list;
  list_t                         new_list;
  logic [CANDIDATES-1:0]         new_count;

  for (genvar k = 0; k < RANK_ENTRIES; k++) begin : g_entry
    logic                  tag_clk;
    logic                  list_clk;
    logic                  valid;
    logic [11:0]           tag;
    list_t                 list;
    logic [CANDIDATES-1:0] count;

    // Allocation and release never meet in one entry, because one needs it free and the other valid.
    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocate[k] || release_entry[k] || rst),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      valid <= allocate[k] && !rst;
      tag <= incoming.bx;
    end

    clock_gate u_list_gate (
      .clk         (clk),
      .enable      (write_list[k] || rst),
      .test_enable (test_enable),
      .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
      count <= rst ? '0 : new_count;
      list <= new_list;
    end

    assign entry_valid[k] = valid;
    assign entry_tag[k] = tag;
    assign entry_list[k] = list;
    assign entry_count[k] = count;
  end

  // SEND AND AGE CHECK
  // A strobe frees every entry aged send_delay or more and marks the one aged exactly send_delay for sending.
  // An age of 2048 or more is a crossing in the future (after a step back of bx_id). It is compared as it
  // stands, so such an entry counts as aged past send_delay and is freed without a send.
  logic [RANK_ENTRIES-1:0] send_match;
  logic [RANK_ENTRIES-1:0] send_select;

  always_comb begin
    for (int k = 0; k < RANK_ENTRIES; k++) begin
      logic [11:0] age;
      age = bx_now - entry_tag[k];
      send_match[k] = entry_valid[k] && age == {5'd0, cfg.send_delay};
      release_entry[k] = strobe && entry_valid[k] && age >= {5'd0, cfg.send_delay};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      send_select <= '0;
    else
      send_select <= strobe ? send_match : '0;
  end

  assign send_read = |send_select;

  // INSERTION, FIRST STAGE
  // Late check and release use the same bx_now, so a segment that is not late never matches an entry
  // released in the same cycle. A segment of a crossing in the future (age 2048 or more) is late too.
  logic [11:0]             incoming_age;
  logic                    incoming_late;
  logic [RANK_ENTRIES-1:0] tag_match;
  logic [RANK_ENTRIES-1:0] first_free;
  logic                    any_match;
  logic                    any_free;

  assign incoming_age = bx_now - incoming.bx;
  assign incoming_late = bx_seen && incoming_age >= {5'd0, cfg.send_delay};

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int k = 0; k < RANK_ENTRIES; k++) begin
      tag_match[k] = entry_valid[k] && entry_tag[k] == incoming.bx;
      first_free[k] = !entry_valid[k] && !taken;
      taken = taken || !entry_valid[k];
    end
  end

  assign any_match = |tag_match;
  assign any_free = |first_free;

  for (genvar k = 0; k < RANK_ENTRIES; k++) begin : g_allocate
    assign allocate[k] = go && !incoming_late && !any_match && first_free[k];
  end

  // SHARED TABLE READ
  // One read port serves the send and the insertion, and a send read holds the insertion for a cycle. A
  // list written in the same cycle is taken from the second stage directly.
  logic [RANK_ENTRIES-1:0] read_select;
  list_t                   read_list;
  logic [CANDIDATES-1:0]   read_count;
  logic                    bypass;

  assign read_select = send_read ? send_select : tag_match;
  assign bypass = |(read_select & write_list);

  always_comb begin
    read_list = '0;
    read_count = '0;
    for (int k = 0; k < RANK_ENTRIES; k++) begin
      read_list = read_list | (entry_list[k] & {$bits(list_t){read_select[k]}});
      read_count = read_count | (entry_count[k] & {CANDIDATES{read_select[k]}});
    end
  end

  // STAGE REGISTERS
  logic                    insert_valid;
  logic                    insert_fresh;
  logic [RANK_ENTRIES-1:0] insert_entry;
  candidate_t              insert_segment;
  list_t                   held_list;
  logic [CANDIDATES-1:0]   held_count;
  logic                    send_words;
  logic                    insert_clk;
  logic                    read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      insert_fresh <= 1'b0;
      insert_entry <= '0;
      send_words <= 1'b0;
    end else begin
      insert_valid <= go && !incoming_late && (any_match || any_free);
      insert_fresh <= !any_match;
      insert_entry <= any_match ? tag_match : first_free;
      send_words <= send_read;
    end
  end

  clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (test_enable),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_segment <= to_candidate(incoming);
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (go || send_read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    held_list <= bypass ? new_list : read_list;
    held_count <= bypass ? new_count : read_count;
  end

  // INSERTION, SECOND STAGE
  // The list stays sorted, so the new segment goes in before the first candidate that it beats.
  logic [CANDIDATES-1:0] kept;
  logic [CANDIDATES-1:0] beats;

  assign kept = insert_fresh ? '0 : held_count;

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++)
      beats[j] = !kept[j] || rank_key(insert_segment) < rank_key(held_list[j]);

    for (int j = 0; j < CANDIDATES; j++) begin
      if (!beats[j])
        new_list[j] = held_list[j];
      else if (j == 0 || !beats[j-1])
        new_list[j] = insert_segment;
      else
        new_list[j] = held_list[j-1];
    end

    new_count = kept | {kept[CANDIDATES-2:0], 1'b1};
  end

  for (genvar k = 0; k < RANK_ENTRIES; k++) begin : g_write
    assign write_list[k] = insert_valid && insert_entry[k] && beats[CANDIDATES-1];
  end

  // OUTPUT WORDS
  // The best candidate goes first, then the best one outside the duplicate window of the first.
  candidate_t                  best;
  logic signed [17:0]          pos_low;
  logic signed [17:0]          pos_high;
  logic signed [15:0]          slope_low;
  logic signed [15:0]          slope_high;
  logic [CANDIDATES-1:1]       distinct;
  logic [CANDIDATES-1:1]       second_pick;
  candidate_t                  second;
  logic                        has_second;

  assign best = held_list[0];
  assign pos_low = $signed({2'b00, best.pos}) - $signed({8'd0, cfg.dup_pos});
  assign pos_high = $signed({2'b00, best.pos}) + $signed({8'd0, cfg.dup_pos});
  assign slope_low = 16'($signed(best.slope)) - $signed({6'd0, cfg.dup_slope});
  assign slope_high = 16'($signed(best.slope)) + $signed({6'd0, cfg.dup_slope});

  always_comb begin
    logic found;
    found = 1'b0;
    second = '0;
    for (int j = 1; j < CANDIDATES; j++) begin
      logic signed [17:0] pos;
      logic signed [15:0] slope;
      pos = $signed({2'b00, held_list[j].pos});
      slope = 16'($signed(held_list[j].slope));
      distinct[j] = pos < pos_low || pos > pos_high || slope < slope_low || slope > slope_high;
      second_pick[j] = held_count[j] && distinct[j] && !found;
      found = found || (held_count[j] && distinct[j]);
      second = second | (held_list[j] & {$bits(candidate_t){second_pick[j]}});
    end
    has_second = found;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= '0;
      seg_data <= '0;
    end else begin
      seg_valid[0] <= send_words && held_count[0];
      seg_valid[1] <= send_words && held_count[0] && has_second;
      seg_data[39:0] <= (send_words && held_count[0]) ? output_word(best) : '0;
      seg_data[79:40] <= (send_words && held_count[0] && has_second) ? output_word(second) : '0;
    end
  end

  assign sent = {seg_valid[1], seg_valid[0] && !seg_valid[1]};

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      late <= 1'b0;
      full <= '0;
      overflow <= 1'b0;
    end else begin
      late <= go && incoming_late;
      full <= 3'($countones(dropped)) + 3'(go && !incoming_late && !any_match && !any_free);
      overflow <= insert_valid && !insert_fresh && held_count[CANDIDATES-1];
    end
  end

endmodule
