// Sighting store and view B matcher that turns reject objects into fire events.
module pairing #(
  parameter int DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        close_a_valid,
  output logic        close_a_ready,
  input  logic [10:0] close_a_x_min,
  input  logic [10:0] close_a_x_max,
  input  logic [7:0]  close_a_rejects,
  input  logic [23:0] close_a_t_first,
  input  logic [23:0] close_a_t_last,
  input  logic        close_b_valid,
  output logic        close_b_ready,
  input  logic [10:0] close_b_x_min,
  input  logic [10:0] close_b_x_max,
  input  logic [7:0]  close_b_rejects,
  input  logic [23:0] close_b_t_first,
  input  logic [23:0] close_b_t_last,
  input  logic [10:0] x_tol,
  input  logic [15:0] win_min,
  input  logic [15:0] win_max,
  input  logic [15:0] nominal,
  input  logic [15:0] ratio,
  input  logic [8:0]  threshold,
  input  logic [15:0] age_limit,
  input  logic [23:0] now,
  output logic        event_valid,
  output logic [23:0] event_time,
  output logic [5:0]  event_first,
  output logic [5:0]  event_last,
  output logic        sight_dropped,
  output logic        sight_aged,
  output logic        unmatched,
  output logic        paired,
  output logic        rejected,
  output logic [7:0]  level,
  output logic        busy
);

  // The minimum tree has 64 leaves, so DEPTH must not exceed 64.
  localparam int LEAVES = 64;
  localparam int GROUPS = LEAVES / 8;

  // Tree node: {valid, key[16:0], slot[5:0]}
  typedef logic [23:0] node_t;

  function automatic node_t best_of(node_t low, node_t high);
    logic take_high;
    take_high = high[23] & (~low[23] | (high[22:6] < low[22:6]));
    return take_high ? high : low;
  endfunction

  // SIGHTING STORE
  logic [DEPTH-1:0] sight_valid;
  logic [23:0]      sight_time [DEPTH];
  logic [10:0]      sight_x_min [DEPTH];
  logic [10:0]      sight_x_max [DEPTH];
  logic [7:0]       sight_rejects [DEPTH];

  // CLOSE ACCEPTANCE
  // A view B close holds the store from stage 1 until its retirement at the end of
  // stage 7. The next close is taken in stage 7 at the earliest, so the store never
  // changes under a close in flight and the per-slot logic needs no pipeline registers.
  logic [9:1] stage;
  logic       store_busy;
  logic       take_a;
  logic       take_b;

  assign store_busy = |stage[6:1];
  assign close_a_ready = clear | ~store_busy;
  assign close_b_ready = clear | (~store_busy & ~close_a_valid);
  assign take_a = close_a_valid & ~store_busy & ~clear;
  assign take_b = close_b_valid & ~store_busy & ~close_a_valid & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (clear) begin
      stage <= '0;
    end else begin
      stage <= {stage[8:1], take_b};
    end
  end

  // View A close register
  logic        a_pending;
  logic [10:0] a_x_min;
  logic [10:0] a_x_max;
  logic [7:0]  a_rejects;
  logic [23:0] a_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pending <= 1'b0;
      a_x_min <= '0;
      a_x_max <= '0;
      a_rejects <= '0;
      a_time <= '0;
    end else begin
      a_pending <= take_a;
      a_x_min <= close_a_x_min;
      a_x_max <= close_a_x_max;
      a_rejects <= close_a_rejects;
      a_time <= close_a_t_first;
    end
  end

  // View B close register, held through stage 7
  logic [10:0] b_x_min;
  logic [10:0] b_x_max;
  logic [7:0]  b_rejects;
  logic [23:0] b_time;
  logic [23:0] b_time_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_x_min <= '0;
      b_x_max <= '0;
      b_rejects <= '0;
      b_time <= '0;
      b_time_last <= '0;
    end else if (take_b) begin
      b_x_min <= close_b_x_min;
      b_x_max <= close_b_x_max;
      b_rejects <= close_b_rejects;
      b_time <= close_b_t_first;
      b_time_last <= close_b_t_last;
    end
  end

  // X BROADCAST
  // Every slot has two comparators, x_min < x_first and x_max < x_second. Stage 1 tests
  // the overlap with (x_first, x_second) = (H, L), where H = xb_max + X_TOL + 1 clamped
  // to 2048 and L = xb_min - X_TOL clamped to 0. Stage 6 swaps the pair and tests the
  // containment with the same comparators.
  logic [11:0] x_sum;
  logic [11:0] x_first;
  logic [11:0] x_second;

  assign x_sum = {1'b0, close_b_x_max} + {1'b0, x_tol};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_first <= '0;
      x_second <= '0;
    end else if (take_b) begin
      x_first <= (x_sum >= 12'd2047) ? 12'd2048 : x_sum + 12'd1;
      x_second <= (close_b_x_min > x_tol) ? {1'b0, close_b_x_min - x_tol} : 12'd0;
    end else if (stage[5]) begin
      x_first <= x_second;
      x_second <= x_first;
    end
  end

  // Key base for stage 1
  logic [16:0] key_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_base <= '0;
    end else begin
      key_base <= close_b_t_first[16:0] - {1'b0, nominal} - 17'd1;
    end
  end

  // TIME WINDOW BROADCAST
  // Every slot tests its t_first against the interval [window_low, window_high], taken
  // modulo 2^24. The same comparators serve the match window in stage 1, the retire
  // window in stage 6 and the age limit in every other cycle. The wrap flag is
  // registered with the bounds to keep the comparison off the broadcast path.
  logic [24:0] match_low;
  logic [24:0] match_high;
  logic [24:0] age_low;
  logic [23:0] retire_low;
  logic [23:0] retire_high;
  logic [23:0] window_low;
  logic [23:0] window_high;
  logic        window_open;
  logic        window_wraps;
  logic        window_age;

  assign match_low = {1'b0, close_b_t_first} - {9'd0, win_max};
  assign match_high = {1'b0, close_b_t_first} - {9'd0, win_min};
  assign age_low = {1'b0, now} - {9'd0, age_limit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= '0;
      window_high <= '0;
      window_open <= 1'b0;
      window_wraps <= 1'b0;
      window_age <= 1'b0;
    end else if (take_b) begin
      window_low <= match_low[23:0];
      window_high <= match_high[23:0];
      window_open <= (win_max >= win_min);
      window_wraps <= match_low[24] & ~match_high[24];
      window_age <= 1'b0;
    end else if (stage[5]) begin
      window_low <= retire_low;
      window_high <= retire_high;
      window_open <= 1'b1;
      window_wraps <= retire_high < retire_low;
      window_age <= 1'b0;
    end else begin
      window_low <= age_low[23:0];
      window_high <= now;
      window_open <= 1'b1;
      window_wraps <= age_low[24];
      window_age <= 1'b1;
    end
  end

  // PER-SLOT COMPARE
  logic [DEPTH-1:0] in_window;
  logic [DEPTH-1:0] below_first;
  logic [DEPTH-1:0] below_second;
  logic [DEPTH-1:0] match;
  logic [16:0]      key [DEPTH];

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      logic        above_low;
      logic        below_high;
      logic [16:0] offset;
      above_low = sight_time[j] >= window_low;
      below_high = sight_time[j] <= window_high;
      in_window[j] = window_open & (window_wraps ? (above_low | below_high) : (above_low & below_high));
      below_first[j] = {1'b0, sight_x_min[j]} < x_first;
      below_second[j] = {1'b0, sight_x_max[j]} < x_second;
      match[j] = sight_valid[j] & in_window[j] & below_first[j] & ~below_second[j];
      // offset = d - NOMINAL - 1. The key orders by |d - NOMINAL| and puts the larger d
      // first on a tie, with no absolute value: a one's complement of the offset.
      offset = key_base - sight_time[j][16:0];
      key[j] = {offset[15:0] ^ {16{offset[16]}}, ~offset[16]};
    end
  end

  // Leaf registers: the matches are kept for the retire test of stage 6
  logic [DEPTH-1:0] matched_slot;
  logic [16:0]      leaf_key [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matched_slot <= '0;
    end else if (stage[1]) begin
      matched_slot <= match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < DEPTH; j++) begin
        leaf_key[j] <= '0;
      end
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        leaf_key[j] <= key[j];
      end
    end
  end

  // MINIMUM TREE
  // Two levels a cycle in stages 2 to 4, with registers after levels 2, 4 and 6.
  node_t leaf [LEAVES];
  node_t level1 [32];
  node_t level2 [16];
  node_t level3 [8];
  node_t level4 [4];
  node_t level5 [2];
  node_t best;

  always_comb begin
    for (int j = 0; j < LEAVES; j++) begin
      leaf[j] = '0;
    end
    for (int j = 0; j < DEPTH; j++) begin
      leaf[j] = {matched_slot[j], leaf_key[j], 6'(j)};
    end
    for (int i = 0; i < 32; i++) begin
      level1[i] = best_of(leaf[2*i], leaf[2*i+1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        level2[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        level2[i] <= best_of(level1[2*i], level1[2*i+1]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      level3[i] = best_of(level2[2*i], level2[2*i+1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        level4[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        level4[i] <= best_of(level3[2*i], level3[2*i+1]);
      end
    end
  end

  always_comb begin
    level5[0] = best_of(level4[0], level4[1]);
    level5[1] = best_of(level4[2], level4[3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
    end else begin
      best <= best_of(level5[0], level5[1]);
    end
  end

  // BEST INTERVAL
  // From the key: d_best = NOMINAL + 1 + k if the key is odd, NOMINAL - k if even, and
  // NOMINAL - d_best is the 24-bit flip below, so each retire bound needs one adder.
  logic [15:0] best_step;
  logic        best_above;
  logic [23:0] best_flip;
  logic [23:0] time_minus_nominal;
  logic [23:0] last_minus_nominal;

  assign best_step = best[22:7];
  assign best_above = best[6];
  assign best_flip = {24{best_above}} ^ {8'd0, best_step};
  assign retire_low = time_minus_nominal + best_flip;
  assign retire_high = last_minus_nominal + best_flip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_minus_nominal <= '0;
      last_minus_nominal <= '0;
    end else begin
      time_minus_nominal <= b_time - {8'd0, nominal};
      last_minus_nominal <= b_time_last - {8'd0, nominal};
    end
  end

  logic        best_valid;
  logic [5:0]  best_slot;
  logic [15:0] best_interval;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_slot <= '0;
      best_interval <= '0;
    end else begin
      best_valid <= best[23];
      best_slot <= best[5:0];
      best_interval <= nominal + 16'd1 + (best_step ^ {16{~best_above}});
    end
  end

  // RETIREMENT
  logic [DEPTH-1:0] retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire <= '0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        retire[j] <= best_valid & ((best_slot == 6'(j)) | (matched_slot[j] & in_window[j] & ~below_first[j] & below_second[j]));
      end
    end
  end

  // REJECT SUM
  // Groups of eight slots are summed in stage 7, the groups and rb in stage 8.
  logic [10:0] group_next [GROUPS];
  logic [10:0] group_sum [GROUPS];
  logic [14:0] total_next;
  logic [14:0] reject_total;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = '0;
      for (int j = 8 * g; j < 8 * g + 8; j++) begin
        if (j < DEPTH) begin
          group_next[g] = group_next[g] + (retire[j] ? {3'd0, sight_rejects[j]} : 11'd0);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] <= group_next[g];
      end
    end
  end

  // PREDICTION MULTIPLIER
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [31:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      product <= '0;
    end else begin
      product_low <= ratio * best_interval[7:0];
      product_high <= ratio * best_interval[15:8];
      product <= {8'd0, product_low} + {product_high, 8'd0};
    end
  end

  // RESULT PIPELINE
  logic        matched_7;
  logic        matched_8;
  logic        matched_9;
  logic [7:0]  rejects_8;
  logic [23:0] time_8;
  logic [5:0]  first_8;
  logic [5:0]  last_8;
  logic [5:0]  first_9;
  logic [5:0]  last_9;
  logic [23:0] fire_time;
  logic        reject_9;

  always_comb begin
    total_next = {7'd0, rejects_8};
    for (int g = 0; g < GROUPS; g++) begin
      total_next = total_next + {4'd0, group_sum[g]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matched_7 <= 1'b0;
      matched_8 <= 1'b0;
      matched_9 <= 1'b0;
      rejects_8 <= '0;
      time_8 <= '0;
      first_8 <= '0;
      last_8 <= '0;
      first_9 <= '0;
      last_9 <= '0;
      reject_total <= '0;
      fire_time <= '0;
    end else begin
      matched_7 <= best_valid;
      matched_8 <= matched_7;
      matched_9 <= matched_8;
      rejects_8 <= b_rejects;
      time_8 <= b_time;
      first_8 <= b_x_min[10:5];
      last_8 <= b_x_max[10:5];
      first_9 <= first_8;
      last_9 <= last_8;
      reject_total <= total_next;
      fire_time <= time_8 + {4'd0, product[31:12]};
    end
  end

  assign reject_9 = stage[9] & matched_9 & (reject_total >= {6'd0, threshold}) & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_time <= '0;
      event_first <= '0;
      event_last <= '0;
      unmatched <= 1'b0;
      paired <= 1'b0;
      rejected <= 1'b0;
    end else begin
      event_valid <= reject_9;
      event_time <= fire_time;
      event_first <= first_9;
      event_last <= last_9;
      unmatched <= stage[9] & ~matched_9 & ~clear;
      paired <= stage[9] & matched_9 & ~clear;
      rejected <= reject_9;
    end
  end

  // STORE WRITE, RETIRE AND AGEING
  // A slot is aged out only while no view B close holds the store. The age flags are
  // one cycle old, so they are masked with the current valid bits.
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] write_slot;
  logic             store_full;
  logic             a_write;
  logic [DEPTH-1:0] aged;
  logic [DEPTH-1:0] aged_candidates;
  logic [DEPTH-1:0] age_slot;
  logic             age_allowed;
  logic             age_any;
  logic [DEPTH-1:0] retire_slot;

  assign store_full = &sight_valid;
  assign a_write = a_pending & ~store_full & ~clear;
  assign free_slot = ~sight_valid;
  assign write_slot = (free_slot & (~free_slot + 1'b1)) & {DEPTH{a_write}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aged <= '0;
    end else if (window_age && !clear) begin
      aged <= sight_valid & ~in_window;
    end else begin
      aged <= '0;
    end
  end

  assign age_allowed = ~clear & ~|stage[7:1];
  assign aged_candidates = aged & sight_valid & {DEPTH{age_allowed}};
  assign age_slot = aged_candidates & (~aged_candidates + 1'b1);
  assign age_any = |aged_candidates;
  assign retire_slot = retire & {DEPTH{stage[7]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sight_valid <= '0;
    end else if (clear) begin
      sight_valid <= '0;
    end else begin
      sight_valid <= (sight_valid & ~retire_slot & ~age_slot) | write_slot;
    end
  end

  // Each slot has its own clock gate, opened only by a write into it, so the sighting
  // fields need no hold multiplexers.
  for (genvar j = 0; j < DEPTH; j++) begin : g_slot
    logic        slot_clk;
    logic [23:0] time_q;
    logic [10:0] x_min_q;
    logic [10:0] x_max_q;
    logic [7:0]  rejects_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write_slot[j]),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        time_q <= '0;
        x_min_q <= '0;
        x_max_q <= '0;
        rejects_q <= '0;
      end else begin
        time_q <= a_time;
        x_min_q <= a_x_min;
        x_max_q <= a_x_max;
        rejects_q <= a_rejects;
      end
    end

    assign sight_time[j] = time_q;
    assign sight_x_min[j] = x_min_q;
    assign sight_x_max[j] = x_max_q;
    assign sight_rejects[j] = rejects_q;
  end

  // STATUS
  logic [7:0] stored;

  always_comb begin
    stored = '0;
    for (int j = 0; j < DEPTH; j++) begin
      stored = stored + {7'd0, sight_valid[j]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      sight_dropped <= 1'b0;
      sight_aged <= 1'b0;
    end else begin
      level <= stored;
      sight_dropped <= a_pending & store_full & ~clear;
      sight_aged <= age_any;
    end
  end

  assign busy = a_pending | (|stage);

endmodule
