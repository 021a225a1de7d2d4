module c2c_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        core_domain_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        csr_request_toggle,
  output logic        csr_request_write,
  output logic [15:0] csr_request_address,
  output logic [31:0] csr_request_data,
  input  logic        csr_response_toggle,
  input  logic        csr_response_error,
  input  logic [31:0] csr_response_data
);

  localparam logic [3:0] COMMAND_READ = 4'd1;
  localparam logic [3:0] COMMAND_WRITE = 4'd2;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd1;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT,
    ANSWER
  } node_state_t;

  node_state_t state;

  logic [3:0]  in_command;
  logic [7:0]  in_hops;
  logic        in_request;
  logic        take;
  logic        accept;
  logic        forward;
  logic        insert;
  logic [63:0] response_word;

  logic        core_active;
  logic        handshake_active;
  logic        send;
  logic        expected_toggle;
  logic        response_synced;
  logic        response_arrived;
  logic        answer_reset;
  logic [1:0]  reset_wait;
  logic        core_timeout;

  logic        request_clk;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  // ring word decode
  assign in_command = ring_in_data[63:60];
  assign in_hops = ring_in_data[55:48];
  assign in_request = ring_in_valid & ((in_command == COMMAND_READ) | (in_command == COMMAND_WRITE));
  assign take = in_request & (in_hops == 8'd0);
  assign forward = in_request & (in_hops != 8'd0);
  assign accept = take & (state == IDLE);
  assign insert = (state == ANSWER) & ~ring_in_valid;

  assign response_word = {1'b1, 1'b0, csr_request_write, ~csr_request_write, 2'b00, response_status, 8'd0, csr_request_address, response_data};

  // ring output
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= insert | (ring_in_valid & ~take);
  end

  always_ff @(posedge clk) begin
    if (insert)
      ring_out_data <= response_word;
    else if (forward)
      ring_out_data <= {ring_in_data[63:56], in_hops - 8'd1, ring_in_data[47:0]};
    else
      ring_out_data <= ring_in_data;
  end

  // held request
  c2c_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    csr_request_write <= in_command[1];
    csr_request_address <= ring_in_data[47:32];
    csr_request_data <= ring_in_data[31:0];
  end

  // core domain state
  c2c_sync u_core_sync (
    .clk(clk),
    .d(core_domain_rst_n),
    .q(core_active)
  );

  c2c_sync u_response_sync (
    .clk(clk),
    .d(csr_response_toggle),
    .q(response_synced)
  );

  // ring half of the handshake, cleared by either reset
  assign send = core_active & handshake_active & (accept | (state == SEND));

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      handshake_active <= 1'b0;
      csr_request_toggle <= 1'b0;
    end else begin
      handshake_active <= 1'b1;
      if (send)
        csr_request_toggle <= ~csr_request_toggle;
    end
  end

  // the arrival is compared with the node's own copy of the toggle and
  // qualified by handshake_active, so a handshake reset while waiting cannot
  // look like a response; the wait then ends through core_active
  always_ff @(posedge clk) begin
    if (send)
      expected_toggle <= ~csr_request_toggle;
  end

  assign response_arrived = (state == WAIT) & handshake_active & (response_synced == expected_toggle);

  // in shift scan_en opens every clock gate, so the word takes its inputs at each edge while
  // nothing crosses, and the check skips those edges as it skips a reset seen at one edge
  request_word_stable: assert property (@(posedge clk) disable iff (!handshake_rst_n)
    !$past(handshake_rst_n)
      || $past(scan_en)
      || $past(csr_request_toggle == response_synced)
      || ({csr_request_write, csr_request_address, csr_request_data} == $past({csr_request_write, csr_request_address, csr_request_data})))
    else $error("CSR request word changed while its toggle was crossing");

  // a request taken while the core domain looks reset waits four cycles
  // before it is answered with status 2, longer than core_active takes to
  // rise after core_rst_n is released, so a request that follows the release
  // is never refused
  always_ff @(posedge clk) begin
    if (accept)
      reset_wait <= 2'd0;
    else if ((state == SEND) && !core_active)
      reset_wait <= reset_wait + 2'd1;
  end

  assign core_timeout = (state == SEND) & ~core_active & (reset_wait == 2'd3);
  assign answer_reset = core_timeout | ((state == WAIT) & ~core_active & ~response_arrived);

  // node state
  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else begin
      case (state)
        IDLE:
          if (accept)
            state <= node_state_t'(send ? WAIT : SEND);
        SEND:
          if (send)
            state <= WAIT;
          else if (core_timeout)
            state <= ANSWER;
        WAIT:
          if (response_arrived || !core_active)
            state <= ANSWER;
        ANSWER:
          if (insert)
            state <= IDLE;
      endcase
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (response_arrived) begin
      response_status <= csr_response_error ? STATUS_NO_REGISTER : STATUS_DONE;
      response_data <= csr_response_data;
    end else if (answer_reset) begin
      response_status <= STATUS_CORE_RESET;
      response_data <= 32'd0;
    end
  end

endmodule
