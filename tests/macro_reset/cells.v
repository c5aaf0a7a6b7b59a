// IO PADS
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

// CLOCK GATE
// Kept as a black box, so the check follows GCLK back to CLK as a clock.
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
endmodule

`ifndef LIBERTY_CELLS

// LOGIC CELLS
module sg13g2_mux2_1 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_tielo (output L_LO);
  assign L_LO = 1'b0;
endmodule

`endif
