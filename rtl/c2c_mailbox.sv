module c2c_mailbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        link_active,
  input  logic        flush_request,

  input  logic        mbox_out_write,
  input  logic [63:0] mbox_out_data,
  output logic [4:0]  mbox_out_count,
  output logic [4:0]  mbox_out_credits,
  output logic        mbox_out_ignored,

  output logic        doorbell_valid,
  input  logic        doorbell_ready,
  output logic [63:0] doorbell_data,
  input  logic [7:0]  doorbell_credit_total,
  input  logic [4:0]  doorbells_delivered,

  input  logic        inbound_valid,
  input  logic [63:0] inbound_data,
  output logic        inbound_full,

  input  logic        mbox_in_pop,
  output logic [63:0] mbox_in_data,
  output logic [4:0]  mbox_in_count,
  output logic        doorbell_grant,

  input  logic        irq_enable,
  output logic        mbox_irq,
  output logic        link_was_active
);

  localparam int DEPTH = 16;

  logic              outbound_full;
  logic              outbound_push;
  logic              outbound_send;
  logic [4:0]        outbound_count_next;
  logic [4:0]        outbound_unsent;
  logic [3:0]        outbound_delivered_index;
  logic [DEPTH-1:0]  outbound_write_select;
  logic [DEPTH-1:0]  outbound_read_select;
  logic [DEPTH-1:0]  outbound_enable;
  logic [DEPTH-1:0]  outbound_clk;
  logic [DEPTH-1:0][63:0] outbound_entries;
  logic [7:0]        credits_consumed;

  logic              inbound_push;
  logic              inbound_pop;
  logic              inbound_empty;
  logic [DEPTH-1:0]  inbound_write_select;
  logic [DEPTH-1:0]  inbound_read_select;
  logic [DEPTH-1:0]  inbound_enable;
  logic [DEPTH-1:0]  inbound_clk;
  logic [DEPTH-1:0][63:0] inbound_entries;
  logic [63:0]       inbound_head;

  logic              link_active_previous;
  logic [4:0]        grants_pending;
  logic [4:0]        inbound_free;

  // outbound queue
  // An entry stays queued until link control reports its DOORBELL delivered. The far side drops a
  // DOORBELL that the flush discards or that the link down cuts off, so during a flush the send
  // pointer goes back to the oldest entry not delivered, and those entries leave again in order.
  assign outbound_full = (mbox_out_count == 5'(DEPTH));
  assign outbound_push = mbox_out_write & ~outbound_full;
  assign outbound_send = doorbell_valid & doorbell_ready;
  assign outbound_count_next = mbox_out_count + 5'(outbound_push) - doorbells_delivered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outbound_write_select <= DEPTH'(1);
      outbound_read_select <= DEPTH'(1);
      outbound_delivered_index <= 4'd0;
      mbox_out_count <= 5'd0;
      outbound_unsent <= 5'd0;
    end else begin
      if (outbound_push)
        outbound_write_select <= {outbound_write_select[DEPTH-2:0], outbound_write_select[DEPTH-1]};
      if (flush_request)
        outbound_read_select <= DEPTH'(1) << outbound_delivered_index;
      else if (outbound_send)
        outbound_read_select <= {outbound_read_select[DEPTH-2:0], outbound_read_select[DEPTH-1]};
      outbound_delivered_index <= outbound_delivered_index + doorbells_delivered[3:0];
      mbox_out_count <= outbound_count_next;
      if (flush_request)
        outbound_unsent <= outbound_count_next;
      else
        outbound_unsent <= outbound_unsent + 5'(outbound_push) - 5'(outbound_send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mbox_out_ignored <= 1'b0;
    else if (mbox_out_write && outbound_full)
      mbox_out_ignored <= 1'b1;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : outbound_bank
    logic [63:0] value;

    assign outbound_enable[entry] = outbound_push & outbound_write_select[entry];

    c2c_clock_gate u_gate (
      .clk(clk),
      .enable(outbound_enable[entry]),
      .scan_en(scan_en),
      .gclk(outbound_clk[entry])
    );

    always_ff @(posedge outbound_clk[entry]) begin
      value <= mbox_out_data;
    end

    assign outbound_entries[entry] = value;
  end

  // one-hot pointers keep the read muxes to an and-or tree
  always_comb begin
    doorbell_data = 64'd0;
    for (int entry = 0; entry < DEPTH; entry++)
      doorbell_data = doorbell_data | (outbound_entries[entry] & {64{outbound_read_select[entry]}});
  end

  // doorbell credits, counted against the received total from the start of the session
  assign mbox_out_credits = doorbell_credit_total[4:0] - credits_consumed[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_consumed <= 8'd0;
    else if (flush_request)
      credits_consumed <= doorbell_credit_total;
    else if (outbound_send)
      credits_consumed <= credits_consumed + 8'd1;
  end

  assign doorbell_valid = link_active & ~flush_request & (outbound_unsent != 5'd0) & (doorbell_credit_total != credits_consumed);

  // inbound mailbox
  assign inbound_full = (mbox_in_count == 5'(DEPTH));
  assign inbound_empty = (mbox_in_count == 5'd0);
  assign inbound_push = inbound_valid & ~inbound_full;
  assign inbound_pop = mbox_in_pop & ~inbound_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inbound_write_select <= DEPTH'(1);
      inbound_read_select <= DEPTH'(1);
      mbox_in_count <= 5'd0;
    end else begin
      if (inbound_push)
        inbound_write_select <= {inbound_write_select[DEPTH-2:0], inbound_write_select[DEPTH-1]};
      if (inbound_pop)
        inbound_read_select <= {inbound_read_select[DEPTH-2:0], inbound_read_select[DEPTH-1]};
      if (inbound_push && !inbound_pop)
        mbox_in_count <= mbox_in_count + 5'd1;
      else if (inbound_pop && !inbound_push)
        mbox_in_count <= mbox_in_count - 5'd1;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : inbound_bank
    logic [63:0] value;

    assign inbound_enable[entry] = inbound_push & inbound_write_select[entry];

    c2c_clock_gate u_gate (
      .clk(clk),
      .enable(inbound_enable[entry]),
      .scan_en(scan_en),
      .gclk(inbound_clk[entry])
    );

    always_ff @(posedge inbound_clk[entry]) begin
      value <= inbound_data;
    end

    assign inbound_entries[entry] = value;
  end

  always_comb begin
    inbound_head = 64'd0;
    for (int entry = 0; entry < DEPTH; entry++)
      inbound_head = inbound_head | (inbound_entries[entry] & {64{inbound_read_select[entry]}});
  end

  assign mbox_in_data = inbound_head & {64{~inbound_empty}};

  // one grant per free entry when the link comes up, then one per pop
  assign inbound_free = 5'(DEPTH) - mbox_in_count;
  assign doorbell_grant = link_active & (grants_pending != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      link_active_previous <= 1'b0;
      grants_pending <= 5'd0;
    end else begin
      link_active_previous <= 1'b1;
      if (!link_active_previous)
        grants_pending <= inbound_free + 5'(inbound_pop);
      else
        grants_pending <= grants_pending + 5'(inbound_pop) - 5'(doorbell_grant);
    end
  end

  assign link_was_active = link_active_previous;

  // interrupt
  always_ff @(posedge clk) begin
    if (!rst_n)
      mbox_irq <= 1'b0;
    else
      mbox_irq <= irq_enable & ~inbound_empty;
  end

endmodule
