// Valve on-timers and the serial frame output to the ejector drivers.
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

  // FIRE RANGE
  logic [VALVES-1:0] fire_mask;
  logic              fire_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_mask <= '0;
      fire_any <= 1'b0;
    end else begin
      fire_any <= fire_valid & ~force_off;
      for (int v = 0; v < VALVES; v++) begin
        fire_mask[v] <= fire_valid & ~force_off & (fire_first <= 6'(v)) & (6'(v) <= fire_last);
      end
    end
  end

  // ON-TIMERS
  logic              timer_clk;
  logic [15:0]       timer [VALVES];
  logic [VALVES-1:0] valve_on;

  clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (tick | fire_any | force_off),
    .test_enable (test_enable),
    .gclk        (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < VALVES; v++) begin
        timer[v] <= '0;
      end
    end else begin
      for (int v = 0; v < VALVES; v++) begin
        if (force_off) begin
          timer[v] <= '0;
        end else if (fire_mask[v]) begin
          timer[v] <= pulse_len;
        end else if (tick && valve_on[v]) begin
          timer[v] <= timer[v] - 16'd1;
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < VALVES; v++) begin
      valve_on[v] = |timer[v];
    end
  end

  // VALVE CLOCK AND FRAME POSITION
  // These counters have no reset so that frames of zeros keep coming out while the
  // core is held in reset. Positions 9 to 15 cannot persist, they fall back to 0.
  logic [1:0] phase;
  logic [3:0] period;
  logic [3:0] period_next;
  logic       shift;

  always_ff @(posedge clk) begin
    phase <= phase + 2'd1;
  end

  assign valve_clk = phase[1];
  assign shift = (phase == 2'd0);
  assign period_next = (period >= 4'd8) ? 4'd0 : period + 4'd1;

  always_ff @(posedge clk) begin
    if (shift) begin
      period <= period_next;
      valve_latch <= (period_next == 4'd8);
    end
  end

  // FRAME SHIFT REGISTERS
  logic [6:0] snapshot [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valve_data <= '0;
      for (int k = 0; k < LANES; k++) begin
        snapshot[k] <= '0;
      end
    end else if (force_off) begin
      valve_data <= '0;
      for (int k = 0; k < LANES; k++) begin
        snapshot[k] <= '0;
      end
    end else if (shift) begin
      for (int k = 0; k < LANES; k++) begin
        if (period_next == 4'd0) begin
          valve_data[k] <= valve_on[8*k+7];
          snapshot[k] <= valve_on[8*k +: 7];
        end else if (period_next == 4'd8) begin
          valve_data[k] <= 1'b0;
        end else begin
          valve_data[k] <= snapshot[k][6];
          snapshot[k] <= {snapshot[k][5:0], 1'b0};
        end
      end
    end
  end

endmodule
