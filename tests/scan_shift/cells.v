`timescale 1ns / 1ps

// SCAN FLOPS
module sg13g2_sdfrbpq_1 (input CLK, input D, input SCD, input SCE, input RESET_B, output Q);
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else state <= SCE ? SCD : D;
  // Clock buffers and gates have no delay here, so every storage cell delays
  // Q by 1 ns to keep a flop behind a longer clock path from taking the bit
  // that its neighbour has just captured.
  assign #1 Q = state;
endmodule

module sg13g2_sdfrbpq_2 (input CLK, input D, input SCD, input SCE, input RESET_B, output Q);
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else state <= SCE ? SCD : D;
  assign #1 Q = state;
endmodule

module sg13g2_sdfrbp_1 (input CLK, input D, input SCD, input SCE, input RESET_B, output Q, output Q_N);
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else state <= SCE ? SCD : D;
  assign #1 Q = state;
  assign #1 Q_N = ~state;
endmodule

module sg13g2_sdfrbp_2 (input CLK, input D, input SCD, input SCE, input RESET_B, output Q, output Q_N);
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else state <= SCE ? SCD : D;
  assign #1 Q = state;
  assign #1 Q_N = ~state;
endmodule

module sg13g2_sdfbbp_1 (input CLK, input D, input SCD, input SCE, input RESET_B, input SET_B,
                        output Q, output Q_N);
  reg state;
  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!RESET_B) state <= 1'b0;
    else if (!SET_B) state <= 1'b1;
    else state <= SCE ? SCD : D;
  assign #1 Q = state;
  assign #1 Q_N = ~state;
endmodule

// LATCHES
module sg13g2_dllrq_1 (input D, input GATE_N, input RESET_B, output Q);
  reg state;
  always @*
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;
  assign #1 Q = state;
endmodule

// CLOCK GATES
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @*
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
