`timescale 1ns/1ps

// The period drifts by a fixed offset and a slow triangular sweep, so that the edges of two
// clocks pass through every relative phase on the 1 ps grid. PERIOD_PLUSARG names a plusarg that
// replaces NOMINAL_NS at run time, in ps.
module cdc_clock #(
  parameter real   NOMINAL_NS = 1.0,
  parameter real   OFFSET_PPM = 0.0,
  parameter real   SWEEP_PPM = 0.0,
  parameter real   SWEEP_US = 30.0,
  parameter string PERIOD_PLUSARG = ""
) (
  output logic clk
);

  real nominal;
  real period_ps;
  real start;
  real edge_time;
  real ppm;
  real position;

  function automatic real triangle(input real x);
    real fraction;
    fraction = x - $floor(x);
    return 4.0 * ((fraction < 0.5) ? fraction : 1.0 - fraction) - 1.0;
  endfunction

  initial begin
    nominal = NOMINAL_NS;
    if (PERIOD_PLUSARG != "" && $value$plusargs({PERIOD_PLUSARG, "=%f"}, period_ps))
      nominal = period_ps / 1000.0;
    start = $urandom_range(999) / 1000.0;
    edge_time = $urandom_range(999) / 1000.0 * nominal;
    clk = 1'b0;
    forever begin
      position = edge_time / (SWEEP_US * 1000.0) + start;
      ppm = OFFSET_PPM + SWEEP_PPM * triangle(position);
      edge_time = edge_time + nominal * (1.0 + ppm * 1.0e-6) / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

endmodule

// TRANSMIT selects the writer and reader of the tx fifo, else those of the rx fifo
module cdc_fifo_path #(
  parameter bit    TRANSMIT = 1'b1,
  parameter string LABEL = "tx"
) (
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic read_clk,
  input  logic read_rst_n,
  input  logic traffic,
  output logic failed,
  output logic quiet
);

  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ = 4'd3;
  localparam logic [3:0] KIND_READ_RESP = 4'd4;
  localparam logic [3:0] KIND_DOORBELL = 4'd5;
  localparam int STALL_LIMIT = 1000;

  logic         write;
  logic [127:0] write_data;
  logic         write_commit;
  logic         write_rewind;
  logic [7:0]   write_free;
  logic         read_valid;
  logic [127:0] read_data;
  logic         read_ready;
  logic         read_empty;
  logic         mem_write_enable;
  logic [6:0]   mem_write_address;
  logic [127:0] mem_write_data;
  logic         mem_read_enable;
  logic [6:0]   mem_read_address;
  logic [127:0] mem_read_data;

  // write_settled is left out, so that the revision 2 fifo builds in this bench too
  c2c_async_fifo u_fifo (
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .write(write),
    .write_data(write_data),
    .write_commit(write_commit),
    .write_rewind(write_rewind),
    .write_free(write_free),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_ready(read_ready),
    .read_empty(read_empty),
    .scan_en(1'b0),
    .mem_write_enable(mem_write_enable),
    .mem_write_address(mem_write_address),
    .mem_write_data(mem_write_data),
    .mem_read_enable(mem_read_enable),
    .mem_read_address(mem_read_address),
    .mem_read_data(mem_read_data)
  );

  c2c_sram_128x64_2clk u_fifo_lo (
    .write_clk(write_clk),
    .write_enable(mem_write_enable),
    .write_address(mem_write_address),
    .write_data(mem_write_data[63:0]),
    .read_clk(read_clk),
    .read_enable(mem_read_enable),
    .read_address(mem_read_address),
    .read_data(mem_read_data[63:0])
  );

  c2c_sram_128x64_2clk u_fifo_hi (
    .write_clk(write_clk),
    .write_enable(mem_write_enable),
    .write_address(mem_write_address),
    .write_data(mem_write_data[127:64]),
    .read_clk(read_clk),
    .read_enable(mem_read_enable),
    .read_address(mem_read_address),
    .read_data(mem_read_data[127:64])
  );

  // flit contents and the scoreboard
  logic [127:0] expected [$];
  logic [127:0] pending [$];
  bit           rewound [int unsigned];
  int unsigned  sequence_next;
  int unsigned  packet_next;
  longint unsigned committed_total;
  longint unsigned fetched_total;
  longint unsigned commits;
  longint unsigned rewinds;
  longint unsigned rewound_flits;
  longint unsigned flits_checked;
  longint unsigned full_cycles;
  longint unsigned full_runs;
  longint unsigned commit_moves;
  logic [31:0]     last_committed;
  bit              reported;
  string           path_name;

  function automatic logic [63:0] check_word(input logic [31:0] sequence_number, input logic [23:0] packet);
    logic [63:0] value;
    value = {sequence_number, 8'(TRANSMIT), packet} ^ 64'h6A09_E667_F3BC_C908;
    value = value ^ (value >> 31);
    value = value * 64'h7FB5_D329_728E_A185;
    value = value ^ (value >> 27);
    value = value * 64'h81DA_DEF4_BC2D_D44D;
    return value ^ (value >> 33);
  endfunction

  function automatic logic [127:0] make_flit(input logic [3:0] kind, input int index, input int unsigned sequence_number,
                                             input int unsigned packet);
    return {check_word(sequence_number, 24'(packet)), 24'(packet), sequence_number, 1'(TRANSMIT), 3'(index), kind};
  endfunction

  function automatic string describe(input logic [127:0] flit);
    logic [31:0] sequence_number;
    sequence_number = flit[39:8];
    if ($isunknown(flit))
      return $sformatf("%032h (unknown bits)", flit);
    if (flit[127:64] != check_word(sequence_number, flit[63:40]))
      return $sformatf("%032h (no flit of this bench: check word wrong)", flit);
    return $sformatf("%032h (packet %0d, flit %0d, kind %0d, sequence %0d)", flit, flit[63:40], flit[6:4], flit[3:0],
                     sequence_number);
  endfunction

  // what a wrong flit is, judged from its sequence number
  function automatic string classify(input logic [127:0] flit);
    logic [31:0] sequence_number;
    sequence_number = flit[39:8];
    if ($isunknown(flit) || flit[127:64] != check_word(sequence_number, flit[63:40]))
      return "an entry that this bench never wrote";
    if (rewound.exists(sequence_number))
      return "a flit of a rewound packet";
    if (committed_total == 0 || sequence_number > last_committed)
      return "a flit that was not committed yet";
    if (expected.size() == 0 || sequence_number < expected[0][39:8])
      return "a stale entry, already read or from an earlier pass through the fifo";
    return "a committed flit out of order";
  endfunction

  function automatic bit fail(input string check, input string what);
    bit first;
    first = !reported;
    if (first) begin
      reported = 1'b1;
      $display("%s check failed: %s fifo at %0.3f ns, %s", check, LABEL, $realtime, what);
      $display("  pointers: written %0d, committed %0d, seen by the reader %0d, read %0d (modulo 256)",
               u_fifo.write_pointer, u_fifo.commit_pointer, u_fifo.commit_seen, u_fifo.read_pointer);
      $display("  flits committed %0d, fetched %0d, checked %0d, waiting %0d", committed_total, fetched_total,
               flits_checked, expected.size());
      show_commit_window();
    end
    failed = 1'b1;
    return first;
  endfunction

  // the reader's synchronizer of the commit crossing, by its name in either revision
  function automatic string commit_sync_name();
    foreach (c2c_sync_window_record::in_window[name])
      if (name == {path_name, ".u_fifo.u_commit_request_sync"} || name == {path_name, ".u_fifo.u_commit_gray_sync"})
        return name;
    return "";
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  function automatic void show_commit_window();
    string name;
    string leaf;
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [7:0] taken;
    name = commit_sync_name();
    if (name == "" || !c2c_sync_window_record::last_time.exists(name)) begin
      $display("  no capture of the commit crossing inside the window so far");
      return;
    end
    leaf = name.substr(path_name.len() + 8, name.len() - 1);
    old_value = c2c_sync_window_record::last_old[name][7:0];
    new_value = c2c_sync_window_record::last_new[name][7:0];
    taken = c2c_sync_window_record::last_taken[name][7:0];
    if (leaf == "u_commit_gray_sync")
      $display("  last capture of %s inside the window at %0.3f ns: Gray %08b (pointer %0d) before, %08b (%0d) after, %08b (%0d) taken",
               leaf, c2c_sync_window_record::last_time[name], old_value, from_gray(old_value), new_value, from_gray(new_value),
               taken, from_gray(taken));
    else
      $display("  last capture of %s inside the window at %0.3f ns: %0b before, %0b after, %0b taken", leaf,
               c2c_sync_window_record::last_time[name], old_value[0], new_value[0], taken[0]);
  endfunction

  // traffic modes: sparse, streaming, filling (the tx reader held off), mixed
  int mode;
  int mode_left;
  int gap_percent;
  int stall_percent;
  int long_stall_percent;

  initial begin
    failed = 1'b0;
    reported = 1'b0;
    mode_left = 0;
    path_name = $sformatf("%m");
  end

  always @(posedge write_clk) begin
    if (mode_left == 0) begin
      mode = $urandom_range(3);
      mode_left = $urandom_range(6000, 1000);
      case (mode)
        0: begin gap_percent = 60; stall_percent = 0; long_stall_percent = 0; end
        1: begin gap_percent = 0; stall_percent = 5; long_stall_percent = 0; end
        2: begin gap_percent = 0; stall_percent = 0; long_stall_percent = 2; end
        default: begin gap_percent = 20; stall_percent = 30; long_stall_percent = 0; end
      endcase
    end else begin
      mode_left--;
    end
  end

  // writer
  int          next_size;
  int          next_abort;
  logic [3:0]  next_kind;
  int          packet_size;
  int          packet_index;
  int          flits_left;
  int          abort_at;
  int          rewind_left;
  logic [3:0]  packet_kind;
  int unsigned packet_number;
  bit          was_full;

  task automatic drive_flit(input bit with_rewind);
    logic [127:0] flit;
    flit = make_flit(packet_kind, packet_index, sequence_next, packet_number);
    sequence_next++;
    pending.push_back(flit);
    write <= 1'b1;
    write_data <= flit;
    write_commit <= packet_index == packet_size - 1;
    write_rewind <= with_rewind;
    packet_index++;
    flits_left--;
  endtask

  always @(posedge write_clk) begin
    int free;

    if (!write_rst_n) begin
      write <= 1'b0;
      write_commit <= 1'b0;
      write_rewind <= 1'b0;
      flits_left = 0;
      rewind_left = 0;
      next_size = 0;
    end else begin
      // what the fifo takes at this edge
      if (write_rewind) begin
        foreach (pending[i])
          rewound[pending[i][39:8]] = 1'b1;
        rewound_flits += pending.size();
        if (pending.size() != 0)
          rewinds++;
        pending.delete();
      end else if (write && write_commit) begin
        foreach (pending[i])
          expected.push_back(pending[i]);
        committed_total += pending.size();
        last_committed = pending[$][39:8];
        commits++;
        pending.delete();
      end

      // the next cycle
      write <= 1'b0;
      write_commit <= 1'b0;
      write_rewind <= 1'b0;
      if (rewind_left > 0) begin
        write_rewind <= 1'b1;
        rewind_left--;
      end else if (flits_left > 0) begin
        if (packet_index == abort_at) begin
          // the packetizer rewinds in a cycle without a write; the parser's rewind comes with the
          // next stored flit, which the fifo then ignores, and stays high while the link is down
          if (TRANSMIT) begin
            write_rewind <= 1'b1;
          end else begin
            drive_flit(1'b1);
            if ($urandom_range(3) == 0)
              rewind_left = $urandom_range(40, 1);
          end
          flits_left = 0;
        end else begin
          drive_flit(1'b0);
        end
      end else if (traffic && $urandom_range(99) >= gap_percent) begin
        if (next_size == 0) begin
          next_size = ($urandom_range(99) < 60) ? 5 : 1;
          if (next_size == 5)
            next_kind = TRANSMIT ? KIND_WRITE : KIND_READ_RESP;
          else
            next_kind = (TRANSMIT && $urandom_range(1) == 1) ? KIND_READ : KIND_DOORBELL;
          next_abort = -1;
          if ($urandom_range(99) < 6) begin
            if (TRANSMIT && next_size == 5)
              next_abort = $urandom_range(4, 1);
            else if (!TRANSMIT)
              next_abort = $urandom_range(next_size - 1, 0);
          end
        end

        // room for the whole packet, less the flit that the fifo takes at this edge
        free = int'(write_free) - int'(write);
        if (free >= next_size) begin
          packet_size = next_size;
          packet_kind = next_kind;
          abort_at = next_abort;
          packet_number = packet_next;
          packet_next++;
          packet_index = 0;
          flits_left = packet_size;
          next_size = 0;
          drive_flit(abort_at == 0);
          if (abort_at == 0)
            flits_left = 0;
          was_full = 1'b0;
        end else begin
          full_cycles++;
          if (!was_full)
            full_runs++;
          was_full = 1'b1;
        end
      end else if (!TRANSMIT && traffic && $urandom_range(999) == 0) begin
        rewind_left = $urandom_range(40, 1);
      end
    end
  end

  // reader
  logic [2:0] remaining;
  logic       in_packet;
  logic       head_write;
  logic       start;
  logic       stall;
  logic       ready_register;
  int         stall_left;
  int         idle_cycles;
  logic [7:0] commit_seen_before;

  assign in_packet = remaining != 3'd0;
  assign head_write = read_data[3:0] == KIND_WRITE;
  assign start = ~in_packet & read_valid & ~stall;
  assign read_ready = TRANSMIT ? (start | in_packet) : ready_register;

  task automatic check_flit(input logic [127:0] flit, input bit valid);
    if (!valid) begin
      if (fail("flit", "read_valid was low inside a packet, and the transmitter sent read_data all the same")) begin
        $display("  expected %s", (expected.size() != 0) ? describe(expected[0]) : "none");
        $display("  sent     %s", describe(flit));
      end
    end else if (expected.size() == 0) begin
      if (fail("flit", "the reader took a flit while no committed flit was waiting")) begin
        $display("  expected none");
        $display("  read     %s", describe(flit));
        $display("  the flit read is %s", classify(flit));
      end
    end else if (flit !== expected[0]) begin
      if (fail("flit", "the flit read is not the next committed flit")) begin
        $display("  expected %s", describe(expected[0]));
        $display("  read     %s", describe(flit));
        $display("  the flit read is %s", classify(flit));
      end
    end
    if (expected.size() != 0 && flit === expected[0])
      void'(expected.pop_front());
    flits_checked++;
  endtask

  always @(posedge read_clk) begin
    bit sent;

    sent = 1'b0;
    if (!read_rst_n) begin
      remaining <= 3'd0;
      ready_register <= 1'b0;
      stall <= 1'b0;
      stall_left = 0;
      idle_cycles = 0;
      commit_seen_before = 8'd0;
    end else begin
      ready_register <= 1'b1;

      // every fetch from the macros is of a flit committed before it
      if (mem_read_enable) begin
        if (fetched_total >= committed_total) begin
          if (fail("flit", $sformatf("the reader fetched flit %0d from entry %0d while %0d flits were committed",
                                     fetched_total, mem_read_address, committed_total))) begin
            $display("  the entry holds %s", describe({u_fifo_hi.u_ram.memory[mem_read_address],
                                                       u_fifo_lo.u_ram.memory[mem_read_address]}));
            $display("  the entry is %s", classify({u_fifo_hi.u_ram.memory[mem_read_address],
                                                    u_fifo_lo.u_ram.memory[mem_read_address]}));
            if (pending.size() != 0)
              $display("  the writer holds %0d uncommitted flits, the first %s", pending.size(), describe(pending[0]));
          end
        end
        fetched_total++;
      end

      if (u_fifo.commit_seen != commit_seen_before)
        commit_moves++;
      commit_seen_before = u_fifo.commit_seen;

      if (TRANSMIT) begin
        if (in_packet) begin
          check_flit(read_data, read_valid);
          sent = 1'b1;
          if (read_valid)
            remaining <= remaining - 3'd1;
        end else if (start) begin
          check_flit(read_data, 1'b1);
          sent = 1'b1;
          remaining <= head_write ? 3'd4 : 3'd0;
        end

        // far credits run short at packet starts only
        if (stall_left > 0) begin
          stall <= 1'b1;
          stall_left--;
        end else if (traffic && $urandom_range(99) < long_stall_percent) begin
          stall <= 1'b1;
          stall_left = $urandom_range(400, 100);
        end else begin
          stall <= traffic && ($urandom_range(99) < stall_percent);
        end
      end else if (read_valid && ready_register) begin
        check_flit(read_data, 1'b1);
        sent = 1'b1;
      end

      // committed flits keep moving while the reader is willing
      if (sent || expected.size() == 0 || (TRANSMIT && stall && !in_packet))
        idle_cycles = 0;
      else
        idle_cycles++;
      if (idle_cycles == STALL_LIMIT)
        void'(fail("progress", $sformatf("no flit read for %0d cycles while committed flits wait", STALL_LIMIT)));
    end
  end

  assign quiet = (expected.size() == 0) && (pending.size() == 0) && !write && !write_rewind && (flits_left == 0)
                 && (rewind_left == 0) && !in_packet;

  // state after the drain
  task automatic finish_check();
    if (expected.size() != 0) begin
      if (fail("drain", "committed flits were never read"))
        $display("  the first %s", describe(expected[0]));
    end else if (!read_empty) begin
      void'(fail("drain", "read_empty is low with no committed flit left"));
    end else if (in_packet) begin
      void'(fail("drain", "the transmitter is still inside a packet"));
    end
  endtask

  task automatic report();
    string name;
    longint unsigned in_window;
    name = commit_sync_name();
    in_window = (name == "") ? 0 : c2c_sync_window_record::in_window[name];
    $display("%s fifo: %0d commits, %0d commit crossings inside the window (%s), %0d flits checked", LABEL, commits,
             in_window, (name == "") ? "no commit synchronizer found" : name.substr(path_name.len() + 8, name.len() - 1),
             flits_checked);
    $display("%s fifo: %0d rewinds of partial packets dropping %0d flits, %0d moves of the reader's commit pointer, %0d runs and %0d writer cycles too full for a packet",
             LABEL, rewinds, rewound_flits, commit_moves, full_runs, full_cycles);
    if (name == "")
      void'(fail("record", "no commit synchronizer found to count"));
  endtask

endmodule

module cdc_fifo_tb;

  logic core_clk;
  logic link_clk;
  logic rx_clk;

  // nominal periods of the specification, each off by a fixed offset and swept slowly
  cdc_clock #(.NOMINAL_NS(0.8889), .OFFSET_PPM(150.0), .SWEEP_PPM(600.0), .SWEEP_US(29.0), .PERIOD_PLUSARG("core_period_ps"))
    u_core_clock (.clk(core_clk));
  cdc_clock #(.NOMINAL_NS(1.0), .OFFSET_PPM(-120.0), .SWEEP_PPM(500.0), .SWEEP_US(37.0)) u_link_clock (.clk(link_clk));
  cdc_clock #(.NOMINAL_NS(1.0), .OFFSET_PPM(90.0), .SWEEP_PPM(700.0), .SWEEP_US(23.0)) u_rx_clock (.clk(rx_clk));

  logic reset_release;
  logic core_rst_n;
  logic link_rst_n;
  logic rx_rst_n;
  logic traffic;
  logic tx_failed;
  logic rx_failed;
  logic tx_quiet;
  logic rx_quiet;

  // resets leave on each clock's own edge
  always @(posedge core_clk)
    core_rst_n <= reset_release;

  always @(posedge link_clk)
    link_rst_n <= reset_release;

  always @(posedge rx_clk)
    rx_rst_n <= reset_release;

  cdc_fifo_path #(.TRANSMIT(1'b1), .LABEL("tx")) u_tx (
    .write_clk(core_clk),
    .write_rst_n(core_rst_n),
    .read_clk(link_clk),
    .read_rst_n(link_rst_n),
    .traffic(traffic),
    .failed(tx_failed),
    .quiet(tx_quiet)
  );

  cdc_fifo_path #(.TRANSMIT(1'b0), .LABEL("rx")) u_rx (
    .write_clk(rx_clk),
    .write_rst_n(rx_rst_n),
    .read_clk(core_clk),
    .read_rst_n(core_rst_n),
    .traffic(traffic),
    .failed(rx_failed),
    .quiet(rx_quiet)
  );

  task automatic summary();
    u_tx.report();
    u_rx.report();
    foreach (c2c_sync_window_record::in_window[name])
      $display("synchronizer %s: %0d captures, %0d inside the window (%0d bits)", name,
               c2c_sync_window_record::captures[name], c2c_sync_window_record::in_window[name],
               c2c_sync_window_record::bits_in_window[name]);
    if (tx_failed || rx_failed)
      $display("TEST FAIL");
    else
      $display("TEST PASS");
  endtask

  initial begin
    int run_us;
    int seed;
    int setup_ps;
    int hold_ps;
    realtime traffic_end;

    run_us = 400;
    seed = 1;
    setup_ps = 25;
    hold_ps = 15;
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("sync_seed=%d", seed));
    void'($value$plusargs("sync_setup_ps=%d", setup_ps));
    void'($value$plusargs("sync_hold_ps=%d", hold_ps));
    $display("cdc fifo test: seed %0d, %0d us of traffic, synchronizer window %0d ps before and %0d ps after the capture edge",
             seed, run_us, setup_ps, hold_ps);

    reset_release = 1'b0;
    traffic = 1'b0;
    #20;
    reset_release = 1'b1;
    #20;
    traffic = 1'b1;

    traffic_end = $realtime + run_us * 1000.0;
    while ($realtime < traffic_end && !tx_failed && !rx_failed)
      #100;
    traffic = 1'b0;

    // drain, then a quiet stretch in which nothing more may appear
    if (!tx_failed && !rx_failed) begin
      for (int step = 0; step < 200 && !(tx_quiet && rx_quiet); step++)
        #100;
      #2000;
      u_tx.finish_check();
      u_rx.finish_check();
    end else begin
      #50;
    end

    summary();
    $finish;
  end

endmodule
