`timescale 1ns/1ps

// SHARED CORE
module sram_1p_bist_model #(
  parameter int AW = 9,
  parameter int DW = 64,
  parameter int FAULT_WORD = 37,   // inside 0..255, so the line buffers test it too
  parameter int FAULT_BIT = 17
) (
  input  wire          clk,
  input  wire          men,
  input  wire          wen,
  input  wire          ren,
  input  wire [AW-1:0] addr,
  input  wire [DW-1:0] din,
  input  wire [DW-1:0] bm,
  output wire [DW-1:0] dout,
  input  wire          bist_clk,
  input  wire          bist_en,
  input  wire          bist_men,
  input  wire          bist_wen,
  input  wire          bist_ren,
  input  wire [AW-1:0] bist_addr,
  input  wire [DW-1:0] bist_din,
  input  wire [DW-1:0] bist_bm
);

  logic [DW-1:0] memory [0:(1 << AW) - 1];
  logic [DW-1:0] dout_reg;
  assign dout = dout_reg;

  // BIST MUX
  wire          mux_men  = bist_en ? bist_men  : men;
  wire          mux_wen  = bist_en ? bist_wen  : wen;
  wire          mux_ren  = bist_en ? bist_ren  : ren;
  wire [AW-1:0] mux_addr = bist_en ? bist_addr : addr;
  wire [DW-1:0] mux_din  = bist_en ? bist_din  : din;
  wire [DW-1:0] mux_bm   = bist_en ? bist_bm   : bm;
  wire          mux_clk  = bist_en ? bist_clk  : clk;

  // STUCK-AT INJECTION
  string fault_path;
  bit    faulty = 0;

  // Netlists may name the hierarchy with / or keep it in one escaped name, so / counts as a dot.
  function automatic bit contains(string text, string part);
    for (int index = 0; index < text.len(); index++)
      if (text[index] == "/") text[index] = ".";
    if (part.len() == 0 || part.len() > text.len()) return 0;
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  initial begin
    if ($value$plusargs("sram_fault=%s", fault_path) && contains($sformatf("%m"), fault_path)) begin
      faulty = 1;
      $display("sram model: bit %0d of word %0d stuck at 1 in %m", FAULT_BIT, FAULT_WORD);
    end
  end

  function automatic logic [DW-1:0] stuck(logic [DW-1:0] word, logic [AW-1:0] address);
    if (faulty && address == FAULT_WORD) word[FAULT_BIT] = 1'b1;
    return word;
  endfunction

  // ARRAY
  always @(posedge mux_clk) begin
    if (mux_men && mux_wen) begin
      memory[mux_addr] <= stuck((memory[mux_addr] & ~mux_bm) | (mux_din & mux_bm), mux_addr);
      if (mux_ren) dout_reg <= stuck((memory[mux_addr] & ~mux_bm) | (mux_din & mux_bm), mux_addr);
    end else if (mux_men && mux_ren) begin
      dout_reg <= stuck(memory[mux_addr], mux_addr);
    end
  end

  // ACCESS RULES
  // An unknown bit makes the reduction XOR unknown; some simulators mishandle $isunknown on a
  // concatenation.
  // The checks start after eight quiet edges, which only the reset of the chip gives, so
  // the random state before reset is not judged.
  int   quiet_edges = 0;
  bit   armed = 0;
  logic bist_en_seen = 0;
  bit   access_seen = 0;

  wire access      = (men && (wen || ren)) || (bist_men && (bist_wen || bist_ren));
  wire mux_access  = mux_men && (mux_wen || mux_ren);

  always @(posedge clk) begin
    if (armed) begin
      if (^{men, bist_en, bist_men} === 1'bx)
        $error("%m: enable inputs unknown at a clock edge");
      if (mux_access && ^{mux_wen, mux_ren, mux_addr} === 1'bx)
        $error("%m: address or command unknown during an access");
      if (mux_access && mux_wen && ^{mux_din & mux_bm, mux_bm} === 1'bx)
        $error("%m: write data unknown during a write");
      if (bist_en !== bist_en_seen && access_seen)
        $error("%m: access in the cycle before A_BIST_EN changes");
      if (bist_en !== bist_en_seen && access)
        $error("%m: access in the cycle in which A_BIST_EN changes");
    end
    if (!access && !bist_en) quiet_edges <= quiet_edges + 1;
    else quiet_edges <= 0;
    if (quiet_edges >= 8) armed <= 1;
    bist_en_seen <= bist_en;
    access_seen <= access;
  end

endmodule


module RM_IHPSG13_1P_512x64_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
);
  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [8:0] A_ADDR;
  input [63:0] A_DIN;
  input A_DLY;
  output [63:0] A_DOUT;
  input [63:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [8:0] A_BIST_ADDR;
  input [63:0] A_BIST_DIN;
  input [63:0] A_BIST_BM;

  sram_1p_bist_model #(.AW(9), .DW(64)) u_core (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM),
    .dout(A_DOUT), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN),
    .bist_bm(A_BIST_BM)
  );
endmodule


module RM_IHPSG13_1P_256x48_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
);
  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [7:0] A_ADDR;
  input [47:0] A_DIN;
  input A_DLY;
  output [47:0] A_DOUT;
  input [47:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [7:0] A_BIST_ADDR;
  input [47:0] A_BIST_DIN;
  input [47:0] A_BIST_BM;

  sram_1p_bist_model #(.AW(8), .DW(48)) u_core (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM),
    .dout(A_DOUT), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN),
    .bist_bm(A_BIST_BM)
  );
endmodule
