// Every register becomes the kit's scan flop, with the scan input and enable held low until scan insertion
module sg13g2_dfrbpq_1 (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q
);

  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .Q       (Q)
  );

endmodule
