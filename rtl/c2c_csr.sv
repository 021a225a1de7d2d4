module c2c_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        scan_en,

  input  logic        csr_request_toggle,
  input  logic        csr_request_write,
  input  logic [15:0] csr_request_address,
  input  logic [31:0] csr_request_data,
  output logic        csr_response_toggle,
  output logic        csr_response_error,
  output logic [31:0] csr_response_data,

  output logic        table_write,
  output logic [7:0]  table_index,
  output logic [63:0] table_entry,
  input  logic        table_ready,

  input  logic        link_active,
  input  logic        flush_request,
  input  logic [1:0]  link_epoch,
  output logic        retrain,
  input  logic [7:0]  rx_proto_error_total,
  input  logic [7:0]  tx_flushed_write_total,
  input  logic        dropped_response,
  input  logic        mailbox_error,
  input  logic        write_dropped,
  input  logic        okay_write_active,
  input  logic        link_was_active,

  output logic        mbox_out_write,
  output logic [63:0] mbox_out_data,
  input  logic [4:0]  mbox_out_count,
  input  logic [4:0]  mbox_out_credits,
  input  logic        mbox_out_ignored,
  output logic        mbox_in_pop,
  input  logic [63:0] mbox_in_data,
  input  logic [4:0]  mbox_in_count,
  output logic        irq_enable
);

  localparam logic [27:0] ID_BASE = 28'h0C2C000;
  localparam logic [3:0] REVISION = 4'h3;

  typedef enum int {
    REG_ID,
    REG_CONTROL,
    REG_STATUS,
    REG_PROTOCOL_ERRORS,
    REG_DROPPED_WRITES,
    REG_DROPPED_RESPONSES,
    REG_LINK_DOWNS,
    REG_REMAP_INDEX,
    REG_REMAP_DATA_LO,
    REG_REMAP_DATA_HI,
    REG_REMAP_WRITE,
    REG_MBOX_OUT_LO,
    REG_MBOX_OUT_HI,
    REG_MBOX_OUT_STATUS,
    REG_MBOX_IN_LO,
    REG_MBOX_IN_HI,
    REG_MBOX_IN_STATUS,
    REG_COUNT
  } register_t;

  // flat, since icarus takes no unpacked array parameter
  localparam logic [REG_COUNT*16-1:0] ADDRESS = {
    16'h058, 16'h054, 16'h050, 16'h048, 16'h044, 16'h040,
    16'h02C, 16'h028, 16'h024, 16'h020,
    16'h018, 16'h014, 16'h010, 16'h00C, 16'h008, 16'h004, 16'h000
  };

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ACCESS
  } csr_state_t;

  csr_state_t state;

  logic              request_synced;
  logic              request_new;
  logic              complete;
  logic              access_clk;
  logic              access_write;
  logic [15:0]       access_address;
  logic [31:0]       access_data;
  logic [REG_COUNT-1:0] select;
  logic              known;
  logic [31:0]       read_value;
  logic [3:0]        revision;
  logic              response_clk;

  logic              write_access;
  logic              remap_low_clk;
  logic              remap_high_clk;
  logic              out_low_clk;
  logic [31:0]       remap_low;
  logic [31:0]       remap_high;
  logic [31:0]       out_low;

  logic [7:0]        rx_error_seen;
  logic [7:0]        flushed_write_seen;
  logic              flush_previous;
  logic              write_drops_pending;
  logic [7:0]        rx_error_delta;
  logic [7:0]        flushed_write_delta;
  logic [8:0]        protocol_step;
  logic [8:0]        write_step;
  logic              response_step;
  logic              link_down_step;
  logic [15:0]       protocol_errors;
  logic [15:0]       dropped_writes;
  logic [15:0]       dropped_responses;
  logic [15:0]       link_downs;

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [8:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {8'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // core half of the handshake, cleared by either reset
  c2c_sync u_request_sync (
    .clk(clk),
    .d(csr_request_toggle),
    .q(request_synced)
  );

  assign request_new = (state == IDLE) & (request_synced != csr_response_toggle);
  assign complete = (state == ACCESS) & table_ready;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      state <= IDLE;
      csr_response_toggle <= 1'b0;
    end else begin
      if (request_new)
        state <= DECODE;
      else if (state == DECODE)
        state <= ACCESS;
      else if (complete) begin
        state <= IDLE;
        csr_response_toggle <= ~csr_response_toggle;
      end
    end
  end

  // request capture
  c2c_clock_gate u_access_gate (
    .clk(clk),
    .enable(request_new),
    .scan_en(scan_en),
    .gclk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= csr_request_write;
    access_address <= csr_request_address;
    access_data <= csr_request_data;
  end

  // metal revision, one tie pair a bit
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_revision
    c2c_revision_bit #(
      .VALUE(REVISION[bit_index])
    ) u_revision_bit (
      .value(revision[bit_index])
    );
  end

  // address decode
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      for (int index = 0; index < REG_COUNT; index++)
        select[index] <= (access_address == ADDRESS[index*16 +: 16]);
    end
  end

  assign known = |select;

  // read data
  always_comb begin
    read_value = 32'd0;
    if (select[REG_ID])
      read_value = read_value | {ID_BASE, revision};
    if (select[REG_CONTROL])
      read_value = read_value | {30'd0, irq_enable, 1'b0};
    if (select[REG_STATUS])
      read_value = read_value | {27'd0, write_drops_pending, link_epoch, table_ready, link_active};
    if (select[REG_PROTOCOL_ERRORS])
      read_value = read_value | {16'd0, protocol_errors};
    if (select[REG_DROPPED_WRITES])
      read_value = read_value | {16'd0, dropped_writes};
    if (select[REG_DROPPED_RESPONSES])
      read_value = read_value | {16'd0, dropped_responses};
    if (select[REG_LINK_DOWNS])
      read_value = read_value | {16'd0, link_downs};
    if (select[REG_REMAP_INDEX])
      read_value = read_value | {24'd0, table_index};
    if (select[REG_REMAP_DATA_LO])
      read_value = read_value | remap_low;
    if (select[REG_REMAP_DATA_HI])
      read_value = read_value | remap_high;
    if (select[REG_MBOX_OUT_LO])
      read_value = read_value | out_low;
    if (select[REG_MBOX_OUT_STATUS])
      read_value = read_value | {15'd0, mbox_out_ignored, 3'd0, mbox_out_credits, 3'd0, mbox_out_count};
    if (select[REG_MBOX_IN_LO])
      read_value = read_value | mbox_in_data[31:0];
    if (select[REG_MBOX_IN_HI])
      read_value = read_value | mbox_in_data[63:32];
    if (select[REG_MBOX_IN_STATUS])
      read_value = read_value | {27'd0, mbox_in_count};
  end

  c2c_clock_gate u_response_gate (
    .clk(clk),
    .enable(complete),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    csr_response_error <= ~known;
    csr_response_data <= access_write ? 32'd0 : read_value;
  end

  // in shift scan_en opens every clock gate, so the word takes its inputs at each edge while
  // nothing crosses, and the check skips those edges as it skips a reset seen at one edge
  response_word_stable: assert property (@(posedge clk) disable iff (!handshake_rst_n)
    !$past(handshake_rst_n)
      || $past(scan_en)
      || ({csr_response_error, csr_response_data} == $past({csr_response_error, csr_response_data}))
      || (csr_response_toggle != $past(csr_response_toggle)))
    else $error("CSR response word changed while its toggle was crossing");

  // register writes
  assign write_access = complete & access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      table_index <= 8'd0;
    end else begin
      if (write_access && select[REG_CONTROL])
        irq_enable <= access_data[1];
      if (write_access && select[REG_REMAP_INDEX])
        table_index <= access_data[7:0];
    end
  end

  c2c_clock_gate u_remap_low_gate (
    .clk(clk),
    .enable((write_access & select[REG_REMAP_DATA_LO]) | ~rst_n),
    .scan_en(scan_en),
    .gclk(remap_low_clk)
  );

  c2c_clock_gate u_remap_high_gate (
    .clk(clk),
    .enable((write_access & select[REG_REMAP_DATA_HI]) | ~rst_n),
    .scan_en(scan_en),
    .gclk(remap_high_clk)
  );

  c2c_clock_gate u_out_low_gate (
    .clk(clk),
    .enable((write_access & select[REG_MBOX_OUT_LO]) | ~rst_n),
    .scan_en(scan_en),
    .gclk(out_low_clk)
  );

  always_ff @(posedge remap_low_clk) begin
    remap_low <= rst_n ? access_data : 32'd0;
  end

  always_ff @(posedge remap_high_clk) begin
    remap_high <= rst_n ? access_data : 32'd0;
  end

  always_ff @(posedge out_low_clk) begin
    out_low <= rst_n ? access_data : 32'd0;
  end

  assign table_entry = {remap_high, remap_low};
  assign mbox_out_data = {access_data, out_low};

  // pulses to other units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      retrain <= 1'b0;
      mbox_out_write <= 1'b0;
      mbox_in_pop <= 1'b0;
    end else begin
      table_write <= write_access & select[REG_REMAP_WRITE];
      retrain <= write_access & select[REG_CONTROL] & access_data[0];
      mbox_out_write <= write_access & select[REG_MBOX_OUT_HI];
      mbox_in_pop <= complete & ~access_write & select[REG_MBOX_IN_HI];
    end
  end

  // counter steps; a flush already pending when the core reset ends is not counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_error_seen <= 8'd0;
      flushed_write_seen <= 8'd0;
      flush_previous <= 1'b1;
    end else begin
      rx_error_seen <= rx_proto_error_total;
      flushed_write_seen <= tx_flushed_write_total;
      flush_previous <= flush_request;
    end
  end

  assign rx_error_delta = rx_proto_error_total - rx_error_seen;
  assign flushed_write_delta = tx_flushed_write_total - flushed_write_seen;

  // write drops pending: a flush, or an okay write burst that drops its packets while the link is down.
  // It is made of registers only, one cycle behind flush_request and link_active, so that spare gates
  // can build it. The count lags it by a few cycles, which the ring's spacing of accesses covers.
  assign write_drops_pending = flush_previous | (~link_was_active & okay_write_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_step <= 9'd0;
      write_step <= 9'd0;
      response_step <= 1'b0;
      link_down_step <= 1'b0;
    end else begin
      protocol_step <= 9'(rx_error_delta) + 9'(mailbox_error);
      write_step <= 9'(flushed_write_delta) + 9'(write_dropped);
      response_step <= dropped_response;
      link_down_step <= flush_request & ~flush_previous;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_errors <= 16'd0;
      dropped_writes <= 16'd0;
      dropped_responses <= 16'd0;
      link_downs <= 16'd0;
    end else begin
      protocol_errors <= saturate(protocol_errors, protocol_step);
      dropped_writes <= saturate(dropped_writes, write_step);
      dropped_responses <= saturate(dropped_responses, 9'(response_step));
      link_downs <= saturate(link_downs, 9'(link_down_step));
    end
  end

endmodule
