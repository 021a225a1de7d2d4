module c2c_return_buffer (
  input  logic         clk,

  input  logic         resp_write,
  input  logic [4:0]   resp_tag,
  input  logic [1:0]   resp_beat,
  input  logic [127:0] resp_data,

  input  logic         retbuf_read,
  input  logic [4:0]   retbuf_tag,
  input  logic [1:0]   retbuf_beat,
  output logic [127:0] retbuf_data
);

  logic [6:0] write_address;
  logic [6:0] read_address;

  assign write_address = {resp_tag, resp_beat};
  assign read_address = {retbuf_tag, retbuf_beat};

  // retbuf_data holds the last read until the next one, and the r pipeline keeps a beat there
  c2c_sram_128x64_2clk u_retbuf_lo (
    .write_clk(clk),
    .write_enable(resp_write),
    .write_address(write_address),
    .write_data(resp_data[63:0]),
    .read_clk(clk),
    .read_enable(retbuf_read),
    .read_address(read_address),
    .read_data(retbuf_data[63:0])
  );

  c2c_sram_128x64_2clk u_retbuf_hi (
    .write_clk(clk),
    .write_enable(resp_write),
    .write_address(write_address),
    .write_data(resp_data[127:64]),
    .read_clk(clk),
    .read_enable(retbuf_read),
    .read_address(read_address),
    .read_data(retbuf_data[127:64])
  );

endmodule
