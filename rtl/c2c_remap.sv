module c2c_remap (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         table_write,
  input  logic [7:0]   table_index,
  input  logic [63:0]  table_entry,
  output logic         table_ready,
  output logic         request_enable,

  input  logic         write_lookup_valid,
  output logic         write_lookup_ready,
  input  logic [47:12] write_lookup_address,
  output logic         write_result_valid,
  output logic         write_result_hit,
  output logic [1:0]   write_result_die,
  output logic [15:0]  write_result_base,

  input  logic         read_lookup_valid,
  output logic         read_lookup_ready,
  input  logic [47:12] read_lookup_address,
  output logic         read_result_valid,
  output logic         read_result_hit,
  output logic [1:0]   read_result_die,
  output logic [15:0]  read_result_base
);

  typedef struct packed {
    logic [19:0] limit;
    logic [15:0] base;
    logic [7:0]  match;
    logic [1:0]  die;
    logic        permit;
    logic        valid;
  } entry_t;

  logic        clearing;
  logic [7:0]  clear_index;
  logic        table_store;
  logic [7:0]  store_index;
  logic [63:0] store_data;

  logic        write_issue;
  logic        write_fetched;
  logic        write_compare;
  logic        write_enable;
  logic [7:0]  write_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] write_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t      write_entry;

  logic        read_issue;
  logic        read_fetched;
  logic        read_compare;
  logic        read_enable;
  logic [7:0]  read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t      read_entry;

  // clear walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= 8'd0;
      table_ready <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255)
        table_ready <= 1'b1;
    end
  end

  assign clearing = ~table_ready;
  assign request_enable = table_ready;

  // table stores, the walk ahead of csr writes
  assign table_store = clearing | table_write;
  assign store_index = clearing ? clear_index : table_index;
  assign store_data = clearing ? 64'd0 : table_entry;

  assign write_lookup_ready = table_ready & ~table_write;
  assign read_lookup_ready = table_ready & ~table_write;

  // write table
  assign write_issue = write_lookup_valid & write_lookup_ready;
  assign write_enable = table_store | write_issue;
  assign write_address = table_store ? store_index : write_lookup_address[39:32];

  c2c_sram_256x64 u_remap_wr (
    .clk(clk),
    .enable(write_enable),
    .write(table_store),
    .address(write_address),
    .write_data(store_data),
    .read_data(write_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_fetched <= 1'b0;
      write_compare <= 1'b0;
      write_result_valid <= 1'b0;
    end else begin
      write_fetched <= write_issue;
      write_compare <= write_fetched;
      write_result_valid <= write_compare;
    end
  end

  // macro output registered before the compare
  always_ff @(posedge clk) begin
    if (write_fetched) begin
      write_entry.valid <= write_read_data[0];
      write_entry.permit <= write_read_data[2];
      write_entry.die <= write_read_data[4:3];
      write_entry.match <= write_read_data[12:5];
      write_entry.base <= write_read_data[28:13];
      write_entry.limit <= write_read_data[48:29];
    end
  end

  // the splitter holds the lookup address until the result, so it is not staged here
  always_ff @(posedge clk) begin
    if (write_compare)
      write_result_hit <= write_entry.valid & write_entry.permit & (write_entry.match == write_lookup_address[47:40]) & (write_lookup_address[31:12] < write_entry.limit);
  end

  assign write_result_die = write_entry.die;
  assign write_result_base = write_entry.base;

  // read table
  assign read_issue = read_lookup_valid & read_lookup_ready;
  assign read_enable = table_store | read_issue;
  assign read_address = table_store ? store_index : read_lookup_address[39:32];

  c2c_sram_256x64 u_remap_rd (
    .clk(clk),
    .enable(read_enable),
    .write(table_store),
    .address(read_address),
    .write_data(store_data),
    .read_data(read_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fetched <= 1'b0;
      read_compare <= 1'b0;
      read_result_valid <= 1'b0;
    end else begin
      read_fetched <= read_issue;
      read_compare <= read_fetched;
      read_result_valid <= read_compare;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fetched) begin
      read_entry.valid <= read_read_data[0];
      read_entry.permit <= read_read_data[1];
      read_entry.die <= read_read_data[4:3];
      read_entry.match <= read_read_data[12:5];
      read_entry.base <= read_read_data[28:13];
      read_entry.limit <= read_read_data[48:29];
    end
  end

  always_ff @(posedge clk) begin
    if (read_compare)
      read_result_hit <= read_entry.valid & read_entry.permit & (read_entry.match == read_lookup_address[47:40]) & (read_lookup_address[31:12] < read_entry.limit);
  end

  assign read_result_die = read_entry.die;
  assign read_result_base = read_entry.base;

endmodule
