module c2c_link_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       core_total_rst_n,
  input  logic       credit_pop,
  input  logic       doorbell_grant,
  input  logic       core_flushed,
  input  logic       retrain,
  input  logic       mailbox_overflow,
  output logic       link_active,
  output logic       flush_request,
  output logic [7:0] doorbell_credit_total,
  output logic [7:0] rx_proto_error_total,
  output logic [7:0] tx_flushed_write_total,
  output logic [4:0] doorbells_delivered,

  input  logic       link_clk,
  input  logic       link_rst_n,
  input  logic       link_total_rst_n,
  input  logic       train_sent,
  input  logic       tx_drained,
  input  logic       flushed_write,
  input  logic       cut_write,
  input  logic       delivered_doorbell,
  output logic       session_up,
  output logic       session_train,
  output logic       session_flush,
  output logic       locked_bit,
  output logic [7:0] pop_total,
  output logic [7:0] grant_total,
  output logic [7:0] far_credit_total,

  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic       rx_total_rst_n,
  input  logic       locked,
  input  logic       lock_lost,
  input  logic       far_locked,
  input  logic       down_event,
  input  logic       proto_error,
  input  logic [7:0] received_flit_credits,
  input  logic [7:0] received_doorbell_credits,
  input  logic       rx_fifo_settled,
  output logic       rx_enable
);

  typedef enum logic [1:0] {
    DOWN,
    FLUSH,
    TRAIN,
    UP
  } link_state_t;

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

  // levels and counters that cross
  logic       flush_level;
  logic       up_level;
  logic       enable_level;
  logic       down_level;
  logic       rx_down;
  logic       rx_stopped;
  logic [7:0] pop_count;
  logic [7:0] pop_gray;
  logic [7:0] grant_count;
  logic [7:0] grant_gray;
  logic [7:0] flushed_count;
  logic [7:0] flushed_gray;
  logic [7:0] delivered_count;
  logic [7:0] delivered_gray;
  logic [7:0] flit_follow;
  logic [7:0] flit_gray;
  logic [7:0] doorbell_follow;
  logic [7:0] doorbell_gray;
  logic [7:0] error_count;
  logic [7:0] error_gray;

  // core part
  logic       flush_synced;
  logic       up_synced;
  logic [7:0] doorbell_gray_synced;
  logic [7:0] error_gray_synced;
  logic [7:0] flushed_gray_synced;
  logic [7:0] delivered_gray_synced;
  logic [7:0] error_binary;
  logic [7:0] error_seen;
  logic [7:0] flushed_binary;
  logic [7:0] flushed_seen;
  logic [7:0] delivered_binary;
  logic [7:0] delivered_seen;
  logic [7:0] pop_count_next;
  logic [7:0] grant_count_next;

  c2c_sync #(.WIDTH(2)) u_core_level_sync (
    .clk(core_clk),
    .d({flush_level, up_level}),
    .q({flush_synced, up_synced})
  );

  c2c_sync #(.WIDTH(32)) u_core_count_sync (
    .clk(core_clk),
    .d({doorbell_gray, error_gray, flushed_gray, delivered_gray}),
    .q({doorbell_gray_synced, error_gray_synced, flushed_gray_synced, delivered_gray_synced})
  );

  assign pop_count_next = pop_count + {7'd0, credit_pop};
  assign grant_count_next = grant_count + {7'd0, doorbell_grant};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_request <= 1'b1;
      link_active <= 1'b0;
      down_level <= 1'b0;
      pop_count <= 8'd0;
      pop_gray <= 8'd0;
      grant_count <= 8'd0;
      grant_gray <= 8'd0;
      doorbell_credit_total <= 8'd0;
    end else begin
      flush_request <= flush_synced;
      link_active <= up_synced & ~flush_synced;
      down_level <= (down_level | retrain | mailbox_overflow) & ~flush_synced;
      pop_count <= pop_count_next;
      pop_gray <= to_gray(pop_count_next);
      grant_count <= grant_count_next;
      grant_gray <= to_gray(grant_count_next);
      doorbell_credit_total <= from_gray(doorbell_gray_synced);
    end
  end

  assign doorbells_delivered = 5'(delivered_binary - delivered_seen);

  // each step check compares two edges at which the domain was out of reset, since in test mode a
  // reset port reaches the domain directly and one edge alone may see it
  pop_gray_step: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(core_rst_n) || ($countones(pop_gray ^ $past(pop_gray)) <= 1))
    else $error("pop Gray count changed more than one bit");

  grant_gray_step: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(core_rst_n) || ($countones(grant_gray ^ $past(grant_gray)) <= 1))
    else $error("grant Gray count changed more than one bit");

  // Error, dropped write and delivered doorbell reports are counted from end to end under core_rst_n
  // alone. A link_rst_n or rx_rst_n then cannot clear a report that the link or rx domain has taken
  // before the core has it.
  always_ff @(posedge core_clk) begin
    if (!core_total_rst_n) begin
      error_binary <= 8'd0;
      error_seen <= 8'd0;
      flushed_binary <= 8'd0;
      flushed_seen <= 8'd0;
      delivered_binary <= 8'd0;
      delivered_seen <= 8'd0;
      rx_proto_error_total <= 8'd0;
      tx_flushed_write_total <= 8'd0;
    end else begin
      error_binary <= from_gray(error_gray_synced);
      error_seen <= error_binary;
      flushed_binary <= from_gray(flushed_gray_synced);
      flushed_seen <= flushed_binary;
      delivered_binary <= from_gray(delivered_gray_synced);
      delivered_seen <= delivered_binary;
      rx_proto_error_total <= rx_proto_error_total + error_binary - error_seen;
      tx_flushed_write_total <= tx_flushed_write_total + flushed_binary - flushed_seen;
    end
  end

  // link part
  link_state_t state;
  link_state_t state_next;
  logic        locked_synced;
  logic        far_locked_synced;
  logic        rx_down_synced;
  logic        rx_stopped_synced;
  logic        core_flushed_synced;
  logic        down_synced;
  logic [7:0]  pop_gray_synced;
  logic [7:0]  grant_gray_synced;
  logic [7:0]  flit_gray_synced;
  logic        core_armed;
  logic        rx_armed;
  logic        armed;
  logic        reported;
  logic        going_down;
  logic [2:0]  settle;
  logic [7:0]  flushed_count_next;
  logic [7:0]  delivered_count_next;

  c2c_sync #(.WIDTH(6)) u_link_level_sync (
    .clk(link_clk),
    .d({locked, far_locked, rx_down, rx_stopped, core_flushed, down_level}),
    .q({locked_synced, far_locked_synced, rx_down_synced, rx_stopped_synced, core_flushed_synced, down_synced})
  );

  c2c_sync #(.WIDTH(24)) u_link_count_sync (
    .clk(link_clk),
    .d({pop_gray, grant_gray, flit_gray}),
    .q({pop_gray_synced, grant_gray_synced, flit_gray_synced})
  );

  // a report counts only after it was seen low in this session, so a stale one is never taken
  assign armed = core_armed & rx_armed;
  assign reported = armed & core_flushed_synced & rx_stopped_synced;
  assign going_down = armed & (rx_down_synced | down_synced);

  always_comb begin
    state_next = state;
    case (state)
      DOWN:
        if (reported)
          state_next = FLUSH;
      FLUSH:
        if (settle == 3'd4 && tx_drained && core_flushed_synced)
          state_next = TRAIN;
      TRAIN:
        if (going_down)
          state_next = DOWN;
        else if (armed && locked_synced && far_locked_synced && train_sent)
          state_next = UP;
      UP:
        if (going_down || !locked_synced)
          state_next = DOWN;
    endcase
  end

  // a WRITE is either discarded or cut off, never both in one cycle
  assign flushed_count_next = flushed_count + {7'd0, flushed_write | cut_write};
  assign delivered_count_next = delivered_count + {7'd0, delivered_doorbell};

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      state <= DOWN;
      flush_level <= 1'b1;
      up_level <= 1'b0;
      enable_level <= 1'b0;
      core_armed <= 1'b1;
      rx_armed <= 1'b1;
      settle <= 3'd0;
      pop_total <= 8'd0;
      grant_total <= 8'd0;
      far_credit_total <= 8'd0;
    end else begin
      state <= state_next;
      flush_level <= (state_next == DOWN) || (state_next == FLUSH);
      up_level <= state_next == UP;
      enable_level <= (state_next == TRAIN) || (state_next == UP);
      if (state == FLUSH && state_next == TRAIN) begin
        core_armed <= 1'b0;
        rx_armed <= 1'b0;
      end else begin
        core_armed <= core_armed | ~core_flushed_synced;
        rx_armed <= rx_armed | ~rx_stopped_synced;
      end
      if (state != FLUSH)
        settle <= 3'd0;
      else if (settle != 3'd4)
        settle <= settle + 3'd1;
      pop_total <= from_gray(pop_gray_synced);
      grant_total <= from_gray(grant_gray_synced);
      far_credit_total <= from_gray(flit_gray_synced);
    end
  end

  // report counts
  always_ff @(posedge link_clk) begin
    if (!link_total_rst_n) begin
      flushed_count <= 8'd0;
      flushed_gray <= 8'd0;
      delivered_count <= 8'd0;
      delivered_gray <= 8'd0;
    end else begin
      flushed_count <= flushed_count_next;
      flushed_gray <= to_gray(flushed_count_next);
      delivered_count <= delivered_count_next;
      delivered_gray <= to_gray(delivered_count_next);
    end
  end

  // a WRITE is discarded whole in FLUSH, while a cut one is judged within five cycles of going down
  flushed_cut_apart: assert property (@(posedge link_clk) disable iff (!link_total_rst_n)
    !(flushed_write && cut_write))
    else $error("a discarded and a cut WRITE counted in one cycle");

  flushed_gray_step: assert property (@(posedge link_clk) disable iff (!link_total_rst_n)
    !$past(link_total_rst_n) || ($countones(flushed_gray ^ $past(flushed_gray)) <= 1))
    else $error("flushed write Gray count changed more than one bit");

  delivered_gray_step: assert property (@(posedge link_clk) disable iff (!link_total_rst_n)
    !$past(link_total_rst_n) || ($countones(delivered_gray ^ $past(delivered_gray)) <= 1))
    else $error("delivered doorbell Gray count changed more than one bit");

  assign session_up = state == UP;
  assign session_train = state == TRAIN;
  assign session_flush = state == FLUSH;
  assign locked_bit = locked_synced;

  // rx part
  logic [7:0] flit_follow_next;
  logic [7:0] doorbell_follow_next;
  logic [7:0] error_count_next;

  c2c_sync u_rx_enable_sync (
    .clk(rx_clk),
    .d(enable_level),
    .q(rx_enable)
  );

  // received totals jump by a header's worth, so the crossing counters step toward them by one
  assign flit_follow_next = flit_follow + {7'd0, flit_follow != received_flit_credits};
  assign doorbell_follow_next = doorbell_follow + {7'd0, doorbell_follow != received_doorbell_credits};
  assign error_count_next = error_count + {7'd0, proto_error};

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_down <= 1'b0;
      rx_stopped <= 1'b0;
      flit_follow <= 8'd0;
      flit_gray <= 8'd0;
      doorbell_follow <= 8'd0;
      doorbell_gray <= 8'd0;
    end else begin
      rx_down <= rx_enable & (rx_down | down_event | lock_lost);
      rx_stopped <= ~rx_enable & rx_fifo_settled & (flit_follow == received_flit_credits) & (doorbell_follow == received_doorbell_credits);
      flit_follow <= flit_follow_next;
      flit_gray <= to_gray(flit_follow_next);
      doorbell_follow <= doorbell_follow_next;
      doorbell_gray <= to_gray(doorbell_follow_next);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_total_rst_n) begin
      error_count <= 8'd0;
      error_gray <= 8'd0;
    end else begin
      error_count <= error_count_next;
      error_gray <= to_gray(error_count_next);
    end
  end

  flit_gray_step: assert property (@(posedge rx_clk) disable iff (!rx_rst_n)
    !$past(rx_rst_n) || ($countones(flit_gray ^ $past(flit_gray)) <= 1))
    else $error("flit credit Gray count changed more than one bit");

  doorbell_gray_step: assert property (@(posedge rx_clk) disable iff (!rx_rst_n)
    !$past(rx_rst_n) || ($countones(doorbell_gray ^ $past(doorbell_gray)) <= 1))
    else $error("doorbell credit Gray count changed more than one bit");

  error_gray_step: assert property (@(posedge rx_clk) disable iff (!rx_total_rst_n)
    !$past(rx_total_rst_n) || ($countones(error_gray ^ $past(error_gray)) <= 1))
    else $error("protocol error Gray count changed more than one bit");

endmodule
