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
  // Only the sign of the difference is needed, so each entry compares the lower 23 bits
  // (the borrow into bit 23) instead of subtracting.
  logic [DEPTH:0] goes_before;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic borrow;
      borrow = new_time[22:0] < entry_time[i][22:0];
      goes_before[i] = ~entry_valid[i] | ((new_time[23] == entry_time[i][23]) ? borrow : ~borrow);
    end
    goes_before[DEPTH] = 1'b1;
  end

  // HEAD REMOVAL
  logic head_borrow;

  always_comb begin
    logic [22:0] chain;
    chain[0] = ~now[0] & entry_time[0][0];
    for (int b = 1; b < 23; b++) begin
      chain[b] = (now[b] ^ entry_time[0][b]) ? entry_time[0][b] : chain[b-1];
    end
    head_borrow = chain[22];
  end

  assign fire_valid = entry_valid[0] & ~(now[23] ^ entry_time[0][23] ^ head_borrow) & ~clear;
  assign fire_first = entry_first[0];
  assign fire_last = entry_last[0];

  // Source of every entry. A removal shifts the queue toward the head and the insert
  // is then placed in the shifted queue, where the removed head no longer counts. The
  // insert flags are monotonic along the sorted queue, so on a removal the entries
  // ahead of the insert position move and the rest hold, and without one the entries
  // behind it move.
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] take_new;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fire_valid) begin
        load[i] = ~new_valid | ((i == 0) ? 1'b1 : ~goes_before[i]);
        take_new[i] = new_valid & goes_before[i+1];
      end else begin
        load[i] = new_valid & goes_before[i];
        take_new[i] = new_valid & ((i == 0) ? 1'b1 : ~goes_before[(i + DEPTH - 1) % DEPTH]);
      end
    end
  end

  // Neighbour: the entry behind on a removal, the entry ahead otherwise
  logic [23:0]      neighbour_time [DEPTH];
  logic [5:0]       neighbour_first [DEPTH];
  logic [5:0]       neighbour_last [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fire_valid) begin
        neighbour_time[i] = entry_time[(i + 1) % DEPTH];
        neighbour_first[i] = entry_first[(i + 1) % DEPTH];
        neighbour_last[i] = entry_last[(i + 1) % DEPTH];
      end else begin
        neighbour_time[i] = entry_time[(i + DEPTH - 1) % DEPTH];
        neighbour_first[i] = entry_first[(i + DEPTH - 1) % DEPTH];
        neighbour_last[i] = entry_last[(i + DEPTH - 1) % DEPTH];
      end
    end
  end

  // Each entry has its own clock gate, opened only when the entry changes, so the
  // entries need no hold multiplexers. The time is held complemented, which gives the
  // comparators both polarities without an inverter for every bit. An entry is valid
  // when it lies below the level, so the valid flags need no flops of their own.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_gclk;
    logic [23:0] time_q;
    logic [5:0]  first_q;
    logic [5:0]  last_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (test_enable),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk or negedge rst_n) begin
      if (!rst_n) begin
        time_q <= '0;
        first_q <= '0;
        last_q <= '0;
      end else if (take_new[i]) begin
        time_q <= ~new_time;
        first_q <= new_first;
        last_q <= new_last;
      end else begin
        time_q <= ~neighbour_time[i];
        first_q <= neighbour_first[i];
        last_q <= neighbour_last[i];
      end
    end

    assign entry_valid[i] = (8'(i) < level);
    assign entry_time[i] = ~time_q;
    assign entry_first[i] = first_q;
    assign entry_last[i] = last_q;
  end

  // LEVEL AND OVERFLOW
  // A full queue without a removal loses its latest event, either the last entry or
  // the new event itself.
  logic full;
  logic accepted;

  assign full = (level == 8'(DEPTH));
  assign accepted = new_valid & (fire_valid | ~full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      dropped <= 1'b0;
    end else if (clear) begin
      level <= '0;
      dropped <= 1'b0;
    end else begin
      if (accepted && !fire_valid) begin
        level <= level + 8'd1;
      end else if (fire_valid && !accepted) begin
        level <= level - 8'd1;
      end
      dropped <= new_valid & ~fire_valid & full;
    end
  end

endmodule
