// verilator lint_off WIDTHEXPAND
module automatic model_selftest;
  import segfind_model_pkg::*;

  segfind_model model;
  int errors;

  bit [6:0]  cells[8];
  bit [16:0] times[8];

  function void check(string name, longint got, longint want);
    if (got != want) begin
      errors++;
      $display("FAIL %s: got 0x%0h, expected 0x%0h", name, got, want);
    end
  endfunction

  function void check_send(string name, bit [11:0] bx, bit [1:0] want_valid, bit [79:0] want_data);
    bit [1:0]  valid;
    bit [79:0] data;
    model.expected(bx, valid, data);
    check({name, " valid"}, longint'(valid), longint'(want_valid));
    check({name, " word 0"}, longint'(data[39:0]), longint'(want_data[39:0]));
    check({name, " word 1"}, longint'(data[79:40]), longint'(want_data[79:40]));
  endfunction

  function void strobe_range(int first, int last);
    for (int bx = first; bx <= last; bx++) model.strobe(12'(bx));
  endfunction

  function void drive_all(bit [7:0] valid);
    model.hit_cycle(valid, cells, times);
  endfunction

  function void drive_layer(int layer);
    model.hit_cycle(8'(1 << layer), cells, times);
  endfunction

  // STRAIGHT TRACK
  // Vertical track at position 12992 through cell 50 of every layer, 64 units from each wire
  // (249 ticks), crossing 1000.
  function void straight_track();
    int nbranch;
    bit [39:0] word[4];
    bit [3:0] sent, cut, short_;

    model.reset();
    foreach (cells[i]) begin
      cells[i] = 50;
      times[i] = 32249;
    end
    drive_all(8'hff);

    check("straight seeds 0", model.seed_count(0), 1);
    check("straight seeds 1", model.seed_count(1), 1);
    check("straight seed 0", model.seed_at(0, 0), 32'h196cb3e8);
    check("straight seed 1", model.seed_at(1, 0), 32'h196cb3e8);
    check("straight extra", model.seed_extra, 4);

    model.fit_seed(32'h196cb3e8, 32249, 32249, nbranch, word, sent, cut, short_);
    check("straight branches", nbranch, 4);
    check("straight word 00", word[0], 40'h009fff3240);
    check("straight word 01", word[1], 40'h009fff3240);
    check("straight word 10", word[2], 40'h02000032c0);
    check("straight word 11", word[3], 40'h009fff32c0);
    check("straight sent", sent, 4'b0100);
    check("straight cut", cut, 4'b0000);
    check("straight short", short_, 4'b1011);

    model.fit_seed(32'h196cb3e8, 32249, 32249, nbranch, word, sent, cut, short_, 1);
    check("straight upper word 10", word[2], 40'h02000032c0);
    check("straight fit has no side effect", model.branch_short, 0);

    strobe_range(990, 1016);
    check("straight waits", model.seed_count(0) + model.seed_count(1), 2);
    model.strobe(1017);
    check("straight released", model.seeds_issued, 2);
    check("straight queues empty", model.seed_count(0) + model.seed_count(1), 0);
    check("straight short count", model.branch_short, 6);
    strobe_range(1018, 1079);
    check_send("straight before send", 999, 2'b00, '0);
    model.strobe(1080);
    check_send("straight send", 1000, 2'b01, {40'h0, 40'h02000032c0});
    check_send("straight empty crossing", 1001, 2'b00, '0);
    check("straight sent count", model.seg_sent, 1);
  endfunction

  // SLANTED TRACK
  // Track at 11976 + 10 z, crossing time 32008, every gain word with gp 512, gs 64 and gt 256.
  function void slanted_cells();
    int slanted_cell[8] = '{46, 46, 46, 46, 47, 47, 47, 47};
    int slanted_time[8] = '{32288, 32187, 32365, 32109, 32071, 32404, 32148, 32327};
    foreach (cells[i]) begin
      cells[i] = 7'(slanted_cell[i]);
      times[i] = 17'(slanted_time[i]);
    end
  endfunction

  function void slanted_track();
    int nbranch;
    bit [39:0] word[4];
    bit [3:0] sent, cut, short_;

    model.reset();
    foreach (model.gain[i]) model.gain[i] = {2'b0, 10'd256, 10'd64, 10'd512};
    slanted_cells();
    drive_all(8'hff);

    check("slanted seed 0", model.seed_at(0, 0), 32'h176bb3e8);
    check("slanted seed 1", model.seed_at(1, 0), 32'h17ebf3e8);
    check("slanted extra", model.seed_extra, 4);

    model.fit_seed(32'h176bb3e8, 32288, 32187, nbranch, word, sent, cut, short_);
    check("slanted word 10", word[2], 40'h1a01ea2ef3);
    check("slanted sent", sent, 4'b0100);
    check("slanted cut", cut, 4'b0000);
    check("slanted short", short_, 4'b1011);

    // The best candidate has eight hits. The six-hit branch of the upper superlayer lies within
    // 43 and 111 of it and is a duplicate, so the four-hit ghost is sent second.
    strobe_range(990, 1080);
    check_send("slanted send", 1000, 2'b11, {40'hd09f22c0b, 40'h1a01ea2ef3});
    check("slanted issued", model.seeds_issued, 2);
    check("slanted short count", model.branch_short, 5);
    check("slanted sent count", model.seg_sent, 2);

    // one layer per cycle gives a seed for every pair
    model.reset();
    for (int layer = 0; layer < 8; layer++) drive_layer(layer);
    check("serial seeds 0", model.seed_count(0), 3);
    check("serial seed 0 pair 1", model.seed_at(0, 1), 32'h576bb3e9);
    check("serial seed 0 pair 2", model.seed_at(0, 2), 32'h976bb3e8);
    check("serial seed 1 pair 2", model.seed_at(1, 2), 32'h97ebf3e8);
    check("serial extra", model.seed_extra, 0);
    strobe_range(990, 1081);
    check("serial issued", model.seeds_issued, 6);
    foreach (model.gain[i]) model.gain[i] = '0;
  endfunction

  // OTHER TIME BIN
  // Crossing 1011 lies 416 ticks (107 units of drift) before a bin edge. A vertical track 59 units from the
  // even-layer wires has its layer-2 hit moved to the first tick of the next bin, 48 units from the prediction:
  // the other bin is read and the hit passes the cut. At 58 units the edge is 49 units away, so the other bin
  // is not read and the hit, which would fail the cut, is not seen. Layers 5 and 7 stay empty, so only layers
  // 0 and 1 form a seed.
  function void other_bin(int distance, int hits, string name);
    int nbranch;
    bit [39:0] word[4];
    bit [3:0] sent, cut, short_;
    int even = (distance * 256 + 65) / 66;
    int odd  = ((128 - distance) * 256 + 65) / 66;

    model.reset();
    foreach (cells[i]) begin
      cells[i] = 50;
      times[i] = 17'(1011 * 32 + (i % 2 == 1 ? odd : even));
    end
    cells[2] = 50;
    times[2] = 17'(1011 * 32 + 416);
    drive_all(8'b0101_1111);
    check({name, " seeds"}, model.seed_count(0) + model.seed_count(1), 1);
    model.fit_seed(model.seed_at(0, 0), times[0], times[1], nbranch, word, sent, cut, short_);
    check({name, " hits"}, word[2][33:30], hits);
    check({name, " not cut"}, cut[2], 0);
    check({name, " sent"}, sent[2], 1);
    straight_hits();
  endfunction

  // the later cases start from the hits of a vertical track through cell 50
  function void straight_hits();
    foreach (cells[i]) begin
      cells[i] = 50;
      times[i] = 32249;
    end
  endfunction

  // PREDICTION PAST THE DRIFT WINDOW
  // Crossing 1008 starts 512 ticks before a bin edge, so its window lies in one bin. A vertical branch at the
  // edge of cell 61 in layer 2 predicts 4 * 128 = 512 ticks, in the next bin, but its hit is read in the
  // window's own bin.
  function void prediction_past_window();
    int nbranch;
    bit [39:0] word[4];
    bit [3:0] sent, cut, short_;

    model.reset();
    cells[2] = 61;
    times[2] = 17'(1008 * 32 + 480);
    drive_layer(2);
    model.fit_seed({2'd0, 7'd60, 2'd3, 7'd60, 2'd3, 12'd1008}, 1008 * 32 + 497, 1008 * 32, nbranch, word, sent, cut,
                   short_);
    check("past window hits", word[2][33:30], 3);
    check("past window short", short_[2], 1);
    straight_hits();
  endfunction

  // EARLY END
  // The vertical track through cell 50 with its hits in layers 0, 1, 6 and 7 only. Branch (1, 0) of each seed
  // misses four layers, keeps MIN_HITS just within reach and reaches four hits at its last step. The three other
  // branches of each seed miss their fifth layer as well and end there, one step short.
  function void early_end_reached();
    int nbranch;
    bit [39:0] word[4];
    bit [3:0] sent, cut, short_;

    model.reset();
    straight_hits();
    drive_all(8'b1100_0011);
    model.fit_seed(model.seed_at(0, 0), times[0], times[1], nbranch, word, sent, cut, short_);
    check("reached at the last step sent", sent, 4'b0100);
    check("reached at the last step hits", word[2][33:30], 4);
    check("reached at the last step short", short_, 4'b1011);
    strobe_range(990, 1080);
    check("reached issued", model.seeds_issued, 2);
    check("reached short", model.branch_short, 6);
    check("reached cut", model.branch_cut, 0);
    check("reached steps", model.passes.steps, 2 * 6 + 6 * 5);
    check("reached steps left undone", model.passes.short_steps, 6);
    check_send("reached send", 1000, 2'b01, {40'h0, word[2]});
  endfunction

  // Without the layer-6 hit branch (1, 0) can no longer reach four hits after its fifth step and ends there.
  // Its layer-7 hit, moved to 124 units from the wire (481 ticks), lies 60 units off the track and is never
  // read, so the branch counts as short and not as cut. With MIN_HITS 3 the branch reads it and is cut.
  function void early_end_cut_unread();
    int nbranch;
    bit [39:0] word[4];
    bit [3:0] sent, cut, short_;

    model.reset();
    straight_hits();
    times[7] = 32481;
    drive_all(8'b1000_0011);
    check("early end seeds", model.seed_count(0) + model.seed_count(1), 1);
    model.fit_seed(model.seed_at(0, 0), times[0], times[1], nbranch, word, sent, cut, short_);
    check("early end short", short_, 4'b1111);
    check("early end hits", word[2][33:30], 2);
    model.min_hits = 3;
    model.fit_seed(model.seed_at(0, 0), times[0], times[1], nbranch, word, sent, cut, short_);
    check("late hit read with MIN_HITS 3 cut", cut, 4'b0100);
    check("late hit read with MIN_HITS 3 short", short_, 4'b1011);
    model.min_hits = 4;
    strobe_range(990, 1080);
    check("early end issued", model.seeds_issued, 1);
    check("early end short count", model.branch_short, 4);
    check("early end cut count", model.branch_cut, 0);
    check("early end steps", model.passes.steps, 4 * 5);
    check("early end steps left undone", model.passes.short_steps, 4);
    check("early end sent", model.seg_sent, 0);
    straight_hits();
  endfunction

  // LONE PAIR
  function void lone_pair();
    model.reset();
    foreach (cells[i]) begin
      cells[i] = 50;
      times[i] = 32249;
    end
    drive_all(8'b0000_0011);
    check("lone seeds", model.seed_count(0), 1);
    strobe_range(990, 1082);
    check("lone issued", model.seeds_issued, 1);
    check("lone short", model.branch_short, 4);
    check("lone steps", model.passes.steps, 4 * 5);
    check("lone steps left undone", model.passes.short_steps, 4);
    check("lone time-bin retries", model.passes.row1 + model.passes.row3, 0);
    check("lone released once", model.passes_after.size(), 1);
    check("lone sent count", model.seg_sent, 0);
    check_send("lone send", 1000, 2'b00, '0);
  endfunction

  // DUPLICATE RANKING
  // Positions 1000, 1008 and 1016 with a window of 10 send the first and the third in all six orders.
  function void duplicate_ranking();
    bit [39:0] segment[3];
    int orders[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};

    foreach (segment[i]) segment[i] = {6'd1, 4'd6, 14'd100, 16'(1000 + 8 * i)};
    foreach (orders[n]) begin
      model.reset();
      model.dup_pos = 10;
      model.strobe(200);
      for (int k = 0; k < 3; k++) model.enter_segment(200, segment[orders[n][k]], 20);
      model.strobe(280);
      check_send($sformatf("duplicate order %0d", n), 200, 2'b11, {segment[2], segment[0]});
    end

    // a gap equal to the window is a duplicate
    model.reset();
    model.dup_pos = 8;
    model.strobe(200);
    foreach (segment[i]) model.enter_segment(200, segment[i], 20);
    model.strobe(280);
    check_send("duplicate window edge", 200, 2'b11, {segment[2], segment[0]});
    model.dup_pos = 64;
  endfunction

  // ORDER OF MERIT
  // Hits first, then the smaller residual sum, the smaller position and the smaller slope.
  function void order_of_merit();
    bit [39:0] better_sum  = {6'd3, 4'd6, 14'd0, 16'd9000};
    bit [39:0] worse_sum   = {6'd3, 4'd6, 14'd0, 16'd3000};
    bit [39:0] lower_slope = {6'd0, 4'd5, -14'sd40, 16'd6000};
    bit [39:0] upper_slope = {6'd0, 4'd5, 14'd40, 16'd6000};

    model.reset();
    model.strobe(500);
    model.enter_segment(500, worse_sum, 55);
    model.enter_segment(500, better_sum, 50);
    model.strobe(580);
    check_send("merit by sum", 500, 2'b11, {worse_sum, better_sum});

    model.reset();
    model.strobe(500);
    model.enter_segment(500, upper_slope, 7);
    model.enter_segment(500, lower_slope, 7);
    model.strobe(580);
    check_send("merit by slope", 500, 2'b01, {40'h0, lower_slope});
  endfunction

  // FULL ENTRY
  // Of five candidates the four best are kept whatever the order. Three of them are duplicates of
  // the best, so only one word is sent once the fifth and worst one is pushed out.
  function void full_entry();
    bit [39:0] segment[5];
    int sum[5] = '{40, 30, 30, 10, 90};

    segment[0] = {6'd2, 4'd6, 14'd0, 16'd20010};
    segment[1] = {6'd1, 4'd6, 14'd0, 16'd20020};
    segment[2] = {6'd1, 4'd6, 14'd0, 16'd20030};
    segment[3] = {6'd0, 4'd5, 14'd0, 16'd2000};
    segment[4] = {6'd5, 4'd7, 14'd0, 16'd20000};
    for (int first = 0; first < 5; first++) begin
      model.reset();
      model.strobe(10);
      for (int k = 0; k < 5; k++) model.enter_segment(10, segment[(first + k) % 5], sum[(first + k) % 5]);
      check("full overflow", model.rank_overflow, 1);
      model.strobe(90);
      check_send($sformatf("full rotation %0d", first), 10, 2'b01, {40'h0, segment[4]});
    end
  endfunction

  // COUNTERS AND FAN-OUT
  function void counters();
    bit [31:0] word;

    // cells 120 and above are dropped and never paired
    model.reset();
    cells[0] = 120;
    cells[1] = 127;
    times[0] = 32249;
    times[1] = 32249;
    drive_all(8'b0000_0011);
    check("bad cell", model.hit_bad_cell, 2);
    check("bad cell no seed", model.seed_count(0), 0);
    check("bad cell not written", model.bank_word(0, {7'd120, 2'd3}), 0);

    // seed of crossing 1000 met first at age 50
    model.reset();
    model.strobe(1050);
    cells[0] = 50;
    cells[1] = 50;
    drive_all(8'b0000_0011);
    model.strobe(1051);
    check("old seed", model.seed_old, 1);
    check("old seed not issued", model.seeds_issued, 0);

    // age 40 at the crossing current when it was found is still released
    model.reset();
    model.strobe(1040);
    drive_all(8'b0000_0011);
    model.strobe(1041);
    check("oldest seed released", model.seeds_issued, 1);
    check("oldest seed not old", model.seed_old, 0);

    // the mean time rounds towards minus infinity, 31983 + 16 falls in crossing 999
    model.reset();
    times[0] = 32230;
    times[1] = 32230;
    drive_all(8'b0000_0011);
    check("mean time rounding", model.seed_at(0, 0), 32'h196cb3e7);
    times[0] = 32249;
    times[1] = 32249;

    // an entry passed over by a jump of bx_id is freed without a send
    model.reset();
    model.strobe(300);
    model.enter_segment(300, {6'd0, 4'd5, 14'd0, 16'd100}, 0);
    model.strobe(500);
    model.strobe(380);
    check_send("skipped entry", 300, 2'b00, '0);

    // a later hit in the same slot, too far in time from its partner
    model.reset();
    drive_all(8'b0000_0011);
    times[0] = 32249 - 600;
    drive_all(8'b0000_0001);
    check("stale queued", model.seed_count(0), 1);
    strobe_range(1000, 1017);
    check("stale seed", model.seed_stale, 1);
    check("stale not issued", model.seeds_issued, 0);
    times[0] = 32249;

    // a future seed waits without blocking the other queue
    model.reset();
    model.strobe(900);
    drive_all(8'b0000_0011);
    cells[4] = 50;
    cells[5] = 50;
    times[4] = 32249 - 32 * 120;
    times[5] = 32249 - 32 * 120;
    drive_all(8'b0011_0000);
    model.strobe(901);
    check("waiting queue", model.seed_count(0), 1);
    check("other queue served", model.seed_count(1), 0);
    check("other queue issued", model.seeds_issued, 1);
    times[4] = 32249;
    times[5] = 32249;

    // segment later than SEND_DELAY
    model.reset();
    model.send_delay = 20;
    model.strobe(1030);
    foreach (cells[i]) cells[i] = 50;
    drive_all(8'hff);
    strobe_range(1031, 1060);
    check("late segment", model.seg_late, 2);
    check("late not sent", model.seg_sent, 0);
    model.send_delay = 80;

    // the model counts past the register's 0xffff
    model.reset();
    model.hit_bad_cell = 'hfffe;
    cells[0] = 125;
    cells[1] = 125;
    drive_all(8'b0000_0011);
    check("beyond 16 bits", model.hit_bad_cell, 'h10000);

    // slot scrub
    model.reset();
    cells[3] = 10;
    times[3] = 17'(64 * 32 + 5);
    drive_all(8'b0000_1000);
    word = model.bank_word(3, {7'd10, 2'd1});
    check("scrub written", word, {14'b0, 1'b1, 17'(64 * 32 + 5)});
    model.strobe(0);
    check("scrub first strobe", model.bank_word(3, {7'd10, 2'd1}), 0);
    times[3] = 17'(128 * 32 + 5);
    drive_all(8'b0000_1000);
    model.strobe(1);
    check("scrub same period", model.bank_word(3, {7'd10, 2'd2}), {14'b0, 1'b1, 17'(128 * 32 + 5)});
    model.strobe(64);
    check("scrub next period", model.bank_word(3, {7'd10, 2'd2}), 0);

    // reset clears everything except the gain table
    model.gain[7] = 32'h1234;
    model.reset();
    check("reset counters", model.hit_bad_cell + model.seg_sent + model.seeds_issued, 0);
    check("reset gain kept", model.gain[7], 32'h1234);
    model.gain[7] = '0;
  endfunction

  initial begin
    model = new();
    straight_track();
    slanted_track();
    lone_pair();
    other_bin(59, 6, "other bin at the cut");
    other_bin(58, 5, "other bin past the cut");
    prediction_past_window();
    early_end_reached();
    early_end_cut_unread();
    duplicate_ranking();
    order_of_merit();
    full_entry();
    counters();
    if (errors != 0) $fatal(1, "MODEL SELFTEST FAIL: %0d errors", errors);
    $display("MODEL SELFTEST PASS");
    $finish;
  end

endmodule
