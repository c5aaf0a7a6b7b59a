`timescale 1ns/1ps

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
// The enable latch is open while CLK is low. An unknown CLK makes the latch unknown
// unless the enable agrees with what it already holds.
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (CLK === 1'b0) begin
      enable_latch = GATE | SCE;
    end else if (CLK !== 1'b1 && enable_latch !== (GATE | SCE)) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

`ifndef LIBERTY_CELLS

// LOGIC CELLS
module sg13g2_mux2_1 (input A0, input A1, input S, output X);
  assign X = (!S & A0) | (S & A1);
endmodule

module sg13g2_tielo (output L_LO);
  assign L_LO = 1'b0;
endmodule

`endif
