module c2c_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_inverted;

  // asap7 has no 2:1 mux cell, so an AO22 takes clk0 on A1 and clk1 on B1
  INVx1_ASAP7_75t_R u_select_inverter (
    .Y(select_inverted),
    .A(select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y(clk),
    .A1(clk0),
    .A2(select_inverted),
    .B1(clk1),
    .B2(select)
  );

endmodule
