module c2c_axi_master (
  input  logic         clk,
  input  logic         rst_n,

  output logic         awvalid,
  input  logic         awready,
  output logic [7:0]   awid,
  output logic [47:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic [2:0]   awprot,

  output logic         wvalid,
  input  logic         wready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,

  input  logic         bvalid,
  output logic         bready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,

  output logic         arvalid,
  input  logic         arready,
  output logic [7:0]   arid,
  output logic [47:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic [2:0]   arprot,

  input  logic         rvalid,
  output logic         rready,
  input  logic [7:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import c2c_reference::*;

  axi_burst aw_queue[$];
  axi_burst w_queue[$];
  axi_burst ar_queue[$];
  axi_burst aw_current;
  axi_burst early_bursts[$];
  axi_burst ar_current;
  int w_beat;
  int w_wait = 0;

  // traffic shape
  int valid_gap_percent = 0;
  int bready_percent = 100;
  int rready_percent = 100;
  bit w_early = 1'b0;
  int w_interval = 0;
  random_source random = new(64'd17);

  // observations
  int w_ahead = 0;
  int w_ahead_worst = 0;
  int reset_edges = 0;
  int cycles_since_reset = 0;
  int first_accept_cycle = -1;
  bit watch_first_accept = 1'b0;
  time r_times[$];
  bit record_r = 1'b0;
  int r_beats_seen = 0;
  int b_okay = 0;

  logic awvalid_q;
  logic wvalid_q;
  logic arvalid_q;
  logic bready_q;
  logic rready_q;

  // the master is reset with the block, so its valids fall at once
  assign awvalid = awvalid_q & rst_n;
  assign wvalid = wvalid_q & rst_n;
  assign arvalid = arvalid_q & rst_n;
  assign bready = bready_q;
  assign rready = rready_q;

  initial begin
    awvalid_q = 1'b0;
    wvalid_q = 1'b0;
    arvalid_q = 1'b0;
    bready_q = 1'b0;
    rready_q = 1'b0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awprot = '0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    arprot = '0;
    aw_current = null;
    ar_current = null;
    w_beat = 0;
  end

  function automatic void submit(axi_burst burst);
    board.claim_lines(burst);
    if (burst.is_write) begin
      aw_queue.push_back(burst);
      w_queue.push_back(burst);
    end
    else begin
      ar_queue.push_back(burst);
    end
  endfunction

  function automatic int pending();
    return aw_queue.size() + w_queue.size() + ar_queue.size() + (aw_current != null ? 1 : 0) + (ar_current != null ? 1 : 0);
  endfunction

  // core reset
  function automatic void abort();
    while (aw_queue.size() > 0)
      board.abort_unaccepted(aw_queue.pop_front());
    while (ar_queue.size() > 0)
      board.abort_unaccepted(ar_queue.pop_front());
    if (aw_current != null)
      board.abort_unaccepted(aw_current);
    if (ar_current != null)
      board.abort_unaccepted(ar_current);
    w_queue.delete();
    early_bursts.delete();
    aw_current = null;
    ar_current = null;
    w_beat = 0;
    w_wait = 0;
    w_ahead = 0;
    board.abort_axi();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      cycles_since_reset = 0;

      // nothing accepted in reset
      if (reset_edges > 1 && board.powered_up) begin
        if (awready || wready || arready)
          board.fail($sformatf("AXI ready high in core reset (aw=%0d w=%0d ar=%0d)", awready, wready, arready));
        if (bvalid || rvalid)
          board.fail($sformatf("AXI valid high in core reset (b=%0d r=%0d)", bvalid, rvalid));
      end
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
      bready_q <= 1'b0;
      rready_q <= 1'b0;
    end
    else begin
      reset_edges = 0;
      cycles_since_reset++;

      // table clear window; before bring-up a test mode session may have left scan data in the
      // registers behind the ports, which the spec leaves arbitrary until the next reset
      if (board.powered_up && cycles_since_reset <= TABLE_CLEAR_CYCLES && (awready || wready || arready))
        board.fail($sformatf("AXI ready high %0d core cycles after core reset release, inside the table clear", cycles_since_reset));
      if (watch_first_accept && first_accept_cycle < 0 && ((awvalid_q && awready) || (arvalid_q && arready)))
        first_accept_cycle = cycles_since_reset;

      // B and R ahead of W, so that a B in the edge of its last W beat is caught
      if (board.powered_up && bvalid && bready_q) begin
        board.check_b(bid, bresp);
        if (bresp == RESP_OKAY)
          b_okay++;
      end
      if (board.powered_up && rvalid && rready_q) begin
        board.check_r(rid, rdata, rresp, rlast);
        r_beats_seen++;
        if (record_r)
          r_times.push_back($time);
      end

      // AW handshake
      if (awvalid_q && awready) begin
        board.accept_write(aw_current);
        aw_current = null;
      end
      if (wvalid_q && wready) begin
        w_wait = w_interval;
        if (!w_queue[0].aw_done && (early_bursts.size() == 0 || early_bursts[$] != w_queue[0]))
          early_bursts.push_back(w_queue[0]);
        board.w_beat(w_queue[0]);
        w_beat++;
        if (w_beat > int'(w_queue[0].len)) begin
          void'(w_queue.pop_front());
          w_beat = 0;
        end
      end

      // W beats ahead of AW
      w_ahead = 0;
      for (int i = early_bursts.size() - 1; i >= 0; i--) begin
        if (early_bursts[i].aw_done)
          early_bursts.delete(i);
        else
          w_ahead += early_bursts[i].w_accepted;
      end
      if (w_ahead > w_ahead_worst)
        w_ahead_worst = w_ahead;
      if (w_ahead > 2)
        board.fail($sformatf("write path took %0d W beats ahead of their AW", w_ahead));
      if (arvalid_q && arready) begin
        board.accept_read(ar_current);
        ar_current = null;
      end

      // next AW
      if (aw_current == null && aw_queue.size() > 0 && !random.chance(valid_gap_percent))
        aw_current = aw_queue.pop_front();
      awvalid_q <= (aw_current != null);
      if (aw_current != null) begin
        awid <= aw_current.id;
        awaddr <= aw_current.addr;
        awlen <= aw_current.len;
        awsize <= aw_current.size;
        awburst <= aw_current.burst;
        awprot <= aw_current.prot;
      end

      // next W beat, at most one every w_interval cycles
      if (w_wait > 0)
        w_wait--;
      if (w_queue.size() > 0 && (w_early || w_queue[0].aw_done || w_queue[0] == aw_current) && w_wait == 0
          && !(wvalid_q && !wready) && !random.chance(valid_gap_percent)) begin
        wvalid_q <= 1'b1;
        wdata <= w_queue[0].data[w_beat];
        wstrb <= w_queue[0].strobe[w_beat];
        wlast <= (w_beat == int'(w_queue[0].len));
      end
      else if (!(wvalid_q && !wready)) begin
        wvalid_q <= 1'b0;
      end

      // next AR
      if (ar_current == null && ar_queue.size() > 0 && !random.chance(valid_gap_percent))
        ar_current = ar_queue.pop_front();
      arvalid_q <= (ar_current != null);
      if (ar_current != null) begin
        arid <= ar_current.id;
        araddr <= ar_current.addr;
        arlen <= ar_current.len;
        arsize <= ar_current.size;
        arburst <= ar_current.burst;
        arprot <= ar_current.prot;
      end

      bready_q <= random.chance(bready_percent);
      rready_q <= random.chance(rready_percent);
    end
  end

endmodule
