module c2c_tx_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         report_rst_n,

  input  logic         session_up,
  input  logic         session_train,
  input  logic         session_flush,
  input  logic         locked_bit,
  output logic         train_sent,
  output logic         tx_drained,
  output logic         flushed_write,
  output logic         cut_write,
  output logic         delivered_doorbell,

  input  logic [7:0]   pop_total,
  input  logic [7:0]   grant_total,
  input  logic [7:0]   far_credit_total,

  input  logic         txf_read_valid,
  input  logic [127:0] txf_read_data,
  output logic         txf_read_ready,
  input  logic         txf_read_empty,

  output logic [127:0] phy_tx_data
);

  localparam logic [3:0] KIND_IDLE = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_DOORBELL = 4'd5;
  localparam logic [6:0] MARKER = 7'h3C;
  localparam logic [6:0] FILLER = 7'h4A;

  logic [2:0] remaining;
  logic       packet_write;
  logic       in_packet;
  logic       head_write;
  logic       fits;
  logic       start;
  logic       resume;
  logic       discard;
  logic       last;
  logic       packet_sent;
  logic       discarded_write;
  logic       flit_train;
  logic       flit_header;
  logic [2:0] sent_remaining;
  logic       sent_write_last;
  logic       sent_doorbell;
  logic [7:0] credits;
  logic [7:0] credit_seen;
  logic [7:0] returned;
  logic [7:0] credits_long;
  logic [7:0] credits_short;
  logic [7:0] credits_kept;
  logic [7:0] pop_sent;
  logic [7:0] grant_sent;
  logic [7:0] return_pops;
  logic [4:0] return_grants;
  logic       returning;
  logic [2:0] phase;
  logic       train_locked;
  logic [7:0] train_byte;
  logic [4:0] locked_count;

  // packet framing at the fifo head
  assign in_packet = remaining != 3'd0;
  assign head_write = txf_read_data[3:0] == KIND_WRITE;
  assign fits = head_write ? (credits >= 8'd5) : (credits != 8'd0);
  assign start = session_up & ~in_packet & txf_read_valid & fits;
  assign resume = session_up & in_packet;
  assign discard = session_flush & txf_read_valid;
  assign txf_read_ready = start | resume | discard;
  assign last = in_packet ? (remaining == 3'd1) : ~head_write;
  // only a WRITE discarded whole; one whose header left is judged from phy_tx_data below
  assign discarded_write = discard & last & in_packet & packet_write & ~packet_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 3'd0;
      packet_write <= 1'b0;
      packet_sent <= 1'b0;
      flushed_write <= 1'b0;
    end else begin
      flushed_write <= discarded_write;
      if (txf_read_ready && txf_read_valid) begin
        if (in_packet) begin
          remaining <= remaining - 3'd1;
        end else begin
          remaining <= head_write ? 3'd4 : 3'd0;
          packet_write <= head_write;
          packet_sent <= start;
        end
      end
    end
  end

  // The far side frames the flits that it receives and keeps a packet only if the flit after its last
  // one is not an unlocked TRAIN. A reset reaches phy_tx_data and the framing registers at times of
  // their own, so the packets that left are framed again from phy_tx_data, as the far side frames
  // them, in registers that core_rst_n alone resets.
  assign flit_train = (phy_tx_data == {16{1'b0, MARKER}}) || (phy_tx_data == {16{1'b0, FILLER}});
  assign flit_header = sent_remaining == 3'd0;

  always_ff @(posedge clk) begin
    if (!report_rst_n) begin
      sent_remaining <= 3'd0;
      sent_write_last <= 1'b0;
      sent_doorbell <= 1'b0;
    end else begin
      if (flit_header)
        sent_remaining <= (phy_tx_data[3:0] == KIND_WRITE) ? 3'd4 : 3'd0;
      else
        sent_remaining <= sent_remaining - 3'd1;
      sent_write_last <= sent_remaining == 3'd1;
      sent_doorbell <= flit_header & (phy_tx_data[3:0] == KIND_DOORBELL);
    end
  end

  assign delivered_doorbell = sent_doorbell & ~flit_train;
  assign cut_write = sent_write_last & flit_train;

  assign tx_drained = txf_read_empty & ~in_packet;

  // far flit credits, with the three sums ahead of the late start decision
  assign credits_kept = credits + returned;
  assign credits_long = credits + returned - 8'd5;
  assign credits_short = credits + returned - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 8'd0;
      credit_seen <= 8'd0;
      returned <= 8'd0;
    end else begin
      credit_seen <= far_credit_total;
      returned <= far_credit_total - credit_seen;
      if (!(session_up || session_train))
        credits <= 8'd128;
      else if (!start)
        credits <= credits_kept;
      else if (head_write)
        credits <= credits_long;
      else
        credits <= credits_short;
    end
  end

  // returned credits, taken as sent while the link is down
  assign return_pops = pop_total - pop_sent;
  assign return_grants = 5'(grant_total - grant_sent);
  assign returning = session_up & ~in_packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_sent <= 8'd0;
      grant_sent <= 8'd0;
    end else begin
      if (returning || !(session_up || session_train))
        pop_sent <= pop_total;
      if (returning || !session_up)
        grant_sent <= grant_total;
    end
  end

  // training groups
  assign train_locked = session_train & locked_bit;
  assign train_byte = {train_locked, (phase == 3'd7) ? MARKER : FILLER};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
      locked_count <= 5'd0;
    end else begin
      phase <= phase + 3'd1;
      if (!session_train)
        locked_count <= 5'd0;
      else if (train_locked && !train_sent)
        locked_count <= locked_count + 5'd1;
    end
  end

  assign train_sent = locked_count == 5'd16;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      phy_tx_data <= {16{1'b0, MARKER}};
    else if (!session_up)
      phy_tx_data <= {16{train_byte}};
    else if (in_packet)
      phy_tx_data <= txf_read_data;
    else if (start)
      phy_tx_data <= {txf_read_data[127:17], return_grants, return_pops, txf_read_data[3:0]};
    else
      phy_tx_data <= {111'd0, return_grants, return_pops, KIND_IDLE};
  end

endmodule
