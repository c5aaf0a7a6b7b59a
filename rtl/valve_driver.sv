// Valve pulse timing, visited one valve a cycle, and the serial frame output to the ejector drivers.
module valve_driver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        force_off,
  input  logic        test_enable,
  input  logic        tick,
  input  logic [15:0] pulse_len,
  input  logic        fire_valid,
  input  logic [5:0]  fire_first,
  input  logic [5:0]  fire_last,
  output logic        valve_clk,
  output logic [7:0]  valve_data,
  output logic        valve_latch
);

  localparam int VALVES = 64;
  localparam int LANES = 8;

  // TICK COUNT
  // Each valve keeps the tick count at which its pulse ends. The count has one bit more
  // than PULSE_LEN, so that a pulse end up to 65,535 ticks ahead and one passed by up to
  // 64 ticks still differ in the sign of their distance from the count.
  logic [16:0] ticks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticks <= '0;
    end else if (tick) begin
      ticks <= ticks + 17'd1;
    end
  end

  // FIRE RANGE
  logic [VALVES-1:0] fire_mask;
  logic              fire_on;
  logic              fire_pending;
  logic [5:0]        first_q;
  logic [5:0]        last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_pending <= 1'b0;
      first_q <= '0;
      last_q <= '0;
    end else begin
      fire_pending <= fire_valid & ~force_off;
      first_q <= fire_first;
      last_q <= fire_last;
    end
  end

  // Range decode by rows of eight valves, then by the valve in the row
  logic [7:0] row_after_first;
  logic [7:0] row_of_first;
  logic [7:0] row_before_last;
  logic [7:0] row_of_last;
  logic [7:0] from_first;
  logic [7:0] to_last;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_after_first[i] = (first_q[5:3] < 3'(i));
      row_of_first[i] = (first_q[5:3] == 3'(i));
      row_before_last[i] = (last_q[5:3] > 3'(i));
      row_of_last[i] = (last_q[5:3] == 3'(i));
      from_first[i] = (first_q[2:0] <= 3'(i));
      to_last[i] = (last_q[2:0] >= 3'(i));
    end
    for (int v = 0; v < VALVES; v++) begin
      fire_mask[v] = fire_pending
                     & (row_after_first[v/8] | (row_of_first[v/8] & from_first[v%8]))
                     & (row_before_last[v/8] | (row_of_last[v/8] & to_last[v%8]));
    end
  end

  // The count of the next cycle is the first one that the pulse covers.
  logic [16:0] pulse_end;

  assign pulse_end = ticks + {1'b0, pulse_len} + {16'd0, tick};
  assign fire_on = (pulse_len != 16'd0);

  // PULSE ENDS
  logic [16:0] end_time [VALVES];

  for (genvar v = 0; v < VALVES; v++) begin : g_valve
    logic        valve_gclk;
    logic [16:0] end_q;

    clock_gate u_end_gate (
      .clk         (clk),
      .enable      (fire_mask[v]),
      .test_enable (test_enable),
      .gclk        (valve_gclk)
    );

    always_ff @(posedge valve_gclk or negedge rst_n) begin
      if (!rst_n) begin
        end_q <= '0;
      end else begin
        end_q <= pulse_end;
      end
    end

    assign end_time[v] = end_q;
  end

  // VISIT
  // One valve a cycle is compared with the tick count and turned off once its pulse
  // end has been reached, so a pulse can last up to 64 cycles longer than its ticks.
  logic [5:0]        visit;
  logic [16:0]       elapsed;
  logic              expired;
  logic [VALVES-1:0] valve_on;

  assign elapsed = ticks - end_time[visit];
  assign expired = ~elapsed[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit <= '0;
    end else begin
      visit <= visit + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valve_on <= '0;
    end else begin
      for (int v = 0; v < VALVES; v++) begin
        if (force_off) begin
          valve_on[v] <= 1'b0;
        end else if (fire_mask[v]) begin
          valve_on[v] <= fire_on;
        end else if (visit == 6'(v) && expired) begin
          valve_on[v] <= 1'b0;
        end
      end
    end
  end

  // VALVE CLOCK AND FRAME POSITION
  // Reset leaves the counters one step before period 0, so the first frame starts in
  // the first cycle after the release.
  logic [1:0] phase;
  logic [3:0] period;
  logic [3:0] period_next;
  logic       shift;

  assign valve_clk = phase[1];
  assign shift = (phase == 2'd0);
  assign period_next = (period >= 4'd8) ? 4'd0 : period + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      period <= 4'd8;
      valve_latch <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (shift) begin
        period <= period_next;
        valve_latch <= (period_next == 4'd8);
      end
    end
  end

  // FRAME SNAPSHOT
  // The states are held for the whole frame and each period selects its valve. A forced
  // stop blanks the rest of the frame.
  logic              frame_start;
  logic              frame_gclk;
  logic [VALVES-1:0] snapshot;
  logic              blanked;

  assign frame_start = shift & (period_next == 4'd0);

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (test_enable),
    .gclk        (frame_gclk)
  );

  always_ff @(posedge frame_gclk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= valve_on;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blanked <= 1'b0;
    end else if (shift && force_off) begin
      blanked <= 1'b1;
    end else if (frame_start) begin
      blanked <= 1'b0;
    end
  end

  // FRAME OUTPUT
  logic [2:0] position;

  assign position = 3'd7 - period_next[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valve_data <= '0;
    end else if (shift) begin
      for (int k = 0; k < LANES; k++) begin
        if (force_off || period_next == 4'd8) begin
          valve_data[k] <= 1'b0;
        end else if (period_next == 4'd0) begin
          valve_data[k] <= valve_on[8*k+7];
        end else begin
          valve_data[k] <= snapshot[{3'(k), position}] & ~blanked;
        end
      end
    end
  end

endmodule
