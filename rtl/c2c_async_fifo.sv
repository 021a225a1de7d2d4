module c2c_async_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write,
  input  logic [127:0] write_data,
  input  logic         write_commit,
  input  logic         write_rewind,
  output logic [7:0]   write_free,
  output logic         write_settled,

  input  logic         read_clk,
  input  logic         read_rst_n,
  output logic         read_valid,
  output logic [127:0] read_data,
  input  logic         read_ready,
  output logic         read_empty,

  input  logic         scan_en,

  output logic         mem_write_enable,
  output logic [6:0]   mem_write_address,
  output logic [127:0] mem_write_data,
  output logic         mem_read_enable,
  output logic [6:0]   mem_read_address,
  input  logic [127:0] mem_read_data
);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic       accept;
  logic [7:0] write_pointer;
  logic [7:0] write_pointer_next;
  logic [7:0] commit_pointer;
  logic [7:0] commit_pointer_next;
  logic [7:0] commit_word;
  logic       commit_request;
  logic       commit_acknowledge;
  logic       commit_acknowledge_synced;
  logic       commit_request_synced;
  logic       commit_idle;
  logic       commit_arrived;
  logic [7:0] read_gray_synced;
  logic [7:0] read_pointer_seen;
  logic [7:0] commit_seen;
  logic [7:0] read_pointer;
  logic [7:0] published;
  logic [7:0] published_next;
  logic [7:0] read_gray;
  logic       memory_valid;
  logic       output_valid;
  logic       take;
  logic       move;
  logic       fetch;
  logic       output_clk;

  // write side
  assign accept = write & ~write_rewind;

  always_comb begin
    write_pointer_next = write_pointer;
    commit_pointer_next = commit_pointer;
    if (write_rewind)
      write_pointer_next = commit_pointer;
    else if (accept)
      write_pointer_next = write_pointer + 8'd1;
    if (accept & write_commit)
      commit_pointer_next = write_pointer + 8'd1;
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= 8'd0;
      commit_pointer <= 8'd0;
      read_pointer_seen <= 8'd0;
      write_free <= 8'd0;
    end else begin
      write_pointer <= write_pointer_next;
      commit_pointer <= commit_pointer_next;
      read_pointer_seen <= from_gray(read_gray_synced);
      write_free <= 8'd128 - (write_pointer_next - read_pointer_seen);
    end
  end

  // commit handshake
  // A commit moves the pointer by a whole packet, so the pointer crosses as a word held stable
  // from its request toggle until the reader's acknowledge returns. The reader then sees every
  // flit of a packet at once. Commits made meanwhile go in the next word.
  assign commit_idle = commit_request == commit_acknowledge_synced;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      commit_word <= 8'd0;
      commit_request <= 1'b0;
      write_settled <= 1'b0;
    end else begin
      if (commit_idle && (commit_word != commit_pointer_next)) begin
        commit_word <= commit_pointer_next;
        commit_request <= ~commit_request;
      end
      write_settled <= commit_idle & (commit_word == commit_pointer_next);
    end
  end

  c2c_sync u_commit_acknowledge_sync (
    .clk(write_clk),
    .d(commit_acknowledge),
    .q(commit_acknowledge_synced)
  );

  // both checks compare two edges at which their side was out of reset, since in test mode a reset
  // port reaches the side directly and one edge alone may see it
  commit_word_stable: assert property (@(posedge write_clk) disable iff (!write_rst_n)
    !$past(write_rst_n) || $past(commit_idle) || (commit_word == $past(commit_word)))
    else $error("commit word changed while its request was crossing");

  c2c_sync #(.WIDTH(8)) u_read_gray_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign mem_write_enable = accept;
  assign mem_write_address = write_pointer[6:0];
  assign mem_write_data = write_data;

  // read side
  c2c_sync u_commit_request_sync (
    .clk(read_clk),
    .d(commit_request),
    .q(commit_request_synced)
  );

  assign commit_arrived = commit_request_synced != commit_acknowledge;

  assign take = output_valid & read_ready;
  assign move = memory_valid & (~output_valid | take);
  assign fetch = (read_pointer != commit_seen) & (~memory_valid | move);

  // the writer's copy of the read pointer follows it from a register of its own, off the fetch path
  assign published_next = published + {7'd0, published != read_pointer};

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      commit_seen <= 8'd0;
      commit_acknowledge <= 1'b0;
      read_pointer <= 8'd0;
      published <= 8'd0;
      read_gray <= 8'd0;
      memory_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (commit_arrived) begin
        commit_seen <= commit_word;
        commit_acknowledge <= commit_request_synced;
      end
      published <= published_next;
      read_gray <= to_gray(published_next);
      read_pointer <= read_pointer + {7'd0, fetch};
      memory_valid <= fetch | (memory_valid & ~move);
      output_valid <= move | (output_valid & ~take);
    end
  end

  read_gray_step: assert property (@(posedge read_clk) disable iff (!read_rst_n)
    !$past(read_rst_n) || ($countones(read_gray ^ $past(read_gray)) <= 1))
    else $error("read pointer Gray count changed more than one bit");

  assign mem_read_enable = fetch;
  assign mem_read_address = read_pointer[6:0];

  // output register
  c2c_clock_gate u_output_gate (
    .clk(read_clk),
    .enable(move),
    .scan_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= mem_read_data;
  end

  assign read_valid = output_valid;
  assign read_empty = ~output_valid & ~memory_valid & (read_pointer == commit_seen);

endmodule
