module c2c_tag_tracker #(
  parameter int READ_TAGS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         flush_request,
  output logic         tracker_flushed,
  output logic [1:0]   link_epoch,

  input  logic         alloc_valid,
  input  logic [7:0]   alloc_id,
  input  logic [1:0]   alloc_first,
  input  logic [1:0]   alloc_count,
  input  logic         alloc_last,
  input  logic         alloc_error,
  input  logic [1:0]   alloc_resp,
  output logic         alloc_ready,
  output logic [4:0]   alloc_tag,
  output logic [1:0]   alloc_epoch,

  input  logic [4:0]   resp_lookup_tag,
  input  logic [1:0]   resp_lookup_epoch,
  output logic         resp_lookup_match,

  input  logic         resp_done,
  input  logic [4:0]   resp_done_tag,
  input  logic [1:0]   resp_done_resp,

  output logic         retbuf_read,
  output logic [4:0]   retbuf_tag,
  output logic [1:0]   retbuf_beat,
  input  logic [127:0] retbuf_data,

  output logic         r_valid,
  input  logic         r_ready,
  output logic [7:0]   r_id,
  output logic [127:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last
);

  localparam int TAGS = READ_TAGS;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // prefix or in log depth keeps a find-first over all tags near five levels
  function automatic logic [TAGS-1:0] lowest(input logic [TAGS-1:0] vector);
    logic [TAGS-1:0] seen;
    seen = vector;
    for (int shift = 1; shift < TAGS; shift = shift * 2)
      seen = seen | (seen << shift);
    lowest = vector & ~(seen << 1);
  endfunction

  function automatic logic [4:0] encode(input logic [TAGS-1:0] onehot);
    encode = 5'd0;
    for (int i = 0; i < TAGS; i++)
      encode = encode | (5'(i) & {5{onehot[i]}});
  endfunction

  function automatic logic [TAGS-1:0] decode(input logic [4:0] index);
    for (int i = 0; i < TAGS; i++)
      decode[i] = (index == 5'(i));
  endfunction

  // per-tag state
  logic [TAGS-1:0] tag_free;
  logic [TAGS-1:0] tag_head;
  logic [TAGS-1:0] tag_tail;
  logic [TAGS-1:0] tag_linked;
  logic [TAGS-1:0] tag_complete;
  logic [TAGS-1:0] tag_last;
  logic [TAGS-1:0] tag_one_beat;
  logic [7:0]      tag_id [TAGS];
  logic [4:0]      tag_predecessor [TAGS];
  logic [1:0]      tag_first [TAGS];
  logic [1:0]      tag_count [TAGS];
  logic [1:0]      tag_resp [TAGS];

  logic            release_valid;
  logic [4:0]      release_tag;
  logic [1:0]      epoch;
  logic            flush_previous;

  // allocation
  logic [TAGS-1:0] release_vector;
  logic [TAGS-1:0] allocatable;
  logic [TAGS-1:0] alloc_vector;
  logic [TAGS-1:0] allocate_vector;
  logic            allocate;
  logic [TAGS-1:0] tail_match;
  logic [TAGS-1:0] tail_hit;
  logic            has_tail;
  logic [4:0]      new_predecessor;
  logic [TAGS-1:0] done_vector;

  // r sequencer
  logic            seq_active;
  logic [4:0]      seq_tag;
  logic [1:0]      seq_beat;
  logic [1:0]      seq_left;
  logic [7:0]      seq_id;
  logic [1:0]      seq_resp;
  logic            seq_last;
  logic [TAGS-1:0] rotate_mask;
  logic [TAGS-1:0] eligible;
  logic [TAGS-1:0] eligible_masked;
  logic [TAGS-1:0] pick_vector;
  logic [4:0]      pick_tag;
  logic [1:0]      pick_first;
  logic [1:0]      pick_count;
  logic [7:0]      pick_id;
  logic [1:0]      pick_resp;
  logic            pick_last;
  logic            room_before;
  logic            room_after;
  logic            pick_issue;
  logic            continue_issue;
  logic            issue;
  logic            issue_final;
  logic [7:0]      issue_id;
  logic [1:0]      issue_resp;
  logic            issue_last;
  logic [TAGS-1:0] exit_vector;
  logic [TAGS-1:0] head_set;
  logic [31:0]     exit_wide;
  logic [31:0]     allocatable_wide;
  logic [31:0]     chained_wide;
  logic [31:0]     head_wide;
  logic [TAGS-1:0] orphan;

  // r pipeline
  logic            read_valid;
  logic [4:0]      read_tag;
  logic            read_final;
  logic [7:0]      read_id;
  logic [1:0]      read_resp;
  logic            read_rlast;
  logic            read_move;
  logic            waiting_valid;
  logic [4:0]      waiting_tag;
  logic            waiting_final;
  logic [7:0]      waiting_id;
  logic [1:0]      waiting_resp;
  logic            waiting_rlast;
  logic [127:0]    waiting_data;
  logic            waiting_load;
  logic            waiting_clk;
  logic            load_from_waiting;
  logic            load_from_read;
  logic            out_load;
  logic            out_clk;
  logic [4:0]      out_tag;
  logic            out_final;
  logic            pop;

  // allocation over the free vector merged with last cycle's release
  assign release_vector = decode(release_tag) & {TAGS{release_valid}};
  assign allocatable = tag_free | release_vector;
  assign alloc_vector = lowest(allocatable);
  assign alloc_ready = |allocatable;
  assign alloc_tag = encode(alloc_vector);
  assign alloc_epoch = epoch;
  assign link_epoch = epoch;
  assign allocate = alloc_valid & alloc_ready;
  assign allocate_vector = alloc_vector & {TAGS{alloc_valid}};

  // tail of the id, bypassing a tail whose last read issues in this cycle
  always_comb begin
    for (int t = 0; t < TAGS; t++)
      tail_match[t] = tag_tail[t] & (tag_id[t] == alloc_id);
  end

  assign tail_hit = tail_match & ~exit_vector;
  assign has_tail = |tail_hit;
  assign new_predecessor = encode(tail_hit);

  // every tag awaiting data carries the current epoch, so the lookup compares the epoch register
  always_comb begin
    resp_lookup_match = 1'b0;
    for (int t = 0; t < TAGS; t++)
      if (resp_lookup_tag == 5'(t))
        resp_lookup_match = ~tag_free[t] & ~tag_complete[t] & (resp_lookup_epoch == epoch);
  end

  assign done_vector = decode(resp_done_tag) & {TAGS{resp_done}} & ~tag_complete;

  // round robin among complete heads
  assign eligible = tag_head & tag_complete;
  assign eligible_masked = eligible & rotate_mask;
  assign pick_vector = (|eligible_masked) ? lowest(eligible_masked) : lowest(eligible);
  assign pick_tag = encode(pick_vector);

  always_comb begin
    pick_first = 2'd0;
    pick_count = 2'd0;
    pick_id = 8'd0;
    pick_resp = 2'd0;
    pick_last = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      pick_first = pick_first | (tag_first[t] & {2{pick_vector[t]}});
      pick_count = pick_count | (tag_count[t] & {2{pick_vector[t]}});
      pick_id = pick_id | (tag_id[t] & {8{pick_vector[t]}});
      pick_resp = pick_resp | (tag_resp[t] & {2{pick_vector[t]}});
      pick_last = pick_last | (tag_last[t] & pick_vector[t]);
    end
  end

  // a tag starts only with room before this cycle's r acceptance and goes on with room
  // after it, so that r_ready never reaches the arbiter
  assign pop = r_valid & r_ready;
  assign room_before = ~(waiting_valid & read_valid);
  assign room_after = room_before | r_ready;
  assign pick_issue = ~seq_active & room_before & (|eligible);
  assign continue_issue = seq_active & room_after;
  assign issue = pick_issue | continue_issue;

  assign issue_final = seq_active ? (seq_left == 2'd0) : (pick_count == 2'd0);
  assign issue_id = seq_active ? seq_id : pick_id;
  assign issue_resp = seq_active ? seq_resp : pick_resp;
  assign issue_last = seq_active ? seq_last : pick_last;

  assign retbuf_read = issue;
  assign retbuf_tag = seq_active ? seq_tag : pick_tag;
  assign retbuf_beat = seq_active ? seq_beat : pick_first;

  // the tag leaves its chain when its last read issues, and its successor becomes head
  assign exit_vector = (decode(seq_tag) & {TAGS{continue_issue & (seq_left == 2'd0)}})
                     | (pick_vector & tag_one_beat & {TAGS{~seq_active & room_before}});

  assign exit_wide = 32'(exit_vector);

  always_comb begin
    for (int t = 0; t < TAGS; t++)
      head_set[t] = tag_linked[t] & exit_wide[tag_predecessor[t]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      rotate_mask <= '1;
    end else if (pick_issue) begin
      seq_active <= ~issue_final;
      for (int t = 0; t < TAGS; t++)
        rotate_mask[t] <= |(pick_vector & ((TAGS'(1) << t) - TAGS'(1)));
    end else if (continue_issue && issue_final) begin
      seq_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_issue) begin
      seq_tag <= pick_tag;
      seq_beat <= pick_first + 2'd1;
      seq_left <= pick_count - 2'd1;
      seq_id <= pick_id;
      seq_resp <= pick_resp;
      seq_last <= pick_last;
    end else if (continue_issue) begin
      seq_beat <= seq_beat + 2'd1;
      seq_left <= seq_left - 2'd1;
    end
  end

  // r_data and a waiting beat sit in registers, and the last read is held at the return
  // buffer output until the next read
  assign read_move = read_valid & ~(waiting_valid & ~r_ready);
  assign load_from_waiting = pop & waiting_valid;
  assign load_from_read = read_valid & (~r_valid | (pop & ~waiting_valid));
  assign waiting_load = read_valid & ((pop & waiting_valid) | (r_valid & ~waiting_valid & ~r_ready));
  assign out_load = load_from_waiting | load_from_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      waiting_valid <= 1'b0;
      r_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      read_valid <= issue | (read_valid & ~read_move);
      waiting_valid <= waiting_load | (waiting_valid & ~pop);
      r_valid <= out_load | (r_valid & ~pop);
      release_valid <= pop & out_final;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_tag <= retbuf_tag;
      read_final <= issue_final;
      read_id <= issue_id;
      read_resp <= issue_resp;
      read_rlast <= issue_final & issue_last;
    end
    if (waiting_load) begin
      waiting_tag <= read_tag;
      waiting_final <= read_final;
      waiting_id <= read_id;
      waiting_resp <= read_resp;
      waiting_rlast <= read_rlast;
    end
    if (load_from_waiting) begin
      out_tag <= waiting_tag;
      out_final <= waiting_final;
      r_id <= waiting_id;
      r_resp <= waiting_resp;
      r_last <= waiting_rlast;
    end else if (load_from_read) begin
      out_tag <= read_tag;
      out_final <= read_final;
      r_id <= read_id;
      r_resp <= read_resp;
      r_last <= read_rlast;
    end
    release_tag <= out_tag;
  end

  c2c_clock_gate u_waiting_gate (
    .clk(clk),
    .enable(waiting_load),
    .scan_en(scan_en),
    .gclk(waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_data <= retbuf_data;
  end

  c2c_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    r_data <= load_from_waiting ? waiting_data : retbuf_data;
  end

  // epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_previous <= 1'b0;
      epoch <= 2'd0;
    end else begin
      flush_previous <= flush_request;
      if (flush_request && !flush_previous)
        epoch <= epoch + 2'd1;
    end
  end

  assign tracker_flushed = flush_previous;

  // tag flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free <= '1;
      tag_head <= '0;
      tag_tail <= '0;
      tag_linked <= '0;
      tag_complete <= '0;
    end else begin
      tag_free <= (tag_free | release_vector) & ~allocate_vector;
      for (int t = 0; t < TAGS; t++) begin
        if (allocate_vector[t]) begin
          tag_head[t] <= ~has_tail;
          tag_tail[t] <= 1'b1;
          tag_linked[t] <= has_tail;
          tag_complete[t] <= alloc_error | flush_request;
        end else begin
          if (exit_vector[t]) begin
            tag_head[t] <= 1'b0;
            tag_tail[t] <= 1'b0;
          end
          if (head_set[t]) begin
            tag_head[t] <= 1'b1;
            tag_linked[t] <= 1'b0;
          end
          if (allocate && tail_hit[t])
            tag_tail[t] <= 1'b0;
          if ((flush_request && !tag_free[t]) || done_vector[t])
            tag_complete[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (allocate_vector[t]) begin
        if (alloc_error)
          tag_resp[t] <= alloc_resp;
        else if (flush_request)
          tag_resp[t] <= RESP_SLVERR;
        else
          tag_resp[t] <= RESP_OKAY;
      end else if (flush_request && !tag_free[t] && !tag_complete[t]) begin
        tag_resp[t] <= RESP_SLVERR;
      end else if (done_vector[t]) begin
        tag_resp[t] <= resp_done_resp;
      end
    end
  end

  // fields written once per allocation
  for (genvar t = 0; t < TAGS; t++) begin : tag_fields
    logic       fields_clk;
    logic [7:0] id;
    logic [4:0] predecessor;
    logic [1:0] first;
    logic [1:0] count;
    logic       one_beat;
    logic       last;

    c2c_clock_gate u_gate (
      .clk(clk),
      .enable(allocate_vector[t]),
      .scan_en(scan_en),
      .gclk(fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      id <= alloc_id;
      predecessor <= new_predecessor;
      first <= alloc_first;
      count <= alloc_count;
      one_beat <= (alloc_count == 2'd0);
      last <= alloc_last;
    end

    assign tag_id[t] = id;
    assign tag_predecessor[t] = predecessor;
    assign tag_first[t] = first;
    assign tag_count[t] = count;
    assign tag_one_beat[t] = one_beat;
    assign tag_last[t] = last;
  end

  // checks, from the first reset on, since a random start state breaks them
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  released_tag_allocatable: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !$past(rst_n && pop && out_final) || allocatable_wide[$past(out_tag)])
    else $error("released tag not allocatable in the next cycle");

  bypassed_tail_gives_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !$past(rst_n && allocate && |(tail_match & exit_vector)) || head_wide[$past(alloc_tag)])
    else $error("allocation meeting the chain exit of its tail did not become head");

  assign allocatable_wide = 32'(allocatable);
  assign chained_wide = 32'(tag_head | tag_linked);
  assign head_wide = 32'(tag_head);

  always_comb begin
    for (int t = 0; t < TAGS; t++)
      orphan[t] = tag_linked[t] & ~chained_wide[tag_predecessor[t]];
  end

  chained_or_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) orphan == '0)
    else $error("a tag not yet read is neither head nor behind a tag of its chain");

  single_tail: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !allocate || ((tail_match & (tail_match - 1'b1)) == '0))
    else $error("two tails for one id");

endmodule
