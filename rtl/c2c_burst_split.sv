module c2c_burst_split (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         link_active,
  input  logic         flush_request,

  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [7:0]   aw_id,
  input  logic [47:4]  aw_addr,
  input  logic [7:0]   aw_len,
  input  logic [2:0]   aw_size,
  input  logic [1:0]   aw_burst,

  input  logic         w_valid,
  output logic         w_ready,
  input  logic [127:0] w_data,
  input  logic [15:0]  w_strb,

  output logic         b_valid,
  input  logic         b_ready,
  output logic [7:0]   b_id,
  output logic [1:0]   b_resp,

  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [7:0]   ar_id,
  input  logic [47:4]  ar_addr,
  input  logic [7:0]   ar_len,
  input  logic [2:0]   ar_size,
  input  logic [1:0]   ar_burst,

  output logic         write_lookup_valid,
  input  logic         write_lookup_ready,
  output logic [47:12] write_lookup_address,
  input  logic         write_result_valid,
  input  logic         write_result_hit,
  input  logic [1:0]   write_result_die,
  input  logic [15:0]  write_result_base,

  output logic         read_lookup_valid,
  input  logic         read_lookup_ready,
  output logic [47:12] read_lookup_address,
  input  logic         read_result_valid,
  input  logic         read_result_hit,
  input  logic [1:0]   read_result_die,
  input  logic [15:0]  read_result_base,

  output logic         alloc_valid,
  input  logic         alloc_ready,
  output logic [7:0]   alloc_id,
  output logic [1:0]   alloc_first,
  output logic [1:0]   alloc_count,
  output logic         alloc_last,
  output logic         alloc_error,
  output logic [1:0]   alloc_resp,
  input  logic [4:0]   alloc_tag,
  input  logic [1:0]   alloc_epoch,

  output logic         write_packet_valid,
  input  logic         write_packet_ready,
  output logic [1:0]   write_packet_die,
  output logic [47:6]  write_packet_address,
  output logic [63:0]  write_packet_mask,
  output logic [511:0] write_packet_data,
  input  logic         write_queued,
  input  logic         write_dropped,

  output logic         read_packet_valid,
  input  logic         read_packet_ready,
  output logic [1:0]   read_packet_die,
  output logic [47:6]  read_packet_address,
  output logic [4:0]   read_packet_tag,
  output logic [1:0]   read_packet_epoch,

  output logic         okay_write_active
);

  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  function automatic logic unsupported(input logic [1:0] burst, input logic [7:0] len, input logic [2:0] size);
    logic single;
    logic wrap_length;
    single = (len == 8'd0);
    wrap_length = (len == 8'd1) | (len == 8'd3) | (len == 8'd7) | (len == 8'd15);
    if (burst == BURST_INCR)
      return ~single & (size != 3'd4);
    else if (burst == BURST_WRAP)
      return ~single & ((size != 3'd4) | ~wrap_length);
    else
      return 1'b1;
  endfunction

  function automatic logic [1:0] burst_response(input logic unsupported_burst, input logic hit, input logic link_down);
    if (unsupported_burst)
      return RESP_SLVERR;
    else if (!hit)
      return RESP_DECERR;
    else if (link_down)
      return RESP_SLVERR;
    else
      return RESP_OKAY;
  endfunction

  logic         link_down;

  logic         write_lookup_pending;
  logic         write_result_held;
  logic         write_result_available;
  logic         write_unsupported;
  logic         write_active;
  logic [7:0]   write_id;
  logic [7:0]   write_beat;
  logic [7:0]   write_remaining;
  logic         write_wrap;
  logic [3:0]   write_wrap_mask;
  logic [1:0]   write_error;
  logic [1:0]   write_die;
  logic [47:12] write_upper;
  logic         write_take;
  logic         write_gather;
  logic         write_last_beat;
  logic         write_packet_end;
  logic [7:0]   write_beat_step;
  logic [7:0]   write_beat_next;

  logic         packet_full;
  logic         packet_last;
  logic [5:0]   packet_line;
  logic         packet_handover;
  logic [3:0]   slot_enable;
  logic [3:0]   slot_clk;

  logic [1:0]   flight_last;
  logic         flight_write_pointer;
  logic         flight_read_pointer;
  logic [1:0]   flight_count;
  logic         flight_ack;
  logic         flight_ack_last;
  logic         ack_failed;

  logic [3:0][10:0] response_entries;
  logic [1:0]   response_write_pointer;
  logic [1:0]   response_read_pointer;
  logic [2:0]   response_count;
  logic         response_full;
  logic         response_push;
  logic         response_pop;
  logic [10:0]  response_head;
  logic         response_wait;

  logic [3:0]   done_failed;
  logic [1:0]   done_write_pointer;
  logic [1:0]   done_read_pointer;
  logic [2:0]   done_count;
  logic         done_push;
  logic         done_pop;

  logic         read_lookup_pending;
  logic         read_result_held;
  logic         read_result_available;
  logic         read_unsupported;
  logic         read_active;
  logic [7:0]   read_id;
  logic [7:0]   read_beat;
  logic [7:0]   read_remaining;
  logic         read_wrap;
  logic [3:0]   read_wrap_mask;
  logic [1:0]   read_error;
  logic [1:0]   read_die;
  logic [47:12] read_upper;
  logic [1:0]   read_room;
  logic         read_short;
  logic [5:0]   read_line_step;
  logic [7:0]   read_beat_next;
  logic         packet_error;
  logic         alloc_grant;
  logic [5:0]   read_packet_line;

  assign link_down = ~link_active | flush_request;

  // write lookup, one burst ahead of the engine
  assign write_lookup_address = aw_addr[47:12];
  assign write_lookup_valid = aw_valid & ~write_lookup_pending & ~write_result_held;
  assign write_result_available = write_result_held | write_result_valid;
  assign aw_ready = write_result_available & ~write_active & (~packet_full | packet_handover);
  assign write_unsupported = unsupported(aw_burst, aw_len, aw_size);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_lookup_pending <= 1'b0;
      write_result_held <= 1'b0;
    end else begin
      if (write_result_valid)
        write_lookup_pending <= 1'b0;
      else if (write_lookup_valid && write_lookup_ready)
        write_lookup_pending <= 1'b1;
      write_result_held <= write_result_available & ~aw_ready;
    end
  end

  // write burst engine
  assign write_gather = (write_error == RESP_OKAY);
  assign write_take = w_valid & w_ready;
  assign okay_write_active = write_active & write_gather;
  assign w_ready = write_active & (~write_gather | ~packet_full) & ~response_full;
  assign write_last_beat = (write_remaining == 8'd0);
  assign write_packet_end = write_last_beat | ((write_beat[1:0] == 2'd3) & ~(write_wrap & (write_wrap_mask == 4'd3))) | (write_wrap & (write_wrap_mask == 4'd1) & write_beat[0]);
  assign write_beat_step = write_beat + 8'd1;
  assign write_beat_next = write_wrap ? {write_beat[7:4], (write_beat[3:0] & ~write_wrap_mask) | (write_beat_step[3:0] & write_wrap_mask)} : write_beat_step;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_active <= 1'b0;
    else if (aw_ready)
      write_active <= 1'b1;
    else if (write_take && write_last_beat)
      write_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (aw_ready) begin
      write_id <= aw_id;
      write_beat <= aw_addr[11:4];
      write_remaining <= aw_len;
      write_wrap <= (aw_burst == BURST_WRAP) & (aw_len != 8'd0) & ~write_unsupported;
      write_wrap_mask <= aw_len[3:0];
      write_error <= burst_response(write_unsupported, write_result_hit, link_down);
      write_die <= write_result_die;
      write_upper <= {write_result_base, aw_addr[31:12]};
    end else if (write_take) begin
      write_beat <= write_beat_next;
      write_remaining <= write_remaining - 8'd1;
    end
  end

  // line gather
  assign packet_handover = write_packet_valid & write_packet_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      packet_full <= 1'b0;
    else if (packet_handover)
      packet_full <= 1'b0;
    else if (write_take && write_gather)
      packet_full <= write_packet_end;
  end

  always_ff @(posedge clk) begin
    if (write_take && write_gather && write_packet_end) begin
      packet_last <= write_last_beat;
      packet_line <= write_beat[7:2];
    end
  end

  // each slot keeps its own strobes instead of a variable part-select write,
  // which Yosys writes out with a negative base that Verilator takes as zero
  for (genvar slot = 0; slot < 4; slot++) begin : slots
    logic [127:0] value;
    logic [15:0]  strobe;

    assign slot_enable[slot] = write_take & write_gather & (write_beat[1:0] == 2'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n)
        strobe <= 16'd0;
      else if (packet_handover)
        strobe <= 16'd0;
      else if (slot_enable[slot])
        strobe <= w_strb;
    end

    c2c_clock_gate u_gate (
      .clk(clk),
      .enable(slot_enable[slot]),
      .scan_en(scan_en),
      .gclk(slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      value <= w_data;
    end

    assign write_packet_mask[16*slot +: 16] = strobe;
    assign write_packet_data[128*slot +: 128] = value;
  end

  assign write_packet_valid = packet_full & (flight_count != 2'd2);
  assign write_packet_die = write_die;
  assign write_packet_address = {write_upper, packet_line};

  // packets handed over, awaiting queued or dropped
  assign flight_ack = write_queued | write_dropped;
  assign flight_ack_last = flight_last[flight_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_write_pointer <= 1'b0;
      flight_read_pointer <= 1'b0;
      flight_count <= 2'd0;
      ack_failed <= 1'b0;
    end else begin
      if (packet_handover)
        flight_write_pointer <= ~flight_write_pointer;
      if (flight_ack)
        flight_read_pointer <= ~flight_read_pointer;
      flight_count <= flight_count + 2'(packet_handover) - 2'(flight_ack);
      if (flight_ack)
        ack_failed <= ~flight_ack_last & (ack_failed | write_dropped);
    end
  end

  always_ff @(posedge clk) begin
    if (packet_handover)
      flight_last[flight_write_pointer] <= packet_last;
  end

  // bursts whose last packet is acknowledged, with a failure flag each
  assign done_push = flight_ack & flight_ack_last;
  assign done_pop = response_pop & response_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_write_pointer <= 2'd0;
      done_read_pointer <= 2'd0;
      done_count <= 3'd0;
    end else begin
      if (done_push)
        done_write_pointer <= done_write_pointer + 2'd1;
      if (done_pop)
        done_read_pointer <= done_read_pointer + 2'd1;
      done_count <= done_count + 3'(done_push) - 3'(done_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (done_push)
      done_failed[done_write_pointer] <= ack_failed | write_dropped;
  end

  // write responses in aw order
  assign response_push = write_take & write_last_beat;
  assign response_full = (response_count == 3'd4);
  assign response_head = response_entries[response_read_pointer];
  assign response_wait = response_head[10];
  assign b_valid = (response_count != 3'd0) & (~response_wait | (done_count != 3'd0));
  assign b_id = response_head[9:2];
  assign b_resp = response_wait ? (done_failed[done_read_pointer] ? RESP_SLVERR : RESP_OKAY) : response_head[1:0];
  assign response_pop = b_valid & b_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_write_pointer <= 2'd0;
      response_read_pointer <= 2'd0;
      response_count <= 3'd0;
    end else begin
      if (response_push)
        response_write_pointer <= response_write_pointer + 2'd1;
      if (response_pop)
        response_read_pointer <= response_read_pointer + 2'd1;
      response_count <= response_count + 3'(response_push) - 3'(response_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (response_push)
      response_entries[response_write_pointer] <= {write_gather, write_id, write_error};
  end

  // read lookup, one burst ahead of the engine
  assign read_lookup_address = ar_addr[47:12];
  assign read_lookup_valid = ar_valid & ~read_lookup_pending & ~read_result_held;
  assign read_result_available = read_result_held | read_result_valid;
  assign ar_ready = read_result_available & ~read_active & ~read_packet_valid;
  assign read_unsupported = unsupported(ar_burst, ar_len, ar_size);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup_pending <= 1'b0;
      read_result_held <= 1'b0;
    end else begin
      if (read_result_valid)
        read_lookup_pending <= 1'b0;
      else if (read_lookup_valid && read_lookup_ready)
        read_lookup_pending <= 1'b1;
      read_result_held <= read_result_available & ~ar_ready;
    end
  end

  // read burst engine, one tag per packet
  always_comb begin
    if (read_wrap && read_wrap_mask == 4'd3)
      read_room = 2'd3;
    else if (read_wrap && read_wrap_mask == 4'd1)
      read_room = {1'b0, ~read_beat[0]};
    else
      read_room = ~read_beat[1:0];
  end

  assign read_short = (read_remaining[7:2] == 6'd0) & (read_remaining[1:0] <= read_room);
  assign alloc_count = read_short ? read_remaining[1:0] : read_room;
  assign alloc_last = read_short;
  assign alloc_first = read_beat[1:0];
  assign alloc_id = read_id;

  // the next packet exists only after a full run, so it starts at the next line or wraps
  assign read_line_step = read_beat[7:2] + 6'd1;

  always_comb begin
    if (!read_wrap)
      read_beat_next = {read_line_step, 2'd0};
    else if (read_wrap_mask == 4'd1)
      read_beat_next = {read_beat[7:1], 1'b0};
    else
      read_beat_next = {read_beat[7:4], (read_beat[3:2] & ~read_wrap_mask[3:2]) | (read_line_step[1:0] & read_wrap_mask[3:2]), 2'd0};
  end

  assign packet_error = (read_error != RESP_OKAY) | link_down;
  assign alloc_error = packet_error;
  assign alloc_resp = (read_error != RESP_OKAY) ? read_error : RESP_SLVERR;
  assign alloc_valid = read_active & (packet_error | ~read_packet_valid);
  assign alloc_grant = alloc_valid & alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_active <= 1'b0;
    else if (ar_ready)
      read_active <= 1'b1;
    else if (alloc_grant && alloc_last)
      read_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (ar_ready) begin
      read_id <= ar_id;
      read_beat <= ar_addr[11:4];
      read_remaining <= ar_len;
      read_wrap <= (ar_burst == BURST_WRAP) & (ar_len != 8'd0) & ~read_unsupported;
      read_wrap_mask <= ar_len[3:0];
      read_error <= burst_response(read_unsupported, read_result_hit, link_down);
      read_die <= read_result_die;
      read_upper <= {read_result_base, ar_addr[31:12]};
    end else if (alloc_grant) begin
      read_beat <= read_beat_next;
      read_remaining <= read_remaining - 8'(read_room) - 8'd1;
    end
  end

  // read packet to the packetizer
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_packet_valid <= 1'b0;
    else if (alloc_grant && !packet_error)
      read_packet_valid <= 1'b1;
    else if (read_packet_ready)
      read_packet_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (alloc_grant && !packet_error) begin
      read_packet_line <= read_beat[7:2];
      read_packet_tag <= alloc_tag;
      read_packet_epoch <= alloc_epoch;
    end
  end

  assign read_packet_die = read_die;
  assign read_packet_address = {read_upper, read_packet_line};

endmodule
