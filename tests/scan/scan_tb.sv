`timescale 1ns/1ps

module scan_tb;

  localparam int MARGIN = 64;
  localparam real SCAN_PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire  [15:0] scan_out;

  sabie_c2c dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .rx_clk(rx_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(1'b1),
    .link_rst_n(1'b1),
    .rx_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awid(8'd0),
    .s_axi_awaddr(48'd0),
    .s_axi_awlen(8'd0),
    .s_axi_awsize(3'd4),
    .s_axi_awburst(2'd1),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(128'd0),
    .s_axi_wstrb(16'd0),
    .s_axi_wlast(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_arid(8'd0),
    .s_axi_araddr(48'd0),
    .s_axi_arlen(8'd0),
    .s_axi_arsize(3'd4),
    .s_axi_arburst(2'd1),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b1),
    .s_axi_rid(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rlast(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b1),
    .s_axi_bid(),
    .s_axi_bresp(),
    .mbox_irq(),
    .phy_tx_data(),
    .phy_rx_data(128'd0),
    .ring_in_valid(1'b0),
    .ring_in_data(64'd0),
    .ring_out_valid(),
    .ring_out_data()
  );

  `include "chains.svh"

  localparam int SHIFTS = MAX_LENGTH + MARGIN;

  // functional clocks
  initial begin
    #0.21;
    forever begin
      core_clk = 1'b1;
      #0.444;
      core_clk = 1'b0;
      #0.445;
    end
  end

  initial begin
    #0.57;
    forever begin
      link_clk = 1'b1;
      #0.5;
      link_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.33;
    forever begin
      rx_clk = 1'b1;
      #0.5;
      rx_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #1.1;
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      #2.0;
    end
  end

  // clock edges at each chain's root and ends
  int root_edges [CHAINS];
  int first_edges [CHAINS];
  int last_edges [CHAINS];
  int clock_unknowns [CHAINS];
  logic [CHAINS-1:0] root_previous = '0;
  logic [CHAINS-1:0] first_previous = '0;
  logic [CHAINS-1:0] last_previous = '0;

  always @(root_clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (root_previous[chain] === 1'b0 && root_clock[chain] === 1'b1)
        root_edges[chain]++;
      if ($isunknown(root_clock[chain]))
        clock_unknowns[chain]++;
    end
    root_previous = root_clock;
  end

  always @(first_clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_previous[chain] === 1'b0 && first_clock[chain] === 1'b1)
        first_edges[chain]++;
      if ($isunknown(first_clock[chain]))
        clock_unknowns[chain]++;
    end
    first_previous = first_clock;
  end

  always @(last_clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (last_previous[chain] === 1'b0 && last_clock[chain] === 1'b1)
        last_edges[chain]++;
      if ($isunknown(last_clock[chain]))
        clock_unknowns[chain]++;
    end
    last_previous = last_clock;
  end

  // patterns and what came out
  bit   [SHIFTS-1:0] load_pattern [CHAINS];
  bit   [SHIFTS-1:0] second_pattern [CHAINS];
  logic [SHIFTS:0]   load_unload [CHAINS];
  logic [SHIFTS:0]   second_unload [CHAINS];
  int failures = 0;
  int reports = 0;

  function automatic string domain_name(int domain);
    case (domain)
      0: return "core_clk";
      1: return "link_clk";
      2: return "rx_clk";
      3: return "ring_clk";
      default: return "unknown";
    endcase
  endfunction

  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  function automatic void fail(string text);
    if (reports < 40)
      $display("%0t ns: %s", $realtime, text);
    reports++;
    failures++;
  endfunction

  function automatic void open_window();
    for (int chain = 0; chain < CHAINS; chain++) begin
      root_edges[chain] = 0;
      first_edges[chain] = 0;
      last_edges[chain] = 0;
      clock_unknowns[chain] = 0;
    end
  endfunction

  function automatic void check_shift_edges(string window, int count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (root_edges[chain] != count || first_edges[chain] != count || last_edges[chain] != count)
        fail($sformatf("chain %0d, %s: %0d edges at the root, %0d at the first cell, %0d at the last, for %0d scan_clk cycles",
                       chain, window, root_edges[chain], first_edges[chain], last_edges[chain], count));
      if (clock_unknowns[chain] != 0)
        fail($sformatf("chain %0d, %s: clock unknown %0d times", chain, window, clock_unknowns[chain]));
    end
  endfunction

  function automatic void check_capture_edges();
    int expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected = capture_edges(chain);
      if (root_edges[chain] != expected)
        fail($sformatf("chain %0d, capture: %0d edges at the root, expected %0d", chain, root_edges[chain], expected));
      if (FIRST_GATED[chain] ? first_edges[chain] > expected : first_edges[chain] != expected)
        fail($sformatf("chain %0d, capture: %0d edges at the first cell", chain, first_edges[chain]));
      if (LAST_GATED[chain] ? last_edges[chain] > expected : last_edges[chain] != expected)
        fail($sformatf("chain %0d, capture: %0d edges at the last cell", chain, last_edges[chain]));
      if (clock_unknowns[chain] != 0)
        fail($sformatf("chain %0d, capture: clock unknown %0d times", chain, clock_unknowns[chain]));
    end
  endfunction

  // Each cycle starts 1 ns after scan_clk falls: scan_out is sampled, scan_in
  // is set, and scan_clk rises 4 ns later.
  task automatic shift(bit second);
    for (int cycle = 0; cycle <= SHIFTS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (second) begin
          second_unload[chain][cycle] = scan_out[chain];
          if (cycle < SHIFTS)
            scan_in[chain] = second_pattern[chain][cycle];
        end else begin
          load_unload[chain][cycle] = scan_out[chain];
          if (cycle < SHIFTS)
            scan_in[chain] = load_pattern[chain][cycle];
        end
      end
      if (cycle < SHIFTS) begin
        #4;
        scan_clk = 1'b1;
        #5;
        scan_clk = 1'b0;
        #1;
      end
    end
  endtask

  initial begin
    int seed;
    int length;
    bit invert;
    int mismatches;
    int unknowns;
    int changed;
    int captured_unknowns;
    int domain_changed [4];
    int compared;

    $timeformat(-9, 3, "", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        load_pattern[chain][bit_index] = $urandom % 2;
        second_pattern[chain][bit_index] = $urandom % 2;
      end
    end

    // enter test mode with the functional clocks running
    #20;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #20;

    // load
    open_window();
    shift(1'b0);
    check_shift_edges("load", SHIFTS);

    // capture: the trigger edge, then scan_en high again 6 ns after it
    open_window();
    scan_en = 1'b0;
    #4;
    scan_clk = 1'b1;
    #5;
    scan_clk = 1'b0;
    #1;
    scan_en = 1'b1;
    check_capture_edges();

    // unload and second load
    open_window();
    shift(1'b1);
    check_shift_edges("unload", SHIFTS);

    // A bit shifted in at cycle k leaves after LENGTH edges, complemented where
    // the description marks the chain inverted. The first LENGTH bits of the
    // unload are the capture.
    $display("%5s %-9s %6s %8s %10s %8s %9s %8s %9s", "chain", "domain", "length", "compared", "mismatches",
             "unknown", "captured", "changed", "unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      invert = chain_inverted(chain);
      mismatches = 0;
      unknowns = 0;
      compared = 0;
      for (int cycle = length; cycle <= SHIFTS; cycle++) begin
        compared += 2;
        if (load_unload[chain][cycle] !== (load_pattern[chain][cycle - length] ^ invert))
          mismatches++;
        if (second_unload[chain][cycle] !== (second_pattern[chain][cycle - length] ^ invert))
          mismatches++;
        if (unknown(load_unload[chain][cycle]) || unknown(second_unload[chain][cycle]))
          unknowns++;
      end

      changed = 0;
      captured_unknowns = 0;
      for (int cycle = 0; cycle < length; cycle++) begin
        if (second_unload[chain][cycle] !== (load_pattern[chain][SHIFTS - length + cycle] ^ invert))
          changed++;
        if (unknown(second_unload[chain][cycle]))
          captured_unknowns++;
      end
      if (chain_domain(chain) >= 0)
        domain_changed[chain_domain(chain)] += changed;

      $display("%5d %-9s %6d %8d %10d %8d %9d %8d %9d", chain, domain_name(chain_domain(chain)), length, compared,
               mismatches, unknowns, length, changed, captured_unknowns);
      if (chain_domain(chain) < 0)
        fail($sformatf("chain %0d has no known domain", chain));
      if (mismatches != 0)
        fail($sformatf("chain %0d: %0d of %0d shifted bits differ from the pattern", chain, mismatches, compared));
    end

    for (int domain = 0; domain < 4; domain++) begin
      if (domain_changed[domain] == 0)
        fail($sformatf("capture changed no bit of the %s chains", domain_name(domain)));
    end

    if (failures == 0) begin
      $display("SCAN SIM PASS: %0d chains of %0d to %0d cells, %0d shifts in each load, shift, capture and shift, %0t ns",
               CHAINS, shortest(), MAX_LENGTH, SHIFTS, $realtime);
      $finish;
    end
    $display("SCAN SIM FAIL: %0d faults", failures);
    $fatal(1);
  end

  function automatic int shortest();
    int result = MAX_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) < result)
        result = chain_length(chain);
    end
    return result;
  endfunction

  initial begin
    #((2 * MAX_LENGTH + 2 * MARGIN + 20) * SCAN_PERIOD + 200.0);
    $display("SCAN SIM FAIL: watchdog");
    $fatal(1);
  end

endmodule
