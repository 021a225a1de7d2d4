module c2c_tx_packetizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         link_active,
  input  logic         flush_request,
  output logic         request_flushed,

  input  logic         write_packet_valid,
  output logic         write_packet_ready,
  input  logic [1:0]   write_packet_die,
  input  logic [47:6]  write_packet_address,
  input  logic [63:0]  write_packet_mask,
  input  logic [511:0] write_packet_data,
  output logic         write_queued,
  output logic         write_dropped,

  input  logic         read_packet_valid,
  output logic         read_packet_ready,
  input  logic [1:0]   read_packet_die,
  input  logic [47:6]  read_packet_address,
  input  logic [4:0]   read_packet_tag,
  input  logic [1:0]   read_packet_epoch,

  input  logic         doorbell_valid,
  output logic         doorbell_ready,
  input  logic [63:0]  doorbell_data,

  output logic         txf_write,
  output logic [127:0] txf_data,
  output logic         txf_commit,
  output logic         txf_rewind,
  input  logic [7:0]   txf_free
);

  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ = 4'd3;
  localparam logic [3:0] KIND_DOORBELL = 4'd5;

  localparam logic [1:0] SOURCE_WRITE = 2'd0;
  localparam logic [1:0] SOURCE_READ = 2'd1;
  localparam logic [1:0] SOURCE_DOORBELL = 2'd2;

  logic         link_down;
  logic         fits_write;
  logic         fits_single;
  logic         request_write;
  logic         request_read;
  logic         request_doorbell;
  logic         grant_write;
  logic         grant_read;
  logic         grant_doorbell;
  logic         grant;
  logic [1:0]   last_source;

  logic         held;
  logic [1:0]   held_die;
  logic [47:6]  held_address;
  logic [63:0]  held_mask;
  logic [511:0] held_data;
  logic         handover;
  logic         held_clk;

  logic         emitting;
  logic [1:0]   beat;
  logic         data_load;
  logic         data_last;
  logic         abort;

  logic [127:0] beat_data;
  logic [15:0]  beat_mask;
  logic [127:0] data_flit;
  logic [127:0] write_header;
  logic [127:0] read_header;
  logic [127:0] doorbell_header;
  logic [127:0] flit_next;
  logic         flit_load;
  logic         flit_clk;

  assign link_down = ~link_active | flush_request;

  // space, less the flit leaving the output register now
  assign fits_write = txf_write ? (txf_free >= 8'd6) : (txf_free >= 8'd5);
  assign fits_single = txf_write ? (txf_free >= 8'd2) : (txf_free != 8'd0);

  // round robin at packet boundaries
  assign request_write = ~emitting & ~link_down & held & fits_write;
  assign request_read = ~emitting & ~link_down & read_packet_valid & fits_single;
  assign request_doorbell = ~emitting & ~link_down & doorbell_valid & fits_single;

  always_comb begin
    grant_write = 1'b0;
    grant_read = 1'b0;
    grant_doorbell = 1'b0;
    case (last_source)
      SOURCE_WRITE: begin
        grant_read = request_read;
        grant_doorbell = request_doorbell & ~request_read;
        grant_write = request_write & ~request_read & ~request_doorbell;
      end
      SOURCE_READ: begin
        grant_doorbell = request_doorbell;
        grant_write = request_write & ~request_doorbell;
        grant_read = request_read & ~request_doorbell & ~request_write;
      end
      default: begin
        grant_write = request_write;
        grant_read = request_read & ~request_write;
        grant_doorbell = request_doorbell & ~request_write & ~request_read;
      end
    endcase
  end

  assign grant = grant_write | grant_read | grant_doorbell;
  assign read_packet_ready = grant_read | link_down;
  assign doorbell_ready = grant_doorbell;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_source <= SOURCE_DOORBELL;
    else if (grant_write)
      last_source <= SOURCE_WRITE;
    else if (grant_read)
      last_source <= SOURCE_READ;
    else if (grant_doorbell)
      last_source <= SOURCE_DOORBELL;
  end

  // write packet emission, header then four data flits
  assign data_load = emitting & ~link_down;
  assign data_last = data_load & (beat == 2'd3);
  assign abort = emitting & link_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      beat <= 2'd0;
    end else if (grant_write) begin
      emitting <= 1'b1;
      beat <= 2'd0;
    end else if (data_last || abort) begin
      emitting <= 1'b0;
    end else if (data_load) begin
      beat <= beat + 2'd1;
    end
  end

  // held write packet, dropped while the link is down
  assign write_packet_ready = ~held | data_last | link_down;
  assign handover = write_packet_valid & write_packet_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= 1'b0;
    else if (handover)
      held <= 1'b1;
    else if (data_last || link_down)
      held <= 1'b0;
  end

  c2c_clock_gate u_held_gate (
    .clk(clk),
    .enable(handover),
    .scan_en(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_die <= write_packet_die;
    held_address <= write_packet_address;
    held_mask <= write_packet_mask;
    held_data <= write_packet_data;
  end

  // flits
  assign write_header = {held_mask, held_address, held_die, 16'd0, KIND_WRITE};
  assign read_header = {57'd0, read_packet_epoch, read_packet_tag, read_packet_address, read_packet_die, 16'd0, KIND_READ};
  assign doorbell_header = {doorbell_data, 60'd0, KIND_DOORBELL};

  assign beat_data = held_data[128*beat +: 128];
  assign beat_mask = held_mask[16*beat +: 16];

  // bytes outside the mask leave as zero
  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : masked_bytes
    assign data_flit[8*byte_index +: 8] = beat_data[8*byte_index +: 8] & {8{beat_mask[byte_index]}};
  end

  always_comb begin
    if (data_load)
      flit_next = data_flit;
    else if (grant_write)
      flit_next = write_header;
    else if (grant_read)
      flit_next = read_header;
    else
      flit_next = doorbell_header;
  end

  // output register
  assign flit_load = data_load | grant;

  c2c_clock_gate u_flit_gate (
    .clk(clk),
    .enable(flit_load),
    .scan_en(scan_en),
    .gclk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    txf_data <= flit_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txf_write <= 1'b0;
      txf_commit <= 1'b0;
      txf_rewind <= 1'b0;
      write_queued <= 1'b0;
      write_dropped <= 1'b0;
      request_flushed <= 1'b0;
    end else begin
      txf_write <= flit_load;
      txf_commit <= data_last | grant_read | grant_doorbell;
      txf_rewind <= abort;
      write_queued <= data_last;
      write_dropped <= held & link_down;
      request_flushed <= flush_request & ~emitting & ~txf_write & ~txf_rewind;
    end
  end

endmodule
