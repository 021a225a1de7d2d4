module sabie_c2c_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import c2c_reference::*;

  // clocks
  real core_period = 0.8889;
  real link_period = 1.0;
  real rx_period = 1.0;
  real ring_period = 4.0;
  real scan_period = 10.0;

  realtime core_edge = 0;
  realtime link_edge = 0;
  realtime rx_edge = 0;
  realtime ring_edge = 0;
  realtime scan_edge = 0;

  // next rising edges, published at each falling edge
  realtime core_next = 0;
  realtime link_next = 0;
  realtime rx_next = 0;
  realtime ring_next = 0;
  realtime scan_next = 0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // axi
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

  // link and ring
  logic [127:0] phy_tx_data;
  logic [127:0] phy_rx_data;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  string test_name = "workload";
  int seed = 1;
  random_source random;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    board = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8889;
    random = new(longint'(seed) * 1000 + longint'(test_name.len()));
    if (test_name == "reset_mix")
      rx_period = (seed % 2 == 0) ? 1.001 : 0.999;
  end

  // clock generators
  initial begin
    core_next = 0.05 + 0.013 * real'(seed % 37);
    #(core_next);
    forever begin
      core_clk = 1'b1;
      core_edge = $realtime;
      #(core_period / 2.0);
      core_clk = 1'b0;
      core_next = $realtime + ($realtime - core_edge);
      #(core_period / 2.0);
    end
  end

  initial begin
    link_next = 0.21 + 0.017 * real'(seed % 29);
    #(link_next);
    forever begin
      link_clk = 1'b1;
      link_edge = $realtime;
      #(link_period / 2.0);
      link_clk = 1'b0;
      link_next = $realtime + ($realtime - link_edge);
      #(link_period / 2.0);
    end
  end

  initial begin
    rx_next = 0.37 + 0.011 * real'(seed % 31);
    #(rx_next);
    forever begin
      rx_clk = 1'b1;
      rx_edge = $realtime;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
      rx_next = $realtime + ($realtime - rx_edge);
      #(rx_period / 2.0);
    end
  end

  initial begin
    ring_next = 1.3 + 0.07 * real'(seed % 23);
    #(ring_next);
    forever begin
      ring_clk = 1'b1;
      ring_edge = $realtime;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      ring_next = $realtime + ($realtime - ring_edge);
      #(ring_period / 2.0);
    end
  end

  initial begin
    scan_next = 2.9;
    #(scan_next);
    forever begin
      scan_clk = 1'b1;
      scan_edge = $realtime;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
      scan_next = $realtime + ($realtime - scan_edge);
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  // marker in link reset
  int link_reset_edges = 0;
  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      link_reset_edges++;
      if (link_reset_edges > 1 && board.powered_up && phy_tx_data != train_flit(1'b1, 1'b0))
        board.fail($sformatf("phy_tx_data=%h in link reset, expected an unlocked TRAIN marker", phy_tx_data));
    end
    else begin
      link_reset_edges = 0;
    end
  end

  // locked TRAIN ahead of the first packet flit
  bit order_watch = 1'b0;
  bit tx_down = 1'b0;
  int tx_locked_run = 0;
  int tx_frame_left = 0;
  always @(posedge link_clk) begin
    bit train;
    bit marker;
    bit locked;
    if (order_watch) begin
      train = is_train(phy_tx_data, marker, locked);
      if (tx_frame_left > 0) begin
        tx_frame_left--;
      end
      else if (train && !locked) begin
        tx_down = 1'b1;
        tx_locked_run = 0;
      end
      else if (train) begin
        if (tx_down)
          tx_locked_run++;
      end
      else begin
        if (tx_down && tx_locked_run < LOCKED_TRAIN_MINIMUM)
          board.fail($sformatf("block sent %h after %0d locked TRAIN flits since its last unlocked one", phy_tx_data, tx_locked_run));
        tx_down = 1'b0;
        if (phy_tx_data[3:0] == KIND_WRITE)
          tx_frame_left = 4;
      end
    end
  end

  // shift and capture at the transmitter
  bit shift_watch = 1'b0;
  int tx_changes = 0;
  always @(phy_tx_data) begin
    tx_changes++;
    if (shift_watch && scan_clk !== 1'b1)
      board.fail($sformatf("phy_tx_data moved to %h in shift with scan_clk low", phy_tx_data));
  end

`ifdef CREDIT_PROBE
  // the RX FIFO pop of each DOORBELL flit, for make credit-probe; no port shows it, so the probe
  // looks inside the RTL. The flit is registered at the pop, so its kind is seen one cycle later.
  realtime doorbell_pop = 0;
  always @(posedge core_clk)
    if (dut.u_rx_dispatch.inbound_valid)
      doorbell_pop = $realtime - core_period;
`endif

  // doorbell interrupt
  realtime irq_rise = 0;
  logic irq_previous = 1'b0;
  always @(posedge core_clk) begin
    if (mbox_irq && !irq_previous)
      irq_rise = $realtime;
    irq_previous = mbox_irq;
    if (mbox_irq && board.powered_up && irq_settled && !irq_enable && core_rst_n)
      board.fail("mbox_irq high with CONTROL.irq_enable clear");
  end

  // guarded inputs against rising edges
  // each move and each edge is compared with the latest of the other kind, so that whichever of the
  // two processes runs second in a time step sees the coincidence
  string clock_names[5] = '{"core_clk", "link_clk", "rx_clk", "ring_clk", "scan_clk"};
  realtime rose[5] = '{-1.0, -1.0, -1.0, -1.0, -1.0};
  realtime port_moved = -1.0;
  realtime far_moved = -1.0;

  function automatic void clock_rose(int clock);
    rose[clock] = $realtime;
    if (port_moved == $realtime)
      board.fail($sformatf("a reset or test input moved in the time step of a rising %s edge", clock_names[clock]));
    if ((clock == 1 || clock == 2) && far_moved == $realtime)
      board.fail($sformatf("a far die link-down input moved in the time step of a rising %s edge", clock_names[clock]));
  endfunction

  always @(posedge core_clk)
    clock_rose(0);
  always @(posedge link_clk)
    clock_rose(1);
  always @(posedge rx_clk)
    clock_rose(2);
  always @(posedge ring_clk)
    clock_rose(3);
  always @(posedge scan_clk)
    clock_rose(4);

  always @(core_rst_n, link_rst_n, rx_rst_n, ring_rst_n, test_mode, scan_en) begin
    port_moved = $realtime;
    for (int i = 0; i < 5; i++)
      if (rose[i] == $realtime)
        board.fail($sformatf("core_rst_n=%b link_rst_n=%b rx_rst_n=%b ring_rst_n=%b test_mode=%b scan_en=%b set in the time step of a rising %s edge",
                             core_rst_n, link_rst_n, rx_rst_n, ring_rst_n, test_mode, scan_en, clock_names[i]));
  end

  // the far die samples these on link_clk and rx_clk
  function automatic void far_input_moved();
    far_moved = $realtime;
    for (int i = 1; i < 3; i++)
      if (rose[i] == $realtime)
        board.fail($sformatf("a far die link-down input moved in the time step of a rising %s edge", clock_names[i]));
  endfunction

  // watchdog and error limit
  real watchdog_ns = 150000.0;
  initial begin
    #1;
    fork
      begin
        #(watchdog_ns);
        board.fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        end_run();
      end
      begin
        while (board.errors < 20)
          #200;
        end_run();
      end
    join_none
  end

  // end of run
  bit ending = 1'b0;
  task automatic end_run();
    if (ending)
      return;
    ending = 1'b1;
    $display("note: %0d checks, %0d B, %0d R beats (%0d OKAY, %0d SLVERR, %0d DECERR), %0d far writes, %0d far reads, %0d far link downs",
             board.checks, board.b_count, board.r_beat_count, board.okay_beats, board.slverr_beats, board.decerr_beats,
             board.write_packets_matched, board.read_packets_matched, u_far.downs);
    if (board.errors == 0 && board.checks > 0) begin
      $display("BENCH PASS");
    end
    else begin
      if (board.checks == 0)
        $display("BENCH FAIL: no check was made");
      $display("BENCH FAIL: %0d failed checks in run %s", board.errors, test_name);
    end
    $finish;
  endtask

  // waits
  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic link_cycles(int count);
    repeat (count)
      @(posedge link_clk);
  endtask

  // register ring
  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [3:0] status;
    logic [31:0] value;
    bit lost;
    u_ring.access(RING_WRITE, address, data, status, value, lost);
    board.checks++;
    if (lost)
      board.fail($sformatf("CSR write %h lost", address));
    else if (status != RING_DONE)
      board.fail($sformatf("CSR write %h answered status %0d", address, status));
  endtask

  bit csr_answered = 1'b0;

  task automatic csr_read(input logic [15:0] address, output logic [31:0] value);
    logic [3:0] status;
    bit lost;
    u_ring.access(RING_READ, address, 32'd0, status, value, lost);
    board.checks++;
    csr_answered = !lost && status == RING_DONE;
    if (lost)
      board.fail($sformatf("CSR read %h lost", address));
    else if (status != RING_DONE)
      board.fail($sformatf("CSR read %h answered status %0d", address, status));
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_read(address, value);
    if (csr_answered && (value & mask) != (expected & mask))
      board.fail($sformatf("%s: CSR %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic remap_set(input int index, input logic [63:0] entry);
    csr_write(CSR_REMAP_INDEX, 32'(index));
    csr_write(CSR_REMAP_DATA_LO, entry[31:0]);
    csr_write(CSR_REMAP_DATA_HI, entry[63:32]);
    board.table_write_begin(index, entry);
    csr_write(CSR_REMAP_WRITE, 32'd1);
    board.table_write_end();
  endtask

  // traffic windows
  localparam int WINDOW_MAIN = 8'h01;
  localparam int WINDOW_SECOND = 8'h02;
  localparam int WINDOW_ERROR = 8'h03;
  localparam int WINDOW_EMPTY = 8'h06;
  localparam logic [7:0] MATCH_SECOND = 8'h5A;

  function automatic logic [47:0] window_address(int index, logic [31:0] offset);
    logic [7:0] match;
    match = (index == WINDOW_SECOND) ? MATCH_SECOND : 8'h00;
    return {match, 8'(index), offset};
  endfunction

  task automatic program_windows(bit all);
    remap_set(WINDOW_MAIN, make_entry(1'b1, 1'b1, 1'b1, 2'd1, 8'h00, 16'h0123, 20'hFFFFF));
    if (all) begin
      remap_set(WINDOW_SECOND, make_entry(1'b1, 1'b1, 1'b1, 2'd2, MATCH_SECOND, 16'h0400, 20'h00100));
      remap_set(WINDOW_ERROR, make_entry(1'b1, 1'b1, 1'b1, 2'd3, 8'h00, 16'hE001, 20'hFFFFF));
    end
  endtask

  // link state
  task automatic wait_link_up(input string what);
    logic [31:0] status;
    int tries;
    realtime start;
    start = $realtime;
    while (down_expected && u_far.downs == down_mark) begin
      #20;
      if ($realtime - start > 5000.0) begin
        board.fail($sformatf("%s: the link did not go down", what));
        break;
      end
    end
    down_expected = 1'b0;
    while (!u_far.up) begin
      #20;
      if ($realtime - start > 20000.0) begin
        board.fail($sformatf("%s: far die not up 20 us after the link went down", what));
        return;
      end
    end
    tries = 0;
    status = '0;
    while (status[0] != 1'b1) begin
      csr_read(CSR_STATUS, status);
      tries++;
      if (tries > 200) begin
        board.fail($sformatf("%s: STATUS never shows the link up (%h)", what, status));
        return;
      end
    end
    if (status[1] != 1'b1)
      board.fail($sformatf("%s: STATUS %h shows the window table not ready", what, status));
    board.stable = 1'b1;
  endtask

  // axi traffic
  int traffic_limit = 24;

  function automatic axi_burst new_burst(bit is_write, logic [7:0] id, logic [47:0] addr, logic [7:0] len,
                                         logic [2:0] size, logic [1:0] burst);
    axi_burst item;
    int lane;
    int width;
    item = new();
    board.serial++;
    item.serial = board.serial;
    item.is_write = is_write;
    item.id = id;
    item.addr = addr;
    item.len = len;
    item.size = size;
    item.burst = burst;
    item.prot = 3'(random.range(0, 7));
    if (is_write) begin
      for (int k = 0; k <= int'(len); k++) begin
        item.data.push_back({random.wide(), random.wide()});
        if (size < 3'd4) begin
          width = 1 << size;
          lane = int'(addr[3:0]) & ~(width - 1);
          item.strobe.push_back(16'(((1 << width) - 1) << lane));
        end
        else if (k == 0 && burst == BURST_INCR && addr[3:0] != 4'd0) begin
          item.strobe.push_back(16'hFFFF << addr[3:0]);
        end
        else begin
          item.strobe.push_back(16'hFFFF);
        end
      end
    end
    return item;
  endfunction

  function automatic void scatter_strobes(axi_burst item);
    logic [15:0] strobe;
    for (int k = 0; k < item.strobe.size(); k++) begin
      strobe = item.strobe[k] & 16'(random.next());
      if (strobe == 16'd0)
        strobe = item.strobe[k] & (16'd1 << random.range(0, 15));
      if (strobe == 16'd0)
        strobe = item.strobe[k];
      item.strobe[k] = strobe;
    end
  endfunction

  task automatic issue(axi_burst item);
    int waited;
    waited = 0;
    while (!board.lines_free(item.addr, item.len, item.burst == BURST_FIXED ? BURST_INCR : item.burst, item.is_write)
           || u_axi.pending() >= traffic_limit || !core_rst_n) begin
      @(posedge core_clk);
      waited++;
      if (waited == 200000) begin
        board.fail($sformatf("traffic stalled: %s waits for its lines", item.describe()));
        return;
      end
    end
    u_axi.submit(item);
  endtask

  task automatic write_burst(logic [7:0] id, logic [47:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    issue(new_burst(1'b1, id, addr, len, size, burst));
  endtask

  task automatic read_burst(logic [7:0] id, logic [47:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    issue(new_burst(1'b0, id, addr, len, size, burst));
  endtask

  function automatic axi_burst random_burst(bit is_write, int id_count, bit errors);
    int shape;
    int choice;
    int index;
    logic [31:0] page;
    logic [31:0] offset;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    axi_burst item;
    choice = random.range(0, 99);
    if (!errors || choice < 80)
      index = WINDOW_MAIN;
    else if (choice < 90)
      index = WINDOW_SECOND;
    else if (choice < 96)
      index = WINDOW_ERROR;
    else
      index = WINDOW_EMPTY;
    page = 32'(random.range(0, 3)) << 12;
    shape = random.range(0, 99);
    size = 3'd4;
    burst = BURST_INCR;
    if (shape < 35) begin
      len = 8'd3;
      offset = page + 32'(random.range(0, 63) * 64);
    end
    else if (shape < 50) begin
      len = 8'(random.range(0, 15));
      offset = page + 32'(random.range(0, 256 - (int'(len) + 1)) * 16);
    end
    else if (shape < 60) begin
      len = 8'(random.range(0, 7));
      offset = page + 32'(random.range(0, 256 - (int'(len) + 1)) * 16) + 32'(random.range(1, 15));
    end
    else if (shape < 72) begin
      choice = random.range(0, 3);
      len = (choice == 0) ? 8'd1 : (choice == 1) ? 8'd3 : (choice == 2) ? 8'd7 : 8'd15;
      burst = BURST_WRAP;
      offset = page + 32'(random.range(0, 255) * 16);
    end
    else if (shape < 84) begin
      len = 8'd0;
      size = 3'(random.range(0, 3));
      burst = random.chance(50) ? BURST_INCR : BURST_WRAP;
      offset = (page + 32'(random.range(0, 4095))) & ~((32'd1 << size) - 32'd1);
    end
    else if (shape < 90 && errors) begin
      offset = page + 32'(random.range(0, 200) * 16);
      choice = random.range(0, 3);
      len = 8'(random.range(1, 3));
      if (choice == 0) begin
        burst = BURST_FIXED;
        len = 8'(random.range(0, 3));
      end
      else if (choice == 1) begin
        size = 3'(random.range(0, 3));
      end
      else if (choice == 2) begin
        burst = 2'd3;
      end
      else begin
        burst = BURST_WRAP;
        len = random.chance(50) ? 8'd2 : 8'd5;
      end
    end
    else begin
      len = 8'(random.range(16, 63));
      offset = page + 32'(random.range(0, 256 - (int'(len) + 1)) * 16);
    end
    item = new_burst(is_write, 8'(random.range(0, id_count - 1)), window_address(index, offset), len, size, burst);
    if (is_write && random.chance(20))
      scatter_strobes(item);
    return item;
  endfunction

  bit traffic_stop = 1'b0;
  int traffic_running = 0;

  task automatic random_traffic(int count, int write_percent, int id_count, bit errors);
    traffic_running++;
    for (int i = 0; i < count && !traffic_stop; i++)
      issue(random_burst(random.chance(write_percent), id_count, errors));
    traffic_running--;
  endtask

  task automatic wait_axi_idle(input string what);
    int waited;
    waited = 0;
    while (u_axi.pending() > 0 || board.outstanding_writes > 0 || board.outstanding_reads > 0 || traffic_running > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited == 100000) begin
        board.fail($sformatf("%s: AXI traffic not complete (%0d queued, %0d writes and %0d reads open)", what,
                             u_axi.pending(), board.outstanding_writes, board.outstanding_reads));
        return;
      end
    end
  endtask

  // doorbells
  logic [63:0] doorbell_serial = 64'hD0_0000_0000;

  task automatic doorbell_out(input logic [63:0] value);
    csr_write(CSR_MBOX_OUT_LO, value[31:0]);
    board.outbound_queued(value);
    csr_write(CSR_MBOX_OUT_HI, value[63:32]);
  endtask

  function automatic logic [63:0] next_doorbell();
    doorbell_serial++;
    return doorbell_serial ^ {random.next(), 32'd0};
  endfunction

  task automatic doorbell_in_pop(output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    csr_read(CSR_MBOX_IN_LO, low);
    board.checks++;
    if (irq_settled && irq_enable && !mbox_irq)
      board.fail("mbox_irq low with a doorbell in the mailbox and CONTROL.irq_enable set");
    csr_read(CSR_MBOX_IN_HI, high);
    value = {high, low};
    board.inbound_popped(value);
  endtask

  task automatic drain_inbound(input string what);
    logic [31:0] held;
    logic [63:0] value;
    for (int round = 0; round < 20; round++) begin
      csr_read(CSR_MBOX_IN_STATUS, held);
      if (held[4:0] == 5'd0) begin
        if (u_far.doorbell_queue.size() == 0 && u_far.tx_packet.size() == 0)
          break;
        link_cycles(100);
      end
      for (int i = 0; i < int'(held[4:0]); i++)
        doorbell_in_pop(value);
    end
    link_cycles(100);
    csr_read(CSR_MBOX_IN_STATUS, held);
    for (int i = 0; i < int'(held[4:0]); i++)
      doorbell_in_pop(value);
    if (board.required_inbound() > 0)
      board.fail($sformatf("%s: %0d inbound doorbells sent with credit never reached the mailbox", what, board.required_inbound()));
  endtask

  // far memory check
  function automatic void compare_memory(string what);
    line_t far_line;
    logic [511:0] bits;
    foreach (board.memory_data[key]) begin
      far_line = u_far.read_memory(key);
      bits = bytes_to_bits(board.memory_known[key]);
      board.checks++;
      if ((far_line & bits) != (board.memory_data[key] & bits)) begin
        board.fail($sformatf("%s: far line %h holds %h, expected %h (known %h)", what, key, far_line, board.memory_data[key], board.memory_known[key]));
        return;
      end
    end
  endfunction

  // quiet link checks
  task automatic quiesce(input string what);
    logic [31:0] value;
    int waited;
    wait_axi_idle(what);
    waited = 0;
    while ((u_far.committed.size() > 0 || u_far.frame_left > 0 || u_far.held || u_far.pending_reads.size() > 0 || u_far.tx_packet.size() > 0
            || u_far.credits_to_dut != FIFO_FLITS)
           && waited < 4000) begin
      @(posedge link_clk);
      waited++;
    end
    link_cycles(64);
    board.settle_reads();
    if (!board.stable)
      return;
    board.checks++;
    if (u_far.credits_to_dut != FIFO_FLITS)
      board.fail($sformatf("%s: far die holds %0d flit credits after the traffic, expected 128", what, u_far.credits_to_dut));
    if (board.missing_writes() > 0)
      board.fail($sformatf("%s: %0d write packets answered OKAY never reached the far die", what, board.missing_writes()));
    board.drop_optional_writes();
    compare_memory(what);
    csr_read(CSR_MBOX_IN_STATUS, value);
    if (u_far.doorbell_queue.size() == 0 && u_far.doorbell_credits_to_dut != MAILBOX_DEPTH - int'(value[4:0]))
      board.fail($sformatf("%s: far die holds %0d doorbell credits with %0d doorbells in the mailbox", what, u_far.doorbell_credits_to_dut, value[4:0]));
    waited = 0;
    while (u_far.mailbox_pop_enable && u_far.mailbox.size() > 0 && waited < 4000) begin
      @(posedge link_clk);
      waited++;
    end
    link_cycles(64);
    csr_read(CSR_MBOX_OUT_STATUS, value);
    if (value[4:0] == 5'd0 && u_far.mailbox.size() == 0 && int'(value[12:8]) != MAILBOX_DEPTH)
      board.fail($sformatf("%s: MBOX_OUT_STATUS %h shows %0d doorbell credits, far mailbox holds %0d", what, value, value[12:8], u_far.mailbox.size()));
  endtask

  // expected link down
  bit down_expected = 1'b0;
  int down_mark = 0;

  task automatic disturb();
    board.disturb();
    if (!down_expected) begin
      down_expected = 1'b1;
      down_mark = u_far.downs;
    end
  endtask

  // resets
  task automatic core_reset_begin();
    clear_of_edges();
    disturb();
    u_axi.abort();
    core_rst_n = 1'b0;
    irq_enable = 1'b0;
    board.table_clear();
    board.mailboxes_cleared();
  endtask

  task automatic core_reset_end();
    clear_of_edges();
    core_rst_n = 1'b1;
  endtask

  // a reset or test input never moves in the time step of a rising clock edge, where the order against
  // the flops is a race of the simulator and not a property of the block; a generator that has not yet
  // run in the time step still shows its previous edge, so its published next edge is checked too
  task automatic clear_of_edges();
    while (at_edge(core_edge, core_next) || at_edge(link_edge, link_next) || at_edge(rx_edge, rx_next)
           || at_edge(ring_edge, ring_next) || at_edge(scan_edge, scan_next))
      #0.013;
  endtask

  // within half the 1 ps precision
  function automatic bit at_edge(realtime latest, realtime next);
    return ($realtime > latest - 0.0005 && $realtime < latest + 0.0005)
           || ($realtime > next - 0.0005 && $realtime < next + 0.0005);
  endfunction

  task automatic far_clear_of_edges();
    clear_of_edges();
    far_input_moved();
  endtask

  // reset pulse
  task automatic pulse_resets(bit core, bit link, bit rx, bit ring, real length_ns);
    if (core || link || rx)
      disturb();
    clear_of_edges();
    if (core)
      core_reset_begin();
    if (link)
      link_rst_n = 1'b0;
    if (rx)
      rx_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    if (core)
      core_reset_end();
    if (link)
      link_rst_n = 1'b1;
    if (rx)
      rx_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // bring-up
  task automatic bring_up(bit all_windows);
    board.quiet = $test$plusargs("verbose") ? 0 : 1;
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
    order_watch = 1'b1;
    wait_link_up("bring-up");
    program_windows(all_windows);
  endtask

  // after a core reset
  task automatic recover(input string what, bit all_windows);
    wait_link_up(what);
    program_windows(all_windows);
  endtask

  // counters
  int counter_errors;
  int counter_writes;
  int counter_responses;
  int counter_downs;
  int far_downs_mark;

  task automatic read_counters();
    logic [31:0] value;
    csr_read(CSR_PROTOCOL_ERRORS, value);
    counter_errors = int'(value);
    csr_read(CSR_DROPPED_WRITES, value);
    counter_writes = int'(value);
    csr_read(CSR_DROPPED_RESPONSES, value);
    counter_responses = int'(value);
    csr_read(CSR_LINK_DOWNS, value);
    counter_downs = int'(value);
    far_downs_mark = u_far.downs;
  endtask

  task automatic expect_counters(input string what, int errors, int responses, bit downs_match);
    logic [31:0] value;
    csr_read(CSR_PROTOCOL_ERRORS, value);
    if (errors >= 0 && int'(value) != counter_errors + errors)
      board.fail($sformatf("%s: PROTOCOL_ERRORS %0d, expected %0d", what, value, counter_errors + errors));
    csr_read(CSR_DROPPED_RESPONSES, value);
    if (responses >= 0 && int'(value) != counter_responses + responses)
      board.fail($sformatf("%s: DROPPED_RESPONSES %0d, expected %0d", what, value, counter_responses + responses));
    csr_read(CSR_LINK_DOWNS, value);
    if (downs_match && int'(value) != counter_downs + (u_far.downs - far_downs_mark))
      board.fail($sformatf("%s: LINK_DOWNS %0d, expected %0d (the far die went down %0d times)", what, value,
                           counter_downs + (u_far.downs - far_downs_mark), u_far.downs - far_downs_mark));
  endtask

  task automatic wait_far_down();
    for (int i = 0; i < 2000 && u_far.downs == down_mark; i++)
      @(posedge link_clk);
  endtask

  // csr retrain
  bit irq_enable = 1'b0;
  bit irq_settled = 1'b1;

  task automatic set_irq(bit enable);
    irq_settled = 1'b0;
    csr_write(CSR_CONTROL, {30'd0, enable, 1'b0});
    irq_enable = enable;
    irq_settled = 1'b1;
  endtask

  task automatic retrain_by_csr();
    disturb();
    csr_write(CSR_CONTROL, {30'd0, irq_enable, 1'b1});
  endtask

  // DROPPED_WRITES reads against STATUS.write_drops_pending
  typedef struct {
    int value;
    realtime at;
    bit counted;
    logic [31:0] status;
    realtime status_at;
  } count_read_t;

  count_read_t count_reads[$];
  bit drops_clear = 1'b0;
  logic [31:0] drop_status = '0;
  realtime drop_status_at = 0;

  function automatic void drop_reads_begin();
    count_reads.delete();
    drops_clear = 1'b0;
    drop_status = '0;
    drop_status_at = 0;
  endfunction

  task automatic read_drop_status(output logic [31:0] value);
    csr_read(CSR_STATUS, value);
    if (!csr_answered)
      return;
    drop_status = value;
    drop_status_at = $realtime;
    if (drops_counted(value))
      drops_clear = 1'b1;
  endtask

  task automatic read_drop_count(output int count, output realtime at);
    logic [31:0] value;
    count_read_t entry;
    csr_read(CSR_DROPPED_WRITES, value);
    count = int'(value);
    at = $realtime;
    if (!csr_answered)
      return;
    entry.value = count;
    entry.at = at;
    entry.counted = drops_clear;
    entry.status = drop_status;
    entry.status_at = drop_status_at;
    count_reads.push_back(entry);
  endtask

  task automatic check_drop_reads(string what, string final_reads, int at_link_up);
    board.checks++;
    foreach (count_reads[i]) begin
      if (count_reads[i].counted && count_reads[i].value != at_link_up) begin
        board.fail($sformatf("%s: DROPPED_WRITES read %0d at %t after STATUS read %h at %t, but %s",
                             what, count_reads[i].value, count_reads[i].at, count_reads[i].status, count_reads[i].status_at, final_reads));
        break;
      end
    end
  endtask

  // STATUS and DROPPED_WRITES in turn, until two rounds after write drops pending reads clear
  task automatic poll_drops(string what, real limit_ns, axi_burst burst, output int first_count, output realtime first_at);
    logic [31:0] status;
    int count;
    realtime at;
    int rounds;
    bit burst_checked;
    realtime start;
    start = $realtime;
    rounds = 0;
    first_count = -1;
    first_at = 0;
    burst_checked = (burst == null);
    while (rounds < 2) begin
      read_drop_status(status);
      if (!burst_checked) begin
        burst_checked = 1'b1;
        board.checks++;
        if (drops_counted(status) && int'(burst.len) + 1 - burst.w_accepted > 8)
          board.fail($sformatf("%s: STATUS %h at %t shows no write drops pending with %0d W beats of a burst accepted before the link down still to come",
                               what, status, $realtime, int'(burst.len) + 1 - burst.w_accepted));
      end
      read_drop_count(count, at);
      if (first_count < 0) begin
        first_count = count;
        first_at = at;
      end
      if (drops_clear)
        rounds++;
      else if ($realtime - start > limit_ns) begin
        board.fail($sformatf("%s: STATUS %h still shows write drops pending %0.0f ns after the link went down", what, status, $realtime - start));
        break;
      end
    end
  endtask

  // link downs with write packets to drop
  localparam int DOWN_RETRAIN = 0;
  localparam int DOWN_PROTOCOL_ERROR = 1;
  localparam int DOWN_LINK_RESET = 2;
  localparam int DOWN_RX_RESET = 3;
  localparam int DOWN_CORE_RESET = 4;

  int drop_region = 0;

  // the far die stops popping, so its FIFO fills, the credits run out and the last writes stay in the TX FIFO
  task automatic fill_tx_fifo(int writes);
    drop_region++;
    u_far.pop_enable = 1'b0;
    for (int i = 0; i < writes; i++)
      write_burst(8'(i % 8), window_address(WINDOW_MAIN, 32'h0200_0000 + 32'(drop_region) * 32'h2000 + 32'(i) * 64), 8'd3, 3'd4, BURST_INCR);
    wait_axi_idle("writes into the TX FIFO");
    link_cycles(20);
  endtask

  task automatic start_slow_burst(int beats, output axi_burst item);
    int waited;
    u_axi.w_interval = 20;
    item = new_burst(1'b1, 8'd9, window_address(WINDOW_MAIN, 32'h0200_1000 + 32'(drop_region) * 32'h2000), 8'(beats - 1), 3'd4, BURST_INCR);
    issue(item);
    waited = 0;
    while (item.w_accepted < 8 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    board.checks++;
    if (item.w_accepted < 8)
      board.fail($sformatf("slow write burst: %0d W beats accepted in 2000 core cycles", item.w_accepted));
  endtask

  task automatic cause_link_down(int cause);
    case (cause)
      DOWN_RETRAIN: retrain_by_csr();
      DOWN_PROTOCOL_ERROR: begin
        disturb();
        far_clear_of_edges();
        u_far.inject_kind = int'(KIND_WRITE);
      end
      DOWN_LINK_RESET: pulse_resets(1'b0, 1'b1, 1'b0, 1'b0, 16.0);
      DOWN_RX_RESET: pulse_resets(1'b0, 1'b0, 1'b1, 1'b0, 16.0);
      default: pulse_resets(1'b1, 1'b0, 1'b0, 1'b0, 16.0);
    endcase
  endtask

  task automatic drop_episode(int cause, int beats, string what);
    axi_burst item;
    logic [31:0] value;
    logic [31:0] status;
    int waited;
    realtime down_at;
    int first_count;
    realtime first_at;
    int after_response;
    realtime response_at;
    int at_link_up;
    realtime up_at;
    string final_reads;
    fill_tx_fifo(30);
    read_counters();
    item = null;
    if (beats > 0)
      start_slow_burst(beats, item);

    // the far die stays unlocked, and so the link stays down, until the burst is over
    u_far.next_rx_hold = 1000000;
    drop_reads_begin();
    cause_link_down(cause);

    // the link down as LINK_DOWNS shows it; a core reset clears the counter instead
    csr_read(CSR_LINK_DOWNS, value);
    waited = 0;
    while (cause != DOWN_CORE_RESET && int'(value) == counter_downs && waited < 100) begin
      csr_read(CSR_LINK_DOWNS, value);
      waited++;
    end
    down_at = $realtime;
    board.checks++;
    if (cause != DOWN_CORE_RESET && int'(value) == counter_downs)
      board.fail($sformatf("%s: LINK_DOWNS stays %0d", what, value));
    poll_drops(what, real'(beats) * 20.0 * core_period + 4000.0, item, first_count, first_at);

    // burst over, link still down
    wait_axi_idle(what);
    read_drop_status(status);
    read_drop_count(after_response, response_at);
    board.checks++;
    if (status[0])
      board.fail($sformatf("%s: STATUS %h shows the link up with the far die unlocked", what, status));

    u_far.next_rx_hold = 0;
    u_far.rx_hold = 0;
    u_far.pop_enable = 1'b1;
    u_axi.w_interval = 0;
    if (cause == DOWN_CORE_RESET)
      recover(what, 1'b1);
    else
      wait_link_up(what);
    read_drop_status(status);
    read_drop_count(at_link_up, up_at);
    $display("note: %s: LINK_DOWNS %0d at %t, then DROPPED_WRITES %0d at %t, %0d at %t after the last B response with the link still down, %0d at link up at %t",
             what, value, down_at, first_count, first_at, after_response, response_at, at_link_up, up_at);
    final_reads = $sformatf("%0d at %t after the last B response and %0d at link up at %t", after_response, response_at, at_link_up, up_at);
    board.checks++;
    if (after_response != at_link_up)
      board.fail($sformatf("%s: DROPPED_WRITES %s", what, final_reads));
    check_drop_reads(what, final_reads, at_link_up);
    if (cause != DOWN_CORE_RESET)
      expect_counters(what, cause == DOWN_PROTOCOL_ERROR ? 1 : 0, 0, 1'b1);
    quiesce(what);
  endtask

  // a reset at successive link cycles after the far die retrains, through the flush and the count crossing
  // The writes left in the TX FIFO at the far retrain never reach the far die, and an rx reset must count each
  // of them. A link reset loses those that had not begun to leave, so its count may fall short of them, but not
  // of the writes cut off on phy_tx_data. A core reset clears the counter, and its reads are only compared with
  // each other.
  task automatic drop_sweep(int cause, int first, int last, int step, string name);
    string what;
    logic [31:0] status;
    int first_count;
    realtime first_at;
    int at_link_up;
    realtime up_at;
    int headers;
    int stored;
    int discarded;
    int missing;
    int cut_off;
    int rise;
    for (int offset = first; offset <= last; offset += step) begin
      what = $sformatf("%s at link cycle %0d", name, offset);
      headers = u_far.write_headers;
      stored = u_far.writes_applied + u_far.discarded_writes;
      fill_tx_fifo(30);
      read_counters();
      drop_reads_begin();
      disturb();
      far_clear_of_edges();
      discarded = u_far.discarded_writes;
      u_far.retrain();

      // writes answered OKAY that the far die had not stored when it went down
      missing = u_far.acknowledged_at_down - (u_far.discarded_writes - discarded);
      board.checks++;
      if (missing <= 0)
        board.fail($sformatf("%s: no write answered OKAY was held in the TX FIFO at the far retrain", what));
      link_cycles(offset);
      #(real'(random.range(5, 95)) / 100.0);
      pulse_resets(cause == DOWN_CORE_RESET, cause == DOWN_LINK_RESET, cause == DOWN_RX_RESET, 1'b0, 16.0);
      u_far.pop_enable = 1'b1;
      poll_drops(what, 4000.0, null, first_count, first_at);
      if (cause == DOWN_CORE_RESET)
        recover(what, 1'b1);
      else
        wait_link_up(what);
      read_drop_status(status);
      read_drop_count(at_link_up, up_at);
      check_drop_reads(what, $sformatf("%0d at link up at %t", at_link_up, up_at), at_link_up);

      // WRITE headers that the far die saw and did not store were cut off
      cut_off = (u_far.write_headers - headers) - (u_far.writes_applied + u_far.discarded_writes - stored);
      rise = at_link_up - counter_writes;
      board.checks++;
      if (cause == DOWN_RX_RESET && rise != missing)
        board.fail($sformatf("%s: DROPPED_WRITES rose by %0d, %0d writes answered OKAY never reached the far die", what, rise, missing));
      if (cause == DOWN_LINK_RESET && (rise > missing || rise < cut_off))
        board.fail($sformatf("%s: DROPPED_WRITES rose by %0d, expected %0d to %0d (%0d writes answered OKAY never reached the far die, %0d of them cut off)",
                             what, rise, cut_off, missing, missing, cut_off));
      board.note($sformatf("%s: DROPPED_WRITES %0d, was %0d, %0d writes missing, %0d cut off", what, at_link_up, counter_writes, missing, cut_off));
    end
    quiesce(name);
  endtask

  // workload
  task automatic test_workload();
    real write_figure;
    real single_figure;
    real multi_figure;
    real read_figure;
    real credit_figure;
    bring_up(1'b1);
    u_ring.noise_percent = 20;

    measure_writes(write_figure);
    measure_reads(1, single_figure);
    measure_reads(8, multi_figure);
    measure_credit_return(credit_figure);
    read_figure = single_figure > multi_figure ? single_figure : multi_figure;
    $display("FIGURE tx_write_cycles_per_64b %0.2f", write_figure);
    $display("FIGURE rx_read_cycles_per_64b %0.2f", read_figure);
    $display("FIGURE rx_read_cycles_per_64b_single_id %0.2f", single_figure);
    $display("FIGURE rx_read_cycles_per_64b_multi_id %0.2f", multi_figure);
    $display("FIGURE credit_return_port_link_cycles %0.1f", credit_figure);

    mixed_stream(240, 1'b1);
    quiesce("workload");
    drain_inbound("workload");
  endtask

  task automatic measure_writes(output real figure);
    int count;
    u_far.write_header_times.delete();
    u_far.record_writes = 1'b1;
    traffic_limit = 40;
    for (int i = 0; i < 40; i++)
      write_burst(8'(i % 4), window_address(WINDOW_MAIN, 32'h0001_0000 + 32'(i) * 256), 8'd15, 3'd4, BURST_INCR);
    wait_axi_idle("sustained writes");
    for (int i = 0; i < 400 && u_far.write_header_times.size() < 160; i++)
      @(posedge link_clk);
    u_far.record_writes = 1'b0;
    traffic_limit = 24;
    count = u_far.write_header_times.size();
    figure = 99.0;
    if (count < 160) begin
      board.fail($sformatf("sustained writes: %0d WRITE headers seen, expected 160", count));
      return;
    end
    figure = (u_far.write_header_times[140] - u_far.write_header_times[40]) / 100.0 / link_period;
    board.note($sformatf("sustained writes: %0.3f link cycles per WRITE packet", figure));
  endtask

  task automatic measure_reads(int ids, output real figure);
    int count;
    u_axi.r_times.delete();
    u_axi.record_r = 1'b1;
    traffic_limit = 40;
    if (ids == 1) begin
      read_burst(8'd3, window_address(WINDOW_MAIN, 32'h0002_0000), 8'd255, 3'd4, BURST_INCR);
      read_burst(8'd3, window_address(WINDOW_MAIN, 32'h0002_1000), 8'd255, 3'd4, BURST_INCR);
    end
    else begin
      for (int i = 0; i < 32; i++)
        read_burst(8'(i % ids), window_address(WINDOW_MAIN, 32'h0003_0000 + 32'(i) * 256), 8'd15, 3'd4, BURST_INCR);
    end
    wait_axi_idle("sustained reads");
    u_axi.record_r = 1'b0;
    traffic_limit = 24;
    count = u_axi.r_times.size();
    figure = 99.0;
    if (count < 512) begin
      board.fail($sformatf("sustained reads: %0d R beats seen, expected 512", count));
      return;
    end
    figure = (u_axi.r_times[448] - u_axi.r_times[64]) / 96.0 / link_period;
    board.note($sformatf("sustained reads on %0d ids: %0.3f link cycles per 64 bytes", ids, figure));
  endtask

  // The pop is not seen at the ports, so the time from the block's sampling of the flit that releases
  // a doorbell to the first flit credit on phy_tx_data is reported, an upper bound of the pop's.
  task automatic measure_credit_return(output real worst);
    real latency;
    real after_irq;
    real least_after_irq;
    real from_pop;
    real worst_from_pop;
    logic [63:0] value;
    int waited;
    worst = 0.0;
    least_after_irq = 99.0;
    worst_from_pop = 0.0;
    wait_axi_idle("credit probe");
    set_irq(1'b1);
    for (int trial = 0; trial < 8; trial++) begin
      link_cycles(40 + 3 * trial);
      u_far.probe_state = 1;
      u_far.doorbell_queue.push_back(next_doorbell());
      waited = 0;
      while (u_far.probe_state != 3 && waited < 400) begin
        @(posedge link_clk);
        waited++;
      end
      if (u_far.probe_state != 3) begin
        board.fail("credit probe: no flit credit came back for the doorbell");
        worst = 99.0;
        break;
      end
      latency = (u_far.probe_credit - link_period - u_far.probe_release) / link_period;
      after_irq = (u_far.probe_credit - link_period - irq_rise) / link_period;
      if (latency > worst)
        worst = latency;
      if (after_irq < least_after_irq)
        least_after_irq = after_irq;
`ifdef CREDIT_PROBE
      from_pop = (u_far.probe_credit - link_period - doorbell_pop) / link_period;
      if (from_pop > worst_from_pop)
        worst_from_pop = from_pop;
`endif
      board.checks++;
      doorbell_in_pop(value);
    end
    set_irq(1'b0);
    board.note($sformatf("credit return: at most %0.1f link cycles after the releasing flit, at least %0.1f after mbox_irq rose",
                         worst, least_after_irq));
`ifdef CREDIT_PROBE
    $display("PROBE credit_return_from_pop_link_cycles %0.1f", worst_from_pop);
`endif
  endtask

  // mixed stream
  task automatic mixed_stream(int count, bit errors);
    logic [31:0] value;
    logic [63:0] doorbell;
    u_axi.valid_gap_percent = 10;
    u_axi.rready_percent = 85;
    u_axi.bready_percent = 85;
    fork
      random_traffic(count, 40, 16, errors);
    join_none
    #1;
    while (traffic_running > 0) begin
      if (random.chance(50))
        u_far.doorbell_queue.push_back(next_doorbell());
      if (random.chance(40))
        doorbell_out(next_doorbell());
      csr_read(CSR_MBOX_IN_STATUS, value);
      if (value[4:0] != 5'd0)
        doorbell_in_pop(doorbell);
      csr_read(CSR_STATUS, value);
      if (value[0] != 1'b1 && board.stable)
        board.fail($sformatf("STATUS %h shows the link down in steady traffic", value));
    end
    wait_axi_idle("mixed stream");
    u_axi.valid_gap_percent = 0;
    u_axi.rready_percent = 100;
    u_axi.bready_percent = 100;
  endtask

  // bursts
  task automatic test_bursts();
    logic [47:0] base;
    int lens[9];
    int starts[9];
    bring_up(1'b1);
    base = window_address(WINDOW_MAIN, 32'h0000_1000);

    // narrow single beats
    write_burst(8'd1, base + 48'h003, 8'd0, 3'd0, BURST_INCR);
    write_burst(8'd1, base + 48'h012, 8'd0, 3'd1, BURST_INCR);
    write_burst(8'd1, base + 48'h024, 8'd0, 3'd2, BURST_WRAP);
    write_burst(8'd1, base + 48'h038, 8'd0, 3'd3, BURST_INCR);
    write_burst(8'd1, base + 48'h049, 8'd0, 3'd0, BURST_WRAP);
    read_burst(8'd2, base + 48'h003, 8'd0, 3'd0, BURST_INCR);
    read_burst(8'd2, base + 48'h012, 8'd0, 3'd1, BURST_INCR);
    read_burst(8'd2, base + 48'h024, 8'd0, 3'd2, BURST_WRAP);
    read_burst(8'd2, base + 48'h038, 8'd0, 3'd3, BURST_INCR);
    read_burst(8'd2, base + 48'h049, 8'd0, 3'd0, BURST_WRAP);
    read_burst(8'd3, base + 48'h010, 8'd0, 3'd4, BURST_INCR);

    // unaligned INCR across a line
    write_burst(8'd4, base + 48'h138, 8'd3, 3'd4, BURST_INCR);
    read_burst(8'd4, base + 48'h138, 8'd3, 3'd4, BURST_INCR);
    read_burst(8'd4, base + 48'h1F1, 8'd5, 3'd4, BURST_INCR);

    // WRAP of 2, 4, 8 and 16 beats
    lens = '{1, 1, 1, 3, 3, 7, 7, 15, 15};
    starts = '{'h210, 'h230, 'h200, 'h320, 'h330, 'h460, 'h470, 'h5A0, 'h500};
    for (int i = 0; i < 9; i++) begin
      write_burst(8'(5 + i % 3), base + 48'(starts[i]), 8'(lens[i]), 3'd4, BURST_WRAP);
      read_burst(8'(5 + i % 3), base + 48'(starts[i]), 8'(lens[i]), 3'd4, BURST_WRAP);
    end

    // 4 KB on one id
    write_burst(8'd7, window_address(WINDOW_MAIN, 32'h0000_3000), 8'd255, 3'd4, BURST_INCR);
    read_burst(8'd7, window_address(WINDOW_MAIN, 32'h0000_3000), 8'd255, 3'd4, BURST_INCR);
    read_burst(8'd7, window_address(WINDOW_MAIN, 32'h0000_4000), 8'd255, 3'd4, BURST_INCR);

    // DECERR and SLVERR
    read_burst(8'd8, window_address(WINDOW_EMPTY, 32'h100), 8'd3, 3'd4, BURST_INCR);
    read_burst(8'd8, {8'hAA, 8'(WINDOW_MAIN), 32'h100}, 8'd3, 3'd4, BURST_INCR);
    write_burst(8'd8, window_address(WINDOW_EMPTY, 32'h100), 8'd3, 3'd4, BURST_INCR);
    write_burst(8'd9, {8'hAA, 8'(WINDOW_MAIN), 32'h140}, 8'd1, 3'd4, BURST_INCR);
    read_burst(8'd9, base + 48'h600, 8'd3, 3'd4, BURST_FIXED);
    read_burst(8'd9, base + 48'h600, 8'd0, 3'd4, BURST_FIXED);
    read_burst(8'd9, base + 48'h604, 8'd3, 3'd2, BURST_INCR);
    read_burst(8'd9, base + 48'h600, 8'd0, 3'd4, 2'd3);
    read_burst(8'd9, base + 48'h600, 8'd5, 3'd4, BURST_WRAP);
    write_burst(8'd10, base + 48'h640, 8'd3, 3'd4, BURST_FIXED);
    write_burst(8'd10, base + 48'h640, 8'd2, 3'd1, BURST_INCR);
    write_burst(8'd10, base + 48'h640, 8'd2, 3'd4, BURST_WRAP);
    write_burst(8'd10, base + 48'h640, 8'd1, 3'd4, 2'd3);
    read_burst(8'd11, window_address(WINDOW_ERROR, 32'h200), 8'd7, 3'd4, BURST_INCR);
    wait_axi_idle("directed bursts");

    // new read behind a held beat
    u_axi.rready_percent = 0;
    read_burst(8'd12, base + 48'h700, 8'd0, 3'd4, BURST_INCR);
    wait_ns(80.0);
    read_burst(8'd12, base + 48'h740, 8'd3, 3'd4, BURST_INCR);
    read_burst(8'd12, base + 48'h710, 8'd0, 3'd4, BURST_INCR);
    wait_ns(80.0);
    u_axi.rready_percent = 100;
    wait_axi_idle("new read behind a beat held by RREADY");

    // W ahead of AW
    u_axi.w_early = 1'b1;
    random_traffic(60, 100, 16, 1'b1);
    wait_axi_idle("early W");
    u_axi.w_early = 1'b0;
    board.note($sformatf("write path held up to %0d W beats ahead of AW", u_axi.w_ahead_worst));

    // backpressure
    u_axi.valid_gap_percent = 20;
    u_axi.rready_percent = 60;
    u_axi.bready_percent = 60;
    random_traffic(260, 35, 8, 1'b1);
    wait_axi_idle("random bursts");
    u_axi.valid_gap_percent = 0;
    u_axi.rready_percent = 100;
    u_axi.bready_percent = 100;
    quiesce("bursts");
  endtask

  // window table
  task automatic test_remap();
    logic [63:0] entry;
    logic [47:0] address;
    bring_up(1'b0);

    // registers
    csr_write(CSR_REMAP_INDEX, 32'h0000_01A5);
    csr_expect(CSR_REMAP_INDEX, 32'hFF, 32'hA5, "REMAP_INDEX");
    csr_write(CSR_REMAP_DATA_LO, 32'hDEAD_BEEF);
    csr_expect(CSR_REMAP_DATA_LO, '1, 32'hDEAD_BEEF, "REMAP_DATA_LO");
    csr_write(CSR_REMAP_DATA_HI, 32'h0001_CAFE);
    csr_expect(CSR_REMAP_DATA_HI, '1, 32'h0001_CAFE, "REMAP_DATA_HI");

    // dies, limits, match and permissions
    for (int die = 0; die < 4; die++) begin
      remap_set(16 + die, make_entry(1'b1, 1'b1, 1'b1, 2'(die), 8'h33, 16'h1000 * 16'(die) + 16'h77, 20'h00040));
      address = {8'h33, 8'(16 + die), 32'h0003_F000};
      write_burst(8'(die), address, 8'd3, 3'd4, BURST_INCR);
      read_burst(8'(die), address, 8'd3, 3'd4, BURST_INCR);
      read_burst(8'(die), {8'h33, 8'(16 + die), 32'h0000_0040}, 8'd7, 3'd4, BURST_WRAP);
      read_burst(8'(die), {8'h33, 8'(16 + die), 32'h0004_0000}, 8'd0, 3'd4, BURST_INCR);
      write_burst(8'(die), {8'h33, 8'(16 + die), 32'h0004_0FC0}, 8'd3, 3'd4, BURST_INCR);
      read_burst(8'(die), {8'h34, 8'(16 + die), 32'h0000_0000}, 8'd3, 3'd4, BURST_INCR);
    end
    remap_set(32, make_entry(1'b1, 1'b1, 1'b0, 2'd1, 8'h00, 16'h2000, 20'hFFFFF));
    remap_set(33, make_entry(1'b1, 1'b0, 1'b1, 2'd2, 8'h00, 16'h2100, 20'hFFFFF));
    remap_set(34, make_entry(1'b0, 1'b1, 1'b1, 2'd3, 8'h00, 16'h2200, 20'hFFFFF));
    remap_set(35, make_entry(1'b1, 1'b1, 1'b1, 2'd0, 8'h00, 16'h2300, 20'h00000));
    remap_set(36, make_entry(1'b1, 1'b1, 1'b1, 2'd3, 8'hFF, 16'hFFFF, 20'hFFFFF));
    for (int index = 32; index <= 36; index++) begin
      address = {index == 36 ? 8'hFF : 8'h00, 8'(index), 32'hFFFF_E000};
      write_burst(8'(index), address, 8'd3, 3'd4, BURST_INCR);
      read_burst(8'(index), address, 8'd3, 3'd4, BURST_INCR);
      read_burst(8'(index), address + 48'h40, 8'd0, 3'd2, BURST_INCR);
    end
    wait_axi_idle("table entries");

    // table writes meeting bursts
    fork
      begin
        for (int i = 0; i < 90; i++) begin
          address = {8'h00, 8'd40, 32'(random.range(0, 63) * 64)};
          if (random.chance(40))
            write_burst(8'(random.range(0, 7)), address, 8'(random.range(0, 3)), 3'd4, BURST_INCR);
          else
            read_burst(8'(random.range(0, 7)), address, 8'd3, 3'd4, BURST_INCR);
        end
      end
      begin
        for (int i = 0; i < 6; i++) begin
          case (i % 3)
            0: entry = make_entry(1'b1, 1'b1, 1'b1, 2'd1, 8'h00, 16'h4000, 20'hFFFFF);
            1: entry = make_entry(1'b0, 1'b1, 1'b1, 2'd1, 8'h00, 16'h4000, 20'hFFFFF);
            default: entry = make_entry(1'b1, 1'b1, 1'b1, 2'd2, 8'h00, 16'h4100, 20'hFFFFF);
          endcase
          remap_set(40, entry);
          wait_ns(real'(random.range(20, 200)));
        end
      end
    join
    wait_axi_idle("table writes meeting bursts");
    quiesce("remap");
  endtask

  // registers and ring
  task automatic test_csr();
    logic [31:0] value;
    logic [3:0] status;
    bit lost;
    logic [15:0] unmapped[10];
    logic [31:0] previous;
    bring_up(1'b0);

    csr_expect(CSR_ID, '1, ID_VALUE, "ID");
    csr_expect(CSR_CONTROL, 32'h3, 32'h0, "CONTROL after reset");
    csr_expect(CSR_STATUS, 32'h13, 32'h3, "STATUS with the link up and no write drops pending");
    csr_expect(CSR_PROTOCOL_ERRORS, '1, 32'h0, "PROTOCOL_ERRORS after reset");
    csr_expect(CSR_DROPPED_WRITES, '1, 32'h0, "DROPPED_WRITES after reset");
    csr_expect(CSR_DROPPED_RESPONSES, '1, 32'h0, "DROPPED_RESPONSES after reset");
    csr_read(CSR_LINK_DOWNS, value);
    if (value > 32'd1)
      board.fail($sformatf("LINK_DOWNS %0d after the first training", value));
    csr_expect(CSR_MBOX_OUT_STATUS, 32'h1_1F1F, 32'h0_1000, "MBOX_OUT_STATUS with both mailboxes empty");
    csr_expect(CSR_MBOX_IN_STATUS, 32'h1F, 32'h0, "MBOX_IN_STATUS empty");
    csr_expect(CSR_MBOX_IN_LO, '1, 32'h0, "MBOX_IN_LO empty");
    csr_write(CSR_MBOX_OUT_LO, 32'h1234_5678);
    csr_expect(CSR_MBOX_OUT_LO, '1, 32'h1234_5678, "MBOX_OUT_LO");
    set_irq(1'b1);
    csr_expect(CSR_CONTROL, 32'h3, 32'h2, "CONTROL irq_enable");
    if (mbox_irq)
      board.fail("mbox_irq high with the inbound mailbox empty");
    set_irq(1'b0);
    csr_expect(CSR_CONTROL, 32'h3, 32'h0, "CONTROL cleared");
    csr_write(CSR_REMAP_INDEX, 32'h0000_0042);
    csr_expect(CSR_REMAP_INDEX, 32'hFF, 32'h42, "REMAP_INDEX");
    csr_write(CSR_REMAP_DATA_LO, 32'h5555_AAAA);
    csr_write(CSR_REMAP_DATA_HI, 32'h0000_3333);
    csr_expect(CSR_REMAP_DATA_LO, '1, 32'h5555_AAAA, "REMAP_DATA_LO");
    csr_expect(CSR_REMAP_DATA_HI, '1, 32'h0000_3333, "REMAP_DATA_HI");

    // read-only registers
    u_ring.access(RING_WRITE, CSR_ID, 32'h0, status, value, lost);
    csr_expect(CSR_ID, '1, ID_VALUE, "ID after a write");
    u_ring.access(RING_WRITE, CSR_PROTOCOL_ERRORS, 32'h77, status, value, lost);
    csr_expect(CSR_PROTOCOL_ERRORS, '1, 32'h0, "PROTOCOL_ERRORS after a write");
    u_ring.access(RING_WRITE, CSR_STATUS, 32'h0, status, value, lost);
    csr_expect(CSR_STATUS, 32'h13, 32'h3, "STATUS after a write");

    // unmapped addresses
    unmapped = '{16'h01C, 16'h030, 16'h03C, 16'h04C, 16'h05C, 16'h060, 16'h100, 16'h800, 16'hFFFC, 16'h006};
    foreach (unmapped[i]) begin
      u_ring.access(RING_READ, unmapped[i], 32'h0, status, value, lost);
      board.checks++;
      if (status != RING_NO_REGISTER)
        board.fail($sformatf("read of unmapped CSR %h answered status %0d", unmapped[i], status));
      u_ring.access(RING_WRITE, unmapped[i], 32'hFFFF_FFFF, status, value, lost);
      if (status != RING_NO_REGISTER)
        board.fail($sformatf("write of unmapped CSR %h answered status %0d", unmapped[i], status));
    end

    // second request dropped
    u_ring.access(RING_READ, CSR_ID, 32'h0, status, value, lost, 1'b1, {RING_READ, 4'd0, 8'd0, CSR_STATUS, 32'd0});
    if (value != ID_VALUE)
      board.fail($sformatf("first of two requests answered %h, expected the ID", value));
    repeat (100)
      @(posedge ring_clk);

    // busy ring
    u_ring.noise_percent = 75;
    for (int i = 0; i < 24; i++)
      csr_expect(i % 2 ? CSR_ID : CSR_REMAP_DATA_LO, '1, i % 2 ? ID_VALUE : 32'h5555_AAAA, "register under ring traffic");
    u_ring.noise_percent = 30;

    // ring reset during a request
    for (int offset = 0; offset < 4; offset++) begin
      csr_read(CSR_REMAP_DATA_LO, previous);
      fork
        u_ring.access(RING_WRITE, CSR_REMAP_DATA_LO, 32'h6000_0000 + 32'(offset), status, value, lost);
      join_none
      repeat (offset + 1)
        @(posedge ring_clk);
      #(real'(random.range(0, 300)) / 100.0);
      if (!u_ring.request_done) begin
        clear_of_edges();
        ring_rst_n = 1'b0;
        #16.0;
        clear_of_edges();
        ring_rst_n = 1'b1;
        wait (u_ring.busy == 1'b0);
        board.checks++;
        if (!lost)
          board.fail("ring request answered across a ring reset");
      end
      else begin
        wait (u_ring.busy == 1'b0);
      end
      u_ring.access(RING_READ, CSR_REMAP_DATA_LO, 32'h0, status, value, lost);
      board.checks++;
      if (lost || status != RING_DONE)
        board.fail($sformatf("request in the first ring cycle after ring reset: lost=%0d status=%0d", lost, status));
      else if (value != previous && value != 32'h6000_0000 + 32'(offset))
        board.fail($sformatf("CSR write cut by a ring reset left %h, neither %h nor %h", value, previous, 32'h6000_0000 + 32'(offset)));
    end

    // ring reset in traffic
    fork
      random_traffic(80, 40, 8, 1'b1);
    join_none
    #300;
    clear_of_edges();
    ring_rst_n = 1'b0;
    #16.0;
    clear_of_edges();
    ring_rst_n = 1'b1;
    csr_expect(CSR_ID, '1, ID_VALUE, "ID after a ring reset in traffic");
    wait_axi_idle("traffic across a ring reset");
    u_ring.noise_percent = 0;
    quiesce("csr");
  endtask

  // credits
  task automatic test_credits();
    logic [31:0] value;
    int last_entries;
    int steady;
    int dropped_before;
    int discarded_before;
    bring_up(1'b1);

    // largest credit returns
    u_far.lump_credits = 1'b1;
    u_far.mailbox_pop_interval = 2;
    fork
      random_traffic(260, 30, 16, 1'b0);
    join_none
    for (int i = 0; i < 36; i++)
      doorbell_out(next_doorbell());
    for (int i = 0; i < 40; i++)
      u_far.doorbell_queue.push_back(next_doorbell());
    wait_axi_idle("largest credit returns");
    for (int i = 0; i < 40; i++) begin
      csr_read(CSR_MBOX_IN_STATUS, value);
      for (int j = 0; j < int'(value[4:0]); j++) begin
        logic [63:0] doorbell;
        doorbell_in_pop(doorbell);
      end
      if (u_far.doorbell_queue.size() == 0 && value[4:0] == 5'd0)
        break;
    end
    board.checks++;
    if (u_far.largest_credit_field != FIFO_FLITS)
      board.fail($sformatf("largest flit credit field returned was %0d, the run needs 128", u_far.largest_credit_field));
    if (u_far.largest_doorbell_field != MAILBOX_DEPTH)
      board.fail($sformatf("largest doorbell credit field returned was %0d, the run needs 16", u_far.largest_doorbell_field));
    u_far.lump_credits = 1'b0;
    u_far.mailbox_pop_interval = 8;
    quiesce("largest credit returns");
    if (board.required_outbound() > 0)
      board.fail($sformatf("%0d outbound doorbells never reached the far die", board.required_outbound()));

    // far FIFO filled
    u_far.pop_enable = 1'b0;
    u_far.fifo_peak = 0;
    for (int i = 0; i < 36; i++)
      write_burst(8'(i % 8), window_address(WINDOW_MAIN, 32'h0005_0000 + 32'(i) * 64), 8'd3, 3'd4, BURST_INCR);
    for (int i = 0; i < 6; i++)
      read_burst(8'(8 + i), window_address(WINDOW_MAIN, 32'h0006_0000 + 32'(i) * 64), 8'd3, 3'd4, BURST_INCR);
    steady = 0;
    last_entries = -1;
    while (steady < 300) begin
      @(posedge link_clk);
      if (u_far.fifo_entries == last_entries)
        steady++;
      else
        steady = 0;
      last_entries = u_far.fifo_entries;
    end
    board.checks++;
    if (u_far.fifo_entries < FIFO_FLITS - 4 || u_far.fifo_entries > FIFO_FLITS)
      board.fail($sformatf("far FIFO settled at %0d flits with its pops stopped, expected 124 to 128", u_far.fifo_entries));
    board.note($sformatf("far FIFO settled at %0d flits", u_far.fifo_entries));

    // retrain with full FIFOs
    read_counters();
    dropped_before = counter_writes;
    discarded_before = u_far.discarded_writes;
    retrain_by_csr();
    u_far.pop_enable = 1'b1;
    wait_link_up("retrain with the FIFOs full");
    wait_axi_idle("retrain with the FIFOs full");
    csr_read(CSR_DROPPED_WRITES, value);
    board.checks++;
    board.note($sformatf("DROPPED_WRITES rose by %0d; %0d queued packets were lost, %0d of them in the far FIFO",
                         int'(value) - dropped_before, u_far.acknowledged_at_down, u_far.discarded_writes - discarded_before));
    if (int'(value) - dropped_before < u_far.acknowledged_at_down - (u_far.discarded_writes - discarded_before))
      board.fail($sformatf("DROPPED_WRITES rose by %0d; %0d queued packets were lost, %0d of them in the far FIFO",
                           int'(value) - dropped_before, u_far.acknowledged_at_down, u_far.discarded_writes - discarded_before));
    expect_counters("retrain with the FIFOs full", 0, 0, 1'b1);
    quiesce("after the full FIFO");

    // retrain with writes in the TX FIFO and a slow burst
    drop_episode(DOWN_RETRAIN, 256, "retrain with a slow write burst");

    // slow completer
    u_far.pop_interval = 4;
    u_far.latency_ns = 300;
    random_traffic(120, 40, 16, 1'b1);
    wait_axi_idle("slow completer");
    u_far.pop_interval = 1;
    u_far.latency_ns = 40;
    quiesce("credits");
  endtask

  // training
  task automatic test_training();
    int offsets[14];
    logic [47:0] address;
    line_t previous;
    longint key;
    int kinds[5];
    int headers;
    int waited;
    bit marker;
    bit locked;
    axi_burst item;
    bring_up(1'b1);
    u_far.new_skew_at_down = 1'b1;
    offsets = '{0, 1, -1, 2, -2, 3, -3, 5, -5, 8, -8, 12, -12, 160};
    read_counters();
    for (int i = 0; i < 14; i++) begin
      u_far.next_tx_hold = offsets[i] > 0 ? offsets[i] : 0;
      u_far.next_rx_hold = offsets[i] < 0 ? -offsets[i] : 0;
      if (i == 13)
        u_far.next_rx_hold = 170;
      if (i % 2 == 0) begin
        retrain_by_csr();
      end
      else begin
        disturb();
        far_clear_of_edges();
        u_far.retrain();
      end
      wait_link_up($sformatf("lock offset %0d", offsets[i]));
      random_traffic(6, 50, 4, 1'b0);
      wait_axi_idle("after a retrain");
    end
    u_far.next_tx_hold = 0;
    u_far.next_rx_hold = 0;
    expect_counters("lock order sweep", 0, 0, 1'b1);
    quiesce("lock order sweep");

    // retrains under reads
    for (int i = 0; i < 12; i++) begin
      fork
        random_traffic(30, 10, 16, 1'b0);
      join_none
      #(20.0 + real'(random.range(0, 300)) / 10.0);
      if (i % 2 == 0) begin
        retrain_by_csr();
      end
      else begin
        disturb();
        far_clear_of_edges();
        u_far.retrain();
      end
      wait_link_up("retrain under reads");
      wait_axi_idle("retrain under reads");
    end
    quiesce("retrains under reads");

    // lock lost in training
    u_far.extra_locked = 200;
    retrain_by_csr();
    wait_far_down();
    while (!u_far.seen_dut_locked)
      @(posedge link_clk);
    link_cycles(4);
    u_far.retrain();
    u_far.extra_locked = 0;
    wait_link_up("lock lost in training");
    random_traffic(10, 50, 4, 1'b0);
    quiesce("lock lost in training");

    // READ_RESP cut by the far die
    u_far.latency_ns = 60;
    for (int k = 0; k <= 4; k++) begin
      disturb();
      far_clear_of_edges();
      u_far.cut_response = k;
      read_burst(8'(k), window_address(WINDOW_MAIN, 32'h0007_0000 + 32'(k) * 64), 8'd3, 3'd4, BURST_INCR);
      wait_link_up($sformatf("READ_RESP cut after %0d data flits", k));
      wait_axi_idle("cut READ_RESP");
    end
    u_far.latency_ns = 40;
    expect_counters("cut READ_RESP", 0, 0, 1'b1);

    // WRITE cut by a link reset
    for (int k = 0; k < 5; k++) begin
      address = window_address(WINDOW_MAIN, 32'h0007_1000 + 32'(k) * 64);
      key = line_key(2'd1, {16'h0123, address[31:0]});
      previous = u_far.read_memory(key);
      headers = u_far.write_headers;
      write_burst(8'd1, address, 8'd3, 3'd4, BURST_INCR);
      while (u_far.write_headers == headers)
        @(posedge link_clk);
      link_cycles(k);
      #(real'(random.range(5, 95)) / 100.0);
      pulse_resets(1'b0, 1'b1, 1'b0, 1'b0, 16.0);
      wait_link_up("WRITE cut by link reset");
      wait_axi_idle("cut WRITE");
      board.checks++;
      if (k < 4 && u_far.read_memory(key) != previous)
        board.fail($sformatf("far completer applied a WRITE cut after %0d flits", k + 1));
    end

    // kinds never received
    read_counters();
    kinds = '{0, 2, 3, 6, 15};
    for (int i = 0; i < 5; i++) begin
      disturb();
      far_clear_of_edges();
      u_far.inject_kind = kinds[i];
      wait_link_up($sformatf("far die sent kind %0d", kinds[i]));
    end
    expect_counters("bad kinds", 5, 0, 1'b1);
    u_far.new_skew_at_down = 1'b0;
    error_before_reset();
    drop_episode(DOWN_PROTOCOL_ERROR, 64, "protocol error with a slow write burst");

    // six-flit groups never lock
    u_far.short_groups = 1'b1;
    retrain_by_csr();
    wait_far_down();
    for (int i = 0; i < 600; i++) begin
      @(posedge link_clk);
      board.checks++;
      if (!is_train(phy_tx_data, marker, locked) || locked) begin
        board.fail($sformatf("block sent %h while the far die sent six-flit groups", phy_tx_data));
        break;
      end
    end
    u_far.short_groups = 1'b0;
    wait_link_up("after six-flit groups");

    // one false marker before the far locked bit
    u_far.next_rx_hold = 600;
    retrain_by_csr();
    wait_far_down();
    u_far.next_rx_hold = 0;
    waited = 0;
    while (!(is_train(phy_tx_data, marker, locked) && locked) && waited < 400) begin
      @(posedge link_clk);
      waited++;
    end
    board.checks++;
    if (waited == 400)
      board.fail("block never set its locked bit with the far die unlocked");
    u_far.false_marker();
    waited = 0;
    while (!(is_train(phy_tx_data, marker, locked) && !locked) && waited < 40) begin
      @(posedge link_clk);
      waited++;
    end
    board.checks++;
    if (waited == 40)
      board.fail("block kept its locked bit after a TRAIN marker out of place");
    wait_link_up("after a false marker in training");

    // marker bytes in read data, half the lanes a flit ahead
    retrain_by_csr();
    wait_far_down();
    u_far.randomize_skew(0);
    wait_link_up("lanes without skew");
    address = window_address(WINDOW_MAIN, 32'h0007_2000);
    item = new_burst(1'b1, 8'd2, address, 8'd3, 3'd4, BURST_INCR);
    item.data[0] = {{8{8'h00}}, {8{8'h3C}}};
    item.data[1] = {{8{8'h3C}}, {8{8'h00}}};
    issue(item);
    wait_axi_idle("marker bytes written");
    for (int i = 0; i < 3; i++)
      read_burst(8'd2, address, 8'd3, 3'd4, BURST_INCR);
    random_traffic(20, 50, 4, 1'b0);
    wait_axi_idle("marker bytes read");
    random_traffic(60, 40, 8, 1'b1);
    quiesce("training");
  endtask

  function automatic string reset_name(bit link);
    if (link)
      return "link";
    return "rx";
  endfunction

  // a WRITE kind from the far die, then a link or rx reset a swept time after the edge that samples its
  // last lane. A reset before the second rx_clk edge after that one takes the flit out of the aligner
  // before the header is decided, so the sweep starts just after that edge.
  localparam int ERROR_RESET_OFFSETS = 8;
  localparam real ERROR_RESET_FIRST_NS = 2.1;
  localparam real ERROR_RESET_STEP_NS = 0.5;

  task automatic error_before_reset();
    string what;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    bit link;
    real offset;
    for (int trial = 0; trial < 2 * ERROR_RESET_OFFSETS; trial++) begin
      link = trial < ERROR_RESET_OFFSETS;
      offset = ERROR_RESET_FIRST_NS + real'(trial % ERROR_RESET_OFFSETS) * ERROR_RESET_STEP_NS;
      what = $sformatf("%s reset %0.2f ns after a WRITE kind was sampled", reset_name(link), offset);
      csr_read(CSR_PROTOCOL_ERRORS, errors_before);
      disturb();
      far_clear_of_edges();
      u_far.inject_sampled = 0;
      u_far.inject_kind = int'(KIND_WRITE);
      while (u_far.inject_sampled == 0)
        @(posedge rx_clk);
      #(u_far.inject_sampled + offset - $realtime);
      pulse_resets(1'b0, link, !link, 1'b0, 16.0);
      wait_link_up(what);
      csr_read(CSR_PROTOCOL_ERRORS, errors_after);
      board.checks++;
      if (errors_after != errors_before + 32'd1)
        board.fail($sformatf("%s: PROTOCOL_ERRORS rose by %0d, expected 1", what, int'(errors_after) - int'(errors_before)));
      board.note($sformatf("%s: PROTOCOL_ERRORS rose by %0d", what, int'(errors_after) - int'(errors_before)));
    end
  endtask

  // mailboxes
  task automatic test_mailbox();
    logic [31:0] value;
    logic [63:0] doorbell;
    int sent;
    bring_up(1'b1);
    read_counters();

    // both mailboxes filled under reads
    set_irq(1'b1);
    fork
      random_traffic(160, 0, 16, 1'b0);
    join_none
    for (int i = 0; i < 16; i++)
      u_far.doorbell_queue.push_back(next_doorbell());
    u_far.mailbox_pop_enable = 1'b0;
    for (int i = 0; i < 16; i++)
      doorbell_out(next_doorbell());
    sent = 0;
    while (u_far.mailbox.size() < MAILBOX_DEPTH && sent < 4000) begin
      @(posedge link_clk);
      sent++;
    end
    for (int i = 0; i < 16; i++)
      doorbell_out(next_doorbell());
    csr_write(CSR_MBOX_OUT_LO, 32'h0BAD_0001);
    csr_write(CSR_MBOX_OUT_HI, 32'h0BAD_0002);
    csr_expect(CSR_MBOX_IN_STATUS, 32'h1F, 32'd16, "inbound mailbox full");
    csr_expect(CSR_MBOX_OUT_STATUS, 32'h1_1F1F, 32'h1_0010, "outbound queue full, write ignored, no credits");
    board.checks++;
    if (!mbox_irq)
      board.fail("mbox_irq low with a full inbound mailbox and irq_enable set");
    if (u_far.mailbox.size() != MAILBOX_DEPTH)
      board.fail($sformatf("far mailbox holds %0d doorbells, expected 16", u_far.mailbox.size()));
    wait_axi_idle("reads with full mailboxes");

    // doorbell without credit
    fork
      random_traffic(60, 0, 16, 1'b0);
    join_none
    #200;
    disturb();
    far_clear_of_edges();
    u_far.inject_value = 64'hF0F0_0BAD_0BAD_F0F0;
    u_far.inject_doorbell = 1'b1;
    wait_link_up("doorbell without credit");

    // the queue had no credits, so none of it was on the link
    foreach (board.outbound[i])
      board.outbound[i].required = 1'b1;
    wait_axi_idle("reads across the mailbox error");
    expect_counters("doorbell without credit", 1, 0, 1'b1);
    csr_expect(CSR_MBOX_IN_STATUS, 32'h1F, 32'd16, "inbound mailbox after the dropped doorbell");

    // interrupt follows irq_enable with the mailbox full
    set_irq(1'b0);
    core_cycles(20);
    set_irq(1'b1);
    core_cycles(20);
    board.checks++;
    if (!mbox_irq)
      board.fail("mbox_irq low with a full inbound mailbox after irq_enable was set again");

    // mailboxes drained
    drain_inbound("full inbound mailbox");
    u_far.mailbox_pop_enable = 1'b1;
    quiesce("mailboxes drained");
    if (board.required_outbound() > 0)
      board.fail($sformatf("%0d queued doorbells never reached the far die", board.required_outbound()));
    csr_expect(CSR_MBOX_OUT_STATUS, 32'h1F, 32'h0, "outbound queue drained");
    if (mbox_irq)
      board.fail("mbox_irq high with the inbound mailbox empty");

    // doorbells across retrains
    read_counters();
    for (int round = 0; round < 6; round++) begin
      u_far.mailbox_pop_enable = (round % 3 != 1);
      for (int i = 0; i < 10; i++)
        u_far.doorbell_queue.push_back(next_doorbell());
      for (int i = 0; i < 4; i++)
        doorbell_out(next_doorbell());
      #(real'(random.range(0, 60)));
      if (round % 2 == 0) begin
        retrain_by_csr();
      end
      else begin
        disturb();
        far_clear_of_edges();
        u_far.retrain();
      end
      wait_link_up("retrain with doorbells in flight");

      // the far die's link down clears them in the board, but every queued doorbell must still arrive
      foreach (board.outbound[i])
        board.outbound[i].required = 1'b1;
      for (int i = 0; i < 8; i++) begin
        csr_read(CSR_MBOX_IN_STATUS, value);
        if (value[4:0] == 5'd0)
          break;
        doorbell_in_pop(doorbell);
      end
    end
    u_far.mailbox_pop_enable = 1'b1;
    while (u_far.doorbell_queue.size() > 0) begin
      csr_read(CSR_MBOX_IN_STATUS, value);
      if (value[4:0] != 5'd0)
        doorbell_in_pop(doorbell);
    end
    drain_inbound("doorbells across retrains");
    expect_counters("doorbells across retrains", 0, 0, 1'b1);
    wait_until_far_mailbox_empty();
    link_cycles(100);
    board.checks++;
    if (board.required_outbound() > 0)
      board.fail($sformatf("doorbells across retrains: %0d queued doorbells never reached the far die", board.required_outbound()));

    // both sides then send until their credits run out
    wait_until_far_mailbox_empty();
    u_far.mailbox_pop_enable = 1'b0;
    send_doorbells_to_full("doorbells after the retrains");
    for (int i = 0; i < 20; i++)
      u_far.doorbell_queue.push_back(next_doorbell());
    link_cycles(600);
    csr_expect(CSR_MBOX_IN_STATUS, 32'h1F, 32'd16, "doorbells from the far die after the retrains");
    board.checks++;
    if (u_far.doorbell_queue.size() != 4 || u_far.doorbell_credits_to_dut != 0)
      board.fail($sformatf("far die kept %0d doorbells with %0d credits, expected 4 with none", u_far.doorbell_queue.size(), u_far.doorbell_credits_to_dut));
    drain_inbound("doorbells after the retrains");
    expect_counters("doorbells up to the credits", 0, 0, 1'b1);
    quiesce("mailbox");

    // doorbells at link downs
    doorbell_behind_writes();
    doorbell_before_error();
    doorbell_credit_before_error();
    doorbell_delivered_before_reset();
    set_irq(1'b0);
  endtask

  task automatic wait_kept(logic [63:0] value, int limit);
    for (int i = 0; i < limit && u_far.kept_count(value) == 0; i++)
      @(posedge link_clk);
  endtask

  task automatic expect_kept_once(logic [63:0] value, string what);
    int count;
    count = u_far.kept_count(value);
    board.checks++;
    if (count != 1)
      board.fail($sformatf("%s: DOORBELL %h reached the far die %0d times, expected once", what, value, count));
  endtask

  // STATUS until the link is down and its write drops are counted
  task automatic wait_flushed(string what);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      csr_read(CSR_STATUS, status);
      if (!status[0] && !status[STATUS_WRITE_DROPS_PENDING])
        return;
    end
    board.fail($sformatf("%s: STATUS %h, the flush never ended with the far die unlocked", what, status));
  endtask

  // a doorbell in the TX FIFO behind writes that have no credits, at a retrain
  task automatic doorbell_behind_writes();
    string what;
    logic [31:0] value;
    logic [63:0] doorbell;
    int credits;
    int headers;
    int received;
    what = "doorbell behind writes at a retrain";
    wait_until_far_mailbox_empty();
    headers = u_far.write_headers;
    fill_tx_fifo(30);
    board.checks++;
    if (u_far.write_headers - headers != 25)
      board.fail($sformatf("%s: %0d of 30 writes left on 128 credits, expected 25", what, u_far.write_headers - headers));
    csr_read(CSR_MBOX_OUT_STATUS, value);
    credits = int'(value[12:8]);
    received = u_far.doorbells_received;
    doorbell = next_doorbell();
    doorbell_out(doorbell);
    link_cycles(40);
    board.checks++;
    if (u_far.doorbells_received != received)
      board.fail($sformatf("%s: the DOORBELL passed the writes waiting for credits", what));
    csr_expect(CSR_MBOX_OUT_STATUS, 32'h1F1F, {19'd0, 5'(credits - 1), 3'd0, 5'd1},
               {what, ": taken by the packetizer, queued until it leaves"});

    // the far die stays unlocked until the flush is over
    u_far.next_rx_hold = 1000000;
    retrain_by_csr();
    u_far.pop_enable = 1'b1;
    wait_flushed(what);
    csr_expect(CSR_MBOX_OUT_STATUS, 32'h1F, 32'd1, {what, ": flushed from the TX FIFO, still queued"});
    u_far.next_rx_hold = 0;
    u_far.rx_hold = 0;
    wait_link_up(what);
    wait_kept(doorbell, 400);
    expect_kept_once(doorbell, what);
    quiesce(what);
  endtask

  // a credit returned just before a link down lets the last doorbell go, at offsets a third of a
  // nanosecond apart; each doorbell must be kept exactly once, before the link down or after it
  localparam real CREDIT_LEAD_NS = 1.0;
  localparam int CREDIT_OFFSETS = 24;

  // the far mailbox full and no doorbell credit in hand
  task automatic spend_doorbell_credits(string what);
    logic [63:0] filler;
    for (int i = 0; i < 4 && (u_far.dut_doorbell_credits > 0 || u_far.mailbox.size() < MAILBOX_DEPTH); i++) begin
      filler = next_doorbell();
      doorbell_out(filler);
      wait_kept(filler, 400);
    end
    board.checks++;
    if (u_far.dut_doorbell_credits > 0 || u_far.mailbox.size() < MAILBOX_DEPTH)
      board.fail($sformatf("%s: far mailbox holds %0d doorbells and the block %0d credits, the case needs 16 and none",
                           what, u_far.mailbox.size(), u_far.dut_doorbell_credits));
  endtask

  task automatic doorbell_credit_before_error();
    string what;
    logic [63:0] sent[$];
    logic [63:0] doorbell;
    int credit_flits;
    int cuts;
    realtime credit_edge;
    wait_until_far_mailbox_empty();
    u_far.mailbox_pop_enable = 1'b0;
    for (int i = 0; i < MAILBOX_DEPTH; i++)
      doorbell_out(next_doorbell());
    for (int i = 0; i < 2000 && u_far.mailbox.size() < MAILBOX_DEPTH; i++)
      @(posedge link_clk);
    read_counters();
    cuts = u_far.cut_doorbells;
    for (int offset = 0; offset < CREDIT_OFFSETS; offset++) begin
      what = $sformatf("READ header %0.2f ns after a doorbell credit", CREDIT_LEAD_NS + real'(offset) / 3.0);
      spend_doorbell_credits(what);
      doorbell = next_doorbell();
      doorbell_out(doorbell);
      sent.push_back(doorbell);

      credit_flits = u_far.doorbell_credit_flits;
      far_clear_of_edges();
      u_far.pop_mailbox_entry();
      for (int i = 0; i < 100 && u_far.doorbell_credit_flits == credit_flits; i++) begin
        @(posedge rx_clk);
        #0.1;
      end
      board.checks++;
      if (u_far.doorbell_credit_flits == credit_flits) begin
        board.fail($sformatf("%s: the far die returned no doorbell credit after a pop", what));
        break;
      end
      credit_edge = rx_edge;
      #(credit_edge + CREDIT_LEAD_NS + real'(offset) / 3.0 - $realtime);
      disturb();
      far_clear_of_edges();
      u_far.inject_kind = int'(KIND_READ);
      wait_link_up(what);
      wait_kept(doorbell, 400);
      expect_kept_once(doorbell, what);
    end
    expect_counters("doorbell credits before a READ header", CREDIT_OFFSETS, 0, 1'b1);
    board.checks++;
    if (u_far.cut_doorbells == cuts)
      board.fail("doorbell credits before a READ header: no offset put the unlocked TRAIN directly behind a DOORBELL");
    board.note($sformatf("%0d of %0d DOORBELL packets were cut by the TRAIN after them", u_far.cut_doorbells - cuts, CREDIT_OFFSETS));
    wait_until_far_mailbox_empty();
    quiesce("doorbell credits before a READ header");
    board.checks++;
    foreach (sent[i])
      if (u_far.kept_count(sent[i]) > 1)
        board.fail($sformatf("doorbell credits before a READ header: DOORBELL %h reached the far die %0d times", sent[i], u_far.kept_count(sent[i])));
  endtask

  // a DOORBELL kept by the far die, then a link or rx reset a swept time after the edge that launches
  // the IDLE behind it; the doorbell is delivered, so it must never leave again
  localparam int DELIVERED_OFFSETS = 15;
  localparam real DELIVERED_STEP_NS = 0.3;

  task automatic doorbell_delivered_before_reset();
    string what;
    logic [63:0] doorbell;
    bit link;
    real offset;
    int credit_flits;
    int waited;
    realtime launch;
    wait_until_far_mailbox_empty();
    u_far.mailbox_pop_enable = 1'b0;
    for (int i = 0; i < MAILBOX_DEPTH; i++)
      doorbell_out(next_doorbell());
    for (int i = 0; i < 2000 && u_far.mailbox.size() < MAILBOX_DEPTH; i++)
      @(posedge link_clk);
    for (int trial = 0; trial < 2 * DELIVERED_OFFSETS; trial++) begin
      link = trial < DELIVERED_OFFSETS;
      offset = real'(trial % DELIVERED_OFFSETS) * DELIVERED_STEP_NS;
      what = $sformatf("%s reset %0.2f ns after the IDLE behind a DOORBELL", reset_name(link), offset);
      spend_doorbell_credits(what);
      doorbell = next_doorbell();
      doorbell_out(doorbell);
      csr_expect(CSR_MBOX_OUT_STATUS, 32'h1F1F, 32'h0001, {what, ": one doorbell queued without a credit"});

      // one entry popped at the far die, so one credit comes back
      far_clear_of_edges();
      u_far.pop_mailbox_entry();
      waited = 0;
      do begin
        @(posedge link_clk);
        #0.001;
        waited++;
      end while (!(phy_tx_data[3:0] == KIND_DOORBELL && phy_tx_data[127:64] == doorbell) && waited < 400);
      board.checks++;
      if (waited == 400) begin
        board.fail($sformatf("%s: the DOORBELL never left after the far die returned a credit", what));
        break;
      end

      // reset after the launch of the next flit
      launch = link_edge + link_period;
      #(launch + offset - $realtime);
      clear_of_edges();
      board.checks++;
      if (phy_tx_data[3:0] != KIND_IDLE)
        board.fail($sformatf("%s: the flit after the DOORBELL is %h, not an IDLE", what, phy_tx_data));
      pulse_resets(1'b0, link, !link, 1'b0, 16.0);
      wait_link_up(what);

      // one more pop, whose credit would send a doorbell still queued
      credit_flits = u_far.doorbell_credit_flits;
      far_clear_of_edges();
      u_far.pop_mailbox_entry();
      for (int i = 0; i < 100 && u_far.doorbell_credit_flits == credit_flits; i++)
        @(posedge rx_clk);
      link_cycles(40);
      expect_kept_once(doorbell, what);
      csr_expect(CSR_MBOX_OUT_STATUS, 32'h1F1F, 32'h0100, {what, ": nothing queued and one credit"});
    end
    wait_until_far_mailbox_empty();
    quiesce("doorbells delivered before a link or rx reset");
  endtask

  // DOORBELL packets of the far die directly ahead of a READ header, which takes the link down; up to
  // two go just before the last, so that its commit waits for theirs to cross
  localparam int ERROR_TRIES = 9;

  task automatic doorbell_before_error();
    string what;
    logic [31:0] value;
    logic [63:0] doorbells[$];
    logic [63:0] popped;
    int count;
    drain_inbound("before DOORBELL packets ahead of a READ header");
    read_counters();
    for (int attempt = 0; attempt < ERROR_TRIES; attempt++) begin
      count = 1 + attempt % 3;
      what = $sformatf("%0d DOORBELL packets ahead of a READ header, try %0d", count, attempt);
      doorbells.delete();
      #(real'(attempt) * 0.37);
      disturb();
      far_clear_of_edges();
      u_far.inject_kind = int'(KIND_READ);
      u_far.behind_count = count;
      u_far.inject_behind = int'(KIND_DOORBELL);
      for (int i = 0; i < count; i++) begin
        doorbells.push_back(next_doorbell());
        u_far.doorbell_queue.push_back(doorbells[i]);
      end
      wait_link_up(what);
      csr_read(CSR_MBOX_IN_STATUS, value);
      board.checks++;
      if (int'(value[4:0]) != count)
        board.fail($sformatf("%s: %0d of the %0d doorbells reached the inbound mailbox", what, value[4:0], count));
      for (int i = 0; i < int'(value[4:0]); i++) begin
        doorbell_in_pop(popped);
        if (i < count && popped != doorbells[i])
          board.fail($sformatf("%s: inbound mailbox held %h, expected %h", what, popped, doorbells[i]));
      end
    end
    expect_counters("DOORBELL packets ahead of a READ header", ERROR_TRIES, 0, 1'b1);
    quiesce("DOORBELL packets ahead of a READ header");
  endtask

  // epochs
  task automatic test_epoch();
    logic [31:0] value;
    int epoch_before;
    int stale_before;
    bring_up(1'b1);
    read_counters();

    for (int round = 0; round < 2; round++) begin
      csr_read(CSR_STATUS, value);
      epoch_before = int'(value[3:2]);
      u_far.latency_ns = 600;
      u_far.keep_reads = 1'b1;
      for (int i = 0; i < 10; i++)
        read_burst(8'(i), window_address(WINDOW_MAIN, 32'h0008_0000 + 32'(round) * 4096 + 32'(i) * 64), 8'd3, 3'd4, BURST_INCR);
      while (u_far.pending_reads.size() < 10)
        @(posedge link_clk);
      foreach (board.reads_open[i])
        board.reads_open[i].force_slverr = 1'b1;
      stale_before = u_far.stale_sent;

      // the old answers meet reused tags first, then free ones
      u_far.hold_stale = (round == 0);
      retrain_by_csr();
      wait_link_up("retrain with reads at the completer");
      u_far.keep_reads = 1'b0;
      u_far.latency_ns = round == 0 ? 300 : 40;
      for (int i = 0; i < 10; i++)
        read_burst(8'(i), window_address(WINDOW_MAIN, 32'h0009_0000 + 32'(round) * 4096 + 32'(i) * 64), 8'd3, 3'd4, BURST_INCR);
      if (round == 0) begin
        while (u_far.pending_reads.size() < 10)
          @(posedge link_clk);
        u_far.hold_stale = 1'b0;
      end
      wait_axi_idle("new reads after old answers");
      csr_read(CSR_STATUS, value);
      board.checks++;
      if (int'(value[3:2]) != (epoch_before + 1) % 4)
        board.fail($sformatf("link epoch %0d after one link down, was %0d", value[3:2], epoch_before));
      if (u_far.session_epoch >= 0 && u_far.session_epoch != int'(value[3:2]))
        board.fail($sformatf("READ packets carry epoch %0d, STATUS shows %0d", u_far.session_epoch, value[3:2]));
      expect_counters("old READ_RESP after a retrain", 0, u_far.stale_sent - stale_before, 1'b1);
      read_counters();
    end
    u_far.latency_ns = 40;
    quiesce("old responses");

    // core reset with a slow completer
    u_far.latency_ns = 500;
    for (int i = 0; i < 12; i++)
      read_burst(8'(i), window_address(WINDOW_MAIN, 32'h000A_0000 + 32'(i) * 64), 8'd3, 3'd4, BURST_INCR);
    while (u_far.pending_reads.size() < 12)
      @(posedge link_clk);
    #(real'(random.range(0, 40)));
    pulse_resets(1'b1, 1'b0, 1'b0, 1'b0, 16.0);
    recover("core reset with reads at the completer", 1'b1);
    u_far.latency_ns = 100;
    for (int i = 0; i < 12; i++)
      read_burst(8'(i), window_address(WINDOW_MAIN, 32'h000B_0000 + 32'(i) * 64), 8'd3, 3'd4, BURST_INCR);
    wait_axi_idle("reads after a core reset");
    u_far.latency_ns = 40;
    random_traffic(80, 40, 16, 1'b1);
    quiesce("epoch");
    writes_at_error();
    writes_at_rx_reset();
  endtask

  // a READ header from the far die while 40 writes stream out, at five link cycles after a WRITE
  // header, so that the TRAIN follows each of the five flits of a WRITE once
  task automatic writes_at_error();
    string what;
    logic [31:0] value;
    int okay;
    int applied;
    int discarded;
    int dropped;
    int whole_cuts;
    int headers;
    whole_cuts = u_far.whole_writes_cut;
    read_counters();
    dropped = counter_writes;
    for (int offset = 0; offset < 5; offset++) begin
      what = $sformatf("READ header %0d link cycles after a WRITE header", offset);
      okay = u_axi.b_okay;
      applied = u_far.writes_applied;
      discarded = u_far.discarded_writes;
      headers = u_far.write_headers;
      for (int i = 0; i < 40; i++)
        write_burst(8'(i % 8), window_address(WINDOW_MAIN, 32'h0012_0000 + 32'(offset) * 32'h1000 + 32'(i) * 64), 8'd3, 3'd4, BURST_INCR);
      wait_axi_idle(what);
      board.checks++;
      if (u_axi.b_okay - okay != 40)
        board.fail($sformatf("%s: %0d of 40 writes answered OKAY with the link up", what, u_axi.b_okay - okay));
      if (u_far.write_headers - headers > 36) begin
        board.fail($sformatf("%s: %0d of 40 writes had left at the last B, so none stream at the link down", what, u_far.write_headers - headers));
        break;
      end

      headers = u_far.write_headers;
      while (u_far.write_headers == headers)
        @(posedge link_clk);
      repeat (offset)
        @(posedge rx_clk);
      #0.3;
      disturb();
      far_clear_of_edges();
      u_far.inject_kind = int'(KIND_READ);
      wait_link_up(what);
      csr_read(CSR_DROPPED_WRITES, value);
      for (int i = 0; i < 200 && (u_far.committed.size() > 0 || u_far.frame_left > 0 || u_far.held); i++)
        @(posedge link_clk);
      board.checks++;
      if (u_far.discarded_writes != discarded)
        board.fail($sformatf("%s: the far die discarded %0d whole WRITE packets at its own flush, so the count check cannot be made",
                             what, u_far.discarded_writes - discarded));
      else if (u_axi.b_okay - okay != u_far.writes_applied - applied + int'(value) - dropped)
        board.fail($sformatf("%s: %0d WRITE packets answered OKAY, %0d applied at the far die, DROPPED_WRITES rose by %0d",
                             what, u_axi.b_okay - okay, u_far.writes_applied - applied, int'(value) - dropped));
      dropped = int'(value);
    end
    expect_counters("READ headers while writes stream", 5, 0, 1'b1);
    board.checks++;
    if (u_far.whole_writes_cut == whole_cuts)
      board.fail("READ header after a WRITE header: no offset put the unlocked TRAIN directly behind the fifth flit of a WRITE");
    quiesce("writes at a protocol error");
  endtask

  // 15 writes in the TX FIFO at a CSR retrain, and an rx reset a swept time after the down is seen on
  // phy_tx_data. The flush discards the writes one every five link cycles, from about 10 ns to 80 ns
  // after the down, so the offsets fall between discards at every stage of it.
  localparam int FLUSH_RESET_OFFSETS = 16;
  localparam real FLUSH_RESET_FIRST_NS = 12.0;
  localparam real FLUSH_RESET_STEP_NS = 4.3;

  task automatic writes_at_rx_reset();
    string what;
    logic [31:0] value;
    real offset;
    realtime down_at;
    int okay;
    int sent;
    int cuts;
    int headers;
    bit marker;
    bit locked;
    for (int trial = 0; trial < FLUSH_RESET_OFFSETS; trial++) begin
      offset = FLUSH_RESET_FIRST_NS + real'(trial) * FLUSH_RESET_STEP_NS;
      what = $sformatf("rx reset %0.1f ns after a retrain with writes in the TX FIFO", offset);
      drop_region++;
      okay = u_axi.b_okay;
      headers = u_far.write_headers;
      cuts = u_far.whole_writes_cut;
      u_far.pop_enable = 1'b0;
      for (int i = 0; i < 40; i++)
        write_burst(8'(i % 8), window_address(WINDOW_MAIN, 32'h0200_0000 + 32'(drop_region) * 32'h2000 + 32'(i) * 64), 8'd3, 3'd4, BURST_INCR);
      wait_axi_idle(what);
      link_cycles(20);
      sent = u_far.write_headers - headers;
      board.checks++;
      if (u_axi.b_okay - okay != 40 || sent != 25) begin
        board.fail($sformatf("%s: %0d of 40 writes answered OKAY and %0d left on 128 credits, expected 40 and 25", what, u_axi.b_okay - okay, sent));
        u_far.pop_enable = 1'b1;
        break;
      end
      read_counters();

      // the reset follows the first unlocked TRAIN, which may come before the CSR write is answered
      down_at = 0;
      fork
        begin
          do begin
            @(posedge link_clk);
            #0.001;
          end while (!(is_train(phy_tx_data, marker, locked) && !locked));
          down_at = link_edge;
          if (down_at + offset > $realtime)
            #(down_at + offset - $realtime);
          pulse_resets(1'b0, 1'b0, 1'b1, 1'b0, 16.0);
          u_far.pop_enable = 1'b1;
        end
        retrain_by_csr();
      join
      wait_link_up(what);
      csr_read(CSR_DROPPED_WRITES, value);
      board.checks++;
      if (u_far.whole_writes_cut != cuts)
        board.fail($sformatf("%s: the far die discarded a whole WRITE cut by the TRAIN", what));
      else if (int'(value) - counter_writes != 40 - sent)
        board.fail($sformatf("%s: DROPPED_WRITES rose by %0d, %0d writes answered OKAY never reached the far die",
                             what, int'(value) - counter_writes, 40 - sent));
      board.note($sformatf("%s: DROPPED_WRITES rose by %0d", what, int'(value) - counter_writes));
    end
    u_far.pop_enable = 1'b1;
    quiesce("writes at an rx reset in the flush");
  endtask

  // background traffic
  task automatic reset_traffic(int count);
    fork
      random_traffic(count, 40, 16, 1'b1);
    join_none
  endtask

  // core reset episode
  task automatic core_reset_episode(real length_ns, string what);
    axi_burst first_read;
    axi_burst first_write;
    first_read = new_burst(1'b0, 8'd1, window_address(WINDOW_MAIN, 32'h000C_0000), 8'd3, 3'd4, BURST_INCR);
    first_write = new_burst(1'b1, 8'd2, window_address(WINDOW_MAIN, 32'h000C_0040), 8'd3, 3'd4, BURST_INCR);
    traffic_stop = 1'b1;
    pulse_resets(1'b1, 1'b0, 1'b0, 1'b0, length_ns);
    u_axi.first_accept_cycle = -1;
    u_axi.watch_first_accept = 1'b1;
    u_axi.submit(first_read);
    u_axi.submit(first_write);
    wait_axi_idle($sformatf("first access after %s", what));
    board.checks++;
    if (u_axi.first_accept_cycle < 0 || u_axi.first_accept_cycle > TABLE_CLEAR_CYCLES + 8)
      board.fail($sformatf("%s: first AXI request accepted %0d core cycles after release", what, u_axi.first_accept_cycle));
    u_axi.watch_first_accept = 1'b0;
    traffic_stop = 1'b0;
    recover(what, 1'b0);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [3:0] status;
    bit lost;
    int headers;
    bring_up(1'b0);

    // core reset at offsets
    for (int k = 0; k < 6; k++) begin
      reset_traffic(40);
      headers = u_far.write_headers + u_far.read_headers;
      while (u_far.write_headers + u_far.read_headers < headers + 3 + k)
        @(posedge link_clk);
      #(0.05 + 0.29 * real'(k) + real'(random.range(0, 90)) / 100.0);
      core_reset_episode(k % 2 == 0 ? 16.0 : 16.0 + real'(random.range(0, 400)) / 10.0, $sformatf("core reset %0d", k));
      wait_axi_idle("traffic after a core reset");
      csr_read(CSR_LINK_DOWNS, value);
      board.checks++;
      if (value > 32'd1)
        board.fail($sformatf("LINK_DOWNS %0d after a core reset, which clears it", value));
      csr_expect(CSR_PROTOCOL_ERRORS, '1, 32'h0, "PROTOCOL_ERRORS after a core reset");
      csr_expect(CSR_CONTROL, 32'h3, 32'h0, "CONTROL after a core reset");
      quiesce($sformatf("core reset %0d", k));
    end

    // long core reset
    reset_traffic(30);
    #150;
    traffic_stop = 1'b1;
    disturb();
    core_reset_begin();
    #40;
    u_far.expect_dut_unlocked = 1'b1;
    u_ring.access(RING_READ, CSR_ID, 32'h0, status, value, lost);
    board.checks++;
    if (status != RING_CORE_RESET)
      board.fail($sformatf("ring read in core reset answered status %0d", status));
    u_ring.access(RING_WRITE, CSR_CONTROL, 32'h2, status, value, lost);
    if (status != RING_CORE_RESET)
      board.fail($sformatf("ring write in core reset answered status %0d", status));
    board.inbound_required_always = 1'b1;
    for (int i = 0; i < 12; i++)
      u_far.doorbell_queue.push_back(next_doorbell());
    #1200;
    u_far.expect_dut_unlocked = 1'b0;
    core_reset_end();
    csr_read(CSR_STATUS, value);
    if (value[1] != 1'b1)
      board.fail($sformatf("STATUS %h read after the clear shows the table not ready", value));
    csr_expect(CSR_CONTROL, 32'h3, 32'h0, "CONTROL written in core reset");
    traffic_stop = 1'b0;
    recover("long core reset", 1'b0);
    while (u_far.doorbell_queue.size() > 0)
      @(posedge link_clk);
    link_cycles(100);
    csr_expect(CSR_MBOX_IN_STATUS, 32'h1F, 32'd12, "doorbells queued at the far die during a long core reset");
    drain_inbound("doorbells queued during a long core reset");
    board.inbound_required_always = 1'b0;
    for (int i = 0; i < 6; i++)
      doorbell_out(next_doorbell());
    random_traffic(60, 40, 16, 1'b0);
    quiesce("long core reset");
    drain_inbound("long core reset");
    if (board.required_outbound() > 0)
      board.fail("outbound doorbells lost after a long core reset");

    // core reset with write packets to drop
    drop_episode(DOWN_CORE_RESET, 0, "core reset with writes in the TX FIFO");
    drop_sweep(DOWN_CORE_RESET, 0, 60, 3, "core reset after a far retrain");
  endtask

  // transmitter sequence in shift, one flit per scan_clk edge
  task automatic shift_flits(int count, int marker_at, string what);
    for (int k = 1; k <= count; k++) begin
      @(negedge scan_clk);
      board.checks++;
      if (phy_tx_data != train_flit(k == marker_at, 1'b0))
        board.fail($sformatf("%s: phy_tx_data=%h at shift edge %0d, expected an unlocked TRAIN %s", what, phy_tx_data, k,
                             k == marker_at ? "marker" : "filler"));
    end
  endtask

  // test mode with the receiver and ring in reset, so the transmitter sends unlocked TRAIN
  task automatic test_mode_session();
    int found;
    bit scanned;

    // entering test mode
    @(negedge scan_clk);
    #0.5;
    clear_of_edges();
    test_mode = 1'b1;
    #0.5;
    clear_of_edges();
    scan_en = 1'b1;
    @(negedge scan_clk);
    #2.0;
    clear_of_edges();
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    // shift; a netlist with scan chains shifts its own data through the transmitter's registers,
    // so there the content checks give way to the scan simulation and only the edges are checked
    shift_watch = 1'b1;
    found = 0;
    scanned = 1'b0;
    for (int k = 0; k < 9 && found == 0; k++) begin
      @(negedge scan_clk);
      if (scan_out !== 16'h0000)
        scanned = 1'b1;
      if (phy_tx_data == train_flit(1'b1, 1'b0))
        found = 1;
    end
    if (scanned)
      board.note("scan chains present: shift content is not checked in this session");
    board.checks++;
    if (found == 0 && !scanned)
      board.fail("no TRAIN marker on phy_tx_data in nine shift edges");
    if (!scanned) begin
      shift_flits(8, 8, "shift");
      shift_flits(6, 0, "shift");
    end

    // capture passes two link_clk pulses, filler then marker
    #1.5;
    clear_of_edges();
    scan_en = 1'b0;
    shift_watch = 1'b0;
    tx_changes = 0;
    @(posedge scan_clk);
    #7.0;
    board.checks++;
    if (scanned && tx_changes > 2)
      board.fail($sformatf("capture: phy_tx_data changed %0d times, more than the two pulses allow", tx_changes));
    if (!scanned && (tx_changes != 1 || phy_tx_data != train_flit(1'b1, 1'b0)))
      board.fail($sformatf("capture: phy_tx_data=%h after %0d changes, expected one change to the marker", phy_tx_data, tx_changes));
    clear_of_edges();
    scan_en = 1'b1;
    shift_watch = 1'b1;
    if (!scanned)
      shift_flits(8, 8, "shift after capture");
    else
      repeat (8) @(negedge scan_clk);
    shift_watch = 1'b0;

    // leaving test mode, then a reset
    @(negedge scan_clk);
    #1.0;
    clear_of_edges();
    scan_en = 1'b0;
    #0.5;
    clear_of_edges();
    test_mode = 1'b0;
    #10.0;
    clear_of_edges();
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #20.0;
  endtask

  task automatic test_reset_link();
    logic [31:0] value;
    int headers;
    int responses;
    test_mode_session();
    bring_up(1'b1);
    read_counters();

    // link reset at offsets
    for (int k = 0; k < 6; k++) begin
      reset_traffic(40);
      headers = u_far.write_headers + u_far.read_headers;
      while (u_far.write_headers + u_far.read_headers < headers + 2 + k)
        @(posedge link_clk);
      #(0.05 + 0.23 * real'(k) + real'(random.range(0, 90)) / 100.0);
      pulse_resets(1'b0, 1'b1, 1'b0, 1'b0, 16.0 + (k > 3 ? 30.0 : 0.0));
      wait_link_up($sformatf("link reset %0d", k));
      wait_axi_idle("traffic across a link reset");
      quiesce($sformatf("link reset %0d", k));
    end
    expect_counters("link resets", 0, -1, 1'b1);

    // rx reset at offsets
    read_counters();
    for (int k = 0; k < 6; k++) begin
      reset_traffic(40);
      responses = u_far.reads_answered;
      while (u_far.reads_answered < responses + 2 + k)
        @(posedge rx_clk);
      #(0.05 + 0.31 * real'(k) + real'(random.range(0, 90)) / 100.0);
      pulse_resets(1'b0, 1'b0, 1'b1, 1'b0, 16.0 + (k > 3 ? 30.0 : 0.0));
      wait_link_up($sformatf("rx reset %0d", k));
      wait_axi_idle("traffic across an rx reset");
      quiesce($sformatf("rx reset %0d", k));
    end
    expect_counters("rx resets", 0, -1, 1'b1);
    csr_read(CSR_DROPPED_WRITES, value);
    board.note($sformatf("DROPPED_WRITES %0d after the link and rx resets", value));

    // write drops at link and rx resets
    drop_episode(DOWN_LINK_RESET, 64, "link reset with a slow write burst");
    drop_episode(DOWN_RX_RESET, 64, "rx reset with a slow write burst");
    drop_sweep(DOWN_LINK_RESET, 0, 60, 1, "link reset after a far retrain");
    writes_at_link_reset();
    test_mode_reset();
  endtask

  // link_rst_n while one-line writes stream, at ten successive link cycles and phases after a WRITE
  // header, so that its first link_clk edge lands twice on each flit of a WRITE and on the cycle after
  // the last; with the WRITEs back to back, the header of the next one is in that same cycle
  task automatic writes_at_link_reset();
    string what;
    logic [31:0] value;
    realtime fall;
    int okay;
    int applied;
    int discarded;
    int headers;
    int seen;
    int dropped;
    int flits;
    int cut;
    int covered[6];
    csr_read(CSR_DROPPED_WRITES, value);
    dropped = int'(value);
    for (int step = 0; step < 10; step++) begin
      what = $sformatf("link reset in a write stream, step %0d", step);
      okay = u_axi.b_okay;
      applied = u_far.writes_applied;
      discarded = u_far.discarded_writes;
      headers = u_far.write_headers;
      for (int i = 0; i < 48; i++)
        write_burst(8'(i % 8), window_address(WINDOW_MAIN, 32'h0016_0000 + 32'(step) * 32'h1000 + 32'(i) * 64), 8'd3, 3'd4, BURST_INCR);
      wait_axi_idle(what);
      board.checks++;
      if (u_axi.b_okay - okay != 48)
        board.fail($sformatf("%s: %0d of 48 writes answered OKAY with the link up", what, u_axi.b_okay - okay));
      if (u_far.write_headers - headers > 44) begin
        board.fail($sformatf("%s: %0d of 48 writes had left at the last B, so none stream at the reset", what, u_far.write_headers - headers));
        break;
      end

      // reset at a swept cycle and phase
      seen = u_far.write_headers;
      while (u_far.write_headers == seen)
        @(posedge link_clk);
      #(real'(step) + 0.08 + 0.084 * real'(step));
      disturb();
      clear_of_edges();
      link_rst_n = 1'b0;
      fall = $realtime;

      // flits of the last WRITE that the far die took before the reset's TRAIN marker
      @(posedge link_clk);
      #0.5;
      flits = 0;
      if (u_far.frame_left > 0)
        flits = 5 - u_far.frame_left;
      else if (u_far.held && u_far.receiving.kind == KIND_WRITE)
        flits = 5;
      covered[flits]++;
      #(16.0 - ($realtime - fall));
      clear_of_edges();
      link_rst_n = 1'b1;

      wait_link_up(what);
      for (int i = 0; i < 200 && (u_far.committed.size() > 0 || u_far.frame_left > 0 || u_far.held); i++)
        @(posedge link_clk);
      csr_read(CSR_DROPPED_WRITES, value);
      cut = (u_far.write_headers - headers) - (u_far.writes_applied - applied);
      board.checks++;
      if (u_far.discarded_writes != discarded)
        board.fail($sformatf("%s: the far die discarded %0d whole WRITE packets at its own flush, so the count check cannot be made",
                             what, u_far.discarded_writes - discarded));
      else if (int'(value) - dropped != cut)
        board.fail($sformatf("%s, %0d flits of a WRITE left: the far die saw %0d WRITE headers and applied %0d, but DROPPED_WRITES rose by %0d",
                             what, flits, u_far.write_headers - headers, u_far.writes_applied - applied, int'(value) - dropped));
      board.note($sformatf("%s: %0d flits of the last WRITE left, %0d WRITEs cut off, %0d lost in the TX FIFO",
                           what, flits, cut, 48 - (u_far.write_headers - headers)));
      dropped = int'(value);
    end

    board.checks++;
    for (int k = 1; k <= 5; k++)
      if (covered[k] == 0)
        board.fail($sformatf("link reset in a write stream: no step put the reset's first link_clk edge behind %0d flits of a WRITE", k));
    quiesce("writes at a link reset");
  endtask

  // a core reset that the rx domain sees at one scan_clk edge, the capture trigger, while the link
  // is down and training; the receiver's credit counts are those of the last session, so not zero
  task automatic test_mode_reset();
    board.checks++;
    if (!u_far.up || u_far.dut_doorbell_credits == 0)
      board.fail("test-mode reset: the block holds no doorbell credits, so its receiver's credit count is zero");

    // the far die stays unlocked, so the block trains until the session ends
    u_far.next_rx_hold = 1000000;
    retrain_by_csr();
    wait_far_down();
    link_cycles(200);
    order_watch = 1'b0;
    board.powered_up = 1'b0;

    // entering test mode, then shift
    @(negedge scan_clk);
    #0.5;
    clear_of_edges();
    test_mode = 1'b1;
    u_ring.test_session = 1'b1;
    #0.5;
    clear_of_edges();
    scan_en = 1'b1;
    repeat (3)
      @(posedge scan_clk);

    // core_rst_n falls with scan_en and rises before the next shift edge
    @(negedge scan_clk);
    #1.5;
    clear_of_edges();
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    @(negedge scan_clk);
    #2.0;
    clear_of_edges();
    scan_en = 1'b1;
    #1.0;
    clear_of_edges();
    core_rst_n = 1'b1;
    repeat (8)
      @(posedge scan_clk);

    // leaving test mode, then every reset
    @(negedge scan_clk);
    #1.0;
    clear_of_edges();
    scan_en = 1'b0;
    #0.5;
    clear_of_edges();
    test_mode = 1'b0;
    #10.0;
    clear_of_edges();
    core_reset_begin();
    link_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    board.powered_up = 1'b1;
    far_input_moved();
    u_far.next_rx_hold = 0;
    u_far.retrain();
    #16.0;
    clear_of_edges();
    core_reset_end();
    link_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    u_ring.test_session = 1'b0;
    order_watch = 1'b1;
    recover("after a one-edge reset in test mode", 1'b0);
  endtask

  // mixed resets
  task automatic test_reset_mix();
    logic [31:0] value;
    bit core;
    bit link;
    bit rx;
    bit ring;
    real start[4];
    real length[4];
    real now;
    bring_up(1'b0);

    // ring reset alone
    for (int k = 0; k < 4; k++) begin
      reset_traffic(30);
      u_ring.noise_percent = 40;
      #(100.0 + real'(random.range(0, 400)) / 10.0);
      fork
        begin
          logic [3:0] status;
          logic [31:0] value;
          bit lost;
          u_ring.access(RING_READ, CSR_REMAP_DATA_LO, 32'h0, status, value, lost);
        end
      join_none
      #(real'(k) * 1.3 + real'(random.range(0, 200)) / 100.0);
      clear_of_edges();
      ring_rst_n = 1'b0;
      #16.0;
      clear_of_edges();
      ring_rst_n = 1'b1;
      wait (u_ring.busy == 1'b0);
      csr_expect(CSR_ID, '1, ID_VALUE, "first request after a ring reset");
      u_ring.noise_percent = 0;
      wait_axi_idle("traffic across a ring reset");
    end
    quiesce("ring resets");

    // resets together at 16 ns
    for (int k = 0; k < 5; k++) begin
      reset_traffic(30);
      #(60.0 + real'(random.range(0, 600)) / 10.0);
      traffic_stop = 1'b1;
      case (k)
        0: pulse_resets(1'b1, 1'b1, 1'b1, 1'b1, 16.0);
        1: pulse_resets(1'b0, 1'b1, 1'b1, 1'b0, 16.0);
        2: pulse_resets(1'b1, 1'b1, 1'b0, 1'b0, 16.0);
        3: pulse_resets(1'b1, 1'b0, 1'b0, 1'b1, 16.0);
        default: pulse_resets(1'b0, 1'b0, 1'b1, 1'b1, 16.0);
      endcase
      traffic_stop = 1'b0;
      if (k != 1 && k != 4)
        recover($sformatf("resets together %0d", k), 1'b0);
      else
        wait_link_up($sformatf("resets together %0d", k));
      wait_axi_idle("traffic across resets together");
      random_traffic(20, 40, 8, 1'b0);
      quiesce($sformatf("resets together %0d", k));
    end

    // random reset subsets
    for (int k = 0; k < 6; k++) begin
      reset_traffic(30);
      #(real'(random.range(20, 300)));
      traffic_stop = 1'b1;
      core = random.chance(40);
      link = random.chance(50);
      rx = random.chance(50);
      ring = random.chance(30);
      if (!core && !link && !rx && !ring)
        link = 1'b1;
      if (core || link || rx)
        disturb();
      for (int i = 0; i < 4; i++) begin
        start[i] = real'(random.range(0, 300)) / 10.0;
        length[i] = 16.0 + real'(random.range(0, 300)) / 10.0;
      end
      fork
        if (core) begin
          #(start[0]);
          core_reset_begin();
          #(length[0]);
          core_reset_end();
        end
        if (link) begin
          #(start[1]);
          clear_of_edges();
          link_rst_n = 1'b0;
          #(length[1]);
          clear_of_edges();
          link_rst_n = 1'b1;
        end
        if (rx) begin
          #(start[2]);
          clear_of_edges();
          rx_rst_n = 1'b0;
          #(length[2]);
          clear_of_edges();
          rx_rst_n = 1'b1;
        end
        if (ring) begin
          #(start[3]);
          clear_of_edges();
          ring_rst_n = 1'b0;
          #(length[3]);
          clear_of_edges();
          ring_rst_n = 1'b1;
        end
      join
      traffic_stop = 1'b0;
      if (core)
        recover($sformatf("random resets %0d", k), 1'b0);
      else
        wait_link_up($sformatf("random resets %0d", k));
      wait_axi_idle("traffic across random resets");
      random_traffic(20, 40, 8, 1'b0);
      quiesce($sformatf("random resets %0d", k));
    end

    // rx resets through the flush and the count crossing
    drop_sweep(DOWN_RX_RESET, 0, 60, 1, "rx reset after a far retrain");
  endtask

  // model counterexamples
  task automatic test_models();
    bring_up(1'b1);
    models_cuts();
    models_far_leaves_later();
    models_far_retrains_after_leaving();
    models_grants_in_training();
    models_long_flight();
    models_held_beat();
    quiesce("models");
  endtask

  // packets cut at each flit
  task automatic cut_by(int cause, string what);
    case (cause)
      0: begin
        disturb();
        far_clear_of_edges();
        u_far.retrain();
        wait_link_up(what);
      end
      1: begin
        pulse_resets(1'b0, 1'b1, 1'b0, 1'b0, 16.0);
        wait_link_up(what);
      end
      2: begin
        pulse_resets(1'b0, 1'b0, 1'b1, 1'b0, 16.0);
        wait_link_up(what);
      end
      default: begin
        pulse_resets(1'b1, 1'b0, 1'b0, 1'b0, 16.0);
        recover(what, 1'b1);
      end
    endcase
  endtask

  task automatic models_cuts();
    logic [47:0] address;
    int headers;
    int answered;
    string what;
    for (int cause = 0; cause < 4; cause++) begin
      for (int k = 0; k < 5; k++) begin
        what = $sformatf("cause %0d at flit %0d", cause, k);
        address = window_address(WINDOW_MAIN, 32'h000D_0000 + 32'(cause * 8 + k) * 128);
        headers = u_far.write_headers;
        write_burst(8'(k), address, 8'd3, 3'd4, BURST_INCR);
        while (u_far.write_headers == headers)
          @(posedge link_clk);
        link_cycles(k);
        #(real'(random.range(5, 95)) / 100.0);
        cut_by(cause, {"WRITE cut by ", what});
        wait_axi_idle("cut WRITE");

        answered = u_far.reads_answered;
        read_burst(8'(k), address + 48'h40, 8'd3, 3'd4, BURST_INCR);
        while (u_far.reads_answered == answered)
          @(posedge rx_clk);
        repeat (k)
          @(posedge rx_clk);
        #(real'(random.range(5, 95)) / 100.0);
        cut_by(cause, {"READ_RESP cut by ", what});
        wait_axi_idle("cut READ_RESP");
      end
    end

    // csr retrain in a packet stream
    for (int k = 0; k < 4; k++) begin
      fork
        random_traffic(20, 50, 4, 1'b0);
      join_none
      #(40.0 + real'(random.range(0, 400)) / 10.0);
      retrain_by_csr();
      wait_link_up("CSR retrain in a packet stream");
      wait_axi_idle("CSR retrain in a packet stream");
    end
    quiesce("cut packets");
  endtask

  // far die leaving training late
  task automatic models_far_leaves_later();
    logic [31:0] value;
    int stored;
    stored = u_far.packets_in_training;
    u_far.extra_locked = 100;
    retrain_by_csr();
    wait_far_down();
    fork
      for (int i = 0; i < 4; i++)
        doorbell_out(next_doorbell());
    join_none
    while (!u_far.up) begin
      read_burst(8'(random.range(0, 7)), window_address(WINDOW_MAIN, 32'h000E_0000 + 32'(random.range(0, 255)) * 64), 8'd0, 3'd4, BURST_INCR);
      #12;
    end
    wait_link_up("far die leaving training late");
    foreach (board.outbound[i])
      board.outbound[i].required = 1'b1;
    u_far.extra_locked = 0;
    quiesce("far die leaving training late");
    board.checks++;
    if (u_far.packets_in_training == stored)
      board.fail("no packet reached the far die while it was still training");
    if (board.required_outbound() > 0)
      board.fail("doorbells queued while the link came up never reached the far die");
  endtask

  // far die down just after leaving training
  task automatic models_far_retrains_after_leaving();
    logic [31:0] value;
    int mark;
    wait_until_far_mailbox_empty();
    u_far.mailbox_pop_enable = 1'b0;
    u_far.next_tx_hold = 40;
    far_clear_of_edges();
    u_far.retrain_after_up = 2;
    mark = u_far.downs;
    disturb();
    u_far.retrain();
    while (u_far.downs < mark + 2)
      #20;
    u_far.next_tx_hold = 0;
    wait_link_up("far die down just after leaving training");
    send_doorbells_to_full("after the far die went down just after leaving training");
    read_counters();
    expect_counters("far die down just after leaving training", 0, 0, 1'b0);
  endtask

  task automatic wait_until_far_mailbox_empty();
    u_far.mailbox_pop_enable = 1'b1;
    for (int i = 0; i < 2000 && u_far.mailbox.size() > 0; i++)
      @(posedge link_clk);
  endtask

  // doorbells up to the credits
  task automatic send_doorbells_to_full(string what);
    logic [31:0] value;
    for (int i = 0; i < 20; i++)
      doorbell_out(next_doorbell());
    link_cycles(600);
    board.checks++;
    if (u_far.mailbox.size() != MAILBOX_DEPTH)
      board.fail($sformatf("%s: %0d doorbells reached the empty far mailbox, expected 16", what, u_far.mailbox.size()));
    csr_expect(CSR_MBOX_OUT_STATUS, 32'h1F1F, 32'h0004, {what, ": four doorbells wait without credits"});
    u_far.mailbox_pop_enable = 1'b1;
    quiesce(what);
    if (board.required_outbound() > 0)
      board.fail($sformatf("%s: %0d doorbells never reached the far die", what, board.required_outbound()));
  endtask

  // grants taken in training
  task automatic models_grants_in_training();
    logic [31:0] value;
    wait_until_far_mailbox_empty();
    u_far.mailbox_pop_enable = 1'b0;
    u_far.next_tx_hold = 40;
    disturb();
    far_clear_of_edges();
    u_far.retrain();
    wait_link_up("far die leaving training first");
    u_far.next_tx_hold = 0;
    send_doorbells_to_full("far die left training first");

    drain_inbound("before the far die sends 16 doorbells");
    u_far.extra_locked = 40;
    retrain_by_csr();
    wait_link_up("far die leaving training last");
    u_far.extra_locked = 0;
    for (int i = 0; i < 16; i++)
      u_far.doorbell_queue.push_back(next_doorbell());
    link_cycles(400);
    csr_expect(CSR_MBOX_IN_STATUS, 32'h1F, 32'd16, "16 doorbells from the far die after this side left training first");
    drain_inbound("16 doorbells from the far die");
  endtask

  // longest flight
  task automatic models_long_flight();
    int hits;
    int waited;
    bit seen_idle;
    flit_t flit;
    read_counters();
    hits = 0;
    u_far.flight = 28;
    for (int round = 0; round < 5; round++) begin
      u_far.extra_locked = 150;
      for (int i = 0; i < 3; i++)
        u_far.doorbell_queue.push_back(next_doorbell());
      retrain_by_csr();
      wait_far_down();

      // writes while the link comes up
      fork
        begin
          for (int i = 0; i < 40 && !u_far.up; i++) begin
            write_burst(8'(i % 4), window_address(WINDOW_MAIN, 32'h000F_0000 + 32'(round * 64 + i) * 64), 8'd3, 3'd4, BURST_INCR);
            #10;
          end
        end
      join_none

      // first WRITE header
      seen_idle = 1'b0;
      waited = 0;
      while (waited < 3000) begin
        @(posedge link_clk);
        waited++;
        flit = phy_tx_data;
        if (flit[3:0] == KIND_IDLE && flit[127:20] == '0)
          seen_idle = 1'b1;
        else if (seen_idle && flit[3:0] == KIND_WRITE)
          break;
      end
      if (waited < 3000 && !u_far.up) begin
        hits++;
        link_cycles(1);
        #(link_period / 4.0);
        pulse_resets(1'b0, 1'b1, 1'b0, 1'b0, 16.0);
      end
      wait_link_up("link reset after a WRITE header at the longest flight");
      u_far.extra_locked = 0;
      wait_axi_idle("link reset after a WRITE header at the longest flight");
    end
    u_far.flight = 0;
    retrain_by_csr();
    wait_link_up("back to the shortest flight");
    board.checks++;
    if (hits == 0)
      board.fail("no WRITE header left this side while the far die was training");
    expect_counters("link resets at the longest flight", 0, 0, 1'b0);
    drain_inbound("doorbells at the longest flight");
    quiesce("longest flight");
  endtask

  // new read around a held last beat
  task automatic models_held_beat();
    int answered;
    int waited;
    logic [47:0] address;
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 24; delay++) begin
        address = window_address(kind == 0 ? WINDOW_MAIN : kind == 1 ? WINDOW_ERROR : WINDOW_EMPTY,
                                 32'h0010_0000 + 32'(delay) * 256);
        u_axi.rready_percent = 0;
        answered = u_far.reads_answered;
        read_burst(8'd21, address, 8'(delay % 2), 3'd4, BURST_INCR);
        if (kind != 2) begin
          while (u_far.reads_answered == answered)
            @(posedge core_clk);
        end
        repeat (delay)
          @(posedge core_clk);
        read_burst(8'd21, address + 48'h80, 8'd0, 3'd4, BURST_INCR);
        repeat (30)
          @(posedge core_clk);
        u_axi.rready_percent = 100;
        waited = 0;
        while (board.outstanding_reads > 0 && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        if (board.outstanding_reads > 0) begin
          board.fail($sformatf("R hangs: a read on an id waits behind a beat held by RREADY (kind %0d, %0d cycles)", kind, delay));
          return;
        end
      end
    end
  endtask

  bit started = 1'b0;

  initial begin
    #0.5;
    u_far.enabled = 1'b1;
    u_far.randomize_skew(3);
    u_far.rx_period = rx_period;
    u_axi.random = new(longint'(seed) * 7 + 3);
    u_ring.random = new(longint'(seed) * 11 + 5);
    u_far.random = new(longint'(seed) * 13 + 7);
    $display("note: test %s seed %0d core period %0.4f ns", test_name, seed, core_period);
    if (!(test_name inside {"workload", "bursts", "remap", "csr", "credits", "training", "mailbox", "epoch",
                            "reset_core", "reset_link", "reset_mix", "models"})) begin
      board.fail($sformatf("unknown test %s", test_name));
      end_run();
    end
    started = 1'b1;
  end

  // one process per test keeps each compiled coroutine small
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bursts") begin
      test_bursts();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "remap") begin
      test_remap();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "csr") begin
      test_csr();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "credits") begin
      test_credits();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "training") begin
      test_training();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mailbox") begin
      test_mailbox();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "epoch") begin
      test_epoch();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_link") begin
      test_reset_link();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_mix") begin
      test_reset_mix();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "models") begin
      test_models();
      end_run();
    end
  end

endmodule
