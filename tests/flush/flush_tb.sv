module flush_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import c2c_reference::*;

  // clocks
  localparam real BASE_CORE_PERIOD = 0.8889;
  real core_period = BASE_CORE_PERIOD;
  real link_period = 1.0;
  real rx_period = 1.0;
  real ring_period = 4.0;
  real scan_period = 10.0;

  // Each clock runs off its nominal period by its own fixed offset, so that no two clocks are
  // commensurate and every phase between them occurs over a run.
  real core_ppm = 150.0;
  real link_ppm = -120.0;
  real rx_ppm = 230.0;
  real ring_ppm = -70.0;

  realtime core_start;
  realtime link_start;
  realtime rx_start;
  realtime ring_start;

  // last and next rising edges
  realtime core_edge = 0;
  realtime link_edge = 0;
  realtime rx_edge = 0;
  realtime ring_edge = 0;
  realtime core_next = -1.0;
  realtime link_next = -1.0;
  realtime rx_next = -1.0;
  realtime ring_next = -1.0;

  function automatic longint femtoseconds(realtime at);
    return longint'($floor(at * 1.0e6 + 0.5));
  endfunction

  // edge after a number of periods, on the femtosecond grid
  function automatic realtime clock_edge(realtime start, real period, real ppm, real cycles);
    return real'(femtoseconds(start + cycles * period * (1.0 + ppm * 1.0e-6))) / 1.0e6;
  endfunction

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [15:0] scan_out;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awid;
  logic [47:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_arid;
  logic [47:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [7:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         mbox_irq;

  logic [127:0] phy_tx_data;
  logic [127:0] phy_rx_data;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  // run selection
  string fifo_name = "tx";
  string event_name = "retrain";
  int seed = 1;
  int last_offset = 17;
  int pair_rounds = 18;
  int pair_first = -1;
  int pair_last = 0;
  real core_period_ps;
  random_source random;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    board = new();
    void'($value$plusargs("fifo=%s", fifo_name));
    void'($value$plusargs("event=%s", event_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("last_offset=%d", last_offset));
    void'($value$plusargs("pair_rounds=%d", pair_rounds));
    void'($value$plusargs("pair_first=%d", pair_first));
    void'($value$plusargs("pair_last=%d", pair_last));
    if ($value$plusargs("core_period_ps=%f", core_period_ps))
      core_period = core_period_ps / 1000.0;
    random = new(longint'(seed) * 1000 + longint'(fifo_name.len() * 31 + event_name.len()));
    tx_side = fifo_name == "tx";

    core_start = 0.05 + 0.013 * real'(seed % 37);
    link_start = 0.21 + 0.017 * real'(seed % 29);
    rx_start = 0.37 + 0.011 * real'(seed % 31);
    ring_start = 1.3 + 0.07 * real'(seed % 23);
    core_next = clock_edge(core_start, core_period, core_ppm, 0.0);
    link_next = clock_edge(link_start, link_period, link_ppm, 0.0);
    rx_next = clock_edge(rx_start, rx_period, rx_ppm, 0.0);
    ring_next = clock_edge(ring_start, ring_period, ring_ppm, 0.0);
  end

  // each edge is placed from the start and the count of periods, so that no rounding adds up
  initial begin
    #0.01;
    for (longint cycle = 0; ; cycle++) begin
      #(core_next - $realtime);
      core_clk = 1'b1;
      core_edge = $realtime;
      core_next = clock_edge(core_start, core_period, core_ppm, real'(cycle + 1));
      #(clock_edge(core_start, core_period, core_ppm, real'(cycle) + 0.5) - $realtime);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.01;
    for (longint cycle = 0; ; cycle++) begin
      #(link_next - $realtime);
      link_clk = 1'b1;
      link_edge = $realtime;
      link_next = clock_edge(link_start, link_period, link_ppm, real'(cycle + 1));
      #(clock_edge(link_start, link_period, link_ppm, real'(cycle) + 0.5) - $realtime);
      link_clk = 1'b0;
    end
  end

  initial begin
    #0.01;
    for (longint cycle = 0; ; cycle++) begin
      #(rx_next - $realtime);
      rx_clk = 1'b1;
      rx_edge = $realtime;
      rx_next = clock_edge(rx_start, rx_period, rx_ppm, real'(cycle + 1));
      #(clock_edge(rx_start, rx_period, rx_ppm, real'(cycle) + 0.5) - $realtime);
      rx_clk = 1'b0;
    end
  end

  initial begin
    #0.01;
    for (longint cycle = 0; ; cycle++) begin
      #(ring_next - $realtime);
      ring_clk = 1'b1;
      ring_edge = $realtime;
      ring_next = clock_edge(ring_start, ring_period, ring_ppm, real'(cycle + 1));
      #(clock_edge(ring_start, ring_period, ring_ppm, real'(cycle) + 0.5) - $realtime);
      ring_clk = 1'b0;
    end
  end

  initial begin
    #2.9;
    forever begin
      scan_clk = 1'b1;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
      #(scan_period / 2.0);
    end
  end

  sabie_c2c dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .rx_clk(rx_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .rx_rst_n(rx_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awid(s_axi_awid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awlen(s_axi_awlen),
    .s_axi_awsize(s_axi_awsize),
    .s_axi_awburst(s_axi_awburst),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wlast(s_axi_wlast),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bid(s_axi_bid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_arid(s_axi_arid),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arlen(s_axi_arlen),
    .s_axi_arsize(s_axi_arsize),
    .s_axi_arburst(s_axi_arburst),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rid(s_axi_rid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rlast(s_axi_rlast),
    .mbox_irq(mbox_irq),
    .phy_tx_data(phy_tx_data),
    .phy_rx_data(phy_rx_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  c2c_axi_master u_axi (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awid(s_axi_awid),
    .awaddr(s_axi_awaddr),
    .awlen(s_axi_awlen),
    .awsize(s_axi_awsize),
    .awburst(s_axi_awburst),
    .awprot(s_axi_awprot),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wlast(s_axi_wlast),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bid(s_axi_bid),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .arid(s_axi_arid),
    .araddr(s_axi_araddr),
    .arlen(s_axi_arlen),
    .arsize(s_axi_arsize),
    .arburst(s_axi_arburst),
    .arprot(s_axi_arprot),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rid(s_axi_rid),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rlast(s_axi_rlast)
  );

  c2c_ring_master u_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  c2c_far_die u_far (
    .link_clk(link_clk),
    .phy_tx_data(phy_tx_data),
    .rx_clk(rx_clk),
    .phy_rx_data(phy_rx_data)
  );

  // bursts of this test, each over lines of its own
  class line_burst;
    axi_burst item;
    int lines;
    int trial;
    bit before_event;
    bit outstanding_at_event;
    bit aborted;
    bit done;
    bit sent_whole;
    bit held_back;
    bit response_arrived;
    logic [1:0] b_resp;
    int okay_beats;
    int slverr_beats;
    realtime accept_at;
    realtime done_at;
  endclass

  line_burst by_key[longint];
  line_burst by_pattern[longint];
  line_burst open_by_id[256][$];
  line_burst aw_order[$];
  line_burst ar_order[$];
  line_burst trial_bursts[$];
  int line_serial = 0;

  localparam logic [15:0] WINDOW_BASE = 16'h0123;
  localparam logic [1:0] WINDOW_DIE = 2'd1;

  function automatic logic [47:0] line_address(int serial);
    return {8'h00, 8'h01, 32'h0010_0000 + 32'(serial) * 32'd64};
  endfunction

  function automatic longint address_key(logic [47:0] addr);
    return line_key(WINDOW_DIE, {WINDOW_BASE, addr[31:0]});
  endfunction

  // trial state
  int trial = 0;
  string trial_name = "bring-up";
  realtime event_at = -1.0;
  bit event_pending = 1'b0;
  int errors_at_trial = 0;

  // commit edges and reader edges
  bit tx_side = 1'b1;
  int fifo_commits = 0;
  int tx_commits = 0;
  int rx_commits = 0;
  realtime tx_commit_at = -1.0;
  realtime rx_commit_at = -1.0;
  int link_edges = 0;
  int core_edges = 0;
  int tx_commit_edge_mark = 0;
  int rx_commit_edge_mark = 0;

  always @(posedge dut.u_tx_fifo.write_clk)
    if (dut.u_tx_fifo.write_rst_n && dut.u_tx_fifo.write && dut.u_tx_fifo.write_commit && !dut.u_tx_fifo.write_rewind) begin
      tx_commits++;
      if (tx_side)
        fifo_commits++;
      tx_commit_at = $realtime;
      tx_commit_edge_mark = link_edges;
    end

  always @(posedge dut.u_rx_fifo.write_clk)
    if (dut.u_rx_fifo.write_rst_n && dut.u_rx_fifo.write && dut.u_rx_fifo.write_commit && !dut.u_rx_fifo.write_rewind) begin
      rx_commits++;
      if (!tx_side)
        fifo_commits++;
      rx_commit_at = $realtime;
      rx_commit_edge_mark = core_edges;
    end

  always @(posedge dut.u_tx_fifo.read_clk)
    link_edges++;

  always @(posedge dut.u_rx_fifo.read_clk)
    core_edges++;

  // flushes held by the settle wait alone
  // The report terms other than the settle terms are followed through two link flops, as link
  // control follows its reports, to find the link edge where the flush would end without the
  // settle wait: one edge after the report, plus one for each flit that the tx fifo's reader would
  // discard. A commit that has not reached its reader by that edge is counted for its fifo.
  localparam logic [1:0] LINK_DOWN = 2'd0;
  logic core_terms = 1'b0;
  logic rx_terms = 1'b0;
  logic [1:0] core_terms_sync = 2'b00;
  logic [1:0] rx_terms_sync = 2'b00;
  bit terms_reported = 1'b0;
  bit flush_judged = 1'b0;
  int discarded = 0;
  int flushes_judged = 0;
  int tx_held = 0;
  int rx_held = 0;

  always @(posedge dut.u_link_ctrl.core_clk)
    core_terms <= dut.u_link_ctrl.core_rst_n && dut.request_flushed && dut.dispatch_flushed && dut.tracker_flushed;

  always @(posedge dut.u_link_ctrl.rx_clk)
    rx_terms <= dut.u_link_ctrl.rx_rst_n && !dut.rx_enable && dut.u_link_ctrl.flit_follow == dut.received_flit_credits
                && dut.u_link_ctrl.doorbell_follow == dut.received_doorbell_credits;

  function automatic int tx_reader_flits();
    return int'(8'(dut.u_tx_fifo.commit_seen - dut.u_tx_fifo.read_pointer)) + int'(dut.u_tx_fifo.memory_valid)
           + int'(dut.u_tx_fifo.output_valid);
  endfunction

  always @(posedge dut.u_link_ctrl.link_clk) begin
    core_terms_sync <= {core_terms_sync[0], core_terms};
    rx_terms_sync <= {rx_terms_sync[0], rx_terms};
    if (!dut.u_link_ctrl.link_rst_n || !dut.u_link_ctrl.flush_level) begin
      terms_reported = 1'b0;
      flush_judged = 1'b0;
      discarded = 0;
    end
    else if (!terms_reported)
      terms_reported = dut.u_link_ctrl.state == LINK_DOWN && dut.u_link_ctrl.armed && core_terms_sync[1] && rx_terms_sync[1];
    else if (!flush_judged && tx_reader_flits() > discarded)
      discarded++;
    else if (!flush_judged) begin
      flush_judged = 1'b1;
      flushes_judged++;
      if (dut.u_tx_fifo.commit_seen != dut.u_tx_fifo.commit_pointer)
        tx_held++;
      if (dut.u_rx_fifo.commit_seen != dut.u_rx_fifo.commit_pointer)
        rx_held++;
      if ($test$plusargs("aim"))
        $display("held: flush end without the settle wait at %t, tx commit %0d seen %0d, rx commit %0d seen %0d", $realtime,
                 dut.u_tx_fifo.commit_pointer, dut.u_tx_fifo.commit_seen, dut.u_rx_fifo.commit_pointer, dut.u_rx_fifo.commit_seen);
    end
  end

  // Every reset pulse outlasts a commit handshake, and after a far retrain the parser stops long
  // before the rx report, so only these runs can hold a flush on a commit of their fifo.
  function automatic bit settle_reachable();
    return event_name == "retrain" || (tx_side && event_name == "far_train");
  endfunction

  // last writer edge that can take a commit ahead of the flush: the first core edge that samples
  // flush_request high for the tx fifo, the rx edge where rx_enable falls for the rx fifo
  realtime writer_flush_at = -1.0;
  logic request_seen = 1'b1;

  always @(posedge dut.u_tx_fifo.write_clk) begin
    if (tx_side && dut.flush_request && !request_seen)
      writer_flush_at = $realtime;
    request_seen = dut.flush_request;
  end

  always @(negedge dut.rx_enable)
    if (!tx_side)
      writer_flush_at = rx_edge;

  function automatic real writer_period();
    return tx_side ? core_period : rx_period;
  endfunction

  function automatic int reader_edges();
    return fifo_name == "tx" ? link_edges : core_edges;
  endfunction

  function automatic real reader_period();
    return fifo_name == "tx" ? link_period : core_period;
  endfunction

  function automatic int latest_offset();
    return fifo_name == "tx" ? link_edges - tx_commit_edge_mark : core_edges - rx_commit_edge_mark;
  endfunction

  // csr retrain as it reaches link control
  realtime retrain_at = -1.0;
  int retrain_latest_offset = -1;
  int retrain_edges = 0;
  always @(posedge dut.u_link_ctrl.core_clk)
    if (dut.u_link_ctrl.core_rst_n && dut.retrain) begin
      retrain_at = $realtime;
      fork
        begin
          #0.01;
          retrain_latest_offset = latest_offset();
          retrain_edges = reader_edges();
        end
      join_none
    end

  // packetizer drops and session starts in the core
  int write_drops = 0;
  realtime session_start_at = -1.0;
  logic flush_previous = 1'b1;
  always @(posedge core_clk) begin
    if (dut.write_dropped)
      write_drops++;
    if (flush_previous && !dut.flush_request)
      session_start_at = $realtime;
    flush_previous = dut.flush_request;
  end

  function automatic bit new_session();
    return event_at >= 0 && session_start_at > event_at;
  endfunction

  // far die sessions
  realtime far_down_at = -1.0;
  int far_answered_mark = 0;
  logic [63:0] old_doorbells[$];
  line_burst far_pending_lost[$];

  always @(u_far.downs) begin
    far_down_at = $realtime;
    far_answered_mark = u_far.reads_answered;
    foreach (board.inbound[i])
      old_doorbells.push_back(board.inbound[i].value);
  end

  // block's transmitter: old packets in a new session, whole and cut packets
  int tx_left = 0;
  line_burst tx_burst = null;
  line_burst tx_last_whole = null;
  realtime unlocked_train_at = -1.0;
  int cut_writes = 0;
  int whole_then_train = 0;

  function automatic void tx_header(flit_t flit);
    longint key;
    line_burst entry;
    key = longint'({flit[21:20], flit[63:22]});
    tx_burst = null;
    if (!by_key.exists(key)) begin
      board.fail($sformatf("%s: %s packet for line %h that the test never sent", trial_name,
                           flit[3:0] == KIND_WRITE ? "WRITE" : "READ", key));
      return;
    end
    entry = by_key[key];
    board.checks++;
    if (accept_times.exists(entry.item.serial))
      entry.accept_at = accept_times[entry.item.serial];
    if (event_at >= 0 && entry.accept_at < event_at && unlocked_train_at > event_at)
      board.fail($sformatf("%s: %s of burst %0d, accepted at %t, leaves phy_tx at %t in the session after the event at %t",
                           trial_name, flit[3:0] == KIND_WRITE ? "WRITE" : "READ", entry.item.serial, entry.accept_at,
                           $realtime, event_at));
    tx_burst = entry;
  endfunction

  always @(posedge link_clk) begin
    bit train;
    bit marker;
    bit locked;
    train = is_train(phy_tx_data, marker, locked);
    if (train) begin
      if (!locked) begin
        unlocked_train_at = $realtime;
        if (tx_last_whole != null) begin
          tx_last_whole.held_back = 1'b1;
          whole_then_train++;
        end
      end
      if (tx_left > 0)
        cut_writes++;
      tx_left = 0;
      tx_last_whole = null;
    end
    else if (tx_left > 0) begin
      tx_left--;
      if (tx_burst != null && phy_tx_data[127:96] != 32'(tx_burst.item.serial))
        board.fail($sformatf("%s: WRITE data flit %h does not carry the serial %0d of its line", trial_name, phy_tx_data,
                             tx_burst.item.serial));
      if (tx_left == 0 && tx_burst != null) begin
        tx_burst.sent_whole = 1'b1;
        tx_last_whole = tx_burst;
      end
    end
    else begin
      tx_last_whole = null;
      if (phy_tx_data[3:0] == KIND_WRITE) begin
        tx_header(phy_tx_data);
        tx_left = 4;
      end
      else if (phy_tx_data[3:0] == KIND_READ) begin
        tx_header(phy_tx_data);
      end
    end
  end

  // far die's transmitter: READ_RESP packets that arrived whole
  int rx_left = 0;
  line_burst rx_burst = null;
  int responses_arrived[int];
  always @(posedge rx_clk) begin
    bit train;
    bit marker;
    bit locked;
    train = is_train(phy_rx_data, marker, locked);
    if (train) begin
      rx_left = 0;
    end
    else if (rx_left > 0) begin
      if (rx_left == 4 && by_pattern.exists(longint'(phy_rx_data[63:0])))
        rx_burst = by_pattern[longint'(phy_rx_data[63:0])];
      rx_left--;
      if (rx_left == 0 && rx_burst != null)
        responses_arrived[rx_burst.item.serial]++;
    end
    else if (phy_rx_data[3:0] == KIND_READ_RESP) begin
      rx_left = 4;
      rx_burst = null;
    end
  end

  // dispatcher pops in the new session
  int responses_popped = 0;
  int doorbells_pushed = 0;
  always @(posedge dut.u_rx_dispatch.clk) begin
    if (dut.u_rx_dispatch.rst_n && new_session()) begin
      if (dut.u_rx_dispatch.response_header) begin
        responses_popped++;
        board.checks++;
        if (responses_popped > u_far.reads_answered - far_answered_mark)
          board.fail($sformatf("%s: READ_RESP tag %0d epoch %0d popped at %t in the new session, with only %0d sent by the far die since its link down at %t",
                               trial_name, dut.u_rx_dispatch.flit_data[68:64], dut.u_rx_dispatch.flit_data[70:69], $realtime,
                               u_far.reads_answered - far_answered_mark, far_down_at));
      end
      if (dut.inbound_valid) begin
        doorbells_pushed++;
        board.checks++;
        foreach (old_doorbells[i])
          if (old_doorbells[i] == dut.inbound_data)
            board.fail($sformatf("%s: doorbell %h sent before the far die's link down at %t reaches the mailbox at %t, after the session start at %t",
                                 trial_name, dut.inbound_data, far_down_at, $realtime, session_start_at));
      end
    end
  end

  // write responses and read beats per burst
  always @(posedge core_clk) begin
    line_burst entry;
    if (core_rst_n) begin
      if (s_axi_bvalid && s_axi_bready) begin
        if (open_by_id[int'(s_axi_bid)].size() == 0) begin
          board.fail($sformatf("%s: B id %0d with no burst of this test open", trial_name, s_axi_bid));
        end
        else begin
          entry = open_by_id[int'(s_axi_bid)].pop_front();
          entry.b_resp = s_axi_bresp;
          entry.done = 1'b1;
          entry.done_at = $realtime;
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (open_by_id[int'(s_axi_rid)].size() == 0) begin
          board.fail($sformatf("%s: R id %0d with no burst of this test open", trial_name, s_axi_rid));
        end
        else begin
          entry = open_by_id[int'(s_axi_rid)][0];
          if (s_axi_rresp == RESP_OKAY)
            entry.okay_beats++;
          else if (s_axi_rresp == RESP_SLVERR)
            entry.slverr_beats++;
          if (s_axi_rlast) begin
            void'(open_by_id[int'(s_axi_rid)].pop_front());
            entry.done = 1'b1;
            entry.done_at = $realtime;
          end
        end
      end
    end
  end

  // acceptance in submission order on each channel
  realtime accept_times[int];

  function automatic void accepted(line_burst entry);
    accept_times[entry.item.serial] = $realtime;
    entry.accept_at = $realtime;
  endfunction

  always @(posedge core_clk)
    if (core_rst_n) begin
      if (s_axi_awvalid && s_axi_awready && aw_order.size() > 0)
        accepted(aw_order.pop_front());
      if (s_axi_arvalid && s_axi_arready && ar_order.size() > 0)
        accepted(ar_order.pop_front());
    end

  // register ring
  bit csr_answered = 1'b0;

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [3:0] status;
    logic [31:0] value;
    bit lost;
    u_ring.access(RING_WRITE, address, data, status, value, lost);
    board.checks++;
    if (lost || status != RING_DONE)
      board.fail($sformatf("%s: CSR write %h lost or answered status %0d", trial_name, address, status));
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] value);
    logic [3:0] status;
    bit lost;
    u_ring.access(RING_READ, address, 32'd0, status, value, lost);
    board.checks++;
    csr_answered = !lost && status == RING_DONE;
    if (!csr_answered)
      board.fail($sformatf("%s: CSR read %h lost or answered status %0d", trial_name, address, status));
  endtask

  task automatic remap_set(input int index, input logic [63:0] entry);
    csr_write(CSR_REMAP_INDEX, 32'(index));
    csr_write(CSR_REMAP_DATA_LO, entry[31:0]);
    csr_write(CSR_REMAP_DATA_HI, entry[63:32]);
    board.table_write_begin(index, entry);
    csr_write(CSR_REMAP_WRITE, 32'd1);
    board.table_write_end();
  endtask

  task automatic program_window();
    remap_set(1, make_entry(1'b1, 1'b1, 1'b1, WINDOW_DIE, 8'h00, WINDOW_BASE, 20'hFFFFF));
    window_ready = 1'b1;
  endtask

  // link state
  bit down_expected = 1'b0;
  int down_mark = 0;

  task automatic disturb();
    board.disturb();
    if (!down_expected) begin
      down_expected = 1'b1;
      down_mark = u_far.downs;
    end
  endtask

  task automatic wait_link_up();
    logic [31:0] status;
    realtime start;
    int tries;
    start = $realtime;
    while (down_expected && u_far.downs == down_mark) begin
      #10;
      if ($realtime - start > 5000.0) begin
        board.fail($sformatf("%s: the far die never saw the link go down", trial_name));
        break;
      end
    end
    down_expected = 1'b0;
    while (!u_far.up) begin
      #10;
      if ($realtime - start > 20000.0) begin
        board.fail($sformatf("%s: far die not up 20 us after the event", trial_name));
        return;
      end
    end
    status = '0;
    tries = 0;
    while (status[0] != 1'b1 && tries < 200) begin
      csr_read(CSR_STATUS, status);
      tries++;
    end
    if (status[0] != 1'b1)
      board.fail($sformatf("%s: STATUS never shows the link up (%h)", trial_name, status));
    board.stable = 1'b1;
  endtask

  // Resets never change in the time step of a rising clock edge. The next edge is checked as well
  // as the last, because a clock process that has not yet run in this step still holds the step
  // as its next edge.
  function automatic bit on_edge(realtime last, realtime next);
    return femtoseconds($realtime) == femtoseconds(last) || femtoseconds($realtime) == femtoseconds(next);
  endfunction

  task automatic clear_of_edges();
    while (on_edge(core_edge, core_next) || on_edge(link_edge, link_next) || on_edge(rx_edge, rx_next) || on_edge(ring_edge, ring_next))
      #0.013;
  endtask

  task automatic core_reset_begin();
    window_ready = 1'b0;
    u_axi.abort();
    foreach (trial_bursts[i])
      if (!trial_bursts[i].done)
        trial_bursts[i].aborted = 1'b1;
    foreach (open_by_id[id])
      open_by_id[id].delete();
    aw_order.delete();
    ar_order.delete();
    core_rst_n = 1'b0;
    board.table_clear();
    board.mailboxes_cleared();
  endtask

  task automatic pulse_reset(string which);
    clear_of_edges();
    event_at = $realtime;
    case (which)
      "core_reset": core_reset_begin();
      "link_reset": link_rst_n = 1'b0;
      default: rx_rst_n = 1'b0;
    endcase
    #16.0;
    clear_of_edges();
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    rx_rst_n = 1'b1;
  endtask

  // traffic
  function automatic line_burst new_line(bit is_write, int lines = 1);
    line_burst entry;
    axi_burst item;
    logic [47:0] addr;
    line_serial++;

    // a burst never crosses a 4 KB page
    while (line_serial % 64 + lines > 64)
      line_serial++;
    addr = line_address(line_serial);
    item = new();
    board.serial++;
    item.serial = board.serial;
    item.is_write = is_write;
    item.id = 8'((is_write ? 0 : 128) + line_serial % 100);
    item.addr = addr;
    item.len = 8'(4 * lines - 1);
    item.size = 3'd4;
    item.burst = BURST_INCR;
    item.prot = 3'd0;
    if (is_write) begin
      for (int k = 0; k < 4 * lines; k++) begin
        item.data.push_back({32'(item.serial), 8'(k), 24'(trial), random.wide()});
        item.strobe.push_back(16'hFFFF);
      end
    end
    entry = new();
    entry.item = item;
    entry.lines = lines;
    entry.trial = trial;
    entry.accept_at = -1.0;
    entry.b_resp = 2'd1;
    for (int k = 0; k < lines; k++) begin
      by_key[address_key(line_address(line_serial + k))] = entry;
      if (!is_write)
        by_pattern[longint'(pattern_line(address_key(line_address(line_serial + k)))[63:0])] = entry;
    end
    line_serial += lines - 1;
    trial_bursts.push_back(entry);
    return entry;
  endfunction

  // after a core reset the window table is empty until it is written again
  bit window_ready = 1'b0;

  task automatic submit(line_burst entry);
    wait (window_ready);
    u_axi.submit(entry.item);
    open_by_id[int'(entry.item.id)].push_back(entry);
    if (entry.item.is_write)
      aw_order.push_back(entry);
    else
      ar_order.push_back(entry);
  endtask

  task automatic wait_axi_idle();
    int waited;
    waited = 0;
    while (u_axi.pending() > 0 || board.outstanding_writes > 0 || board.outstanding_reads > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited == 100000) begin
        board.fail($sformatf("%s: AXI traffic not complete (%0d queued, %0d writes and %0d reads open)", trial_name,
                             u_axi.pending(), board.outstanding_writes, board.outstanding_reads));
        return;
      end
    end
  endtask

  logic [63:0] doorbell_serial = 64'hDB00_0000_0000_0000;

  function automatic void far_doorbell();
    doorbell_serial++;
    u_far.doorbell_queue.push_back(doorbell_serial ^ {8'd0, 24'(trial), 32'd0});
  endfunction

  task automatic drain_inbound();
    logic [31:0] held;
    logic [31:0] low;
    logic [31:0] high;
    for (int round = 0; round < 20; round++) begin
      csr_read(CSR_MBOX_IN_STATUS, held);
      if (held[4:0] == 5'd0 && u_far.doorbell_queue.size() == 0 && u_far.tx_packet.size() == 0)
        break;
      for (int i = 0; i < int'(held[4:0]); i++) begin
        csr_read(CSR_MBOX_IN_LO, low);
        csr_read(CSR_MBOX_IN_HI, high);
        board.inbound_popped({high, low});
      end
      if (held[4:0] == 5'd0)
        #100;
    end
  endtask

  // stream of packets that commit in the fifo under test; the aimed one commits at aim_at
  int stream_packets = 0;
  int aimed_packet = 0;
  realtime aimed_submit_at = -1.0;
  realtime aimed_commit_at = -1.0;
  int aimed_edges = 0;
  int commits_before_stream = 0;

  bit stream_running = 1'b0;
  bit read_stream = 1'b0;
  bit pair_stream = 1'b0;
  real pair_lead = -1.0;

  task automatic launch_stream(bit last, realtime aim_at, real tx_lead, real rx_lead);
    line_burst entry;
    realtime start;
    int writes;
    int reads;
    int doorbells;
    stream_running = 1'b1;
    if (pair_stream) begin
      stream_packets = 2;
      aimed_packet = 2;
      start = aim_at - pair_lead;
      if (start > $realtime)
        #(start - $realtime);
      aimed_submit_at = $realtime;
      if (tx_side) begin
        entry = new_line(1'b0, 2);
        submit(entry);
      end
      else begin
        far_doorbell();
        far_doorbell();
      end
    end
    else if (tx_side && read_stream) begin
      stream_packets = 10;
      aimed_packet = last ? stream_packets : 5;
      start = aim_at - tx_lead - real'(aimed_packet - 1) * 4.0 * core_period;
      if (start > $realtime)
        #(start - $realtime);
      for (int i = 0; i < stream_packets; i++) begin
        if (i + 1 == aimed_packet)
          aimed_submit_at = $realtime;
        begin
          entry = new_line(1'b0);
          submit(entry);
        end
        #(4.0 * core_period);
      end
    end
    else if (tx_side) begin
      writes = 8;
      reads = 2;
      stream_packets = writes + reads;
      aimed_packet = last ? stream_packets : 5;
      start = aim_at - tx_lead - real'(aimed_packet - reads - 1) * 5.0 * core_period;
      if (start > $realtime + 30.0 * core_period)
        #(start - $realtime - 30.0 * core_period);
      for (int i = 0; i < reads; i++)
        begin
          entry = new_line(1'b0);
          submit(entry);
        end
      #(30.0 * core_period);
      for (int i = 0; i < writes; i++) begin
        if (reads + i + 1 == aimed_packet)
          aimed_submit_at = $realtime;
        begin
          entry = new_line(1'b1);
          submit(entry);
        end
        #(5.0 * core_period);
      end
    end
    else begin
      reads = 3;
      doorbells = read_stream ? 8 : 4;
      stream_packets = reads + doorbells;
      aimed_packet = last ? stream_packets : reads + 3;
      start = aim_at - rx_lead - real'(aimed_packet - reads - 1) * (read_stream ? 2.0 : 4.0) * rx_period;
      if (start > $realtime + 120.0)
        #(start - $realtime - 120.0);
      for (int i = 0; i < reads; i++)
        begin
          entry = new_line(1'b0);
          submit(entry);
        end
      #120.0;
      for (int i = 0; i < doorbells; i++) begin
        if (reads + i + 1 == aimed_packet)
          aimed_submit_at = $realtime;
        far_doorbell();
        #((read_stream ? 2.0 : 4.0) * rx_period);
      end
    end
    stream_running = 1'b0;
  endtask

  // trial records
  int trials_run[100][2];
  int trials_failed[100][2];
  int failed_trials = 0;
  int latest_seen[int];
  real tx_lead = 15.0;
  real rx_lead = 8.0;
  real retrain_delay = 12.0;
  real aim_jitter = 0.0;
  real aim_late[2][2];
  real flush_delay = 8.0;
  int pair_offset = 0;
  int pair_trials[int];
  int pair_held[int];

  bit aim_expired = 1'b0;
  int aim_generation = 0;

  task automatic aim_timer(int generation, realtime length);
    #(length);
    if (generation == aim_generation)
      aim_expired = 1'b1;
  endtask

  task automatic wait_aimed(realtime limit);
    aim_expired = 1'b0;
    aim_generation++;
    fork
      aim_timer(aim_generation, limit - $realtime);
    join_none
    wait ((aimed_packet > 0 && fifo_commits - commits_before_stream >= aimed_packet) || aim_expired);
    if (aimed_packet > 0 && fifo_commits - commits_before_stream >= aimed_packet) begin
      aimed_commit_at = fifo_name == "tx" ? tx_commit_at : rx_commit_at;
      aimed_edges = fifo_name == "tx" ? tx_commit_edge_mark : rx_commit_edge_mark;
    end
  endtask

  // one picosecond on, so that the edge counters have moved
  task automatic reader_edge();
    if (tx_side)
      @(posedge dut.u_tx_fifo.read_clk);
    else
      @(posedge dut.u_rx_fifo.read_clk);
    #0.001;
  endtask

  function automatic realtime reader_edge_at();
    return fifo_name == "tx" ? link_edge : core_edge;
  endfunction

  // csr retrain 47 ring cycles on
  task automatic ring_retrain();
    repeat (47) @(posedge ring_clk);
    #1.0;
    disturb();
    csr_write(CSR_CONTROL, 32'd1);
  endtask

  task automatic fire_event();
    disturb();
    case (event_name)
      "far_train": begin
        event_at = $realtime;
        u_far.retrain();
      end
      default: pulse_reset(event_name);
    endcase
  endtask

  task automatic run_trial(int offset, bit last);
    logic [31:0] value;
    int drops_before;
    int responses_before;
    int errors_before;
    int drops_internal_before;
    int event_edges;
    int event_latest;
    int measured;
    int okay_lost;
    int okay_bursts;
    int held_back;
    int expected_low;
    int expected_high;
    int slverr_needed;
    int held_before;
    realtime ring_at;
    realtime aim_at;
    string mode;
    mode = pair_stream ? "pair" : {last ? "last" : "mid", read_stream ? (tx_side ? "/reads" : "/dense") : ""};
    trial++;
    trial_name = $sformatf("trial %0d (%s fifo, %s, %s commit, offset %0d)", trial, fifo_name, event_name, mode, offset);
    errors_at_trial = board.errors;
    trial_bursts.delete();
    old_doorbells.delete();

    csr_read(CSR_DROPPED_WRITES, value);
    drops_before = int'(value);
    csr_read(CSR_DROPPED_RESPONSES, value);
    responses_before = int'(value);
    csr_read(CSR_PROTOCOL_ERRORS, value);
    errors_before = int'(value);
    drops_internal_before = write_drops;
    event_at = -1.0;
    responses_popped = 0;
    doorbells_pushed = 0;

    // stream and event
    commits_before_stream = fifo_commits;
    aimed_packet = 0;
    aimed_submit_at = -1.0;
    aimed_commit_at = -1.0;
    aimed_edges = 0;
    measured = -1;
    writer_flush_at = -1.0;
    pair_offset = 99;
    held_before = tx_side ? tx_held : rx_held;
    if (pair_stream) begin
      if (pair_lead < 0)
        pair_lead = tx_side ? tx_lead : rx_lead;
      if (event_name == "retrain") begin
        @(posedge ring_clk);
        ring_at = $realtime + 48.0 * ring_period;
        aim_at = ring_at + retrain_delay + flush_delay + (real'(offset) + aim_jitter) * writer_period();
        retrain_at = -1.0;
        fork
          launch_stream(last, aim_at, tx_lead, rx_lead);
          ring_retrain();
          wait_aimed(aim_at + 400.0);
        join
        event_at = retrain_at;
        if (retrain_at > ring_at)
          retrain_delay = 0.5 * (retrain_delay + retrain_at - ring_at);
      end
      else begin
        aim_at = $realtime + pair_lead + flush_delay + 100.0;
        fork
          launch_stream(last, aim_at, tx_lead, rx_lead);
        join_none
        #(aim_at - flush_delay - (real'(offset) + aim_jitter) * writer_period() - $realtime);
        fire_event();
        wait_aimed(aim_at + 400.0);
      end

      // the flush reaches the writer after the aimed commit
      for (int i = 0; i < 400 && writer_flush_at < 0; i++)
        @(posedge link_clk);

      // a pair that commits after the flush has reached the writer waits for the next session
      if (event_at >= 0 && writer_flush_at > event_at)
        flush_delay = 0.5 * (flush_delay + writer_flush_at - event_at);
      if (aimed_commit_at > 0 && aimed_submit_at > 0 && (writer_flush_at < 0 || aimed_commit_at <= writer_flush_at))
        pair_lead = 0.5 * (pair_lead + aimed_commit_at - aimed_submit_at);
      if (aimed_commit_at >= 0 && writer_flush_at >= 0)
        pair_offset = int'($floor((aimed_commit_at - writer_flush_at) / writer_period() + 0.5));
      if ($test$plusargs("aim"))
        $display("aim: pair aim %t submit %t commit %t flush at writer %t event %t delay %0.3f lead %0.3f", aim_at, aimed_submit_at,
                 aimed_commit_at, writer_flush_at, event_at, flush_delay, pair_lead);
    end
    else if (event_name == "retrain") begin
      @(posedge ring_clk);
      ring_at = $realtime + 48.0 * ring_period;
      aim_at = ring_at + retrain_delay - (real'(offset) + 0.5 + aim_jitter - aim_late[read_stream][last]) * reader_period();
      retrain_at = -1.0;
      fork
        launch_stream(last, aim_at, tx_lead, rx_lead);
        ring_retrain();
        wait_aimed(aim_at + 400.0);
      join
      event_at = retrain_at;
      event_latest = retrain_latest_offset;
      if ($test$plusargs("aim"))
        $display("aim: ring %t aim %t submit %t commit %t retrain %t delay %0.3f lead %0.3f", ring_at, aim_at, aimed_submit_at,
                 aimed_commit_at, retrain_at, retrain_delay, tx_side ? tx_lead : rx_lead);
      // the retrain takes effect at a core edge, which the rx fifo's reader count already holds
      if (aimed_commit_at >= 0 && aimed_commit_at <= event_at)
        measured = retrain_edges - aimed_edges - (tx_side ? 0 : 1);

      // the next trial aims by what this one measured
      if (retrain_at > ring_at)
        retrain_delay = 0.5 * (retrain_delay + retrain_at - ring_at);

      // The lead from submit to commit differs between stream shapes, and the common lead above
      // leaves each shape off by a few reader cycles. The rest is learned per shape and commit.
      if (aimed_commit_at >= 0 && event_at >= 0)
        aim_late[read_stream][last] += 0.5 * ((event_at - aimed_commit_at) / reader_period() - real'(offset) - 0.5 - aim_jitter);
      if (aimed_commit_at > 0 && aimed_submit_at > 0) begin
        if (tx_side)
          tx_lead = 0.5 * (tx_lead + aimed_commit_at - aimed_submit_at);
        else
          rx_lead = 0.5 * (rx_lead + aimed_commit_at - aimed_submit_at);
      end
    end
    else begin
      stream_running = 1'b1;
      fork
        launch_stream(last, $realtime + 80.0, tx_lead, rx_lead);
      join_none
      wait_aimed($realtime + 1000.0);
      if (aimed_commit_at < 0) begin
        board.fail($sformatf("%s: the aimed commit never came", trial_name));
      end
      else begin
        while (reader_edges() - aimed_edges < offset)
          reader_edge();
        #((reader_edge_at() + reader_period() - $realtime) * (0.1 + 0.8 * real'(random.range(0, 100)) / 100.0));
        event_latest = latest_offset();
        measured = reader_edges() - aimed_edges;
      end
      fire_event();
    end

    foreach (trial_bursts[i])
      if (trial_bursts[i].accept_at >= 0 && trial_bursts[i].accept_at < event_at) begin
        trial_bursts[i].before_event = 1'b1;
        trial_bursts[i].outstanding_at_event = !trial_bursts[i].done;
      end
    if (pair_stream)
      $display("TRIAL %0d %s %s pair offset %0d: event at %t, second commit at %t, %0d writer cycles from the flush at the writer at %t",
               trial, fifo_name, event_name, offset, event_at, aimed_commit_at, pair_offset, writer_flush_at);
    else
      $display("TRIAL %0d %s %s %s offset %0d: event at %t, %0d reader edges after the aimed commit at %t, %0d after the latest",
               trial, fifo_name, event_name, mode, offset, event_at, measured, aimed_commit_at, event_latest);
    if (measured >= 0 && measured < 99) begin
      trials_run[measured][last]++;
      latest_seen[event_latest]++;
    end

    // recovery
    if (event_name == "core_reset") begin
      wait_link_up();
      program_window();
    end
    else begin
      wait_link_up();
    end
    wait (!stream_running);
    wait_axi_idle();
    #200;
    drain_inbound();
    if (pair_stream) begin
      pair_trials[pair_offset]++;
      pair_held[pair_offset] += (tx_side ? tx_held : rx_held) - held_before;
    end

    // counts after the link is up
    board.checks++;
    okay_bursts = 0;
    okay_lost = 0;
    held_back = 0;
    foreach (trial_bursts[i]) begin
      line_burst entry;
      entry = trial_bursts[i];
      if (entry.aborted)
        continue;
      if (!entry.done) begin
        board.fail($sformatf("%s: burst %0d never completed", trial_name, entry.item.serial));
        continue;
      end
      if (entry.item.is_write && entry.b_resp == RESP_OKAY) begin
        okay_bursts++;
        if (!entry.sent_whole)
          okay_lost++;
        if (entry.held_back)
          held_back++;
      end
      if (entry.item.is_write && entry.b_resp == RESP_OKAY && !entry.before_event && entry.accept_at > session_start_at && !entry.sent_whole)
        board.fail($sformatf("%s: write %0d of the new session answered OKAY never left phy_tx", trial_name, entry.item.serial));
      if (!entry.item.is_write && entry.outstanding_at_event && entry.okay_beats > 4 * responses_arrived[entry.item.serial])
        board.fail($sformatf("%s: read %0d outstanding at the event returned %0d OKAY beats, and only %0d of its READ_RESP packets arrived whole",
                             trial_name, entry.item.serial, entry.okay_beats, responses_arrived[entry.item.serial]));
      if (!entry.item.is_write && entry.okay_beats + entry.slverr_beats != 4 * entry.lines)
        board.fail($sformatf("%s: read %0d returned %0d beats", trial_name, entry.item.serial, entry.okay_beats + entry.slverr_beats));
    end

    csr_read(CSR_DROPPED_WRITES, value);
    if (event_name != "core_reset") begin
      expected_low = write_drops - drops_internal_before + okay_lost + held_back;
      expected_high = expected_low;
      if (event_name == "link_reset")
        expected_low = write_drops - drops_internal_before;
      if (int'(value) - drops_before < expected_low || int'(value) - drops_before > expected_high)
        board.fail($sformatf("%s: DROPPED_WRITES rose by %0d, expected %0d (%0d packets dropped by the packetizer, %0d OKAY writes of %0d never left whole, %0d left whole just ahead of an unlocked TRAIN)%s",
                             trial_name, int'(value) - drops_before, expected_high, write_drops - drops_internal_before, okay_lost,
                             okay_bursts, held_back, event_name == "link_reset" ? ", or as few as the packetizer drops after a link reset" : ""));
    end
    csr_read(CSR_DROPPED_RESPONSES, value);
    if (int'(value) != (event_name == "core_reset" ? 0 : responses_before))
      board.fail($sformatf("%s: DROPPED_RESPONSES %0d, was %0d: a READ_RESP was popped outside its session", trial_name, value, responses_before));
    csr_read(CSR_PROTOCOL_ERRORS, value);
    if (int'(value) != (event_name == "core_reset" ? 0 : errors_before))
      board.fail($sformatf("%s: PROTOCOL_ERRORS %0d, was %0d", trial_name, value, errors_before));
    if (responses_popped != u_far.reads_answered - far_answered_mark)
      board.fail($sformatf("%s: %0d READ_RESP popped in the new session, the far die sent %0d", trial_name, responses_popped,
                           u_far.reads_answered - far_answered_mark));
    if (u_far.credits_to_dut > FIFO_FLITS)
      board.fail($sformatf("%s: far die holds %0d flit credits", trial_name, u_far.credits_to_dut));
    if (u_far.fifo_peak > FIFO_FLITS)
      board.fail($sformatf("%s: far RX FIFO peaked at %0d flits", trial_name, u_far.fifo_peak));
    if (board.errors > errors_at_trial) begin
      trials_failed[(measured < 0 || measured > 99) ? 99 : measured][last]++;
      failed_trials++;
      $display("TRIAL FAIL %0d at %t: %0d failed checks in %s", trial, $realtime, board.errors - errors_at_trial, trial_name);
    end
  endtask

  // bring-up
  task automatic bring_up();
    board.quiet = 1;
    u_far.enabled = 1'b1;
    u_far.rx_period = rx_period;
    // the first guess of the tx lead, from AXI submit to commit, is in core cycles
    tx_lead = tx_lead * (core_period / BASE_CORE_PERIOD);
    u_axi.random = new(longint'(seed) * 7 + 3);
    u_ring.random = new(longint'(seed) * 11 + 5);
    u_far.random = new(longint'(seed) * 13 + 7);
    #(20.0 + real'(random.range(0, 900)) / 100.0);
    clear_of_edges();
    ring_rst_n = 1'b1;
    #(real'(random.range(0, 500)) / 100.0);
    clear_of_edges();
    link_rst_n = 1'b1;
    #(real'(random.range(0, 500)) / 100.0);
    clear_of_edges();
    rx_rst_n = 1'b1;
    #(real'(random.range(0, 500)) / 100.0);
    clear_of_edges();
    core_rst_n = 1'b1;
    board.powered_up = 1'b1;
    wait_link_up();
    program_window();
  endtask

  // summary
  task automatic finish();
    int missing;
    int total;
    string row;
    string unjudged;
    missing = 0;
    total = 0;
    $display("SUMMARY %s fifo, %s: trials per offset (reader cycles after the aimed commit), last commit of the stream / mid-stream commit",
             fifo_name, event_name);
    for (int offset = 0; offset <= last_offset; offset++) begin
      for (int last = 0; last < 2; last++) begin
        total += trials_run[offset][last];
        if (trials_run[offset][last] == 0)
          missing++;
      end
      $display("SUMMARY offset %2d: %0d / %0d trials, %0d / %0d failed", offset, trials_run[offset][1], trials_run[offset][0],
               trials_failed[offset][1], trials_failed[offset][0]);
    end
    row = "";
    foreach (latest_seen[offset])
      row = {row, $sformatf(" %0d:%0d", offset, latest_seen[offset])};
    $display("SUMMARY reader cycles from the latest commit to the event (offset:trials):%s", row);
    $display("SUMMARY %0d trials, %0d failed, %0d failed checks of %0d, %0d cut WRITE packets, %0d whole WRITE packets just ahead of an unlocked TRAIN",
             trial, failed_trials, board.errors, board.checks, cut_writes, whole_then_train);
    if (pair_trials.size() > 0) begin
      row = "";
      foreach (pair_trials[offset])
        if (offset != 99)
          row = {row, $sformatf(" %0d:%0d/%0d", offset, pair_held[offset], pair_trials[offset])};
      $display("SUMMARY pair trials by writer cycles from the flush at the writer to the second commit (cycles:held/trials):%s, %0d not measured",
               row, pair_trials.exists(99) ? pair_trials[99] : 0);
    end
    unjudged = settle_reachable() ? "" : ", not judged after this event";
    $display("SUMMARY tx fifo: %0d of %0d flushes held by the settle wait alone%s", tx_held, flushes_judged, tx_side ? unjudged : "");
    $display("SUMMARY rx fifo: %0d of %0d flushes held by the settle wait alone%s", rx_held, flushes_judged, tx_side ? "" : unjudged);
    if (settle_reachable() && (tx_side ? tx_held : rx_held) == 0)
      board.fail($sformatf("no flush was held by the settle wait alone with a commit of the %s fifo crossing", fifo_name));
    if (missing > 0)
      board.fail($sformatf("%0d offsets from 0 to %0d were never reached", missing, last_offset));
    if (board.errors == 0 && board.checks > 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  endtask

  initial begin
    #1;
    fork
      begin
        #2000000.0;
        board.fail("watchdog: the sweep did not end within 2 ms");
        finish();
      end
    join_none
  end

  initial begin
    int offset_index;
    #0.5;
    if (!(fifo_name inside {"tx", "rx"}) || !(event_name inside {"retrain", "far_train", "core_reset", "link_reset", "rx_reset"})) begin
      board.fail($sformatf("unknown fifo %s or event %s", fifo_name, event_name));
      finish();
    end
    bring_up();
    for (int shape = 0; shape < 2; shape++) begin
      read_stream = shape[0];
      for (int offset = 0; offset <= last_offset; offset++)
        for (int last = 1; last >= 0; last--)
          run_trial(offset, last[0]);
    end

    // The aimed csr retrain lands within a few reader cycles of its aim, so offsets that it
    // missed are aimed at again, for up to 64 rounds.
    if (event_name == "retrain") begin
      for (int round = 0; round < 64; round++)
        for (int offset = 0; offset <= last_offset; offset++)
          for (int last = 1; last >= 0; last--)
            if (trials_run[offset][last] == 0) begin
              read_stream = random.chance(50);
              aim_jitter = real'(random.range(-40, 40)) / 100.0;
              run_trial(offset, last[0]);
            end
    end
    // Two packets commit a few writer cycles apart, the second one aimed at the flush's arrival at
    // the writer, so that it waits behind the first one's handshake and is still crossing when every
    // other term of the flush is in. The tx pair is one burst over two lines, since single-line
    // reads leave the burst splitter four cycles apart.
    if (settle_reachable()) begin
      pair_stream = 1'b1;
      for (int round = 0; round < pair_rounds; round++)
        for (int offset = pair_first; offset <= pair_last; offset++) begin
          aim_jitter = real'(random.range(-50, 50)) / 100.0;
          run_trial(offset, 1'b1);
        end
      pair_stream = 1'b0;
    end
    finish();
  end

endmodule
