module c2c_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request_enable,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awid,
  input  logic [47:4]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,

  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,

  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,

  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_arid,
  input  logic [47:4]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,

  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [7:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,

  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [7:0]   aw_id,
  output logic [47:4]  aw_addr,
  output logic [7:0]   aw_len,
  output logic [2:0]   aw_size,
  output logic [1:0]   aw_burst,

  output logic         w_valid,
  input  logic         w_ready,
  output logic [127:0] w_data,
  output logic [15:0]  w_strb,

  input  logic         b_valid,
  output logic         b_ready,
  input  logic [7:0]   b_id,
  input  logic [1:0]   b_resp,

  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [7:0]   ar_id,
  output logic [47:4]  ar_addr,
  output logic [7:0]   ar_len,
  output logic [2:0]   ar_size,
  output logic [1:0]   ar_burst,

  input  logic         r_valid,
  output logic         r_ready,
  input  logic [7:0]   r_id,
  input  logic [127:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last
);

  // write address
  c2c_skid_buffer #(
    .WIDTH(65)
  ) u_aw_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(request_enable),
    .in_valid(s_axi_awvalid),
    .in_ready(s_axi_awready),
    .in_data({s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst}),
    .out_valid(aw_valid),
    .out_ready(aw_ready),
    .out_data({aw_id, aw_addr, aw_len, aw_size, aw_burst})
  );

  // write data
  c2c_skid_buffer #(
    .WIDTH(144)
  ) u_w_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(request_enable),
    .in_valid(s_axi_wvalid),
    .in_ready(s_axi_wready),
    .in_data({s_axi_wdata, s_axi_wstrb}),
    .out_valid(w_valid),
    .out_ready(w_ready),
    .out_data({w_data, w_strb})
  );

  // write response
  c2c_skid_buffer #(
    .WIDTH(10)
  ) u_b_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(1'b1),
    .in_valid(b_valid),
    .in_ready(b_ready),
    .in_data({b_id, b_resp}),
    .out_valid(s_axi_bvalid),
    .out_ready(s_axi_bready),
    .out_data({s_axi_bid, s_axi_bresp})
  );

  // read address
  c2c_skid_buffer #(
    .WIDTH(65)
  ) u_ar_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(request_enable),
    .in_valid(s_axi_arvalid),
    .in_ready(s_axi_arready),
    .in_data({s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst}),
    .out_valid(ar_valid),
    .out_ready(ar_ready),
    .out_data({ar_id, ar_addr, ar_len, ar_size, ar_burst})
  );

  // read data
  c2c_skid_buffer #(
    .WIDTH(139)
  ) u_r_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(1'b1),
    .in_valid(r_valid),
    .in_ready(r_ready),
    .in_data({r_id, r_data, r_resp, r_last}),
    .out_valid(s_axi_rvalid),
    .out_ready(s_axi_rready),
    .out_data({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast})
  );

endmodule
