module c2c_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;
  logic selected;

  // a tie of each value on either side of a driver; a metal revision moves the driver's input
  // from one tie to the other with an M2 edit alone
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(low)
  );

  assign selected = VALUE ? high : low;

  BUFx2_ASAP7_75t_R u_driver (
    .A(selected),
    .Y(value)
  );

endmodule
