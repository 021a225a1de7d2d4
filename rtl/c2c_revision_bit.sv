module c2c_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // a tie of each value side by side; a metal revision moves the output from one to the other
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
