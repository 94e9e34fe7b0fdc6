// Behavioural model of the kit's sg13g2_tielo tie cell, for the project's own simulations
module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule
