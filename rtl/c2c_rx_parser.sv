module c2c_rx_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_enable,

  input  logic         locked,
  input  logic [127:0] aligned_data,
  input  logic         aligned_marker,
  input  logic         aligned_filler,
  input  logic         aligned_high,
  input  logic         aligned_low,

  output logic         far_running,
  output logic         far_locked,
  output logic         down_event,
  output logic         proto_error,
  output logic [7:0]   received_flit_credits,
  output logic [7:0]   received_doorbell_credits,

  output logic         rxf_write,
  output logic [127:0] rxf_write_data,
  output logic         rxf_commit,
  output logic         rxf_rewind
);

  localparam logic [3:0] KIND_IDLE = 4'd1;
  localparam logic [3:0] KIND_READ_RESP = 4'd4;
  localparam logic [3:0] KIND_DOORBELL = 4'd5;

  logic       halted;
  logic       active;
  logic [2:0] remaining;
  logic       header;
  logic       train;
  logic       train_locked;
  logic       train_unlocked;
  logic       idle;
  logic       response;
  logic       doorbell;
  logic       bad_kind;
  logic       credit_flit;
  logic       going_down;
  logic       store;
  logic       store_last;
  logic       held_valid;
  logic       held_last;
  logic       cut_off;

  // flit class at a header position
  assign active = rx_enable & locked & ~halted;
  assign header = active & (remaining == 3'd0);
  assign train = (aligned_marker | aligned_filler) & (aligned_high | aligned_low);
  assign train_locked = train & aligned_high;
  assign train_unlocked = train & aligned_low;
  assign idle = aligned_data[3:0] == KIND_IDLE;
  assign response = aligned_data[3:0] == KIND_READ_RESP;
  assign doorbell = aligned_data[3:0] == KIND_DOORBELL;
  assign bad_kind = ~train & ~idle & ~response & ~doorbell;
  assign credit_flit = header & (idle | response | doorbell);
  assign going_down = header & ((train_unlocked & far_locked) | bad_kind);

  // framing
  always_ff @(posedge clk) begin
    if (!rst_n || !active)
      remaining <= 3'd0;
    else if (header)
      remaining <= response ? 3'd4 : 3'd0;
    else
      remaining <= remaining - 3'd1;
  end

  // far side state and down events
  always_ff @(posedge clk) begin
    if (!rst_n || !rx_enable) begin
      halted <= 1'b0;
      far_running <= 1'b0;
      far_locked <= 1'b0;
      down_event <= 1'b0;
      proto_error <= 1'b0;
    end else begin
      if (going_down)
        halted <= 1'b1;
      if (credit_flit)
        far_running <= 1'b1;
      if (credit_flit || (header && train_locked))
        far_locked <= 1'b1;
      down_event <= going_down;
      proto_error <= header & bad_kind;
    end
  end

  // received credit totals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_flit_credits <= 8'd0;
      received_doorbell_credits <= 8'd0;
    end else if (credit_flit) begin
      received_flit_credits <= received_flit_credits + aligned_data[11:4];
      received_doorbell_credits <= received_doorbell_credits + 8'(aligned_data[16:12]);
    end
  end

  // each packet flit is held for a cycle, so a packet commits only when the flit after it is known
  assign store = (header & (response | doorbell)) | (active & (remaining != 3'd0));
  assign store_last = (header & doorbell) | (active & (remaining == 3'd1));
  assign cut_off = held_valid & held_last & header & train_unlocked;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
    end else begin
      held_valid <= store;
      held_last <= store_last;
    end
  end

  always_ff @(posedge clk) begin
    rxf_write_data <= aligned_data;
  end

  assign rxf_write = held_valid;
  assign rxf_commit = held_last;
  assign rxf_rewind = ~active | cut_off;

endmodule
