// 256 x 48 single-port SRAM with its request registers, output register and BIST collar.
module sram_256x48 (
  input  logic        clk,
  input  logic        hold,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        access;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [47:0] din_q;
  logic [47:0] dout;
  logic [47:0] dout_q;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [7:0]  macro_bist_addr;
  logic [47:0] macro_bist_din;

  // REQUEST REGISTERS
  // Macro inputs have no reset. hold and the BIST enable, on the bus or in the collar, clear the enables.
  assign access = en & ~hold & ~bist_en & ~macro_bist_en;

  always_ff @(posedge clk) begin
    men_q  <= access;
    wen_q  <= access & we;
    ren_q  <= access & ~we;
    addr_q <= addr;
    din_q  <= wdata;
  end

  // MACRO
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({48{1'b1}})
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  assign rdata = dout_q;

  // BIST COLLAR
  mbist_collar #(
    .AW    (8),
    .DW    (48),
    .WORDS (256)
  ) u_collar (
    .clk             (clk),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .dout_q          (dout_q),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din),
    .bist_fail       (bist_fail)
  );

endmodule
