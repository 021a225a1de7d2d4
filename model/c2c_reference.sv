package c2c_reference;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [127:0] flit_t;
  typedef logic [511:0] line_t;

  // flit kinds
  localparam logic [3:0] KIND_IDLE = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ = 4'd3;
  localparam logic [3:0] KIND_READ_RESP = 4'd4;
  localparam logic [3:0] KIND_DOORBELL = 4'd5;

  localparam logic [6:0] TRAIN_MARKER = 7'h3C;
  localparam logic [6:0] TRAIN_FILLER = 7'h4A;

  localparam int FIFO_FLITS = 128;
  localparam int MAILBOX_DEPTH = 16;
  localparam int TABLE_CLEAR_CYCLES = 256;
  localparam int LOCK_GROUPS = 8;
  localparam int LOCKED_TRAIN_MINIMUM = 16;

  // axi
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  // outcome of a burst for one table entry
  localparam int OUTCOME_HIT = 0;
  localparam int OUTCOME_MISS = 1;
  localparam int OUTCOME_UNSUPPORTED = 2;

  // ring word
  localparam logic [3:0] RING_READ = 4'd1;
  localparam logic [3:0] RING_WRITE = 4'd2;
  localparam logic [3:0] RING_READ_RESPONSE = 4'd9;
  localparam logic [3:0] RING_WRITE_RESPONSE = 4'd10;

  localparam logic [3:0] RING_DONE = 4'd0;
  localparam logic [3:0] RING_NO_REGISTER = 4'd1;
  localparam logic [3:0] RING_CORE_RESET = 4'd2;

  // registers
  localparam logic [15:0] CSR_ID = 16'h000;
  localparam logic [15:0] CSR_CONTROL = 16'h004;
  localparam logic [15:0] CSR_STATUS = 16'h008;
  localparam logic [15:0] CSR_PROTOCOL_ERRORS = 16'h00C;
  localparam logic [15:0] CSR_DROPPED_WRITES = 16'h010;
  localparam logic [15:0] CSR_DROPPED_RESPONSES = 16'h014;
  localparam logic [15:0] CSR_LINK_DOWNS = 16'h018;
  localparam logic [15:0] CSR_REMAP_INDEX = 16'h020;
  localparam logic [15:0] CSR_REMAP_DATA_LO = 16'h024;
  localparam logic [15:0] CSR_REMAP_DATA_HI = 16'h028;
  localparam logic [15:0] CSR_REMAP_WRITE = 16'h02C;
  localparam logic [15:0] CSR_MBOX_OUT_LO = 16'h040;
  localparam logic [15:0] CSR_MBOX_OUT_HI = 16'h044;
  localparam logic [15:0] CSR_MBOX_OUT_STATUS = 16'h048;
  localparam logic [15:0] CSR_MBOX_IN_LO = 16'h050;
  localparam logic [15:0] CSR_MBOX_IN_HI = 16'h054;
  localparam logic [15:0] CSR_MBOX_IN_STATUS = 16'h058;

  localparam logic [31:0] ID_VALUE = 32'h0C2C0003;

  localparam int STATUS_WRITE_DROPS_PENDING = 4;

  // once a STATUS read shows no write drops pending, every later DROPPED_WRITES read holds the writes
  // dropped at the link downs before that STATUS read
  function automatic bit drops_counted(logic [31:0] status);
    return !status[STATUS_WRITE_DROPS_PENDING];
  endfunction

  // training flits
  function automatic flit_t train_flit(bit marker, bit locked);
    logic [7:0] lane;
    lane = {locked, marker ? TRAIN_MARKER : TRAIN_FILLER};
    return {16{lane}};
  endfunction

  function automatic bit is_train(flit_t flit, output bit marker, output bit locked);
    logic [7:0] lane;
    lane = flit[7:0];
    marker = 1'b0;
    locked = 1'b0;
    if (flit != {16{lane}})
      return 1'b0;
    if (lane[6:0] != TRAIN_MARKER && lane[6:0] != TRAIN_FILLER)
      return 1'b0;
    marker = (lane[6:0] == TRAIN_MARKER);
    locked = lane[7];
    return 1'b1;
  endfunction

  // header and idle flits
  function automatic flit_t header_flit(logic [3:0] kind, logic [7:0] credits, logic [4:0] doorbell_credits);
    flit_t flit;
    flit = '0;
    flit[3:0] = kind;
    flit[11:4] = credits;
    flit[16:12] = doorbell_credits;
    return flit;
  endfunction

  function automatic flit_t read_response_flit(logic [7:0] credits, logic [4:0] doorbell_credits, logic [4:0] tag, logic [1:0] epoch, logic [1:0] response);
    flit_t flit;
    flit = header_flit(KIND_READ_RESP, credits, doorbell_credits);
    flit[68:64] = tag;
    flit[70:69] = epoch;
    flit[72:71] = response;
    return flit;
  endfunction

  function automatic flit_t doorbell_flit(logic [7:0] credits, logic [4:0] doorbell_credits, logic [63:0] value);
    flit_t flit;
    flit = header_flit(KIND_DOORBELL, credits, doorbell_credits);
    flit[127:64] = value;
    return flit;
  endfunction

  // bursts
  function automatic bit burst_supported(logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    if (burst != BURST_INCR && burst != BURST_WRAP)
      return 1'b0;
    if (len == 8'd0)
      return 1'b1;
    if (size != 3'd4)
      return 1'b0;
    if (burst == BURST_WRAP)
      return (len == 8'd1 || len == 8'd3 || len == 8'd7 || len == 8'd15);
    return 1'b1;
  endfunction

  // 16-byte beat address
  function automatic logic [47:0] beat_address(logic [47:0] addr, logic [7:0] len, logic [1:0] burst, int beat);
    logic [47:0] aligned;
    logic [47:0] span;
    logic [47:0] base;
    aligned = {addr[47:4], 4'h0};
    if (len == 8'd0)
      return aligned;
    if (burst == BURST_WRAP) begin
      span = (48'(len) + 48'd1) * 48'd16;
      base = aligned & ~(span - 48'd1);
      return base + ((aligned - base + 48'(beat) * 48'd16) % span);
    end
    return aligned + 48'(beat) * 48'd16;
  endfunction

  // window table
  function automatic logic [63:0] make_entry(bit valid, bit read_enable, bit write_enable, logic [1:0] die,
                                             logic [7:0] match, logic [15:0] base, logic [19:0] limit);
    logic [63:0] entry;
    entry = '0;
    entry[0] = valid;
    entry[1] = read_enable;
    entry[2] = write_enable;
    entry[4:3] = die;
    entry[12:5] = match;
    entry[28:13] = base;
    entry[48:29] = limit;
    return entry;
  endfunction

  function automatic bit lookup(logic [63:0] entry, logic [47:0] addr, bit is_write);
    if (!entry[0])
      return 1'b0;
    if (is_write && !entry[2])
      return 1'b0;
    if (!is_write && !entry[1])
      return 1'b0;
    if (entry[12:5] != addr[47:40])
      return 1'b0;
    return addr[31:12] < entry[48:29];
  endfunction

  function automatic longint line_key(logic [1:0] die, logic [47:0] remote);
    return longint'({die, remote[47:6]});
  endfunction

  function automatic longint local_line(logic [47:0] addr);
    return longint'(addr[47:6]);
  endfunction

  // completer error region
  function automatic bit far_error_region(logic [47:0] remote);
    return remote[47:44] == 4'hE;
  endfunction

  // unwritten far lines
  function automatic line_t pattern_line(longint key);
    line_t line;
    logic [63:0] state;
    state = 64'(key) ^ 64'h5DEE_CE66_D123_4567;
    for (int i = 0; i < 8; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      line[64*i +: 64] = state;
    end
    return line;
  endfunction

  function automatic logic [63:0] beat_mask(int beat, logic [15:0] strobe);
    logic [63:0] mask;
    mask = '0;
    mask[16*beat +: 16] = strobe;
    return mask;
  endfunction

  function automatic logic [511:0] bytes_to_bits(logic [63:0] mask);
    logic [511:0] bits;
    for (int i = 0; i < 64; i++)
      bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  // own generator, so that a run repeats whatever the simulator seeds
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function logic [63:0] wide();
      logic [63:0] value;
      value[31:0] = next();
      value[63:32] = next();
      return value;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction
  endclass

  typedef class axi_burst;

  // expected write packet
  class write_entry;
    longint key;
    int serial;
    logic [63:0] mask;
    line_t data;
    bit required;
    bit acknowledged;
  endclass

  // READ packets of one burst and line
  class read_slot;
    axi_burst owner;
    int remaining;
  endclass

  class doorbell_entry;
    logic [63:0] value;
    bit required;
    time sent;
  endclass

  class axi_burst;
    int serial;
    bit is_write;
    logic [7:0] id;
    logic [47:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [2:0] prot;
    logic [127:0] data[$];
    logic [15:0] strobe[$];

    // expectation, for one or two table entries
    int variants;
    int outcome[2];
    logic [1:0] die[2];
    logic [15:0] base[2];
    bit alive[2];
    int disturb_mark;
    bit accepted_stable;
    bit aw_done;
    int next_beat;
    int w_accepted;
    bit force_slverr;
    time accept_time;
    longint cut_keys[$];
    write_entry entries[$];
    longint busy_lines[$];
    longint read_keys[$];

    function new();
      variants = 0;
      next_beat = 0;
      w_accepted = 0;
      aw_done = 1'b0;
      force_slverr = 1'b0;
      prot = 3'd0;
    endfunction

    function string describe();
      return $sformatf("%s id=%0d addr=%h len=%0d size=%0d burst=%0d serial=%0d",
                       is_write ? "write" : "read", id, addr, len, size, burst, serial);
    endfunction
  endclass

  // reference model and scoreboard
  class board_c;
    int errors;
    int checks;
    int quiet;
    bit powered_up;

    // window table
    logic [63:0] table_now[256];
    bit window_open;
    int window_index;
    logic [63:0] window_old;

    // link disturbances
    int disturb_count;
    bit stable;

    // expected far memory and known bytes
    line_t memory_data[longint];
    logic [63:0] memory_known[longint];

    // axi expectations
    axi_burst b_queue[$];
    axi_burst r_queue[256][$];
    axi_burst reads_open[$];
    axi_burst aborted_reads[$];
    int packet_open_id;
    int serial;
    int write_busy[longint];
    int read_busy[longint];
    int b_count;
    int r_beat_count;
    int r_burst_count;
    int outstanding_writes;
    int outstanding_reads;
    int okay_beats;
    int slverr_beats;
    int decerr_beats;

    // far side expectations
    write_entry line_entries[longint][$];
    read_slot read_slots[longint][$];
    axi_burst deferred_reads[$];
    int write_packets_matched;
    int read_packets_matched;

    // doorbells
    doorbell_entry outbound[$];
    doorbell_entry inbound[$];
    logic [63:0] forbidden_inbound[$];
    int outbound_matched;
    int inbound_matched;
    bit inbound_required_always;

    function new();
      errors = 0;
      checks = 0;
      quiet = 0;
      powered_up = 1'b0;
      window_open = 1'b0;
      disturb_count = 0;
      stable = 1'b0;
      packet_open_id = -1;
      serial = 0;
      b_count = 0;
      r_beat_count = 0;
      r_burst_count = 0;
      outstanding_writes = 0;
      outstanding_reads = 0;
      okay_beats = 0;
      slverr_beats = 0;
      decerr_beats = 0;
      write_packets_matched = 0;
      read_packets_matched = 0;
      outbound_matched = 0;
      inbound_matched = 0;
      inbound_required_always = 1'b0;
      for (int i = 0; i < 256; i++)
        table_now[i] = '0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL at %0t: %s", $time, message);
    endfunction

    function void note(string message);
      if (quiet == 0)
        $display("note at %0t: %s", $time, message);
    endfunction

    // disturbances
    function void disturb();
      disturb_count++;
      stable = 1'b0;
    endfunction

    function bit lenient(axi_burst burst);
      return !burst.accepted_stable || burst.disturb_mark != disturb_count;
    endfunction

    // window table
    function void table_clear();
      for (int i = 0; i < 256; i++)
        table_now[i] = '0;
      window_open = 1'b0;
    endfunction

    // bursts not yet looked up may meet either entry
    function void table_write_begin(int index, logic [63:0] entry);
      window_open = 1'b1;
      window_index = index;
      window_old = table_now[index];
      table_now[index] = entry;
      if (window_old == entry)
        return;
      foreach (reads_open[i])
        if (int'(reads_open[i].addr[39:32]) == index && reads_open[i].next_beat == 0 && reads_open[i].variants == 1)
          add_variant(reads_open[i], entry);
      foreach (b_queue[i])
        if (int'(b_queue[i].addr[39:32]) == index && b_queue[i].variants == 1)
          add_variant(b_queue[i], entry);
    endfunction

    function void add_variant(axi_burst burst, logic [63:0] entry);
      burst.variants = 2;
      burst.alive[1] = 1'b1;
      burst.die[1] = entry[4:3];
      burst.base[1] = entry[28:13];
      if (!burst_supported(burst.len, burst.size, burst.burst))
        burst.outcome[1] = OUTCOME_UNSUPPORTED;
      else if (!lookup(entry, burst.addr, burst.is_write))
        burst.outcome[1] = OUTCOME_MISS;
      else
        burst.outcome[1] = OUTCOME_HIT;
      foreach (burst.entries[i])
        burst.entries[i].required = 1'b0;
      if (burst.outcome[1] == OUTCOME_HIT) begin
        if (burst.is_write)
          register_write_packets(burst, 1, 1'b0);
        else
          register_read_packets(burst, 1);
      end
    endfunction

    function void table_write_end();
      window_open = 1'b0;
    endfunction

    // expected memory
    function void memory_get(longint key, output line_t data, output logic [63:0] known);
      if (memory_data.exists(key)) begin
        data = memory_data[key];
        known = memory_known[key];
      end
      else begin
        data = pattern_line(key);
        known = '1;
      end
    endfunction

    function void memory_apply(longint key, logic [63:0] mask, line_t data, bit certain);
      line_t old_data;
      logic [63:0] old_known;
      logic [511:0] bits;
      memory_get(key, old_data, old_known);
      bits = bytes_to_bits(mask);
      memory_data[key] = (old_data & ~bits) | (data & bits);
      if (certain)
        memory_known[key] = old_known | mask;
      else
        memory_known[key] = old_known & ~mask;
    endfunction

    // burst outcome per entry
    function void classify(axi_burst burst);
      int index;
      logic [63:0] entries[2];
      index = int'(burst.addr[39:32]);
      entries[0] = table_now[index];
      burst.variants = 1;
      if (window_open && window_index == index && window_old != table_now[index]) begin
        entries[1] = window_old;
        burst.variants = 2;
      end
      for (int v = 0; v < burst.variants; v++) begin
        burst.alive[v] = 1'b1;
        burst.die[v] = entries[v][4:3];
        burst.base[v] = entries[v][28:13];
        if (!burst_supported(burst.len, burst.size, burst.burst))
          burst.outcome[v] = OUTCOME_UNSUPPORTED;
        else if (!lookup(entries[v], burst.addr, burst.is_write))
          burst.outcome[v] = OUTCOME_MISS;
        else
          burst.outcome[v] = OUTCOME_HIT;
      end
    endfunction

    function logic [47:0] remote_address(axi_burst burst, int v, logic [47:0] local_address);
      return {burst.base[v], local_address[31:0]};
    endfunction

    // write packets: runs of beats in one line, each beat the next one modulo 4
    function void register_write_packets(axi_burst burst, int v, bit required);
      write_entry entry;
      logic [47:0] address;
      logic [47:0] remote;
      longint key;
      int beat_index;
      int previous_index;
      longint previous_key;
      entry = null;
      previous_index = -1;
      previous_key = -1;
      for (int k = 0; k <= int'(burst.len); k++) begin
        address = beat_address(burst.addr, burst.len, burst.burst, k);
        remote = remote_address(burst, v, address);
        key = line_key(burst.die[v], remote);
        beat_index = int'(address[5:4]);
        if (entry == null || key != previous_key || beat_index != ((previous_index + 1) % 4)) begin
          entry = new();
          entry.key = key;
          entry.serial = burst.serial;
          entry.mask = '0;
          entry.data = '0;
          entry.required = required;
          entry.acknowledged = 1'b0;
          line_entries[key].push_back(entry);
          burst.entries.push_back(entry);
        end
        entry.mask = entry.mask | beat_mask(beat_index, burst.strobe[k]);
        entry.data[128*beat_index +: 128] = burst.data[k];
        previous_key = key;
        previous_index = beat_index;
      end
    endfunction

    function void register_read_packets(axi_burst burst, int v);
      logic [47:0] address;
      longint key;
      read_slot slot;
      slot = null;
      for (int k = 0; k <= int'(burst.len); k++) begin
        address = beat_address(burst.addr, burst.len, burst.burst, k);
        key = line_key(burst.die[v], remote_address(burst, v, address));
        if (slot == null || slot.owner != burst || read_slots[key].size() == 0 || read_slots[key][$] != slot) begin
          slot = new();
          slot.owner = burst;
          slot.remaining = 0;
          read_slots[key].push_back(slot);
          burst.read_keys.push_back(key);
        end
        slot.remaining++;
      end
    endfunction

    function void release_read_packets(axi_burst burst);
      foreach (burst.read_keys[i]) begin
        longint key;
        key = burst.read_keys[i];
        for (int j = read_slots[key].size() - 1; j >= 0; j--)
          if (read_slots[key][j].owner == burst)
            read_slots[key].delete(j);
      end
      burst.read_keys.delete();
    endfunction

    // busy lines
    function bit lines_free(logic [47:0] addr, logic [7:0] len, logic [1:0] burst, bit is_write);
      longint line;
      for (int k = 0; k <= int'(len); k++) begin
        line = local_line(beat_address(addr, len, burst, k));
        if (is_write && read_busy.exists(line) && read_busy[line] > 0)
          return 1'b0;
        if (!is_write && write_busy.exists(line) && write_busy[line] > 0)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function void claim_lines(axi_burst burst);
      longint line;
      for (int k = 0; k <= int'(burst.len); k++) begin
        line = local_line(beat_address(burst.addr, burst.len, burst.burst, k));
        burst.busy_lines.push_back(line);
        if (burst.is_write)
          write_busy[line] = write_busy.exists(line) ? write_busy[line] + 1 : 1;
        else
          read_busy[line] = read_busy.exists(line) ? read_busy[line] + 1 : 1;
      end
      if (burst.is_write)
        outstanding_writes++;
      else
        outstanding_reads++;
    endfunction

    function void free_lines(axi_burst burst);
      foreach (burst.busy_lines[i]) begin
        if (burst.is_write)
          write_busy[burst.busy_lines[i]] = write_busy[burst.busy_lines[i]] - 1;
        else
          read_busy[burst.busy_lines[i]] = read_busy[burst.busy_lines[i]] - 1;
      end
      burst.busy_lines.delete();
      if (burst.is_write)
        outstanding_writes--;
      else
        outstanding_reads--;
    endfunction

    // AW and AR acceptance
    function void accept_write(axi_burst burst);
      burst.aw_done = 1'b1;
      burst.disturb_mark = disturb_count;
      burst.accepted_stable = stable;
      burst.accept_time = $time;
      classify(burst);
      for (int v = 0; v < burst.variants; v++) begin
        if (burst.outcome[v] == OUTCOME_HIT)
          register_write_packets(burst, v, burst.variants == 1 && stable);
      end
      b_queue.push_back(burst);
    endfunction

    function void accept_read(axi_burst burst);
      burst.disturb_mark = disturb_count;
      burst.accepted_stable = stable;
      burst.accept_time = $time;
      classify(burst);
      for (int v = 0; v < burst.variants; v++) begin
        if (burst.outcome[v] == OUTCOME_HIT)
          register_read_packets(burst, v);
      end
      r_queue[burst.id].push_back(burst);
      reads_open.push_back(burst);
    endfunction

    function void w_beat(axi_burst burst);
      burst.w_accepted++;
    endfunction

    // write response
    function void check_b(logic [7:0] id, logic [1:0] resp);
      axi_burst burst;
      bit loose;
      bit fits[2];
      int fitting;
      int fitting_hits;
      int chosen;
      checks++;
      b_count++;
      if (b_queue.size() == 0) begin
        fail($sformatf("B id=%0d resp=%0d with no write outstanding", id, resp));
        return;
      end
      burst = b_queue.pop_front();
      if (burst.id != id)
        fail($sformatf("B out of order: id=%0d, expected id=%0d for %s", id, burst.id, burst.describe()));
      if (burst.w_accepted != int'(burst.len) + 1)
        fail($sformatf("B before the last W beat (%0d of %0d accepted) for %s", burst.w_accepted, burst.len + 1, burst.describe()));
      loose = lenient(burst);
      fitting = 0;
      fitting_hits = 0;
      chosen = -1;
      for (int v = 0; v < burst.variants; v++) begin
        case (burst.outcome[v])
          OUTCOME_UNSUPPORTED: fits[v] = (resp == RESP_SLVERR);
          OUTCOME_MISS: fits[v] = (resp == RESP_DECERR);
          default: fits[v] = (resp == RESP_OKAY) || (loose && resp == RESP_SLVERR);
        endcase
        if (fits[v]) begin
          fitting++;
          if (burst.outcome[v] == OUTCOME_HIT)
            fitting_hits++;
          if (chosen < 0)
            chosen = v;
        end
      end
      if (fitting == 0)
        fail($sformatf("B resp=%0d, expected %s for %s", resp, expected_b(burst, loose), burst.describe()));

      // expected memory update
      for (int v = 0; v < burst.variants; v++) begin
        if (burst.outcome[v] == OUTCOME_HIT && fitting > 0 && fits[v]) begin
          if (resp == RESP_OKAY && !loose && fitting_hits == 1)
            apply_burst(burst, v, 1'b1);
          else
            apply_burst(burst, v, 1'b0);
        end
      end
      foreach (burst.entries[i]) begin
        if (resp == RESP_OKAY && !loose && fitting_hits == 1 && burst.variants == 1)
          burst.entries[i].acknowledged = 1'b1;
        else
          burst.entries[i].required = 1'b0;
      end
      free_lines(burst);
    endfunction

    function string expected_b(axi_burst burst, bit loose);
      string text;
      text = "";
      for (int v = 0; v < burst.variants; v++) begin
        case (burst.outcome[v])
          OUTCOME_UNSUPPORTED: text = {text, " SLVERR"};
          OUTCOME_MISS: text = {text, " DECERR"};
          default: text = {text, loose ? " OKAY/SLVERR" : " OKAY"};
        endcase
      end
      return text;
    endfunction

    function void apply_burst(axi_burst burst, int v, bit certain);
      logic [47:0] address;
      longint key;
      int beat_index;
      line_t data;
      for (int k = 0; k <= int'(burst.len); k++) begin
        address = beat_address(burst.addr, burst.len, burst.burst, k);
        key = line_key(burst.die[v], remote_address(burst, v, address));
        beat_index = int'(address[5:4]);
        data = '0;
        data[128*beat_index +: 128] = burst.data[k];
        memory_apply(key, beat_mask(beat_index, burst.strobe[k]), data, certain);
      end
    endfunction

    // read beat
    function bit beat_fits(axi_burst burst, int v, int k, logic [127:0] data, logic [1:0] resp, bit loose, output string expected);
      logic [47:0] address;
      logic [47:0] remote;
      longint key;
      line_t line;
      logic [63:0] known;
      logic [127:0] want;
      logic [15:0] known_beat;
      logic [127:0] bits;
      int beat_index;
      bit cut;
      expected = "";
      case (burst.outcome[v])
        OUTCOME_UNSUPPORTED: begin
          expected = "SLVERR (unsupported burst)";
          return resp == RESP_SLVERR;
        end
        OUTCOME_MISS: begin
          expected = "DECERR (table miss)";
          return resp == RESP_DECERR;
        end
        default: ;
      endcase
      address = beat_address(burst.addr, burst.len, burst.burst, k);
      remote = remote_address(burst, v, address);
      key = line_key(burst.die[v], remote);
      cut = burst.force_slverr;
      foreach (burst.cut_keys[i])
        if (burst.cut_keys[i] == key)
          cut = 1'b1;
      if (cut) begin
        expected = "SLVERR (response cut short)";
        return resp == RESP_SLVERR;
      end
      if (far_error_region(remote)) begin
        expected = "SLVERR (completer error)";
        return resp == RESP_SLVERR;
      end
      if (loose && resp == RESP_SLVERR)
        return 1'b1;
      memory_get(key, line, known);
      beat_index = int'(address[5:4]);
      want = line[128*beat_index +: 128];
      known_beat = known[16*beat_index +: 16];
      bits = '0;
      for (int i = 0; i < 16; i++)
        bits[8*i +: 8] = {8{known_beat[i]}};
      expected = $sformatf("OKAY%s data=%h known=%h (remote %h die %0d)", loose ? "/SLVERR" : "", want, known_beat, remote, burst.die[v]);
      if (resp != RESP_OKAY)
        return 1'b0;
      return (data & bits) == (want & bits);
    endfunction

    function bit beat_ends_packet(axi_burst burst, int v, int k);
      logic [47:0] here;
      logic [47:0] after;
      if (k >= int'(burst.len))
        return 1'b1;
      if (burst.outcome[v] != OUTCOME_HIT)
        return 1'b1;
      here = beat_address(burst.addr, burst.len, burst.burst, k);
      after = beat_address(burst.addr, burst.len, burst.burst, k + 1);
      if (here[47:6] != after[47:6])
        return 1'b1;
      return after[5:4] != here[5:4] + 2'd1 || here[5:4] == 2'd3;
    endfunction

    function void check_r(logic [7:0] id, logic [127:0] data, logic [1:0] resp, bit last);
      axi_burst burst;
      int k;
      bit loose;
      bit any;
      bit ends;
      string expected;
      string first_expected;
      checks++;
      r_beat_count++;
      case (resp)
        RESP_OKAY: okay_beats++;
        RESP_SLVERR: slverr_beats++;
        RESP_DECERR: decerr_beats++;
        default: ;
      endcase
      if (r_queue[id].size() == 0) begin
        fail($sformatf("R id=%0d resp=%0d with no read outstanding on that id", id, resp));
        return;
      end
      if (packet_open_id >= 0 && packet_open_id != int'(id))
        fail($sformatf("R id=%0d interleaved inside a packet of id=%0d", id, packet_open_id));
      burst = r_queue[id][0];
      k = burst.next_beat;
      loose = lenient(burst);
      any = 1'b0;
      ends = 1'b0;
      first_expected = "";
      for (int v = 0; v < burst.variants; v++) begin
        if (burst.alive[v]) begin
          if (beat_fits(burst, v, k, data, resp, loose, expected)) begin
            any = 1'b1;
            if (beat_ends_packet(burst, v, k))
              ends = 1'b1;
          end
          else begin
            burst.alive[v] = 1'b0;
          end
          if (first_expected == "")
            first_expected = expected;
        end
      end
      if (!any) begin
        fail($sformatf("R beat %0d id=%0d resp=%0d data=%h, expected %s for %s", k, id, resp, data, first_expected, burst.describe()));
        for (int v = 0; v < burst.variants; v++)
          burst.alive[v] = 1'b1;
        ends = 1'b1;
      end
      if (last != (k == int'(burst.len)))
        fail($sformatf("RLAST=%0d on beat %0d of %s", last, k, burst.describe()));
      burst.next_beat++;
      if (k >= int'(burst.len)) begin
        void'(r_queue[id].pop_front());
        finish_read(burst);
      end
      packet_open_id = ends ? -1 : int'(id);
    endfunction

    function void finish_read(axi_burst burst);
      r_burst_count++;

      // a READ of a read ended by a link down may still be on its way to the far die
      if (lenient(burst))
        deferred_reads.push_back(burst);
      else
        release_read_packets(burst);
      free_lines(burst);
      foreach (reads_open[i]) begin
        if (reads_open[i] == burst) begin
          reads_open.delete(i);
          break;
        end
      end
    endfunction

    // READ_RESP cut on the link
    function void mark_cut(longint key);
      logic [47:0] address;
      foreach (reads_open[i]) begin
        for (int v = 0; v < reads_open[i].variants; v++) begin
          if (reads_open[i].outcome[v] == OUTCOME_HIT) begin
            for (int k = 0; k <= int'(reads_open[i].len); k++) begin
              address = beat_address(reads_open[i].addr, reads_open[i].len, reads_open[i].burst, k);
              if (line_key(reads_open[i].die[v], remote_address(reads_open[i], v, address)) == key)
                reads_open[i].cut_keys.push_back(key);
            end
          end
        end
      end
    endfunction

    // core reset
    function void abort_axi();
      axi_burst burst;
      while (b_queue.size() > 0) begin
        burst = b_queue.pop_front();
        for (int v = 0; v < burst.variants; v++)
          if (burst.outcome[v] == OUTCOME_HIT)
            apply_burst(burst, v, 1'b0);
        foreach (burst.entries[i])
          burst.entries[i].required = 1'b0;
        free_lines(burst);
      end
      for (int id = 0; id < 256; id++)
        r_queue[id].delete();
      while (reads_open.size() > 0) begin
        burst = reads_open.pop_front();
        aborted_reads.push_back(burst);
        free_lines(burst);
      end
      packet_open_id = -1;
    endfunction

    // bursts dropped before their AW or AR
    function void abort_unaccepted(axi_burst burst);
      free_lines(burst);
    endfunction

    // far completer
    function void far_write(longint key, logic [63:0] mask, line_t data);
      write_entry entry;
      int first_required;
      int chosen;
      logic [63:0] rest;
      int serial_seen;
      checks++;
      write_packets_matched++;
      if (!line_entries.exists(key) || line_entries[key].size() == 0) begin
        fail($sformatf("unexpected WRITE packet at the far die: key=%h mask=%h", key, mask));
        return;
      end
      first_required = -1;
      foreach (line_entries[key][i]) begin
        if (line_entries[key][i].required) begin
          first_required = i;
          break;
        end
      end

      // the first required entry, or an optional one ahead of it, takes the packet
      chosen = -1;
      for (int i = 0; i < line_entries[key].size(); i++) begin
        if (first_required >= 0 && i > first_required)
          break;
        entry = line_entries[key][i];
        if (packet_fits(entry, mask, data)) begin
          chosen = i;
          break;
        end
      end
      if (chosen < 0) begin
        entry = line_entries[key][first_required >= 0 ? first_required : 0];
        fail($sformatf("WRITE packet at the far die does not match: key=%h mask=%h data=%h, expected mask=%h data=%h (serial %0d)",
                       key, mask, data, entry.mask, entry.data, entry.serial));
        return;
      end
      for (int i = 0; i < chosen; i++)
        void'(line_entries[key].pop_front());

      // a packet may carry one expected run, part of one, or several of one burst
      rest = mask;
      serial_seen = line_entries[key][0].serial;
      while (rest != '0 || (mask == '0 && line_entries[key].size() > 0)) begin
        if (line_entries[key].size() == 0) begin
          fail($sformatf("WRITE packet at the far die carries bytes %h beyond the expected runs of line %h", rest, key));
          return;
        end
        entry = line_entries[key][0];
        if (entry.serial != serial_seen) begin
          fail($sformatf("WRITE packet at the far die mixes two bursts on line %h", key));
          return;
        end
        if ((rest & ~entry.mask) == '0) begin
          entry.mask = entry.mask & ~rest;
          rest = '0;
          if (entry.mask == '0)
            void'(line_entries[key].pop_front());
          if (mask == '0)
            break;
        end
        else if ((entry.mask & ~rest) == '0) begin
          rest = rest & ~entry.mask;
          void'(line_entries[key].pop_front());
        end
        else begin
          fail($sformatf("WRITE packet at the far die splits the runs of line %h badly: mask=%h, run=%h", key, mask, entry.mask));
          return;
        end
      end
    endfunction

    function bit packet_fits(write_entry entry, logic [63:0] mask, line_t data);
      logic [511:0] bits;
      logic [63:0] overlap;
      overlap = mask & entry.mask;
      if (overlap == '0 && !(mask == '0 && entry.mask == '0))
        return 1'b0;
      if ((mask & ~entry.mask) != '0 && (entry.mask & ~mask) != '0)
        return 1'b0;
      bits = bytes_to_bits(overlap);
      return (data & bits) == (entry.data & bits);
    endfunction

    function void far_read(longint key);
      checks++;
      read_packets_matched++;
      if (read_slots.exists(key)) begin
        foreach (read_slots[key][i]) begin
          if (read_slots[key][i].remaining > 0) begin
            read_slots[key][i].remaining--;
            return;
          end
        end
      end
      fail($sformatf("unexpected READ packet at the far die: key=%h", key));
    endfunction

    // nothing in flight
    function void settle_reads();
      while (deferred_reads.size() > 0)
        release_read_packets(deferred_reads.pop_front());
    endfunction

    // far die link down
    function int far_link_down();
      int acknowledged;
      acknowledged = 0;
      if (stable)
        fail("link went down while no disturbance was made");
      disturb();

      // READ packets of reads dropped at a core reset may arrive until now
      while (aborted_reads.size() > 0)
        release_read_packets(aborted_reads.pop_front());
      settle_reads();
      foreach (line_entries[key]) begin
        foreach (line_entries[key][i]) begin
          if (line_entries[key][i].acknowledged) begin
            acknowledged++;
            memory_apply(key, line_entries[key][i].mask, line_entries[key][i].data, 1'b0);
          end
        end
        line_entries[key].delete();
      end
      foreach (outbound[i])
        outbound[i].required = 1'b0;
      foreach (inbound[i])
        if ($time - inbound[i].sent < 64'd600)
          inbound[i].required = 1'b0;
      return acknowledged;
    endfunction

    function int missing_writes();
      int count;
      count = 0;
      foreach (line_entries[key])
        foreach (line_entries[key][i])
          if (line_entries[key][i].required)
            count++;
      return count;
    endfunction

    function void drop_optional_writes();
      write_entry kept[$];
      foreach (line_entries[key]) begin
        kept.delete();
        foreach (line_entries[key][i])
          if (line_entries[key][i].required)
            kept.push_back(line_entries[key][i]);
        line_entries[key] = kept;
      end
    endfunction

    // doorbells
    function void outbound_queued(logic [63:0] value);
      doorbell_entry entry;
      entry = new();
      entry.value = value;
      entry.required = stable;
      entry.sent = $time;
      outbound.push_back(entry);
    endfunction

    function void outbound_arrived(logic [63:0] value);
      checks++;
      while (outbound.size() > 0) begin
        if (outbound[0].value == value) begin
          void'(outbound.pop_front());
          outbound_matched++;
          return;
        end
        if (outbound[0].required) begin
          fail($sformatf("DOORBELL %h at the far die, expected %h first", value, outbound[0].value));
          void'(outbound.pop_front());
          return;
        end
        void'(outbound.pop_front());
      end
      fail($sformatf("unexpected DOORBELL %h at the far die", value));
    endfunction

    function void inbound_sent(logic [63:0] value);
      doorbell_entry entry;
      entry = new();
      entry.value = value;
      entry.required = stable || inbound_required_always;
      entry.sent = $time;
      inbound.push_back(entry);
    endfunction

    function void inbound_popped(logic [63:0] value);
      checks++;
      foreach (forbidden_inbound[i])
        if (forbidden_inbound[i] == value)
          fail($sformatf("doorbell %h sent without credit reached the mailbox", value));
      while (inbound.size() > 0) begin
        if (inbound[0].value == value) begin
          void'(inbound.pop_front());
          inbound_matched++;
          return;
        end
        if (inbound[0].required) begin
          fail($sformatf("inbound doorbell %h popped, expected %h first", value, inbound[0].value));
          void'(inbound.pop_front());
          return;
        end
        void'(inbound.pop_front());
      end
      fail($sformatf("inbound doorbell %h popped that was never sent", value));
    endfunction

    function int required_inbound();
      int count;
      count = 0;
      foreach (inbound[i])
        if (inbound[i].required)
          count++;
      return count;
    endfunction

    function int required_outbound();
      int count;
      count = 0;
      foreach (outbound[i])
        if (outbound[i].required)
          count++;
      return count;
    endfunction

    // mailboxes cleared
    function void mailboxes_cleared();
      outbound.delete();
      inbound.delete();
    endfunction
  endclass

  board_c board;

endpackage
