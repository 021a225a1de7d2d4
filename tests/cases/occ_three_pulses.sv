module c2c_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk
);

  logic trigger_clear_n;
  logic trigger;
  logic trigger_synced;
  logic [1:0] pulse_count;
  logic pulse_enable;
  logic pulse_clk;
  logic test_clk;
  logic test_mode_synced;
  logic mode_select;

  // capture trigger
  assign trigger_clear_n = test_mode & ~scan_en;

  // cleared asynchronously so that the controller settles from scan_en and
  // test_mode alone, with scan_clk stopped
  always_ff @(posedge scan_clk or negedge trigger_clear_n) begin
    if (!trigger_clear_n)
      trigger <= 1'b0;
    else
      trigger <= 1'b1;
  end

  c2c_sync u_trigger_sync (
    .clk(func_clk),
    .d(trigger),
    .q(trigger_synced)
  );

  // broken on purpose: the counter stops after three pulses
  assign pulse_enable = trigger_synced & (pulse_count != 2'd3);

  always_ff @(posedge func_clk) begin
    if (!trigger_synced)
      pulse_count <= 2'd0;
    else if (pulse_enable)
      pulse_count <= pulse_count + 2'd1;
  end

  c2c_clock_gate u_pulse_gate (
    .clk(func_clk),
    .enable(pulse_enable),
    .scan_en(1'b0),
    .gclk(pulse_clk)
  );

  // scan_en selects directly, without a synchronizer, so that the trigger edge
  // never reaches the output and no shift edge is lost
  c2c_clock_mux u_scan_mux (
    .clk0(pulse_clk),
    .clk1(scan_clk),
    .select(scan_en),
    .clk(test_clk)
  );

  // mode switch
  c2c_sync u_mode_sync (
    .clk(func_clk),
    .d(test_mode),
    .q(test_mode_synced)
  );

  // the select changes on the falling edge, while func_clk is low, so the
  // functional leg is never cut short
  always_ff @(negedge func_clk) begin
    mode_select <= test_mode_synced;
  end

  c2c_clock_mux u_mode_mux (
    .clk0(func_clk),
    .clk1(test_clk),
    .select(mode_select),
    .clk(clk)
  );

endmodule
