// Reset synchronizers whose second output is asserted at once, as a planted fault.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_sync_n
);

  // ASYNCHRONOUS ASSERTION
  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // SYNCHRONOUS ASSERTION
  // Logic ahead of the macro request registers takes its reset at a clk edge,
  // so that no request register samples a net that the reset is changing.
  logic run_sync;

  sync_bit u_assert (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_in_n),
    .q     (run_sync)
  );

  // Scan needs the resets straight from the pin.
  assign rst_out_n  = test_mode ? rst_in_n : stage[1];
  assign rst_sync_n = test_mode ? rst_in_n : stage[1];

endmodule
