module c2c_far_die (
  input  logic         link_clk,
  input  logic [127:0] phy_tx_data,
  input  logic         rx_clk,
  output logic [127:0] phy_rx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import c2c_reference::*;

  class far_packet;
    flit_t flits[$];
    logic [3:0] kind;
  endclass

  typedef struct {
    logic [4:0] tag;
    logic [1:0] epoch;
    longint key;
    time ready;
  } far_read_t;

  bit enabled = 1'b0;

  // knobs
  int pop_interval = 1;
  bit pop_enable = 1'b1;
  int latency_ns = 40;
  bit lump_credits = 1'b0;
  int mailbox_pop_interval = 8;
  bit mailbox_pop_enable = 1'b1;
  bit keep_reads = 1'b0;
  bit hold_stale = 1'b0;
  int next_tx_hold = 0;
  int next_rx_hold = 0;
  int cut_response = -1;
  int inject_kind = -1;
  int inject_behind = -1;
  int behind_count = 1;
  realtime inject_sampled = 0;
  bit inject_doorbell = 1'b0;
  logic [63:0] inject_value = '0;
  bit expect_dut_unlocked = 1'b0;
  int skew[16];
  bit new_skew_at_down = 1'b0;
  int extra_locked = 0;
  bit short_groups = 1'b0;
  bit marker_pending = 1'b0;
  int retrain_after_up = -1;
  int flight = 0;
  bit skew_pending = 1'b0;
  random_source random = new(64'd31);
  real rx_period = 1.0;

  // receiver
  bit rx_locked = 1'b0;
  int rx_hold = 0;
  int lock_groups = 0;
  int since_marker = 0;
  bit marker_valid = 1'b0;
  int rx_phase = 0;
  bit dut_left_training = 1'b0;
  bit seen_dut_locked = 1'b0;
  int dut_locked_run = 0;
  bit dut_unlocked_seen = 1'b0;
  int frame_left = 0;
  far_packet receiving = null;
  bit held = 1'b0;
  int nontrain_after_down = 0;
  bit awaiting_train = 1'b0;
  longint rx_cycle = 0;

  // far RX FIFO
  far_packet committed[$];
  int fifo_entries = 0;
  int fifo_peak = 0;
  int pop_timer = 0;
  int head_popped = 0;
  int freed_unreturned = 0;
  int idle_cycles = 0;
  int discarded_writes = 0;
  int cut_doorbells = 0;
  int whole_writes_cut = 0;

  // credits
  int credits_to_dut = FIFO_FLITS;
  int doorbell_credits_to_dut = 0;
  int doorbell_credit_return = 0;
  int dut_doorbell_credits = 0;
  int credit_peak = 0;
  int largest_credit_field = 0;
  int largest_doorbell_field = 0;
  int doorbell_credit_flits = 0;
  int flit_credits_received = 0;
  int dut_granted = FIFO_FLITS;
  int dut_flits = 0;

  // completer and mailbox
  far_read_t pending_reads[$];
  far_read_t stale_reads[$];
  int stale_sent = 0;
  logic [63:0] mailbox[$];
  logic [63:0] doorbell_queue[$];
  int mailbox_timer = 0;
  line_t memory[longint];
  int session_epoch = -1;
  int reads_answered = 0;
  int writes_applied = 0;
  int doorbells_received = 0;
  logic [63:0] doorbells_kept[$];

  // transmitter
  bit up = 1'b0;
  int train_count = 0;
  int locked_sent = 0;
  int tx_hold = 0;
  int tx_markers = 0;
  realtime first_locked_sent = 0;
  flit_t tx_packet[$];
  int cut_left = -1;
  flit_t history[4];
  flit_t arriving[$];
  flit_t leaving[$];
  int up_cycles = 0;
  int ready_cycles = 0;
  longint tx_cycle = 0;

  // statistics
  int downs = 0;
  int acknowledged_at_down = 0;
  int ups = 0;
  int write_headers = 0;
  int packets_in_training = 0;
  int read_headers = 0;
  realtime write_header_times[$];
  bit record_writes = 1'b0;
  time response_times[$];

  // credit probe
  int probe_state = 0;
  realtime probe_release = 0;
  realtime probe_credit = 0;

  initial begin
    phy_rx_data = train_flit(1'b1, 1'b0);
    for (int i = 0; i < 16; i++)
      skew[i] = 0;
    for (int i = 0; i < 4; i++)
      history[i] = train_flit(1'b1, 1'b0);
  end

  function automatic int max_skew();
    int worst;
    worst = 0;
    for (int i = 0; i < 16; i++)
      if (skew[i] > worst)
        worst = skew[i];
    return worst;
  endfunction

  function automatic void randomize_skew(int limit);
    for (int i = 0; i < 16; i++)
      skew[i] = random.range(0, limit);
  endfunction

  function automatic line_t read_memory(longint key);
    if (memory.exists(key))
      return memory[key];
    return pattern_line(key);
  endfunction

  // link down
  function automatic void go_down(string cause);
    downs++;
    board.note($sformatf("far die link down: %s", cause));
    acknowledged_at_down = board.far_link_down();
    up = 1'b0;
    train_count = 0;
    locked_sent = 0;
    tx_markers = 0;
    first_locked_sent = 0;
    tx_packet.delete();
    cut_left = -1;
    tx_hold = next_tx_hold;
    ready_cycles = 0;
    rx_locked = 1'b0;
    rx_hold = next_rx_hold;
    lock_groups = 0;
    since_marker = 0;
    marker_valid = 1'b0;
    dut_left_training = 1'b0;
    seen_dut_locked = 1'b0;
    dut_unlocked_seen = 1'b0;
    dut_locked_run = 0;
    frame_left = 0;
    receiving = null;
    held = 1'b0;
    awaiting_train = 1'b1;
    nontrain_after_down = 0;
    foreach (committed[i])
      if (committed[i].kind == KIND_WRITE)
        discarded_writes++;
    committed.delete();
    fifo_entries = 0;
    head_popped = 0;
    freed_unreturned = 0;
    credits_to_dut = FIFO_FLITS;
    dut_granted = FIFO_FLITS;
    dut_flits = 0;
    doorbell_credits_to_dut = 0;
    doorbell_credit_return = 0;
    dut_doorbell_credits = 0;
    session_epoch = -1;
    if (keep_reads) begin
      foreach (pending_reads[i])
        stale_reads.push_back(pending_reads[i]);
    end
    pending_reads.delete();
    probe_state = 0;
    skew_pending = new_skew_at_down;
  endfunction

  function automatic void retrain();
    go_down("retrain of the far die alone");
  endfunction

  function automatic void false_marker();
    marker_pending = 1'b1;
  endfunction

  // receive side
  function automatic void take_entry();
    fifo_entries++;
    if (fifo_entries > fifo_peak)
      fifo_peak = fifo_entries;
    if (fifo_entries > FIFO_FLITS)
      board.fail($sformatf("far RX FIFO overflow: %0d flits stored", fifo_entries));
    dut_flits++;
    if (dut_flits > dut_granted)
      board.fail($sformatf("block sent %0d packet flits in this session with %0d credits granted", dut_flits, dut_granted));
  endfunction

  function automatic void lock_search(bit train, bit marker);
    if (train && marker) begin
      if (marker_valid && since_marker == 7)
        lock_groups++;
      else
        lock_groups = 0;
      marker_valid = 1'b1;
      since_marker = 0;
      if (lock_groups == LOCK_GROUPS) begin
        rx_locked = 1'b1;
        rx_phase = 1;
      end
    end
    else if (train) begin
      since_marker++;
      if (since_marker > 7) begin
        marker_valid = 1'b0;
        lock_groups = 0;
      end
    end
    else begin
      marker_valid = 1'b0;
      lock_groups = 0;
    end
  endfunction

  function automatic void check_zero(flit_t flit, int low, int high, string what);
    for (int i = low; i <= high; i++) begin
      if (flit[i] !== 1'b0) begin
        board.fail($sformatf("%s from the block has bit %0d set: %h", what, i, flit));
        return;
      end
    end
  endfunction

  // a TRAIN among the data flits, so the packet was cut while it was being sent
  function automatic bit train_inside(far_packet packet);
    bit marker;
    bit locked;
    for (int i = 1; i < packet.flits.size(); i++)
      if (is_train(packet.flits[i], marker, locked))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void header_position(flit_t flit, bit train, bit locked);
    logic [3:0] kind;
    int credits;
    int doorbell_credits;

    // hold-back decision
    if (held) begin
      if (train && !locked) begin
        fifo_entries -= receiving.flits.size();
        board.note($sformatf("far die discards a cut %0d-flit packet of kind %0d", receiving.flits.size(), receiving.kind));
        if (receiving.kind == KIND_DOORBELL)
          cut_doorbells++;
        if (receiving.kind == KIND_WRITE && !train_inside(receiving))
          whole_writes_cut++;
      end
      else begin
        committed.push_back(receiving);
      end
      receiving = null;
      held = 1'b0;
    end

    if (train) begin
      if (!locked)
        go_down("unlocked TRAIN at a header position");
      return;
    end

    kind = flit[3:0];
    credits = int'(flit[11:4]);
    doorbell_credits = int'(flit[16:12]);
    check_zero(flit, 17, 19, "reserved field");
    if (doorbell_credits > MAILBOX_DEPTH)
      board.fail($sformatf("doorbell credit field %0d above 16", doorbell_credits));
    if (credits > 0 && probe_state == 2) begin
      probe_credit = $realtime;
      probe_state = 3;
    end
    flit_credits_received += credits;
    credits_to_dut += credits;
    if (credits_to_dut > credit_peak)
      credit_peak = credits_to_dut;
    if (credits_to_dut > FIFO_FLITS)
      board.fail($sformatf("block returned flit credits beyond 128: far die holds %0d", credits_to_dut));
    doorbell_credits_to_dut += doorbell_credits;
    if (doorbell_credits_to_dut > MAILBOX_DEPTH)
      board.fail($sformatf("block returned doorbell credits beyond 16: far die holds %0d", doorbell_credits_to_dut));

    if (!up && kind != KIND_IDLE)
      packets_in_training++;
    case (kind)
      KIND_IDLE: begin
        check_zero(flit, 20, 127, "IDLE");
        if (!up && rx_locked)
          seen_dut_locked = 1'b1;
      end
      KIND_WRITE: begin
        receiving = new();
        receiving.kind = kind;
        receiving.flits.push_back(flit);
        take_entry();
        frame_left = 4;
        write_headers++;
        if (record_writes)
          write_header_times.push_back($realtime);
      end
      KIND_READ: begin
        check_zero(flit, 71, 127, "READ header");
        receiving = new();
        receiving.kind = kind;
        receiving.flits.push_back(flit);
        take_entry();
        held = 1'b1;
        read_headers++;
      end
      KIND_DOORBELL: begin
        check_zero(flit, 20, 63, "DOORBELL header");
        dut_doorbell_credits--;
        if (dut_doorbell_credits < 0)
          board.fail("block sent a DOORBELL without a doorbell credit");
        receiving = new();
        receiving.kind = kind;
        receiving.flits.push_back(flit);
        take_entry();
        held = 1'b1;
      end
      default: begin
        board.fail($sformatf("block sent a flit of kind %0d at a header position: %h", kind, flit));
      end
    endcase
  endfunction

  always @(posedge link_clk) begin
    flit_t flit;
    bit train;
    bit marker;
    bit locked;
    rx_cycle++;
    arriving.push_back(phy_tx_data);
    while (arriving.size() > flight + 1)
      void'(arriving.pop_front());
    flit = arriving[0];
    if (enabled) begin
      train = is_train(flit, marker, locked);
      if (train && !locked) begin
        dut_locked_run = 0;
        dut_unlocked_seen = 1'b1;

        // the lanes move only once the block is down and training
        if (skew_pending) begin
          randomize_skew(3);
          skew_pending = 1'b0;
        end
      end
      else if (train) begin
        dut_locked_run++;
      end
      if (expect_dut_unlocked && (!train || locked))
        board.fail($sformatf("block sent %h while its core domain is in reset", flit));

      if (train)
        awaiting_train = 1'b0;
      else if (awaiting_train) begin
        nontrain_after_down++;
        if (nontrain_after_down == 64)
          board.fail("block kept sending packets 64 cycles after the far die went down");
      end

      if (!rx_locked) begin
        if (rx_hold > 0)
          rx_hold--;
        else
          lock_search(train, marker);
      end
      else if (!dut_left_training) begin
        if (train) begin
          if (marker != (rx_phase == 0)) begin
            go_down("TRAIN lost its phase in training");
          end
          else begin
            rx_phase = (rx_phase + 1) % 8;
            if (locked && !seen_dut_locked) begin
              seen_dut_locked = 1'b1;
              if (dut_unlocked_seen && tx_markers < LOCK_GROUPS)
                board.fail($sformatf("block set its locked bit after only %0d markers of this far die", tx_markers));
            end
          end
        end
        else begin
          if (dut_locked_run < LOCKED_TRAIN_MINIMUM)
            board.fail($sformatf("block left training after %0d locked TRAIN flits", dut_locked_run));
          if (first_locked_sent == 0 || first_locked_sent >= $realtime)
            board.fail("block left training before this far die sent its locked bit");
          dut_left_training = 1'b1;
          board.note($sformatf("block leaves training, far die %s", up ? "up" : "training"));
          header_position(flit, train, locked);
        end
      end
      else if (frame_left > 0) begin
        receiving.flits.push_back(flit);
        take_entry();
        frame_left--;
        if (frame_left == 0)
          held = 1'b1;
      end
      else begin
        header_position(flit, train, locked);
      end

      pop_fifo();
      pop_mailbox();
    end
  end

  // completer
  function automatic void pop_fifo();
    far_packet packet;
    if (committed.size() == 0 || !pop_enable) begin
      idle_cycles++;
      return;
    end
    idle_cycles = 0;
    pop_timer++;
    if (pop_timer < pop_interval)
      return;
    pop_timer = 0;
    packet = committed[0];
    head_popped++;
    fifo_entries--;
    freed_unreturned++;
    if (head_popped < packet.flits.size())
      return;
    head_popped = 0;
    void'(committed.pop_front());
    act(packet);
  endfunction

  function automatic void act(far_packet packet);
    flit_t header;
    longint key;
    line_t data;
    logic [63:0] mask;
    far_read_t read;
    header = packet.flits[0];
    key = longint'({header[21:20], header[63:22]});
    case (packet.kind)
      KIND_WRITE: begin
        mask = header[127:64];
        for (int k = 0; k < 4; k++)
          data[128*k +: 128] = packet.flits[k + 1];
        board.far_write(key, mask, data);
        memory[key] = (read_memory(key) & ~bytes_to_bits(mask)) | (data & bytes_to_bits(mask));
        writes_applied++;
      end
      KIND_READ: begin
        board.far_read(key);
        foreach (pending_reads[i])
          if (pending_reads[i].tag == header[68:64])
            board.fail($sformatf("READ with tag %0d while that tag is still outstanding at the far die", header[68:64]));
        if (session_epoch < 0)
          session_epoch = int'(header[70:69]);
        else if (session_epoch != int'(header[70:69]))
          board.fail($sformatf("READ epoch %0d differs from %0d earlier in the session", header[70:69], session_epoch));
        read.tag = header[68:64];
        read.epoch = header[70:69];
        read.key = key;
        read.ready = $time + 64'(latency_ns);
        pending_reads.push_back(read);
      end
      KIND_DOORBELL: begin
        doorbells_received++;
        doorbells_kept.push_back(header[127:64]);
        board.outbound_arrived(header[127:64]);
        mailbox.push_back(header[127:64]);
        if (mailbox.size() > MAILBOX_DEPTH)
          board.fail("far inbound mailbox overflow");
      end
      default: ;
    endcase
  endfunction

  // far software
  function automatic void pop_mailbox_entry();
    if (mailbox.size() == 0)
      return;
    void'(mailbox.pop_front());
    if (up)
      doorbell_credit_return++;
  endfunction

  function automatic int kept_count(logic [63:0] value);
    int count;
    count = 0;
    foreach (doorbells_kept[i])
      if (doorbells_kept[i] == value)
        count++;
    return count;
  endfunction

  function automatic void pop_mailbox();
    if (!mailbox_pop_enable || mailbox.size() == 0)
      return;
    mailbox_timer++;
    if (mailbox_timer < mailbox_pop_interval)
      return;
    mailbox_timer = 0;
    void'(mailbox.pop_front());
    if (up)
      doorbell_credit_return++;
  endfunction

  // credit fields
  function automatic void credit_fields(output logic [7:0] credits, output logic [4:0] doorbell_credits);
    int give;
    give = freed_unreturned;
    if (lump_credits && give < FIFO_FLITS && !(give > 0 && fifo_entries == 0 && idle_cycles > 32))
      give = 0;
    if (give > FIFO_FLITS)
      give = FIFO_FLITS;
    freed_unreturned -= give;
    dut_granted += give;
    credits = 8'(give);
    if (give > largest_credit_field)
      largest_credit_field = give;
    give = doorbell_credit_return;
    if (lump_credits && give < MAILBOX_DEPTH && !(give > 0 && idle_cycles > 32))
      give = 0;
    if (give > MAILBOX_DEPTH)
      give = MAILBOX_DEPTH;
    doorbell_credit_return -= give;
    dut_doorbell_credits += give;
    doorbell_credits = 5'(give);
    if (give > 0)
      doorbell_credit_flits++;
    if (give > largest_doorbell_field)
      largest_doorbell_field = give;
  endfunction

  function automatic flit_t training_flit();
    flit_t flit;
    bit lockbit;
    if (tx_hold > 0) begin
      tx_hold--;
      return train_flit(1'b0, 1'b0);
    end
    lockbit = rx_locked;
    flit = train_flit(train_count == 0 || (marker_pending && train_count == 4), lockbit);
    if (train_count == 4)
      marker_pending = 1'b0;
    if (train_count == 0)
      tx_markers++;
    if (lockbit) begin
      locked_sent++;
      if (first_locked_sent == 0)
        first_locked_sent = $realtime;
    end
    train_count = (train_count + 1) % (short_groups ? 6 : 8);
    if (rx_locked && seen_dut_locked && locked_sent >= LOCKED_TRAIN_MINIMUM)
      ready_cycles++;
    if (rx_locked && seen_dut_locked && locked_sent >= LOCKED_TRAIN_MINIMUM && ready_cycles > extra_locked) begin
      up = 1'b1;
      ups++;
      doorbell_credit_return = MAILBOX_DEPTH - mailbox.size();
      up_cycles = 0;
      board.note("far die leaves training");
    end
    return flit;
  endfunction

  function automatic flit_t next_flit();
    flit_t flit;
    logic [7:0] credits;
    logic [4:0] doorbell_credits;
    far_read_t read;

    if (!up)
      return training_flit();
    up_cycles++;
    if (up_cycles == retrain_after_up) begin
      retrain_after_up = -1;
      go_down("far die retrains just after leaving training");
      return training_flit();
    end

    // packet in progress
    if (tx_packet.size() > 0) begin
      if (cut_left == 0) begin
        go_down("far die cuts a READ_RESP short");
        return training_flit();
      end
      if (cut_left > 0)
        cut_left--;
      return tx_packet.pop_front();
    end
    if (cut_left == 0) begin
      go_down("far die goes down after a whole READ_RESP");
      return training_flit();
    end

    // injected faults, held back while inject_behind names a kind still to be sent
    if (inject_kind >= 0 && inject_behind < 0) begin
      flit = header_flit(4'(inject_kind), 8'd0, 5'd0);
      inject_kind = -1;

      // the block samples the last lane of this flit one edge after it leaves, behind the skew and flight
      inject_sampled = $realtime + rx_period * real'(1 + max_skew() + flight);
      return flit;
    end
    if (inject_doorbell) begin
      inject_doorbell = 1'b0;
      board.forbidden_inbound.push_back(inject_value);
      return doorbell_flit(8'd0, 5'd0, inject_value);
    end

    credit_fields(credits, doorbell_credits);

    // responses in arrival order
    if (stale_reads.size() > 0 && !hold_stale && credits_to_dut >= 5) begin
      read = stale_reads.pop_front();
      stale_sent++;
      return response_packet(read, credits, doorbell_credits);
    end
    if (pending_reads.size() > 0 && pending_reads[0].ready <= $time && credits_to_dut >= 5) begin
      read = pending_reads.pop_front();
      reads_answered++;
      response_times.push_back($time);
      if (cut_response >= 0) begin
        board.mark_cut(read.key);
        cut_left = cut_response;
        cut_response = -1;
      end
      return response_packet(read, credits, doorbell_credits);
    end
    if (doorbell_queue.size() > 0 && doorbell_credits_to_dut > 0 && credits_to_dut >= 1) begin
      flit = doorbell_flit(credits, doorbell_credits, doorbell_queue.pop_front());
      doorbell_credits_to_dut--;
      credits_to_dut--;
      board.inbound_sent(flit[127:64]);
      if (inject_behind == int'(KIND_DOORBELL)) begin
        behind_count--;
        if (behind_count <= 0) begin
          inject_behind = -1;
          behind_count = 1;
        end
      end
      if (probe_state == 1)
        probe_state = 4;
      return flit;
    end
    return header_flit(KIND_IDLE, credits, doorbell_credits);
  endfunction

  function automatic flit_t response_packet(far_read_t read, logic [7:0] credits, logic [4:0] doorbell_credits);
    line_t line;
    logic [47:0] remote;
    logic [1:0] response;
    remote = {read.key[41:0], 6'd0};
    response = far_error_region(remote) ? RESP_SLVERR : RESP_OKAY;
    line = response == RESP_OKAY ? read_memory(read.key) : '0;
    for (int k = 0; k < 4; k++)
      tx_packet.push_back(line[128*k +: 128]);
    credits_to_dut -= 5;
    return read_response_flit(credits, doorbell_credits, read.tag, read.epoch, response);
  endfunction

  always @(posedge rx_clk) begin
    flit_t flit;
    flit_t lanes;
    bit sent_probe;
    tx_cycle++;
    if (enabled) begin
      sent_probe = (probe_state == 4);
      flit = next_flit();

      // the flit after the probe doorbell is sampled one edge later, behind the lane skew
      if (sent_probe && probe_state == 4) begin
        probe_release = $realtime + rx_period * real'(1 + max_skew());
        probe_state = 2;
      end

      for (int i = 3; i > 0; i--)
        history[i] = history[i - 1];
      history[0] = flit;
      for (int i = 0; i < 16; i++)
        lanes[8*i +: 8] = history[skew[i]][8*i +: 8];
      leaving.push_back(lanes);
      while (leaving.size() > flight + 1)
        void'(leaving.pop_front());
      phy_rx_data <= leaving[0];
    end
  end

endmodule
