module c2c_spare_cluster;

  logic tie_low;
  logic tie_high;

  // ties, kept with their nets so that a metal fix finds them beside the gates
  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(tie_low)
  );

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(tie_high)
  );

  // spare flops; the kit has no scan flop with a reset, so both stay out of the chains
  DFFHQNx1_ASAP7_75t_R u_flop (
    .QN(),
    .D(tie_low),
    .CLK(tie_low)
  );

  DFFASRHQNx1_ASAP7_75t_R u_flop_reset (
    .QN(),
    .D(tie_low),
    .RESETN(tie_high),
    .SETN(tie_high),
    .CLK(tie_low)
  );

  // spare gates
  NAND2x1_ASAP7_75t_R u_nand_0 (
    .Y(),
    .A(tie_low),
    .B(tie_low)
  );

  NAND2x1_ASAP7_75t_R u_nand_1 (
    .Y(),
    .A(tie_low),
    .B(tie_low)
  );

  NOR2x1_ASAP7_75t_R u_nor_0 (
    .Y(),
    .A(tie_low),
    .B(tie_low)
  );

  NOR2x1_ASAP7_75t_R u_nor_1 (
    .Y(),
    .A(tie_low),
    .B(tie_low)
  );

  INVx1_ASAP7_75t_R u_inv_0 (
    .Y(),
    .A(tie_low)
  );

  INVx1_ASAP7_75t_R u_inv_1 (
    .Y(),
    .A(tie_low)
  );

  BUFx2_ASAP7_75t_R u_buf (
    .Y(),
    .A(tie_low)
  );

  AOI21x1_ASAP7_75t_R u_aoi21 (
    .Y(),
    .A1(tie_low),
    .A2(tie_low),
    .B(tie_low)
  );

  OAI21x1_ASAP7_75t_R u_oai21 (
    .Y(),
    .A1(tie_low),
    .A2(tie_low),
    .B(tie_low)
  );

  AOI22x1_ASAP7_75t_R u_aoi22 (
    .Y(),
    .A1(tie_low),
    .A2(tie_low),
    .B1(tie_low),
    .B2(tie_low)
  );

  OAI22x1_ASAP7_75t_R u_oai22 (
    .Y(),
    .A1(tie_low),
    .A2(tie_low),
    .B1(tie_low),
    .B2(tie_low)
  );

  XOR2x1_ASAP7_75t_R u_xor (
    .Y(),
    .A(tie_low),
    .B(tie_low)
  );

endmodule
