module c2c_rx_dispatch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         flush_request,
  output logic         dispatch_flushed,

  input  logic         rxf_valid,
  input  logic [127:0] rxf_data,
  output logic         rxf_ready,
  input  logic         rxf_empty,
  output logic         credit_pop,

  output logic [4:0]   resp_lookup_tag,
  output logic [1:0]   resp_lookup_epoch,
  input  logic         resp_lookup_match,

  output logic         resp_write,
  output logic [4:0]   resp_tag,
  output logic [1:0]   resp_beat,
  output logic [127:0] resp_data,

  output logic         resp_done,
  output logic [4:0]   resp_done_tag,
  output logic [1:0]   resp_done_resp,

  output logic         inbound_valid,
  output logic [63:0]  inbound_data,
  input  logic         inbound_full,

  output logic         dropped_response,
  output logic         mailbox_error,
  output logic         mailbox_overflow
);

  localparam logic [3:0] KIND_READ_RESP = 4'd4;
  localparam logic [3:0] KIND_DOORBELL = 4'd5;

  logic         popped;
  logic         flit_valid;
  logic [127:0] flit_data;
  logic         in_packet;
  logic [1:0]   beat;
  logic         packet_match;
  logic [4:0]   packet_tag;
  logic [1:0]   packet_resp;
  logic         header;
  logic         response_header;
  logic         data_flit;

  // pop every flit shown, during a flush too, so that no doorbell of the old session is lost
  always_ff @(posedge clk) begin
    if (!rst_n)
      rxf_ready <= 1'b0;
    else
      rxf_ready <= 1'b1;
  end

  assign popped = rxf_valid & rxf_ready;

  // bad case for make credit-probe-bad: each pop reaches the credit counter eight cycles late
  logic       credit_pop_now;
  logic [7:0] credit_pop_late;
  assign credit_pop_now = popped & ~flush_request;
  always_ff @(posedge clk) begin
    credit_pop_late <= {credit_pop_late[6:0], credit_pop_now};
  end
  assign credit_pop = credit_pop_late[7];

  always_ff @(posedge clk) begin
    if (!rst_n)
      flit_valid <= 1'b0;
    else
      flit_valid <= popped;
  end

  always_ff @(posedge clk) begin
    flit_data <= rxf_data;
  end

  // framing runs on through a flush, because the fifo holds whole packets only
  assign header = flit_valid & ~in_packet;
  assign response_header = header & (flit_data[3:0] == KIND_READ_RESP);
  assign data_flit = flit_valid & in_packet;

  assign resp_lookup_tag = flit_data[68:64];
  assign resp_lookup_epoch = flit_data[70:69];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      beat <= 2'd0;
    end else if (response_header) begin
      in_packet <= 1'b1;
      beat <= 2'd0;
    end else if (data_flit) begin
      in_packet <= (beat != 2'd3);
      beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (response_header) begin
      packet_match <= resp_lookup_match;
      packet_tag <= flit_data[68:64];
      packet_resp <= flit_data[72:71];
    end
  end

  // read data beats, discarded during a flush
  assign resp_write = data_flit & packet_match & ~flush_request;
  assign resp_tag = packet_tag;
  assign resp_beat = beat;
  assign resp_data = flit_data;

  assign resp_done = resp_write & (beat == 2'd3);
  assign resp_done_tag = packet_tag;
  assign resp_done_resp = packet_resp;

  // doorbells
  assign inbound_valid = header & (flit_data[3:0] == KIND_DOORBELL);
  assign inbound_data = flit_data[127:64];

  // error pulses, registered ahead of the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_response <= 1'b0;
      mailbox_error <= 1'b0;
    end else begin
      dropped_response <= response_header & ~resp_lookup_match & ~flush_request;
      mailbox_error <= inbound_valid & inbound_full;
    end
  end

  // the overflow is held as a level until the link goes down, so that link control can synchronize it
  always_ff @(posedge clk) begin
    if (!rst_n || flush_request)
      mailbox_overflow <= 1'b0;
    else if (inbound_valid && inbound_full)
      mailbox_overflow <= 1'b1;
  end

  // flush report, dropped again when a late commit shows more flits
  always_ff @(posedge clk) begin
    if (!rst_n)
      dispatch_flushed <= 1'b0;
    else
      dispatch_flushed <= flush_request & rxf_empty & ~flit_valid;
  end

endmodule
