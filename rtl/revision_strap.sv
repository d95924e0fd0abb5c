module revision_strap #(
  parameter logic VALUE = 1'b0
) (
  output logic strap
);

  logic tie_high;
  logic tie_low;

  // Both tie cells stay in the base layers, whichever one the bit takes, so
  // that a metal revision can move the strap to the other.
  (* keep *)
  TIEHIx1_ASAP7_75t_L u_tie_high (
    .H (tie_high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_L u_tie_low (
    .L (tie_low)
  );

  assign strap = VALUE ? tie_high : tie_low;

endmodule
