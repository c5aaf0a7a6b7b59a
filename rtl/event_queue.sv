// Time-sorted fire queue with a one-cycle insert and head removal.
module event_queue #(
  parameter int DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        ins_valid,
  input  logic [23:0] ins_time,
  input  logic [5:0]  ins_first,
  input  logic [5:0]  ins_last,
  input  logic [23:0] now,
  output logic        fire_valid,
  output logic [5:0]  fire_first,
  output logic [5:0]  fire_last,
  output logic        dropped,
  output logic [7:0]  level
);

  // NEW EVENT REGISTER
  // The event is registered once here, at the centre of the block, so that its fan-out
  // to every comparator starts from a flop.
  logic        new_valid;
  logic [23:0] new_time;
  logic [5:0]  new_first;
  logic [5:0]  new_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_time <= '0;
      new_first <= '0;
      new_last <= '0;
    end else begin
      new_valid <= ins_valid & ~clear;
      new_time <= ins_time;
      new_first <= ins_first;
      new_last <= ins_last;
    end
  end

  // ENTRIES
  logic [DEPTH-1:0] entry_valid;
  logic [23:0]      entry_time [DEPTH];
  logic [5:0]       entry_first [DEPTH];
  logic [5:0]       entry_last [DEPTH];

  // Insert position: the new event goes before entry i when entry i is empty or the
  // new time is earlier. An equal time is not earlier, so the new event goes behind.
  logic [DEPTH:0] goes_before;
  logic [23:0]    new_minus_entry [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      new_minus_entry[i] = new_time - entry_time[i];
      goes_before[i] = ~entry_valid[i] | new_minus_entry[i][23];
    end
    goes_before[DEPTH] = 1'b1;
  end

  // Head removal
  logic [23:0] now_minus_head;

  assign now_minus_head = now - entry_time[0];
  assign fire_valid = entry_valid[0] & ~now_minus_head[23] & ~clear;
  assign fire_first = entry_first[0];
  assign fire_last = entry_last[0];

  // Source of every entry. A removal shifts the queue toward the head and the insert
  // is then placed in the shifted queue, so entry i chooses among entries i-1, i, i+1
  // and the new event.
  logic [DEPTH-1:0] before_self;
  logic [DEPTH-1:0] before_ahead;
  logic [DEPTH-1:0] shifted_self;
  logic [DEPTH-1:0] shifted_ahead;
  logic [DEPTH-1:0] take_new;
  logic [DEPTH-1:0] take_prev;
  logic [DEPTH-1:0] take_next;

  assign before_self = goes_before[DEPTH-1:0];
  assign before_ahead = {goes_before[DEPTH-2:0], 1'b0};
  assign shifted_self = goes_before[DEPTH:1];
  assign shifted_ahead = {goes_before[DEPTH-1:1], 1'b0};

  always_comb begin
    take_new = '0;
    take_prev = '0;
    take_next = '0;
    if (fire_valid) begin
      if (new_valid) begin
        take_new = shifted_self & ~shifted_ahead;
        take_next = ~shifted_self & ~shifted_ahead;
      end else begin
        take_next = '1;
      end
    end else if (new_valid) begin
      take_new = before_self & ~before_ahead;
      take_prev = before_ahead;
    end
  end

  // Neighbours, with an empty entry behind the last
  logic [DEPTH-1:0] prev_valid;
  logic [23:0]      prev_time [DEPTH];
  logic [5:0]       prev_first [DEPTH];
  logic [5:0]       prev_last [DEPTH];
  logic [DEPTH-1:0] next_valid;
  logic [23:0]      next_time [DEPTH];
  logic [5:0]       next_first [DEPTH];
  logic [5:0]       next_last [DEPTH];

  assign prev_valid = {entry_valid[DEPTH-2:0], 1'b0};
  assign next_valid = {1'b0, entry_valid[DEPTH-1:1]};

  always_comb begin
    prev_time[0] = entry_time[0];
    prev_first[0] = entry_first[0];
    prev_last[0] = entry_last[0];
    for (int i = 1; i < DEPTH; i++) begin
      prev_time[i] = entry_time[i-1];
      prev_first[i] = entry_first[i-1];
      prev_last[i] = entry_last[i-1];
    end
    for (int i = 0; i < DEPTH - 1; i++) begin
      next_time[i] = entry_time[i+1];
      next_first[i] = entry_first[i+1];
      next_last[i] = entry_last[i+1];
    end
    next_time[DEPTH-1] = entry_time[DEPTH-1];
    next_first[DEPTH-1] = entry_first[DEPTH-1];
    next_last[DEPTH-1] = entry_last[DEPTH-1];
  end

  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (new_valid | fire_valid | clear),
    .test_enable (test_enable),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_time[i] <= '0;
        entry_first[i] <= '0;
        entry_last[i] <= '0;
      end
    end else if (clear) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (take_new[i]) begin
          entry_valid[i] <= 1'b1;
          entry_time[i] <= new_time;
          entry_first[i] <= new_first;
          entry_last[i] <= new_last;
        end else if (take_prev[i]) begin
          entry_valid[i] <= prev_valid[i];
          entry_time[i] <= prev_time[i];
          entry_first[i] <= prev_first[i];
          entry_last[i] <= prev_last[i];
        end else if (take_next[i]) begin
          entry_valid[i] <= next_valid[i];
          entry_time[i] <= next_time[i];
          entry_first[i] <= next_first[i];
          entry_last[i] <= next_last[i];
        end
      end
    end
  end

  // LEVEL AND OVERFLOW
  // A full queue without a removal loses its latest event, either the last entry or
  // the new event itself.
  logic full;
  logic accepted;

  assign full = entry_valid[DEPTH-1];
  assign accepted = new_valid & (fire_valid | ~full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      dropped <= 1'b0;
    end else if (clear) begin
      level <= '0;
      dropped <= 1'b0;
    end else begin
      level <= level + 8'(accepted) - 8'(fire_valid);
      dropped <= new_valid & ~fire_valid & full;
    end
  end

endmodule
