module c2c_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic release_pending;
  logic synced_rst_n;

  // the first stage clears (QN high) and the second presets (QN low), so the
  // two QN outputs chain without an inverter and synced_rst_n rises on the second edge
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .QN(release_pending),
    .D(1'b1),
    .RESETN(arst_n),
    .SETN(1'b1),
    .CLK(clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .QN(synced_rst_n),
    .D(release_pending),
    .RESETN(1'b1),
    .SETN(arst_n),
    .CLK(clk)
  );

  // reset bypass for atpg
  assign rst_n = test_mode ? arst_n : synced_rst_n;

endmodule
