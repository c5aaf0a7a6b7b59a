// BIST collar that registers the command bus beside one SRAM macro and checks its reads.
module mbist_collar #(
  parameter int AW    = 9,
  parameter int DW    = 64,
  parameter int WORDS = 512
) (
  input  logic          clk,
  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [8:0]    bist_addr,
  input  logic          bist_data,
  input  logic          bist_clear,
  input  logic [DW-1:0] dout_q,
  output logic          macro_bist_en,
  output logic          macro_bist_men,
  output logic          macro_bist_wen,
  output logic          macro_bist_ren,
  output logic [AW-1:0] macro_bist_addr,
  output logic [DW-1:0] macro_bist_din,
  output logic          bist_fail
);

  logic in_range;
  logic data_q;
  logic read_dout;
  logic read_check;
  logic expect_dout;
  logic expect_check;

  // Operations above the last word touch nothing and are not checked.
  assign in_range = {1'b0, bist_addr} < 10'(WORDS);

  // MACRO PINS
  // These registers drive macro inputs, so they have no reset. A_BIST_EN stays
  // high for one cycle after an access, because rst_n clears bist_en and
  // bist_men on the bus in the same cycle.
  always_ff @(posedge clk) begin
    macro_bist_en   <= bist_en | (macro_bist_en & macro_bist_men);
    macro_bist_men  <= bist_men & in_range;
    macro_bist_wen  <= bist_wen;
    macro_bist_ren  <= bist_ren;
    macro_bist_addr <= bist_addr[AW-1:0];
    data_q          <= bist_data;
  end

  assign macro_bist_din = {DW{data_q}};

  // READ CHECK
  always_ff @(posedge clk) begin
    read_dout    <= macro_bist_en & macro_bist_men & macro_bist_ren;
    expect_dout  <= data_q;
    read_check   <= read_dout;
    expect_check <= expect_dout;
  end

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (read_check && dout_q != {DW{expect_check}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
