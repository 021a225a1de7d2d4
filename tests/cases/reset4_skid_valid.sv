module c2c_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             accept;
  logic             take;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] main_next;

  assign accept = in_valid & in_ready;
  assign take = out_valid & out_ready;
  assign main_free = ~out_valid | take;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = ~main_free & accept;
  assign skid_valid_next = ~main_free & (skid_valid | accept);
  assign main_next = skid_valid ? skid_data : in_data;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= ~main_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
      in_ready <= enable & ~skid_valid_next;
    end
  end

  // data, clock gated
  logic main_clk;
  logic skid_clk;

  c2c_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_en(scan_en),
    .gclk(main_clk)
  );

  c2c_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= main_next;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
