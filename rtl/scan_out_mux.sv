// Output mux that hands a pin to a scan chain in test mode.
module scan_out_mux (
  input  logic test_mode,
  input  logic func,
  output logic out
);

  logic tie_low;

  // The stitching moves the tie net onto the chain end, so both cells are kept by name.
  sg13g2_tielo u_tie (
    .L_LO (tie_low)
  );

  sg13g2_mux2_1 u_mux (
    .A0 (func),
    .A1 (tie_low),
    .S  (test_mode),
    .X  (out)
  );

endmodule
