// Tick divider and 24-bit timestamp counter of the core clock domain.
module timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] prescale,
  output logic        tick,
  output logic [23:0] now
);

  logic [15:0] count;

  // PRESCALE + 1 cycles a tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      tick <= 1'b0;
    end else if (count >= prescale) begin
      count <= '0;
      tick <= 1'b1;
    end else begin
      count <= count + 16'd1;
      tick <= 1'b0;
    end
  end

  // tick count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else if (tick) begin
      now <= now + 24'd1;
    end
  end

endmodule
