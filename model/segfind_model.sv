`timescale 1ns/1ps

package segfind_model_pkg;

  localparam int FIT_SENT  = 0;
  localparam int FIT_CUT   = 1;
  localparam int FIT_SHORT = 2;

  // Lane passes of one branch or of many. A step is one layer visit and starts with its row-0 pass.
  typedef struct packed {
    int steps;
    int row1;
    int row2;
    int row3;
    int cut_steps;                              // steps that cut branches leave undone
    int short_steps;                            // steps that branches ending early leave undone
  } pass_count_t;

  class segfind_model;

    // REGISTERS
    int drift_max = 493, vdrift = 66, res_cut = 48, min_hits = 4, cell_margin = 16, release_delay = 17,
        seed_max_age = 40, send_delay = 80, dup_pos = 64, dup_slope = 256;
    bit [31:0] gain[256];

    // COUNTERS
    // The counts do not stop at 0xFFFF, so a testbench clips them when it compares with the registers.
    int hit_bad_cell, seed_extra, seed_old, seed_stale, branch_cut, branch_short, rank_overflow, seg_sent,
        seeds_issued;
    int seg_late;                               // only with SEND_DELAY at or below SEED_MAX_AGE

    // PASSES
    pass_count_t passes;                        // branches of released seeds
    pass_count_t passes_after[$];               // running totals after each released seed

    // HIT PATH
    bit [31:0] bank[8*512];                     // layer * 512 + {cell, bin}
    bit        window_valid[8*4];               // layer * 4 + age, age 0 newest
    bit [6:0]  window_cell[8*4];
    bit [16:0] window_time[8*4];
    bit [31:0] seed_queue[2][$];

    // CROSSING
    // A seed reaches the head of an empty queue at the seventh edge after its hits are sampled, and
    // the crossing of a strobe sampled at edge E holds from edge E + 1. So a seed whose hits are
    // sampled at edge E is first looked at with the last crossing strobed up to edge E + 6.
    localparam int HEAD_EDGES = 7;

    bit        crossing_valid;
    bit [11:0] crossing;
    int        preferred_queue;
    longint    push_edge[2][$];                 // hit edges of the newest seeds of each queue

    // RANKING
    bit        entry_live[4096];
    int        entry_count[4096];
    bit [39:0] entry_word[4096*4];              // crossing * 4 + candidate
    int        entry_sum[4096*4];
    int        live_tags[$];

    // SENT WORDS
    bit [1:0]  sent_valid[4096];
    bit [79:0] sent_data[4096];
    int        sent_stamp[4096];                // strobe count at the send, 0 for none
    int        strobe_count;

    function new();
      reset();
    endfunction

    // RESET
    function void reset();
      foreach (bank[i]) bank[i] = '0;
      foreach (window_valid[i]) begin
        window_valid[i] = 0;
        window_cell[i]  = '0;
        window_time[i]  = '0;
      end
      seed_queue[0].delete();
      seed_queue[1].delete();
      push_edge[0].delete();
      push_edge[1].delete();
      crossing_valid  = 0;
      crossing        = '0;
      preferred_queue = 0;
      foreach (entry_live[i]) begin
        entry_live[i]  = 0;
        entry_count[i] = 0;
        sent_valid[i]  = '0;
        sent_data[i]   = '0;
        sent_stamp[i]  = 0;
      end
      live_tags.delete();
      strobe_count  = 0;
      hit_bad_cell  = 0;
      seed_extra    = 0;
      seed_old      = 0;
      seed_stale    = 0;
      branch_cut    = 0;
      branch_short  = 0;
      rank_overflow = 0;
      seg_sent      = 0;
      seeds_issued  = 0;
      seg_late      = 0;
      passes        = '0;
      passes_after.delete();
    endfunction

    function void reset_registers();
      drift_max     = 493;
      vdrift        = 66;
      res_cut       = 48;
      min_hits      = 4;
      cell_margin   = 16;
      release_delay = 17;
      seed_max_age  = 40;
      send_delay    = 80;
      dup_pos       = 64;
      dup_slope     = 256;
    endfunction

    // ARITHMETIC
    static function int field(int value, int width);
      return value & ((1 << width) - 1);
    endfunction

    static function int signed17(int value);
      int bits = value & 'h1ffff;
      return (bits >= 'h10000) ? bits - 'h20000 : bits;
    endfunction

    static function int wrap18(int value);
      int bits = value & 'h3ffff;
      return (bits >= 'h20000) ? bits - 'h40000 : bits;
    endfunction

    static function int magnitude(int value);
      return (value < 0) ? -value : value;
    endfunction

    static function int limit(int value, int low, int high);
      return (value < low) ? low : (value > high) ? high : value;
    endfunction

    static function int wire_position(int layer, int number);
      return 256 * number + 128 + 128 * (layer % 2);
    endfunction

    static function int height(int layer);
      return (layer < 4) ? layer : layer + 16;
    endfunction

    static function int lever(int layer);
      return height(layer) - 12;
    endfunction

    static function int age(bit [11:0] now, bit [11:0] then);
      return int'(12'(now - then));
    endfunction

    static function int bin(int tick);
      return (tick >> 11) & 3;
    endfunction

    // Layer visited at a step of a branch of global pair 0 to 5.
    static function int step_layer(int pair, int step);
      case (pair)
        0: return 2 + step;
        1: return (step == 0) ? 0 : 2 + step;
        2: return (step == 0) ? 1 : (step == 1) ? 0 : 2 + step;
        3: return (step < 2) ? 6 + step : 5 - step;
        4: return (step == 0) ? 4 : (step == 1) ? 7 : 5 - step;
        default: return 5 - step;
      endcase
    endfunction

    function bit [31:0] bank_word(int layer, bit [8:0] addr);
      return bank[layer * 512 + int'(addr)];
    endfunction

    // SEED FINDING
    function bit compatible(int layer_a, int cell_a, int time_a, int cell_b, int time_b);
      int drift = field(drift_max, 9);
      int offset = wire_position(layer_a + 1, cell_b) - wire_position(layer_a, cell_a);
      return magnitude(offset) == 128 && magnitude(signed17(time_b - time_a)) <= drift;
    endfunction

    function bit [11:0] seed_crossing(int time_a, int time_b);
      int drift = field(drift_max, 9);
      // Shift apart from the masked sum, where the unsigned mask would make >>> a logical shift.
      int half  = (signed17(time_b - time_a) - drift) >>> 1;
      int start = (time_a + half) & 'h1ffff;
      return 12'(((start + 16) & 'h1ffff) >> 5);
    endfunction

    function bit [31:0] make_seed(int pair, int cell_a, int time_a, int cell_b, int time_b);
      return {2'(pair), 7'(cell_a), 2'(bin(time_a)), 7'(cell_b), 2'(bin(time_b)),
              seed_crossing(time_a, time_b)};
    endfunction

    function void find_seed(int superlayer, bit accepted[8], bit [6:0] hit_cell[8], bit [16:0] tm[8],
                            longint edge_number = -1);
      int found = 0;
      bit [31:0] seed;

      for (int pair = 0; pair < 3; pair++) begin
        int a = 4 * superlayer + pair;
        int b = a + 1;

        // Candidate 0 pairs the two new hits, 1 to 4 the new hit of a with W[0] to W[3] of b, and 5 to 8
        // W[0] to W[3] of a with the new hit of b. Index -1 below stands for the new hit.
        for (int candidate = 0; candidate < 9; candidate++) begin
          int from_a = (candidate < 5) ? -1 : candidate - 5;
          int from_b = (candidate >= 1 && candidate <= 4) ? candidate - 1 : -1;
          bit usable = ((from_a < 0) ? accepted[a] : window_valid[4*a+from_a]) &&
                       ((from_b < 0) ? accepted[b] : window_valid[4*b+from_b]);
          int cell_a = (from_a < 0) ? int'(hit_cell[a]) : int'(window_cell[4*a+from_a]);
          int time_a = (from_a < 0) ? int'(tm[a]) : int'(window_time[4*a+from_a]);
          int cell_b = (from_b < 0) ? int'(hit_cell[b]) : int'(window_cell[4*b+from_b]);
          int time_b = (from_b < 0) ? int'(tm[b]) : int'(window_time[4*b+from_b]);

          if (usable && compatible(a, cell_a, time_a, cell_b, time_b)) begin
            if (found == 0) seed = make_seed(pair, cell_a, time_a, cell_b, time_b);
            found++;
          end
        end
      end

      if (found > 0) begin
        seed_queue[superlayer].push_back(seed);
        if (edge_number >= 0) push_edge[superlayer].push_back(edge_number);
        seed_extra += found - 1;
      end
    endfunction

    // HIT INPUT
    // edge_number is the core edge that samples the hits, or -1 when the caller does not count edges.
    function void hit_cycle(bit [7:0] valid, bit [6:0] hit_cell[8], bit [16:0] tm[8], longint edge_number = -1);
      bit accepted[8];

      for (int layer = 0; layer < 8; layer++) begin
        accepted[layer] = valid[layer] && hit_cell[layer] < 120;
        if (valid[layer] && hit_cell[layer] >= 120) hit_bad_cell++;
        if (accepted[layer]) bank[layer * 512 + 4 * int'(hit_cell[layer]) + bin(int'(tm[layer]))] = {14'b0, 1'b1, tm[layer]};
      end

      find_seed(0, accepted, hit_cell, tm, edge_number);
      find_seed(1, accepted, hit_cell, tm, edge_number);

      for (int layer = 0; layer < 8; layer++)
        if (accepted[layer]) begin
          for (int k = 3; k > 0; k--) begin
            window_valid[4*layer+k] = window_valid[4*layer+k-1];
            window_cell[4*layer+k]  = window_cell[4*layer+k-1];
            window_time[4*layer+k]  = window_time[4*layer+k-1];
          end
          window_valid[4*layer] = 1;
          window_cell[4*layer]  = hit_cell[layer];
          window_time[4*layer]  = tm[layer];
        end
    endfunction

    // FIT
    // A hit in the upper bin lies at least first_high from the wire, one in the lower bin at most last_low, and
    // it passes the cut only within cut of the predicted distance.
    static function bit other_bin_reached(bit upper, int last_low, int first_high, int distance, int cut);
      return upper ? first_high <= distance + cut : last_low >= distance - cut;
    endfunction

    function void fit_branch(int superlayer, bit [31:0] seed, int time_a, int time_b, int side_a, int side_b,
                             output bit [39:0] word, output int sum, output int outcome, output pass_count_t tally);
      int drift  = field(drift_max, 9);
      int speed  = field(vdrift, 8);
      int cut    = field(res_cut, 10);
      int margin = field(cell_margin, 7);
      int pair   = 3 * superlayer + int'(seed[31:30]);
      int a      = 4 * superlayer + int'(seed[31:30]);
      int b      = a + 1;
      int t0     = int'(seed[11:0]) << 5;
      int da     = limit(signed17(time_a - t0), 0, 511);
      int db     = limit(signed17(time_b - t0), 0, 511);
      int ra     = (da * speed) >> 8;
      int rb     = (db * speed) >> 8;
      int xa     = wire_position(a, int'(seed[29:23])) + (side_a != 0 ? ra : -ra);
      int xb     = wire_position(b, int'(seed[20:14])) + (side_b != 0 ? rb : -rb);
      int slope  = wrap18((xb - xa) * 64);
      int x0     = wrap18(xa - (xb - xa) * height(a));
      int hits   = 2;
      int used   = (1 << a) | (1 << b);

      sum   = 0;
      word  = '0;
      tally = '0;

      for (int step = 0; step < 6; step++) begin
        int layer = step_layer(pair, step);
        int xp    = x0 + ((slope * height(layer)) >>> 6);
        int u     = xp - 128 * (layer % 2);
        int cp    = u >>> 8;
        int f     = u - 256 * cp;
        bit near  = f < margin || 255 - f < margin;
        int cn    = (f >= 128) ? cp + 1 : cp - 1;
        int tp    = (t0 + 4 * magnitude(f - 128)) & 'h1ffff;
        int blo   = bin(t0);
        int bhi   = bin((t0 + drift) & 'h1ffff);
        bit straddle = blo != bhi;
        int bp    = straddle ? bin(tp) : blo;
        int ba    = (bp == blo) ? bhi : blo;
        int boundary   = 2048 - (t0 & 2047);       // ticks from t0 to the first tick of bin bhi
        int last_low   = ((boundary - 1) * speed) >> 8;
        int first_high = (boundary * speed) >> 8;
        bit other_cp   = straddle && other_bin_reached(ba == bhi, last_low, first_high, magnitude(f - 128), cut);
        bit other_cn   = straddle && other_bin_reached(ba == bhi, last_low, first_high, 256 - magnitude(f - 128), cut);
        bit found = 0;
        int found_cell, dt;

        // retry rows in order
        for (int retry = 0; retry < 4 && !found; retry++) begin
          int c       = (retry < 2) ? cp : cn;
          int row_bin = (retry == 0 || retry == 2) ? bp : ba;
          bit [31:0] content;
          if (retry == 1 && !other_cp) continue;
          if (retry == 2 && !near) continue;
          if (retry == 3 && !(near && other_cn)) continue;
          case (retry)
            0: tally.steps++;
            1: tally.row1++;
            2: tally.row2++;
            default: tally.row3++;
          endcase
          if (c < 0 || c > 119) continue;
          content = bank[layer * 512 + 4 * c + row_bin];
          dt = signed17(int'(content[16:0]) - t0);
          if (content[17] && dt >= 0 && dt <= drift) begin
            found      = 1;
            found_cell = c;
          end
        end

        if (found) begin
          int d   = (dt * speed) >> 8;
          int w   = wire_position(layer, found_cell);
          bit lat = xp >= w;
          int hx  = lat ? w + d : w - d;
          int res = hx - xp;
          bit [31:0] g;
          int gp, gs, gt, shift;

          if (magnitude(res) > cut) begin
            outcome = FIT_CUT;
            tally.cut_steps = 5 - step;
            return;
          end

          g     = gain[8'(used | (1 << layer))];
          gp    = int'(g[9:0]);
          gs    = int'(g[19:10]);
          gt    = int'(g[29:20]);
          shift = (gt * res) >>> 10;
          x0    = wrap18(x0 + ((gp * res) >>> 10));
          slope = wrap18(slope + ((gs * res * lever(layer)) >>> 8));
          t0    = (t0 + (lat ? shift : -shift)) & 'h1ffff;
          hits++;
          sum   = (sum + magnitude(res) > 1023) ? 1023 : sum + magnitude(res);
          used  = used | (1 << layer);
        end

        // Ends as soon as MIN_HITS is out of reach, so a later hit that would fail the cut is never read.
        if (!found && hits + 5 - step < field(min_hits, 4)) begin
          tally.short_steps = 5 - step;
          break;
        end
      end

      word = {6'((sum >> 4) > 63 ? 63 : sum >> 4), 4'(hits), 14'(limit(slope, -8192, 8191)),
              16'(limit(x0, 0, 65535))};
      outcome = (hits >= field(min_hits, 4)) ? FIT_SENT : FIT_SHORT;
    endfunction

    // BOTH BINS IN ONE PASS
    // Passes of one branch when every other-bin request is served, as in a bank without writes. The result is
    // fit_branch's, so only the rows are walked here. The velocity is VDRIFT, which holds for a zero offset table.
    function bit word_hit(int layer, int c, int row_bin, int t0, output int dt);
      bit [31:0] content;
      dt = 0;
      if (c < 0 || c > 119) return 0;
      content = bank[layer * 512 + 4 * c + row_bin];
      dt = signed17(int'(content[16:0]) - t0);
      return content[17] && dt >= 0 && dt <= field(drift_max, 9);
    endfunction

    function int served_passes(int superlayer, bit [31:0] seed, int time_a, int time_b, int side_a, int side_b);
      int drift  = field(drift_max, 9);
      int speed  = field(vdrift, 8);
      int cut    = field(res_cut, 10);
      int margin = field(cell_margin, 7);
      int pair   = 3 * superlayer + int'(seed[31:30]);
      int a      = 4 * superlayer + int'(seed[31:30]);
      int b      = a + 1;
      int t0     = int'(seed[11:0]) << 5;
      int ra     = (limit(signed17(time_a - t0), 0, 511) * speed) >> 8;
      int rb     = (limit(signed17(time_b - t0), 0, 511) * speed) >> 8;
      int xa     = wire_position(a, int'(seed[29:23])) + (side_a != 0 ? ra : -ra);
      int xb     = wire_position(b, int'(seed[20:14])) + (side_b != 0 ? rb : -rb);
      int slope  = wrap18((xb - xa) * 64);
      int x0     = wrap18(xa - (xb - xa) * height(a));
      int hits   = 2;
      int used   = (1 << a) | (1 << b);
      int count  = 0;

      for (int step = 0; step < 6; step++) begin
        int layer = step_layer(pair, step);
        int xp    = x0 + ((slope * height(layer)) >>> 6);
        int u     = xp - 128 * (layer % 2);
        int cp    = u >>> 8;
        int f     = u - 256 * cp;
        bit near  = f < margin || 255 - f < margin;
        int cn    = (f >= 128) ? cp + 1 : cp - 1;
        int tp    = (t0 + 4 * magnitude(f - 128)) & 'h1ffff;
        int blo   = bin(t0);
        int bhi   = bin((t0 + drift) & 'h1ffff);
        bit straddle = blo != bhi;
        int bp    = straddle ? bin(tp) : blo;
        int ba    = (bp == blo) ? bhi : blo;
        int boundary   = 2048 - (t0 & 2047);
        int last_low   = ((boundary - 1) * speed) >> 8;
        int first_high = (boundary * speed) >> 8;
        bit other_cp   = straddle && other_bin_reached(ba == bhi, last_low, first_high, magnitude(f - 128), cut);
        bit other_cn   = straddle && other_bin_reached(ba == bhi, last_low, first_high, 256 - magnitude(f - 128), cut);
        bit alone = 0, read_both[2] = '{0, 0};
        bit found = 0;
        int found_cell, dt;

        for (int retry = 0; retry < 4 && !found; retry++) begin
          int c       = (retry < 2) ? cp : cn;
          int row_bin = (retry == 0 || retry == 2) ? bp : ba;
          int other_dt;
          if (retry == 1 && (!other_cp || read_both[0])) continue;
          if (retry == 2 && !near) continue;
          if (retry == 3 && (!(near && other_cn) || read_both[1])) continue;
          count++;
          if (word_hit(layer, c, row_bin, t0, dt)) begin
            found      = 1;
            found_cell = c;
          end else if (retry % 2 == 0 && straddle && !alone && c >= 0 && c <= 119) begin
            if (word_hit(layer, c, ba, t0, other_dt)) begin
              int w   = wire_position(layer, c);
              int d   = (other_dt * speed) >> 8;
              int res = (xp >= w ? w + d : w - d) - xp;
              if (magnitude(res) > cut) begin
                // not taken: the row is read again alone
                alone = 1;
                count++;
              end else begin
                found      = 1;
                found_cell = c;
                dt         = other_dt;
              end
            end else read_both[retry / 2] = 1;
          end
        end

        if (found) begin
          int d   = (dt * speed) >> 8;
          int w   = wire_position(layer, found_cell);
          bit lat = xp >= w;
          int res = (lat ? w + d : w - d) - xp;
          bit [31:0] g;
          int shift;
          if (magnitude(res) > cut) return count;
          g     = gain[8'(used | (1 << layer))];
          shift = (int'(g[29:20]) * res) >>> 10;
          x0    = wrap18(x0 + ((int'(g[9:0]) * res) >>> 10));
          slope = wrap18(slope + ((int'(g[19:10]) * res * lever(layer)) >>> 8));
          t0    = (t0 + (lat ? shift : -shift)) & 'h1ffff;
          hits++;
          used  = used | (1 << layer);
        end

        if (!found && hits + 5 - step < field(min_hits, 4)) break;
      end
      return count;
    endfunction

    function void fit_seed(bit [31:0] seed_word, bit [16:0] ta, bit [16:0] tb, output int nbranch,
                           output bit [39:0] word[4], output bit [3:0] sent, output bit [3:0] cut,
                           output bit [3:0] short_, input int superlayer = 0);
      nbranch = 0;
      sent    = '0;
      cut     = '0;
      short_  = '0;
      foreach (word[i]) word[i] = '0;
      if (seed_word[31:30] == 2'd3 || superlayer < 0 || superlayer > 1) return;

      nbranch = 4;
      for (int branch = 0; branch < 4; branch++) begin
        int sum, outcome;
        pass_count_t tally;
        fit_branch(superlayer, seed_word, int'(ta), int'(tb), branch >> 1, branch & 1, word[branch], sum, outcome,
                   tally);
        sent[branch]   = outcome == FIT_SENT;
        cut[branch]    = outcome == FIT_CUT;
        short_[branch] = outcome == FIT_SHORT;
      end
    endfunction

    // FAN-OUT
    function void release_seed(int superlayer, bit [31:0] seed);
      int a = 4 * superlayer + int'(seed[31:30]);
      int b = a + 1;
      bit [31:0] word_a = bank[a * 512 + 4 * int'(seed[29:23]) + int'(seed[22:21])];
      bit [31:0] word_b = bank[b * 512 + 4 * int'(seed[20:14]) + int'(seed[13:12])];
      int drift = field(drift_max, 9);

      if (!word_a[17] || !word_b[17] ||
          magnitude(signed17(int'(word_b[16:0]) - int'(word_a[16:0]))) > drift ||
          seed_crossing(int'(word_a[16:0]), int'(word_b[16:0])) != seed[11:0]) begin
        seed_stale++;
        return;
      end

      seeds_issued++;
      for (int branch = 0; branch < 4; branch++) begin
        bit [39:0] word;
        int sum, outcome;
        pass_count_t tally;
        fit_branch(superlayer, seed, int'(word_a[16:0]), int'(word_b[16:0]), branch >> 1, branch & 1, word, sum, outcome,
                   tally);
        passes.steps       += tally.steps;
        passes.row1        += tally.row1;
        passes.row2        += tally.row2;
        passes.row3        += tally.row3;
        passes.cut_steps   += tally.cut_steps;
        passes.short_steps += tally.short_steps;
        case (outcome)
          FIT_CUT:   branch_cut++;
          FIT_SHORT: branch_short++;
          default:   enter_segment(seed[11:0], word, sum);
        endcase
      end
      passes_after.push_back(passes);
    endfunction

    // 0 for a seed to release, 1 to discard, 2 to keep waiting
    // An age of 2048 or more is a crossing in the future and is discarded with the old seeds.
    function int seed_action(bit [31:0] seed);
      int seed_age = age(crossing, seed[11:0]);
      if (seed_age >= field(release_delay, 7) && seed_age <= field(seed_max_age, 7)) return 0;
      if (seed_age > field(seed_max_age, 7)) return 1;
      return 2;
    endfunction

    // Only the first visible seeds of each queue are looked at. Old heads leave both queues without
    // turns, and the preferred queue changes on a release alone.
    function void fan_out(inout int visible[2], input bit releases = 1);
      bit progress = 1;
      while (progress) begin
        progress = 0;
        for (int queue = 0; queue < 2; queue++)
          while (visible[queue] > 0 && seed_action(seed_queue[queue][0]) == 1) begin
            void'(seed_queue[queue].pop_front());
            visible[queue]--;
            seed_old++;
          end
        for (int k = 0; k < 2 && releases && !progress; k++) begin
          int queue = (preferred_queue + k) % 2;
          if (visible[queue] > 0 && seed_action(seed_queue[queue][0]) == 0) begin
            bit [31:0] seed = seed_queue[queue].pop_front();
            visible[queue]--;
            release_seed(queue, seed);
            preferred_queue = 1 - queue;
            progress = 1;
          end
        end
      end
    endfunction

    // Seeds of each queue that stand at the head, or would in an empty queue, by the cycle after the
    // edge that samples a strobe. The newer ones are first looked at with a later crossing.
    function void seeds_before(longint strobe_edge, output int visible[2]);
      for (int queue = 0; queue < 2; queue++) begin
        int hidden = 0;
        while (push_edge[queue].size() > 0 && push_edge[queue][0] + HEAD_EDGES <= strobe_edge)
          void'(push_edge[queue].pop_front());
        if (strobe_edge >= 0) hidden = push_edge[queue].size();
        visible[queue] = seed_queue[queue].size() - hidden;
        if (visible[queue] < 0) visible[queue] = 0;
      end
    endfunction

    // RANKING
    static function bit better(bit [39:0] word_a, int sum_a, bit [39:0] word_b, int sum_b);
      if (word_a[33:30] != word_b[33:30]) return word_a[33:30] > word_b[33:30];
      if (sum_a != sum_b) return sum_a < sum_b;
      if (word_a[15:0] != word_b[15:0]) return word_a[15:0] < word_b[15:0];
      return $signed(word_a[29:16]) < $signed(word_b[29:16]);
    endfunction

    function bit duplicate(bit [39:0] word_a, bit [39:0] word_b);
      int position_gap = magnitude(int'(word_a[15:0]) - int'(word_b[15:0]));
      int slope_gap    = magnitude(int'($signed(word_a[29:16])) - int'($signed(word_b[29:16])));
      return position_gap <= field(dup_pos, 10) && slope_gap <= field(dup_slope, 10);
    endfunction

    function void enter_segment(bit [11:0] bx, bit [39:0] word, int sum);
      int base = 4 * int'(bx);
      int worst;

      // An age of 2048 or more is a crossing in the future, which is late too.
      if (crossing_valid) begin
        int segment_age = age(crossing, bx);
        if (segment_age >= field(send_delay, 7)) begin
          seg_late++;
          return;
        end
      end

      if (!entry_live[bx]) begin
        entry_live[bx]  = 1;
        entry_count[bx] = 0;
        live_tags.push_back(int'(bx));
      end

      if (entry_count[bx] < 4) begin
        entry_word[base + entry_count[bx]] = word;
        entry_sum[base + entry_count[bx]]  = sum;
        entry_count[bx]++;
        return;
      end

      rank_overflow++;
      worst = 0;
      for (int k = 1; k < 4; k++)
        if (better(entry_word[base + worst], entry_sum[base + worst], entry_word[base + k], entry_sum[base + k]))
          worst = k;
      if (better(word, sum, entry_word[base + worst], entry_sum[base + worst])) begin
        entry_word[base + worst] = word;
        entry_sum[base + worst]  = sum;
      end
    endfunction

    function void send(bit [11:0] bx);
      bit [1:0]  valid = '0;
      bit [79:0] data  = '0;
      int        kept[$];

      if (entry_live[bx]) begin
        int base = 4 * int'(bx);
        int first = 0;
        int second = -1;
        for (int k = 1; k < entry_count[bx]; k++)
          if (better(entry_word[base + k], entry_sum[base + k], entry_word[base + first], entry_sum[base + first]))
            first = k;
        for (int k = 0; k < entry_count[bx]; k++)
          if (k != first && !duplicate(entry_word[base + k], entry_word[base + first]))
            if (second < 0 || better(entry_word[base + k], entry_sum[base + k],
                                     entry_word[base + second], entry_sum[base + second]))
              second = k;
        valid[0]     = 1;
        data[39:0]   = entry_word[base + first];
        if (second >= 0) begin
          valid[1]   = 1;
          data[79:40] = entry_word[base + second];
        end
        entry_live[bx] = 0;
      end

      // Entries skipped by a jump of bx_id, and those of a crossing in the future after a step back, are
      // freed unsent.
      foreach (live_tags[i]) begin
        int tag_age = age(crossing, 12'(live_tags[i]));
        if (entry_live[live_tags[i]] && tag_age <= field(send_delay, 7))
          kept.push_back(live_tags[i]);
        else
          entry_live[live_tags[i]] = 0;
      end
      live_tags = kept;

      sent_valid[bx] = valid;
      sent_data[bx]  = data;
      sent_stamp[bx] = strobe_count;
      seg_sent += int'(valid[0]) + int'(valid[1]);
    endfunction

    // CROSSING
    // The whole slot is cleared at the strobe that starts a period. The block spreads the scrub over
    // the period, which differs only for hits written into that slot meanwhile.
    function void scrub(int slot);
      for (int layer = 0; layer < 8; layer++)
        for (int c = 0; c < 120; c++)
          bank[layer * 512 + 4 * c + slot] = '0;
    endfunction

    // edge_number is the core edge that samples the strobe, or -1 when the caller does not count edges.
    function void strobe(bit [11:0] bx, longint edge_number = -1);
      int visible[2];

      // Seeds that stood at the head before this strobe took effect meet the previous crossing first,
      // and only those meet the new one at this strobe.
      seeds_before(edge_number, visible);
      if (crossing_valid) fan_out(visible);

      if (!crossing_valid || bx[7:6] != crossing[7:6]) scrub((int'(bx[7:6]) + 1) % 4);
      crossing_valid = 1;
      crossing       = bx;
      strobe_count++;

      fan_out(visible);
      send(12'(bx - 12'(field(send_delay, 7))));
    endfunction

    // Discards between strobes, called once a cycle after the cycle's hits and strobe with the edge
    // that samples them. Seeds at the head by the next edge are looked at with the current crossing.
    // Releases still wait for the next strobe, which some tests use to take a seed out first.
    function void cycle(longint edge_number);
      int visible[2];
      if (!crossing_valid) return;
      seeds_before(edge_number + 1, visible);
      fan_out(visible, 0);
    endfunction

    function void expected(bit [11:0] bx, output bit [1:0] valid, output bit [79:0] data);
      valid = '0;
      data  = '0;
      if (sent_stamp[bx] != 0 && strobe_count - sent_stamp[bx] < 2048) begin
        valid = sent_valid[bx];
        data  = sent_data[bx];
      end
    endfunction

    // INSPECTION
    function int seed_count(int superlayer);
      return seed_queue[superlayer].size();
    endfunction

    function bit [31:0] seed_at(int superlayer, int index);
      return seed_queue[superlayer][index];
    endfunction

  endclass

endpackage
