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

  // The store is read one row of LANES slots a cycle. Slot j is lane j % LANES of row
  // j / LANES, so a sweep in row order visits the slots in ascending order. Four rows
  // at any depth keep a view B close with both sweeps within the linker's read-ahead
  // bound.
  localparam int ROWS = 4;
  localparam int LANES = (DEPTH + ROWS - 1) / ROWS;
  localparam int SLOTS = ROWS * LANES;
  localparam int ROW_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [1:0] {
    MODE_NONE,
    MODE_MATCH,
    MODE_RETIRE,
    MODE_AGE
  } mode_t;

  typedef enum logic [2:0] {
    CLOSE_IDLE,
    CLOSE_MATCH,
    CLOSE_DRAIN,
    CLOSE_SETTLE,
    CLOSE_BEST,
    CLOSE_RETIRE
  } close_t;

  // SIGHTING STORE
  // A slot keeps t_first modulo 2^17. Ageing removes a sighting within AGE_LIMIT ticks
  // plus a few cycles, and a view B object lasts fewer than 65,536 ticks, so every
  // interval or age that a lane forms lies within 2^16 of the range it is tested
  // against, and the upper bits would never change a result.
  logic [DEPTH-1:0] stored;
  logic [SLOTS-1:0] sight_valid;
  logic [16:0]      sight_time [SLOTS];
  logic [10:0]      sight_x_min [SLOTS];
  logic [10:0]      sight_x_max [SLOTS];
  logic [7:0]       sight_rejects [SLOTS];
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] retire_slot;
  logic [SLOTS-1:0] age_slot;
  logic [SLOTS-1:0] matched_slot;

  assign sight_valid = SLOTS'(stored);

  // CLOSE ACCEPTANCE
  // A view A close is taken into a register and written in the next cycle that no view
  // B close holds the store, so that it is neither seen by the sweep nor dropped by a
  // store that the retire sweep is about to free. A view B close is taken only with
  // that register empty.
  close_t      close_state;
  mode_t       read_mode;
  mode_t       s2_mode;
  logic        take_a;
  logic        take_b;
  logic        a_held;
  logic        a_write;
  logic        a_leaves;
  logic [10:0] a_x_min;
  logic [10:0] a_x_max;
  logic [7:0]  a_rejects;
  logic [16:0] a_time;
  logic        a_gclk;

  assign a_leaves = a_held & (close_state == CLOSE_IDLE) & (s2_mode != MODE_RETIRE);
  assign close_a_ready = clear | ~a_held | a_leaves;
  assign close_b_ready = clear | ((close_state == CLOSE_IDLE) & ~close_a_valid & ~a_held);
  assign take_a = close_a_valid & (~a_held | a_leaves) & ~clear;
  assign take_b = close_b_valid & (close_state == CLOSE_IDLE) & ~close_a_valid & ~a_held & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_held <= 1'b0;
    end else if (clear) begin
      a_held <= 1'b0;
    end else begin
      a_held <= take_a | (a_held & ~a_leaves);
    end
  end

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (take_a),
    .test_enable (test_enable),
    .gclk        (a_gclk)
  );

  always_ff @(posedge a_gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_x_min <= '0;
      a_x_max <= '0;
      a_rejects <= '0;
      a_time <= '0;
    end else begin
      a_x_min <= close_a_x_min;
      a_x_max <= close_a_x_max;
      a_rejects <= close_a_rejects;
      a_time <= close_a_t_first[16:0];
    end
  end

  // View B close context, held until the close reaches its best match. The span of
  // an object is below 2^16 ticks.
  logic [23:0] b_time;
  logic [16:0] b_retire_low;
  logic [7:0]  b_rejects;
  logic [5:0]  b_first;
  logic [5:0]  b_last;
  logic [15:0] span;

  assign span = close_b_t_last[15:0] - close_b_t_first[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_time <= '0;
      b_retire_low <= '0;
      b_rejects <= '0;
      b_first <= '0;
      b_last <= '0;
    end else if (take_b) begin
      b_time <= close_b_t_first;
      b_retire_low <= -{1'b0, span};
      b_rejects <= close_b_rejects;
      b_first <= close_b_x_min[10:5];
      b_last <= close_b_x_max[10:5];
    end
  end

  // LANE SETTINGS
  // Every lane forms f = base - t_first and tests low <= f <= high as 17-bit signed
  // numbers. The match uses f = d - NOMINAL - 1, the retire test f = d_j - d_best and
  // the age test f = TIME - t_first. The x bounds are (H, L) for the overlap test and
  // (L, H) for the containment test, with H = xb_max + X_TOL + 1 (at most 2048) and
  // L = xb_min - X_TOL (at least 0).
  logic [16:0] lane_base;
  logic [16:0] lane_low;
  logic [16:0] lane_high;
  logic [11:0] x_bound_min;
  logic [11:0] x_bound_max;

  logic [16:0] match_base;
  logic [16:0] match_low;
  logic [16:0] match_high;
  logic [11:0] x_sum;
  logic [11:0] x_high;
  logic [11:0] x_low;

  assign match_base = close_b_t_first[16:0] - {1'b0, nominal} - 17'd1;
  assign match_low = {1'b0, win_min} - {1'b0, nominal} - 17'd1;
  assign match_high = {1'b0, win_max} - {1'b0, nominal} - 17'd1;
  assign x_sum = {1'b0, close_b_x_max} + {1'b0, x_tol} + 12'd1;
  assign x_high = (x_sum > 12'd2048) ? 12'd2048 : x_sum;
  assign x_low = (close_b_x_min > x_tol) ? {1'b0, close_b_x_min - x_tol} : 12'd0;

  // Best match so far
  logic                 best_valid;
  logic [16:0]          best_key;
  logic [ROW_BITS-1:0]  best_row;
  logic [LANE_BITS-1:0] best_lane;

  // d_best - NOMINAL - 1 from the key, and what follows from it
  logic [16:0] best_offset;
  logic [15:0] best_interval;
  logic [16:0] retire_base;

  assign best_offset = best_key[0] ? {1'b0, best_key[16:1]} : {1'b1, ~best_key[16:1]};
  assign best_interval = nominal + 16'd1 + best_offset[15:0];
  assign retire_base = lane_base - best_offset;

  // SWEEP CONTROL
  // A sweep reads the rows of a pending mask in ascending order: every row holding a
  // sighting for the match and for ageing, every row holding a match for the retire
  // test. Stage 1 reads the row and runs the lane tests, stage 2 combines the lanes.
  // Ageing sweeps run back to back while no view B close holds the store.
  logic [ROW_BITS-1:0] read_row;
  logic                read_last;
  logic [ROWS-1:0]     pending;
  logic [ROWS-1:0]     row_stored;
  logic [ROWS-1:0]     row_matched;
  logic                tail_free;

  // Lowest set flag as a one-hot mask, and the row number of a one-hot mask
  function automatic logic [ROWS-1:0] lowest(input logic [ROWS-1:0] flags);
    return flags & (~flags + 1'b1);
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(input logic [ROWS-1:0] one_hot);
    row_of = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (one_hot[r]) begin
        row_of = row_of | ROW_BITS'(r);
      end
    end
  endfunction

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_stored[r] = |sight_valid[r*LANES +: LANES];
      row_matched[r] = |matched_slot[r*LANES +: LANES];
    end
  end

  logic [ROWS-1:0] sweep_rows;
  logic [ROWS-1:0] sweep_first;
  logic [ROWS-1:0] pending_first;

  assign sweep_rows = (close_state == CLOSE_BEST) ? row_matched : row_stored;
  assign sweep_first = lowest(sweep_rows);
  assign pending_first = lowest(pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_state <= CLOSE_IDLE;
      read_row <= '0;
      read_mode <= MODE_NONE;
      read_last <= 1'b0;
      pending <= '0;
      lane_base <= '0;
      lane_low <= '0;
      lane_high <= '0;
      x_bound_min <= '0;
      x_bound_max <= '0;
    end else if (clear) begin
      close_state <= CLOSE_IDLE;
      read_mode <= MODE_NONE;
      read_last <= 1'b0;
      pending <= '0;
    end else begin
      case (close_state)
        CLOSE_IDLE: begin
          if (take_b) begin
            lane_base <= match_base;
            lane_low <= match_low;
            lane_high <= match_high;
            x_bound_min <= x_high;
            x_bound_max <= x_low;
            read_row <= row_of(sweep_first);
            read_last <= (sweep_rows == sweep_first);
            pending <= sweep_rows & ~sweep_first;
            if (sweep_rows != '0) begin
              close_state <= CLOSE_MATCH;
              read_mode <= MODE_MATCH;
            end else begin
              close_state <= CLOSE_DRAIN;
              read_mode <= MODE_NONE;
            end
          end else begin
            lane_base <= now[16:0];
            lane_low <= '0;
            lane_high <= {1'b0, age_limit};
            read_last <= 1'b0;
            if (pending != '0) begin
              read_row <= row_of(pending_first);
              read_mode <= MODE_AGE;
              pending <= pending & ~pending_first;
            end else begin
              read_row <= row_of(sweep_first);
              read_mode <= (sweep_rows != '0) ? MODE_AGE : MODE_NONE;
              pending <= sweep_rows & ~sweep_first;
            end
          end
        end
        CLOSE_MATCH, CLOSE_RETIRE: begin
          if (read_last) begin
            close_state <= (close_state == CLOSE_MATCH) ? CLOSE_DRAIN : CLOSE_IDLE;
            read_mode <= MODE_NONE;
            read_last <= 1'b0;
          end else begin
            read_row <= row_of(pending_first);
            read_last <= (pending == pending_first);
            pending <= pending & ~pending_first;
          end
        end
        CLOSE_DRAIN: begin
          close_state <= CLOSE_SETTLE;
        end
        CLOSE_SETTLE: begin
          close_state <= CLOSE_BEST;
        end
        CLOSE_BEST: begin
          if (tail_free) begin
            if (best_valid) begin
              close_state <= CLOSE_RETIRE;
              lane_base <= retire_base;
              lane_low <= b_retire_low;
              lane_high <= '0;
              x_bound_min <= x_bound_max;
              x_bound_max <= x_bound_min;
              read_row <= row_of(sweep_first);
              read_last <= (sweep_rows == sweep_first);
              pending <= sweep_rows & ~sweep_first;
              read_mode <= MODE_RETIRE;
            end else begin
              close_state <= CLOSE_IDLE;
            end
          end
        end
        default: begin
          close_state <= CLOSE_IDLE;
        end
      endcase
    end
  end

  // STAGE 1: ROW READ AND LANE TESTS
  // Each lane reads its own column of the store.
  logic [LANES-1:0] row_valid [ROWS];
  logic [LANES-1:0] row_flags [ROWS];
  logic [LANES-1:0] read_valid;
  logic [16:0]      read_time [LANES];
  logic [10:0]      read_x_min [LANES];
  logic [10:0]      read_x_max [LANES];
  logic [7:0]       read_rejects [LANES];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_valid[r] = sight_valid[r*LANES +: LANES];
      row_flags[r] = matched_slot[r*LANES +: LANES];
    end
  end

  assign read_valid = row_valid[read_row];

  for (genvar l = 0; l < LANES; l++) begin : g_column
    logic [16:0] column_time [ROWS];
    logic [10:0] column_x_min [ROWS];
    logic [10:0] column_x_max [ROWS];
    logic [7:0]  column_rejects [ROWS];

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign column_time[r] = sight_time[r*LANES + l];
      assign column_x_min[r] = sight_x_min[r*LANES + l];
      assign column_x_max[r] = sight_x_max[r*LANES + l];
      assign column_rejects[r] = sight_rejects[r*LANES + l];
    end

    assign read_time[l] = column_time[read_row];
    assign read_x_min[l] = column_x_min[read_row];
    assign read_x_max[l] = column_x_max[read_row];
    assign read_rejects[l] = column_rejects[read_row];
  end

  logic [LANES-1:0] lane_hit;
  logic [16:0]      lane_data [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [16:0] offset;
      logic        in_range;
      logic        below_min;
      logic        below_max;
      logic [16:0] key;

      offset = lane_base - read_time[l];
      in_range = ($signed(offset) >= $signed(lane_low)) & ($signed(offset) <= $signed(lane_high));
      below_min = {1'b0, read_x_min[l]} < x_bound_min;
      below_max = {1'b0, read_x_max[l]} < x_bound_max;

      // The offset's one's complement magnitude with its sign below orders by
      // |d - NOMINAL| and puts the larger d first on a tie.
      key = {offset[15:0] ^ {16{offset[16]}}, ~offset[16]};

      case (read_mode)
        MODE_MATCH: lane_hit[l] = read_valid[l] & in_range & below_min & ~below_max;
        MODE_RETIRE: lane_hit[l] = in_range & ~below_min & below_max;
        MODE_AGE: lane_hit[l] = read_valid[l] & ~in_range;
        default: lane_hit[l] = 1'b0;
      endcase
      lane_data[l] = (read_mode == MODE_RETIRE) ? {9'd0, read_rejects[l]} : key;
    end
  end

  logic [ROW_BITS-1:0] s2_row;
  logic                s2_last;
  logic [LANES-1:0]    s2_hit;
  logic [16:0]         s2_data [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_mode <= MODE_NONE;
      s2_row <= '0;
      s2_last <= 1'b0;
      s2_hit <= '0;
      for (int l = 0; l < LANES; l++) begin
        s2_data[l] <= '0;
      end
    end else begin
      s2_mode <= clear ? MODE_NONE : read_mode;
      s2_row <= read_row;
      s2_last <= read_last;
      s2_hit <= lane_hit;
      for (int l = 0; l < LANES; l++) begin
        s2_data[l] <= lane_data[l];
      end
    end
  end

  // STAGE 2: MINIMUM OVER THE ROW AND RUNNING BEST
  // A lower lane wins a tie, and so does an earlier row, which is the lower slot.
  logic                 row_best_valid;
  logic [16:0]          row_best_key;
  logic [LANE_BITS-1:0] row_best_lane;

  always_comb begin
    logic [LANES-1:0]     node_valid;
    logic [16:0]          node_key [LANES];
    logic [LANE_BITS-1:0] node_lane [LANES];

    for (int l = 0; l < LANES; l++) begin
      node_valid[l] = s2_hit[l];
      node_key[l] = s2_data[l];
      node_lane[l] = LANE_BITS'(l);
    end
    for (int step = 1; step < LANES; step = step * 2) begin
      for (int l = 0; l + step < LANES; l = l + 2 * step) begin
        if (node_valid[l + step] && (!node_valid[l] || node_key[l + step] < node_key[l])) begin
          node_valid[l] = 1'b1;
          node_key[l] = node_key[l + step];
          node_lane[l] = node_lane[l + step];
        end
      end
    end
    row_best_valid = node_valid[0];
    row_best_key = node_key[0];
    row_best_lane = node_lane[0];
  end

  // The row's best is registered before it meets the running best, which
  // costs one cycle a sweep and keeps the lane tree out of that compare.
  logic                 s3_match;
  logic                 s3_valid;
  logic [16:0]          s3_key;
  logic [ROW_BITS-1:0]  s3_row;
  logic [LANE_BITS-1:0] s3_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_match <= 1'b0;
      s3_valid <= 1'b0;
      s3_key <= '0;
      s3_row <= '0;
      s3_lane <= '0;
    end else begin
      s3_match <= ~clear & (s2_mode == MODE_MATCH);
      s3_valid <= row_best_valid;
      s3_key <= row_best_key;
      s3_row <= s2_row;
      s3_lane <= row_best_lane;
    end
  end

  logic best_load;
  logic best_gclk;

  assign best_load = ~clear & ~take_b & s3_match & s3_valid & (~best_valid | (s3_key < best_key));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (clear || take_b) begin
      best_valid <= 1'b0;
    end else if (best_load) begin
      best_valid <= 1'b1;
    end
  end

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (test_enable),
    .gclk        (best_gclk)
  );

  always_ff @(posedge best_gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_key <= '0;
      best_row <= '0;
      best_lane <= '0;
    end else begin
      best_key <= s3_key;
      best_row <= s3_row;
      best_lane <= s3_lane;
    end
  end

  // Match flags of a row are written when its match result is in stage 2, and all are
  // cleared when a view B close is taken, because the sweep skips empty rows.
  for (genvar r = 0; r < ROWS; r++) begin : g_matched
    logic             matched_gclk;
    logic [LANES-1:0] flags_q;

    clock_gate u_matched_gate (
      .clk         (clk),
      .enable      (take_b | clear | ((s2_mode == MODE_MATCH) & (s2_row == ROW_BITS'(r)))),
      .test_enable (test_enable),
      .gclk        (matched_gclk)
    );

    always_ff @(posedge matched_gclk or negedge rst_n) begin
      if (!rst_n) begin
        flags_q <= '0;
      end else begin
        flags_q <= s2_hit & {LANES{(s2_mode == MODE_MATCH) & ~take_b & ~clear}};
      end
    end

    assign matched_slot[r*LANES +: LANES] = flags_q;
  end

  // Retirement of the row: the best match, and every other match that passed the test
  localparam int HALF = LANES / 2;

  logic [LANES-1:0] row_retire;
  logic [10:0]      sum_low;
  logic [10:0]      sum_high;

  always_comb begin
    logic [LANES-1:0] flags;

    flags = row_flags[s2_row];
    sum_low = '0;
    sum_high = '0;
    for (int l = 0; l < LANES; l++) begin
      row_retire[l] = (s2_mode == MODE_RETIRE) & flags[l]
                    & (s2_hit[l] | ((s2_row == best_row) & (LANE_BITS'(l) == best_lane)));
      if (l < HALF) begin
        sum_low = sum_low + (row_retire[l] ? {3'd0, s2_data[l][7:0]} : 11'd0);
      end else begin
        sum_high = sum_high + (row_retire[l] ? {3'd0, s2_data[l][7:0]} : 11'd0);
      end
    end
  end

  // The two halves of the row's reject sum are registered before they meet the
  // running sum, which keeps each adder small.
  logic        s3_retire;
  logic        s3_last;
  logic [10:0] s3_sum_low;
  logic [10:0] s3_sum_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_retire <= 1'b0;
      s3_last <= 1'b0;
      s3_sum_low <= '0;
      s3_sum_high <= '0;
    end else begin
      s3_retire <= ~clear & (s2_mode == MODE_RETIRE);
      s3_last <= s2_last;
      s3_sum_low <= sum_low;
      s3_sum_high <= sum_high;
    end
  end

  // Ageing removes the lowest aged slot of the row, and only while no view B close holds
  // the store. Other aged slots of the row are found on a later round. The row may have
  // been read again while the previous removal was in stage 2, so a slot counts only if
  // it is still stored.
  logic [LANES-1:0] row_aged;
  logic             age_any;

  always_comb begin
    logic [LANES-1:0] still;

    still = row_valid[s2_row];
    row_aged = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if ((s2_mode == MODE_AGE) && s2_hit[l] && still[l]) begin
        row_aged = '0;
        row_aged[l] = 1'b1;
      end
    end
    if (close_state != CLOSE_IDLE || clear) begin
      row_aged = '0;
    end
  end

  assign age_any = |row_aged;

  always_comb begin
    retire_slot = '0;
    age_slot = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (s2_row == ROW_BITS'(r)) begin
        retire_slot[r*LANES +: LANES] = row_retire & {LANES{~clear}};
        age_slot[r*LANES +: LANES] = row_aged;
      end
    end
  end

  // RESULT
  // A close leaves its best-match stage for the result stage, which sums the rejects of
  // the retire sweep, multiplies RATIO by d_best two bits a cycle, turns t_first into
  // the fire time in place and then reports.
  typedef enum logic [2:0] {
    RESULT_FREE,
    RESULT_SUM,
    RESULT_DECIDE,
    RESULT_FIRE,
    RESULT_UNMATCHED
  } result_t;

  result_t     result_state;
  logic [8:0]  result_rejects;
  logic [23:0] result_time;
  logic [5:0]  result_first;
  logic [5:0]  result_last;
  logic [3:0]  multiply_count;
  logic [15:0] product_high;
  logic [15:0] product_low;
  logic [17:0] product_step;
  logic [12:0] rejects_next;
  logic        hand_over;
  logic        report;
  logic        report_reject;
  logic        fire_step;
  logic        sum_step;
  logic        target_gclk;
  logic        time_gclk;
  logic        rejects_gclk;

  assign hand_over = (close_state == CLOSE_BEST) & tail_free & ~clear;
  assign product_step = {2'd0, product_high} + (product_low[0] ? {2'd0, ratio} : 18'd0)
                      + (product_low[1] ? {1'b0, ratio, 1'b0} : 18'd0);
  assign rejects_next = {4'd0, result_rejects} + {2'd0, s3_sum_low} + {2'd0, s3_sum_high};

  always_comb begin
    report = 1'b0;
    report_reject = 1'b0;
    case (result_state)
      RESULT_UNMATCHED: report = 1'b1;
      RESULT_DECIDE: report = (result_rejects < threshold);
      RESULT_FIRE: begin
        report = 1'b1;
        report_reject = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign tail_free = (result_state == RESULT_FREE) | report;
  assign fire_step = (result_state == RESULT_DECIDE) & (multiply_count == 4'd0) & ~report;
  assign sum_step = (result_state == RESULT_SUM) & s3_retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_state <= RESULT_FREE;
    end else if (clear) begin
      result_state <= RESULT_FREE;
    end else if (hand_over) begin
      result_state <= best_valid ? RESULT_SUM : RESULT_UNMATCHED;
    end else begin
      if (report) begin
        result_state <= RESULT_FREE;
      end else if (fire_step) begin
        result_state <= RESULT_FIRE;
      end
      if (sum_step && s3_last) begin
        result_state <= RESULT_DECIDE;
      end
    end
  end

  // Valve range
  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (hand_over),
    .test_enable (test_enable),
    .gclk        (target_gclk)
  );

  always_ff @(posedge target_gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_first <= '0;
      result_last <= '0;
    end else begin
      result_first <= b_first;
      result_last <= b_last;
    end
  end

  // Fire time
  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (hand_over | (~clear & fire_step)),
    .test_enable (test_enable),
    .gclk        (time_gclk)
  );

  always_ff @(posedge time_gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_time <= '0;
    end else if (hand_over) begin
      result_time <= b_time;
    end else begin
      result_time <= result_time + {4'd0, product_high, product_low[15:12]};
    end
  end

  // Reject sum
  clock_gate u_rejects_gate (
    .clk         (clk),
    .enable      (hand_over | (~clear & sum_step)),
    .test_enable (test_enable),
    .gclk        (rejects_gclk)
  );

  always_ff @(posedge rejects_gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_rejects <= '0;
    end else if (hand_over) begin
      result_rejects <= {1'b0, b_rejects};
    end else begin
      // The sum saturates at 511, which is still at or above any threshold.
      result_rejects <= (rejects_next > 13'd511) ? 9'd511 : rejects_next[8:0];
    end
  end

  // Shift-add multiplier, started with d_best in the low half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_count <= '0;
      product_high <= '0;
      product_low <= '0;
    end else if (hand_over) begin
      multiply_count <= 4'd8;
      product_high <= '0;
      product_low <= best_interval;
    end else if (multiply_count != 4'd0) begin
      multiply_count <= multiply_count - 4'd1;
      product_high <= product_step[17:2];
      product_low <= {product_step[1:0], product_low[15:2]};
    end
  end

  // The results are valid in the cycle of their report.
  assign event_valid = report_reject & ~clear;
  assign event_time = result_time;
  assign event_first = result_first;
  assign event_last = result_last;
  assign unmatched = report & (result_state == RESULT_UNMATCHED) & ~clear;
  assign paired = report & ((result_state == RESULT_DECIDE) | (result_state == RESULT_FIRE)) & ~clear;
  assign rejected = report_reject & ~clear;

  // STORE WRITE
  // The first free slot: the lowest row with a free slot, then its lowest free lane
  logic             store_full;
  logic [ROWS-1:0]  row_free;
  logic [ROWS-1:0]  free_row;
  logic [LANES-1:0] free_lanes;
  logic [LANES-1:0] free_lane;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_free[r] = ~&row_valid[r];
    end
  end

  assign free_row = lowest(row_free);
  assign free_lanes = ~row_valid[row_of(free_row)];
  assign free_lane = free_lanes & (~free_lanes + 1'b1);
  assign store_full = &stored;
  assign a_write = a_leaves & ~store_full;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      write_slot[r*LANES +: LANES] = free_lane & {LANES{a_write & free_row[r]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (clear) begin
      stored <= '0;
    end else begin
      stored <= (stored & ~retire_slot[DEPTH-1:0] & ~age_slot[DEPTH-1:0]) | write_slot[DEPTH-1:0];
    end
  end

  // Each slot has its own clock gate, opened only by a write into it, so the sighting
  // fields need no hold multiplexers.
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    if (j < DEPTH) begin : g_used
      logic        slot_gclk;
      logic [16:0] time_q;
      logic [10:0] x_min_q;
      logic [10:0] x_max_q;
      logic [7:0]  rejects_q;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (write_slot[j]),
        .test_enable (test_enable),
        .gclk        (slot_gclk)
      );

      always_ff @(posedge slot_gclk or negedge rst_n) begin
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
    end else begin : g_unused
      assign sight_time[j] = '0;
      assign sight_x_min[j] = '0;
      assign sight_x_max[j] = '0;
      assign sight_rejects[j] = '0;
    end
  end

  // STATUS
  logic [LANE_BITS+1:0] removed;

  always_comb begin
    removed = (LANE_BITS + 2)'(age_any);
    for (int l = 0; l < LANES; l++) begin
      removed = removed + (LANE_BITS + 2)'(row_retire[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      sight_dropped <= 1'b0;
      sight_aged <= 1'b0;
    end else if (clear) begin
      level <= '0;
      sight_dropped <= 1'b0;
      sight_aged <= 1'b0;
    end else begin
      level <= level + 8'(a_write) - 8'(removed);
      sight_dropped <= a_leaves & store_full;
      sight_aged <= age_any;
    end
  end

  assign busy = a_held | (close_state != CLOSE_IDLE) | (result_state != RESULT_FREE) | (s2_mode == MODE_MATCH)
              | (s2_mode == MODE_RETIRE) | s3_match | s3_retire;

endmodule
