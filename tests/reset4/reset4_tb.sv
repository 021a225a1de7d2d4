`timescale 1ns/1ps

module reset4_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real LINK_PERIOD = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam real RESET_LENGTH = 16.0;
  localparam int TABLE_CLEAR_CYCLES = 256;
  localparam int CORE_WINDOW = 400;
  localparam int LINK_WINDOW = 60;
  localparam int RING_WINDOW = 20;
  localparam logic [127:0] UNLOCKED_MARKER = {16{8'h3C}};

  // sampled outputs
  localparam int AWREADY = 0;
  localparam int WREADY = 1;
  localparam int ARREADY = 2;
  localparam int BVALID = 3;
  localparam int RVALID = 4;
  localparam int RLAST = 5;
  localparam int MBOX_IRQ = 6;
  localparam int RING_OUT_VALID = 7;
  localparam int PHY_TX_DATA = 8;
  localparam int OUTPUTS = 9;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [15:0]  scan_out;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [7:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_bvalid;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         mbox_irq;
  logic [127:0] phy_tx_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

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
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awid(8'd0),
    .s_axi_awaddr(48'd0),
    .s_axi_awlen(8'd0),
    .s_axi_awsize(3'd4),
    .s_axi_awburst(2'd1),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(128'd0),
    .s_axi_wstrb(16'd0),
    .s_axi_wlast(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_arid(8'd0),
    .s_axi_araddr(48'd0),
    .s_axi_arlen(8'd0),
    .s_axi_arsize(3'd4),
    .s_axi_arburst(2'd1),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rid(s_axi_rid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rlast(s_axi_rlast),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bid(s_axi_bid),
    .s_axi_bresp(s_axi_bresp),
    .mbox_irq(mbox_irq),
    .phy_tx_data(phy_tx_data),
    .phy_rx_data(128'd0),
    .ring_in_valid(1'b0),
    .ring_in_data(64'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // clocks, started at unrelated phases
  initial begin
    #0.13;
    forever begin
      core_clk = 1'b1;
      #0.444;
      core_clk = 1'b0;
      #0.445;
    end
  end

  initial begin
    #0.41;
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2);
    end
  end

  initial begin
    #0.77;
    forever begin
      rx_clk = 1'b1;
      #0.5;
      rx_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #1.9;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  initial begin
    #3.3;
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  // cycles since each reset edge, counted on the domain's own clock
  int core_since_assert = 0;
  int core_since_release = 0;
  int link_since_assert = 0;
  int ring_since_assert = 0;
  bit core_watch = 1'b0;
  bit link_watch = 1'b0;
  bit ring_watch = 1'b0;

  string phase = "initial hold";
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  int value_errors = 0;
  int reports = 0;
  int ready_cycles = -1;

  function automatic string output_name(int index);
    case (index)
      AWREADY: return "s_axi_awready";
      WREADY: return "s_axi_wready";
      ARREADY: return "s_axi_arready";
      BVALID: return "s_axi_bvalid";
      RVALID: return "s_axi_rvalid";
      RLAST: return "s_axi_rlast";
      MBOX_IRQ: return "mbox_irq";
      RING_OUT_VALID: return "ring_out_valid";
      default: return "phy_tx_data";
    endcase
  endfunction

  function automatic void report(string text);
    if (reports < 20)
      $display("%0t ns, %s: %s", $realtime, phase, text);
    reports++;
  endfunction

  function automatic void sample(int index, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 128'd1);
    samples[index]++;
    if ($isunknown(value & mask)) begin
      unknowns[index]++;
      report($sformatf("%s is unknown (%h)", output_name(index), value & mask));
    end
  endfunction

  function automatic void expect_low(int index, logic value, string rule);
    if (value !== 1'b0) begin
      value_errors++;
      report($sformatf("%s is %b, %s", output_name(index), value, rule));
    end
  endfunction

  function automatic bit is_train(logic [127:0] flit);
    for (int lane = 1; lane < 16; lane++) begin
      if (flit[8 * lane +: 8] !== flit[7:0])
        return 1'b0;
    end
    return flit[6:0] === 7'h3C || flit[6:0] === 7'h4A;
  endfunction

  // core domain outputs
  always @(negedge core_clk) begin
    core_since_assert++;
    core_since_release++;
    if (core_watch || core_since_assert >= 8) begin
      sample(AWREADY, s_axi_awready, 1);
      sample(WREADY, s_axi_wready, 1);
      sample(ARREADY, s_axi_arready, 1);
      sample(BVALID, s_axi_bvalid, 1);
      sample(RVALID, s_axi_rvalid, 1);
      if (s_axi_rvalid !== 1'b0)
        sample(RLAST, s_axi_rlast, 1);
      sample(MBOX_IRQ, mbox_irq, 1);

      // no request, doorbell or interrupt enable is ever given
      expect_low(BVALID, s_axi_bvalid, "no write was sent");
      expect_low(RVALID, s_axi_rvalid, "no read was sent");
      expect_low(MBOX_IRQ, mbox_irq, "no doorbell was received");

      if (core_rst_n && ready_cycles < 0 && s_axi_awready === 1'b1)
        ready_cycles = core_since_release;

      if ((!core_rst_n && core_since_assert >= 8) || (core_rst_n && core_since_release <= TABLE_CLEAR_CYCLES)) begin
        expect_low(AWREADY, s_axi_awready, "ready in core reset or table clear");
        expect_low(WREADY, s_axi_wready, "ready in core reset or table clear");
        expect_low(ARREADY, s_axi_arready, "ready in core reset or table clear");
      end
    end
  end

  // transmitter
  always @(negedge link_clk) begin
    link_since_assert++;
    if (link_watch || link_since_assert >= 8) begin
      sample(PHY_TX_DATA, phy_tx_data, 128);
      if (!link_rst_n && link_since_assert >= 8) begin
        if (phy_tx_data !== UNLOCKED_MARKER) begin
          value_errors++;
          report($sformatf("phy_tx_data is %h in link reset, not the unlocked TRAIN marker", phy_tx_data));
        end
      end else if (!is_train(phy_tx_data) || phy_tx_data[7] !== 1'b0) begin
        value_errors++;
        report($sformatf("phy_tx_data is %h, not an unlocked TRAIN flit", phy_tx_data));
      end
    end
  end

  // ring node
  always @(negedge ring_clk) begin
    ring_since_assert++;
    if (ring_watch || ring_since_assert >= 2) begin
      sample(RING_OUT_VALID, ring_out_valid, 1);
      expect_low(RING_OUT_VALID, ring_out_valid, "no ring request was sent");
    end
  end

  task automatic expect_ready(string after);
    $display("%0t ns: AXI ready rose %0d core cycles after %s", $realtime, ready_cycles, after);
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1) begin
      value_errors++;
      report($sformatf("AXI ready is %b%b%b (aw, w, ar) %0d core cycles after %s",
                       s_axi_awready, s_axi_wready, s_axi_arready, CORE_WINDOW, after));
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  localparam int CORE = 0;
  localparam int LINK = 1;
  localparam int RX = 2;
  localparam int RING = 3;

  function automatic string reset_name(int domain);
    case (domain)
      CORE: return "core_rst_n";
      LINK: return "link_rst_n";
      RX: return "rx_rst_n";
      default: return "ring_rst_n";
    endcase
  endfunction

  function automatic real offset(int round);
    case (round)
      0: return 0.31;
      1: return 1.67;
      default: return 2.93;
    endcase
  endfunction

  task automatic pulse(int domain);
    phase = {reset_name(domain), " alone"};
    if (domain == CORE) begin
      core_rst_n = 1'b0;
      core_since_assert = 0;
    end
    if (domain == LINK) begin
      link_rst_n = 1'b0;
      link_since_assert = 0;
    end
    if (domain == RX)
      rx_rst_n = 1'b0;
    if (domain == RING) begin
      ring_rst_n = 1'b0;
      ring_since_assert = 0;
    end

    #(RESET_LENGTH);
    if (domain == CORE) begin
      core_rst_n = 1'b1;
      core_since_release = 0;
      ready_cycles = -1;
    end
    if (domain == LINK)
      link_rst_n = 1'b1;
    if (domain == RX)
      rx_rst_n = 1'b1;
    if (domain == RING)
      ring_rst_n = 1'b1;
    phase = {"after ", reset_name(domain)};
  endtask

  initial begin
    int total_samples;
    int total_unknowns;

    $timeformat(-9, 3, "", 0);

    // all four together, from unknown state
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_since_release = 0;
    ready_cycles = -1;
    core_watch = 1'b1;
    link_watch = 1'b1;
    ring_watch = 1'b1;
    phase = "after release of all four";
    core_cycles(CORE_WINDOW);
    expect_ready("the release");

    // each reset alone, asserted at three phases off the clock edges
    for (int round = 0; round < 3; round++) begin
      #(offset(round));
      pulse(CORE);
      core_cycles(CORE_WINDOW);
      expect_ready("core_rst_n");

      #(offset(round));
      pulse(LINK);
      #(LINK_WINDOW * LINK_PERIOD);

      #(offset(round));
      pulse(RX);
      #(LINK_WINDOW * LINK_PERIOD);

      #(offset(round));
      pulse(RING);
      #(RING_WINDOW * RING_PERIOD);
    end

    total_samples = 0;
    total_unknowns = 0;
    $display("%-16s %8s %8s", "output", "samples", "unknown");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-16s %8d %8d", output_name(index), samples[index], unknowns[index]);
      total_samples += samples[index];
      total_unknowns += unknowns[index];
    end

    if (total_unknowns == 0 && value_errors == 0) begin
      $display("RESET4 SIM PASS: %0d samples of %0d outputs, none unknown, %0d value errors, %0t ns",
               total_samples, OUTPUTS, value_errors, $realtime);
      $finish;
    end
    $display("RESET4 SIM FAIL: %0d unknown samples, %0d value errors", total_unknowns, value_errors);
    $fatal(1);
  end

  initial begin
    #10000;
    $display("RESET4 SIM FAIL: watchdog");
    $fatal(1);
  end

endmodule
