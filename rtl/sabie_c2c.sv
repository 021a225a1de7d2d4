module sabie_c2c #(
  parameter int READ_TAGS = 32
) (
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         rx_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,

  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         rx_rst_n,
  input  logic         ring_rst_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awid,
  input  logic [47:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic [2:0]   s_axi_awprot,

  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,

  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_arid,
  input  logic [47:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic [2:0]   s_axi_arprot,

  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [7:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,

  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,

  output logic         mbox_irq,

  output logic [127:0] phy_tx_data,
  input  logic [127:0] phy_rx_data,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data
);

  // eight rows of spare clusters, one every 24 um or less along each row
  localparam int SPARE_CLUSTERS = 32;

  // clocks
  logic core_clock;
  logic link_clock;
  logic rx_clock;
  logic ring_clock;

  c2c_occ u_occ_a (
    .func_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk(core_clock)
  );

  c2c_occ u_occ_b (
    .func_clk(link_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk(link_clock)
  );

  c2c_clock_mux u_rx_test_mux (
    .clk0(rx_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk(rx_clock)
  );

  c2c_clock_mux u_ring_test_mux (
    .clk0(ring_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk(ring_clock)
  );

  // reset synchronizers
  logic reset_core_core_n;
  logic reset_core_link_n;
  logic reset_core_rx_n;
  logic reset_transmit_core_n;
  logic reset_transmit_link_n;
  logic reset_receive_rx_n;
  logic reset_receive_core_n;
  logic reset_link_core_n;
  logic reset_link_link_n;
  logic reset_link_rx_n;
  logic reset_csr_core_n;
  logic reset_csr_ring_n;
  logic reset_ring_ring_n;

  c2c_reset_sync u_reset_core_core (
    .clk(core_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_core_core_n)
  );

  c2c_reset_sync u_reset_core_link (
    .clk(link_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_core_link_n)
  );

  c2c_reset_sync u_reset_core_rx (
    .clk(rx_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_core_rx_n)
  );

  c2c_reset_sync u_reset_transmit_core (
    .clk(core_clock),
    .arst_n(core_rst_n & link_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_transmit_core_n)
  );

  c2c_reset_sync u_reset_transmit_link (
    .clk(link_clock),
    .arst_n(core_rst_n & link_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_transmit_link_n)
  );

  c2c_reset_sync u_reset_receive_rx (
    .clk(rx_clock),
    .arst_n(core_rst_n & rx_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_receive_rx_n)
  );

  c2c_reset_sync u_reset_receive_core (
    .clk(core_clock),
    .arst_n(core_rst_n & rx_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_receive_core_n)
  );

  c2c_reset_sync u_reset_link_core (
    .clk(core_clock),
    .arst_n(core_rst_n & link_rst_n & rx_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_link_core_n)
  );

  c2c_reset_sync u_reset_link_link (
    .clk(link_clock),
    .arst_n(core_rst_n & link_rst_n & rx_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_link_link_n)
  );

  c2c_reset_sync u_reset_link_rx (
    .clk(rx_clock),
    .arst_n(core_rst_n & link_rst_n & rx_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_link_rx_n)
  );

  c2c_reset_sync u_reset_csr_core (
    .clk(core_clock),
    .arst_n(core_rst_n & ring_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_csr_core_n)
  );

  c2c_reset_sync u_reset_csr_ring (
    .clk(ring_clock),
    .arst_n(core_rst_n & ring_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_csr_ring_n)
  );

  c2c_reset_sync u_reset_ring_ring (
    .clk(ring_clock),
    .arst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(reset_ring_ring_n)
  );

  // scan chains are stitched by the flow
  assign scan_out = 16'd0;

  // request path
  logic         request_enable;

  logic         aw_valid;
  logic         aw_ready;
  logic [7:0]   aw_id;
  logic [47:4]  aw_addr;
  logic [7:0]   aw_len;
  logic [2:0]   aw_size;
  logic [1:0]   aw_burst;

  logic         w_valid;
  logic         w_ready;
  logic [127:0] w_data;
  logic [15:0]  w_strb;

  logic         b_valid;
  logic         b_ready;
  logic [7:0]   b_id;
  logic [1:0]   b_resp;

  logic         ar_valid;
  logic         ar_ready;
  logic [7:0]   ar_id;
  logic [47:4]  ar_addr;
  logic [7:0]   ar_len;
  logic [2:0]   ar_size;
  logic [1:0]   ar_burst;

  logic         r_valid;
  logic         r_ready;
  logic [7:0]   r_id;
  logic [127:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;

  logic         table_write;
  logic [7:0]   table_index;
  logic [63:0]  table_entry;
  logic         table_ready;

  logic         write_lookup_valid;
  logic         write_lookup_ready;
  logic [47:12] write_lookup_address;
  logic         write_result_valid;
  logic         write_result_hit;
  logic [1:0]   write_result_die;
  logic [15:0]  write_result_base;

  logic         read_lookup_valid;
  logic         read_lookup_ready;
  logic [47:12] read_lookup_address;
  logic         read_result_valid;
  logic         read_result_hit;
  logic [1:0]   read_result_die;
  logic [15:0]  read_result_base;

  logic         alloc_valid;
  logic         alloc_ready;
  logic [7:0]   alloc_id;
  logic [1:0]   alloc_first;
  logic [1:0]   alloc_count;
  logic         alloc_last;
  logic         alloc_error;
  logic [1:0]   alloc_resp;
  logic [4:0]   alloc_tag;
  logic [1:0]   alloc_epoch;

  logic         write_packet_valid;
  logic         write_packet_ready;
  logic [1:0]   write_packet_die;
  logic [47:6]  write_packet_address;
  logic [63:0]  write_packet_mask;
  logic [511:0] write_packet_data;
  logic         write_queued;
  logic         write_dropped;

  logic         read_packet_valid;
  logic         read_packet_ready;
  logic [1:0]   read_packet_die;
  logic [47:6]  read_packet_address;
  logic [4:0]   read_packet_tag;
  logic [1:0]   read_packet_epoch;

  logic         doorbell_valid;
  logic         doorbell_ready;
  logic [63:0]  doorbell_data;

  logic         txf_write;
  logic [127:0] txf_data;
  logic         txf_commit;
  logic         txf_rewind;
  logic [7:0]   txf_free;
  logic         txf_settled;

  // response path
  logic         rxf_valid;
  logic [127:0] rxf_data;
  logic         rxf_ready;
  logic         rxf_empty;
  logic         rxf_settled;

  logic         resp_write;
  logic [4:0]   resp_tag;
  logic [1:0]   resp_beat;
  logic [127:0] resp_data;
  logic [4:0]   resp_lookup_tag;
  logic [1:0]   resp_lookup_epoch;
  logic         resp_lookup_match;
  logic         resp_done;
  logic [4:0]   resp_done_tag;
  logic [1:0]   resp_done_resp;

  logic         retbuf_read;
  logic [4:0]   retbuf_tag;
  logic [1:0]   retbuf_beat;
  logic [127:0] retbuf_data;

  logic         inbound_valid;
  logic [63:0]  inbound_data;
  logic         inbound_full;

  logic         credit_pop;
  logic         doorbell_grant;
  logic [7:0]   doorbell_credit_total;
  logic         dropped_response;
  logic         mailbox_error;
  logic         mailbox_overflow;

  // link units
  logic         link_active;
  logic         flush_request;
  logic         okay_write_active;
  logic         link_was_active;
  logic         core_flushed;
  logic         request_flushed;
  logic         dispatch_flushed;
  logic         tracker_flushed;
  logic         retrain;
  logic [7:0]   rx_proto_error_total;
  logic [7:0]   tx_flushed_write_total;

  logic         session_up;
  logic         session_train;
  logic         session_flush;
  logic         locked_bit;
  logic         train_sent;
  logic         tx_drained;
  logic         flushed_write;
  logic         cut_write;
  logic         delivered_doorbell;
  logic [4:0]   doorbells_delivered;
  logic [7:0]   pop_total;
  logic [7:0]   grant_total;
  logic [7:0]   far_credit_total;

  logic         rx_enable;
  logic         locked;
  logic         lock_lost;
  logic         far_running;
  logic         far_locked;
  logic         down_event;
  logic         proto_error;
  logic [7:0]   received_flit_credits;
  logic [7:0]   received_doorbell_credits;

  logic         txf_read_valid;
  logic [127:0] txf_read_data;
  logic         txf_read_ready;
  logic         txf_read_empty;

  logic [127:0] aligned_data;
  logic         aligned_marker;
  logic         aligned_filler;
  logic         aligned_high;
  logic         aligned_low;

  logic         rxf_write;
  logic [127:0] rxf_write_data;
  logic         rxf_commit;
  logic         rxf_rewind;

  // fifo macro pins
  logic         txf_mem_write_enable;
  logic [6:0]   txf_mem_write_address;
  logic [127:0] txf_mem_write_data;
  logic         txf_mem_read_enable;
  logic [6:0]   txf_mem_read_address;
  logic [127:0] txf_mem_read_data;

  logic         rxf_mem_write_enable;
  logic [6:0]   rxf_mem_write_address;
  logic [127:0] rxf_mem_write_data;
  logic         rxf_mem_read_enable;
  logic [6:0]   rxf_mem_read_address;
  logic [127:0] rxf_mem_read_data;

  // ring and registers
  logic         csr_request_toggle;
  logic         csr_request_write;
  logic [15:0]  csr_request_address;
  logic [31:0]  csr_request_data;
  logic         csr_response_toggle;
  logic         csr_response_error;
  logic [31:0]  csr_response_data;

  logic         mbox_out_write;
  logic [63:0]  mbox_out_data;
  logic [4:0]   mbox_out_count;
  logic [4:0]   mbox_out_credits;
  logic         mbox_out_ignored;
  logic         mbox_in_pop;
  logic [63:0]  mbox_in_data;
  logic [4:0]   mbox_in_count;
  logic         irq_enable;
  logic [1:0]   link_epoch;

  // axi slave
  c2c_axi_slave u_axi_slave (
    .clk(core_clock),
    .rst_n(reset_core_core_n),
    .scan_en(scan_en),
    .request_enable(request_enable),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awid(s_axi_awid),
    .s_axi_awaddr(s_axi_awaddr[47:4]),
    .s_axi_awlen(s_axi_awlen),
    .s_axi_awsize(s_axi_awsize),
    .s_axi_awburst(s_axi_awburst),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bid(s_axi_bid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_arid(s_axi_arid),
    .s_axi_araddr(s_axi_araddr[47:4]),
    .s_axi_arlen(s_axi_arlen),
    .s_axi_arsize(s_axi_arsize),
    .s_axi_arburst(s_axi_arburst),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rid(s_axi_rid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rlast(s_axi_rlast),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_id(aw_id),
    .aw_addr(aw_addr),
    .aw_len(aw_len),
    .aw_size(aw_size),
    .aw_burst(aw_burst),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strb(w_strb),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_id(b_id),
    .b_resp(b_resp),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_id(ar_id),
    .ar_addr(ar_addr),
    .ar_len(ar_len),
    .ar_size(ar_size),
    .ar_burst(ar_burst),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_id(r_id),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last)
  );

  // burst splitter
  c2c_burst_split u_burst_split (
    .clk(core_clock),
    .rst_n(reset_core_core_n),
    .scan_en(scan_en),
    .link_active(link_active),
    .flush_request(flush_request),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_id(aw_id),
    .aw_addr(aw_addr),
    .aw_len(aw_len),
    .aw_size(aw_size),
    .aw_burst(aw_burst),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strb(w_strb),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_id(b_id),
    .b_resp(b_resp),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_id(ar_id),
    .ar_addr(ar_addr),
    .ar_len(ar_len),
    .ar_size(ar_size),
    .ar_burst(ar_burst),
    .write_lookup_valid(write_lookup_valid),
    .write_lookup_ready(write_lookup_ready),
    .write_lookup_address(write_lookup_address),
    .write_result_valid(write_result_valid),
    .write_result_hit(write_result_hit),
    .write_result_die(write_result_die),
    .write_result_base(write_result_base),
    .read_lookup_valid(read_lookup_valid),
    .read_lookup_ready(read_lookup_ready),
    .read_lookup_address(read_lookup_address),
    .read_result_valid(read_result_valid),
    .read_result_hit(read_result_hit),
    .read_result_die(read_result_die),
    .read_result_base(read_result_base),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_id(alloc_id),
    .alloc_first(alloc_first),
    .alloc_count(alloc_count),
    .alloc_last(alloc_last),
    .alloc_error(alloc_error),
    .alloc_resp(alloc_resp),
    .alloc_tag(alloc_tag),
    .alloc_epoch(alloc_epoch),
    .write_packet_valid(write_packet_valid),
    .write_packet_ready(write_packet_ready),
    .write_packet_die(write_packet_die),
    .write_packet_address(write_packet_address),
    .write_packet_mask(write_packet_mask),
    .write_packet_data(write_packet_data),
    .write_queued(write_queued),
    .write_dropped(write_dropped),
    .read_packet_valid(read_packet_valid),
    .read_packet_ready(read_packet_ready),
    .read_packet_die(read_packet_die),
    .read_packet_address(read_packet_address),
    .read_packet_tag(read_packet_tag),
    .read_packet_epoch(read_packet_epoch),
    .okay_write_active(okay_write_active)
  );

  // window tables
  c2c_remap u_remap (
    .clk(core_clock),
    .rst_n(reset_core_core_n),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .table_ready(table_ready),
    .request_enable(request_enable),
    .write_lookup_valid(write_lookup_valid),
    .write_lookup_ready(write_lookup_ready),
    .write_lookup_address(write_lookup_address),
    .write_result_valid(write_result_valid),
    .write_result_hit(write_result_hit),
    .write_result_die(write_result_die),
    .write_result_base(write_result_base),
    .read_lookup_valid(read_lookup_valid),
    .read_lookup_ready(read_lookup_ready),
    .read_lookup_address(read_lookup_address),
    .read_result_valid(read_result_valid),
    .read_result_hit(read_result_hit),
    .read_result_die(read_result_die),
    .read_result_base(read_result_base)
  );

  // packetizer
  c2c_tx_packetizer u_tx_packetizer (
    .clk(core_clock),
    .rst_n(reset_core_core_n),
    .scan_en(scan_en),
    .link_active(link_active),
    .flush_request(flush_request),
    .request_flushed(request_flushed),
    .write_packet_valid(write_packet_valid),
    .write_packet_ready(write_packet_ready),
    .write_packet_die(write_packet_die),
    .write_packet_address(write_packet_address),
    .write_packet_mask(write_packet_mask),
    .write_packet_data(write_packet_data),
    .write_queued(write_queued),
    .write_dropped(write_dropped),
    .read_packet_valid(read_packet_valid),
    .read_packet_ready(read_packet_ready),
    .read_packet_die(read_packet_die),
    .read_packet_address(read_packet_address),
    .read_packet_tag(read_packet_tag),
    .read_packet_epoch(read_packet_epoch),
    .doorbell_valid(doorbell_valid),
    .doorbell_ready(doorbell_ready),
    .doorbell_data(doorbell_data),
    .txf_write(txf_write),
    .txf_data(txf_data),
    .txf_commit(txf_commit),
    .txf_rewind(txf_rewind),
    .txf_free(txf_free)
  );

  // transmit fifo
  c2c_async_fifo u_tx_fifo (
    .write_clk(core_clock),
    .write_rst_n(reset_transmit_core_n),
    .write(txf_write),
    .write_data(txf_data),
    .write_commit(txf_commit),
    .write_rewind(txf_rewind),
    .write_free(txf_free),
    .write_settled(txf_settled),
    .read_clk(link_clock),
    .read_rst_n(reset_transmit_link_n),
    .read_valid(txf_read_valid),
    .read_data(txf_read_data),
    .read_ready(txf_read_ready),
    .read_empty(txf_read_empty),
    .scan_en(scan_en),
    .mem_write_enable(txf_mem_write_enable),
    .mem_write_address(txf_mem_write_address),
    .mem_write_data(txf_mem_write_data),
    .mem_read_enable(txf_mem_read_enable),
    .mem_read_address(txf_mem_read_address),
    .mem_read_data(txf_mem_read_data)
  );

  c2c_sram_128x64_2clk u_txfifo_lo (
    .write_clk(core_clock),
    .write_enable(txf_mem_write_enable),
    .write_address(txf_mem_write_address),
    .write_data(txf_mem_write_data[63:0]),
    .read_clk(link_clock),
    .read_enable(txf_mem_read_enable),
    .read_address(txf_mem_read_address),
    .read_data(txf_mem_read_data[63:0])
  );

  c2c_sram_128x64_2clk u_txfifo_hi (
    .write_clk(core_clock),
    .write_enable(txf_mem_write_enable),
    .write_address(txf_mem_write_address),
    .write_data(txf_mem_write_data[127:64]),
    .read_clk(link_clock),
    .read_enable(txf_mem_read_enable),
    .read_address(txf_mem_read_address),
    .read_data(txf_mem_read_data[127:64])
  );

  // link control
  c2c_link_ctrl u_link_ctrl (
    .core_clk(core_clock),
    .core_rst_n(reset_link_core_n),
    .core_total_rst_n(reset_core_core_n),
    .credit_pop(credit_pop),
    .doorbell_grant(doorbell_grant),
    .core_flushed(core_flushed),
    .retrain(retrain),
    .mailbox_overflow(mailbox_overflow),
    .link_active(link_active),
    .flush_request(flush_request),
    .doorbell_credit_total(doorbell_credit_total),
    .rx_proto_error_total(rx_proto_error_total),
    .tx_flushed_write_total(tx_flushed_write_total),
    .doorbells_delivered(doorbells_delivered),
    .link_clk(link_clock),
    .link_rst_n(reset_link_link_n),
    .link_total_rst_n(reset_core_link_n),
    .train_sent(train_sent),
    .tx_drained(tx_drained),
    .flushed_write(flushed_write),
    .cut_write(cut_write),
    .delivered_doorbell(delivered_doorbell),
    .session_up(session_up),
    .session_train(session_train),
    .session_flush(session_flush),
    .locked_bit(locked_bit),
    .pop_total(pop_total),
    .grant_total(grant_total),
    .far_credit_total(far_credit_total),
    .rx_clk(rx_clock),
    .rx_rst_n(reset_link_rx_n),
    .rx_total_rst_n(reset_core_rx_n),
    .locked(locked),
    .lock_lost(lock_lost),
    .far_locked(far_locked),
    .down_event(down_event),
    .proto_error(proto_error),
    .received_flit_credits(received_flit_credits),
    .received_doorbell_credits(received_doorbell_credits),
    .rx_fifo_settled(rxf_settled),
    .rx_enable(rx_enable)
  );

  // the flush reports of the core units are combined in a register, so that
  // link control synchronizes a single flop
  always_ff @(posedge core_clock) begin
    if (!reset_link_core_n)
      core_flushed <= 1'b0;
    else
      core_flushed <= request_flushed & txf_settled & dispatch_flushed & tracker_flushed;
  end

  // transmitter
  c2c_tx_link u_tx_link (
    .clk(link_clock),
    .rst_n(reset_transmit_link_n),
    .report_rst_n(reset_core_link_n),
    .session_up(session_up),
    .session_train(session_train),
    .session_flush(session_flush),
    .locked_bit(locked_bit),
    .train_sent(train_sent),
    .tx_drained(tx_drained),
    .flushed_write(flushed_write),
    .cut_write(cut_write),
    .delivered_doorbell(delivered_doorbell),
    .pop_total(pop_total),
    .grant_total(grant_total),
    .far_credit_total(far_credit_total),
    .txf_read_valid(txf_read_valid),
    .txf_read_data(txf_read_data),
    .txf_read_ready(txf_read_ready),
    .txf_read_empty(txf_read_empty),
    .phy_tx_data(phy_tx_data)
  );

  // receiver
  c2c_rx_align u_rx_align (
    .clk(rx_clock),
    .rst_n(reset_link_rx_n),
    .phy_rx_data(phy_rx_data),
    .rx_enable(rx_enable),
    .far_running(far_running),
    .aligned_data(aligned_data),
    .aligned_marker(aligned_marker),
    .aligned_filler(aligned_filler),
    .aligned_high(aligned_high),
    .aligned_low(aligned_low),
    .locked(locked),
    .lock_lost(lock_lost)
  );

  c2c_rx_parser u_rx_parser (
    .clk(rx_clock),
    .rst_n(reset_link_rx_n),
    .rx_enable(rx_enable),
    .locked(locked),
    .aligned_data(aligned_data),
    .aligned_marker(aligned_marker),
    .aligned_filler(aligned_filler),
    .aligned_high(aligned_high),
    .aligned_low(aligned_low),
    .far_running(far_running),
    .far_locked(far_locked),
    .down_event(down_event),
    .proto_error(proto_error),
    .received_flit_credits(received_flit_credits),
    .received_doorbell_credits(received_doorbell_credits),
    .rxf_write(rxf_write),
    .rxf_write_data(rxf_write_data),
    .rxf_commit(rxf_commit),
    .rxf_rewind(rxf_rewind)
  );

  // receive fifo
  c2c_async_fifo u_rx_fifo (
    .write_clk(rx_clock),
    .write_rst_n(reset_receive_rx_n),
    .write(rxf_write),
    .write_data(rxf_write_data),
    .write_commit(rxf_commit),
    .write_rewind(rxf_rewind),
    .write_free(),
    .write_settled(rxf_settled),
    .read_clk(core_clock),
    .read_rst_n(reset_receive_core_n),
    .read_valid(rxf_valid),
    .read_data(rxf_data),
    .read_ready(rxf_ready),
    .read_empty(rxf_empty),
    .scan_en(scan_en),
    .mem_write_enable(rxf_mem_write_enable),
    .mem_write_address(rxf_mem_write_address),
    .mem_write_data(rxf_mem_write_data),
    .mem_read_enable(rxf_mem_read_enable),
    .mem_read_address(rxf_mem_read_address),
    .mem_read_data(rxf_mem_read_data)
  );

  c2c_sram_128x64_2clk u_rxfifo_lo (
    .write_clk(rx_clock),
    .write_enable(rxf_mem_write_enable),
    .write_address(rxf_mem_write_address),
    .write_data(rxf_mem_write_data[63:0]),
    .read_clk(core_clock),
    .read_enable(rxf_mem_read_enable),
    .read_address(rxf_mem_read_address),
    .read_data(rxf_mem_read_data[63:0])
  );

  c2c_sram_128x64_2clk u_rxfifo_hi (
    .write_clk(rx_clock),
    .write_enable(rxf_mem_write_enable),
    .write_address(rxf_mem_write_address),
    .write_data(rxf_mem_write_data[127:64]),
    .read_clk(core_clock),
    .read_enable(rxf_mem_read_enable),
    .read_address(rxf_mem_read_address),
    .read_data(rxf_mem_read_data[127:64])
  );

  // dispatcher
  c2c_rx_dispatch u_rx_dispatch (
    .clk(core_clock),
    .rst_n(reset_receive_core_n),
    .flush_request(flush_request),
    .dispatch_flushed(dispatch_flushed),
    .rxf_valid(rxf_valid),
    .rxf_data(rxf_data),
    .rxf_ready(rxf_ready),
    .rxf_empty(rxf_empty),
    .credit_pop(credit_pop),
    .resp_lookup_tag(resp_lookup_tag),
    .resp_lookup_epoch(resp_lookup_epoch),
    .resp_lookup_match(resp_lookup_match),
    .resp_write(resp_write),
    .resp_tag(resp_tag),
    .resp_beat(resp_beat),
    .resp_data(resp_data),
    .resp_done(resp_done),
    .resp_done_tag(resp_done_tag),
    .resp_done_resp(resp_done_resp),
    .inbound_valid(inbound_valid),
    .inbound_data(inbound_data),
    .inbound_full(inbound_full),
    .dropped_response(dropped_response),
    .mailbox_error(mailbox_error),
    .mailbox_overflow(mailbox_overflow)
  );

  // read tags
  c2c_tag_tracker #(
    .READ_TAGS(READ_TAGS)
  ) u_tag_tracker (
    .clk(core_clock),
    .rst_n(reset_core_core_n),
    .scan_en(scan_en),
    .flush_request(flush_request),
    .tracker_flushed(tracker_flushed),
    .link_epoch(link_epoch),
    .alloc_valid(alloc_valid),
    .alloc_id(alloc_id),
    .alloc_first(alloc_first),
    .alloc_count(alloc_count),
    .alloc_last(alloc_last),
    .alloc_error(alloc_error),
    .alloc_resp(alloc_resp),
    .alloc_ready(alloc_ready),
    .alloc_tag(alloc_tag),
    .alloc_epoch(alloc_epoch),
    .resp_lookup_tag(resp_lookup_tag),
    .resp_lookup_epoch(resp_lookup_epoch),
    .resp_lookup_match(resp_lookup_match),
    .resp_done(resp_done),
    .resp_done_tag(resp_done_tag),
    .resp_done_resp(resp_done_resp),
    .retbuf_read(retbuf_read),
    .retbuf_tag(retbuf_tag),
    .retbuf_beat(retbuf_beat),
    .retbuf_data(retbuf_data),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_id(r_id),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last)
  );

  c2c_return_buffer u_return_buffer (
    .clk(core_clock),
    .resp_write(resp_write),
    .resp_tag(resp_tag),
    .resp_beat(resp_beat),
    .resp_data(resp_data),
    .retbuf_read(retbuf_read),
    .retbuf_tag(retbuf_tag),
    .retbuf_beat(retbuf_beat),
    .retbuf_data(retbuf_data)
  );

  // doorbells
  c2c_mailbox u_mailbox (
    .clk(core_clock),
    .rst_n(reset_core_core_n),
    .scan_en(scan_en),
    .link_active(link_active),
    .flush_request(flush_request),
    .mbox_out_write(mbox_out_write),
    .mbox_out_data(mbox_out_data),
    .mbox_out_count(mbox_out_count),
    .mbox_out_credits(mbox_out_credits),
    .mbox_out_ignored(mbox_out_ignored),
    .doorbell_valid(doorbell_valid),
    .doorbell_ready(doorbell_ready),
    .doorbell_data(doorbell_data),
    .doorbell_credit_total(doorbell_credit_total),
    .doorbells_delivered(doorbells_delivered),
    .inbound_valid(inbound_valid),
    .inbound_data(inbound_data),
    .inbound_full(inbound_full),
    .mbox_in_pop(mbox_in_pop),
    .mbox_in_data(mbox_in_data),
    .mbox_in_count(mbox_in_count),
    .doorbell_grant(doorbell_grant),
    .irq_enable(irq_enable),
    .mbox_irq(mbox_irq),
    .link_was_active(link_was_active)
  );

  // register ring
  c2c_ring_node u_ring_node (
    .clk(ring_clock),
    .rst_n(reset_ring_ring_n),
    .handshake_rst_n(reset_csr_ring_n),
    .core_domain_rst_n(reset_core_core_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .csr_request_toggle(csr_request_toggle),
    .csr_request_write(csr_request_write),
    .csr_request_address(csr_request_address),
    .csr_request_data(csr_request_data),
    .csr_response_toggle(csr_response_toggle),
    .csr_response_error(csr_response_error),
    .csr_response_data(csr_response_data)
  );

  c2c_csr u_csr (
    .clk(core_clock),
    .rst_n(reset_core_core_n),
    .handshake_rst_n(reset_csr_core_n),
    .scan_en(scan_en),
    .csr_request_toggle(csr_request_toggle),
    .csr_request_write(csr_request_write),
    .csr_request_address(csr_request_address),
    .csr_request_data(csr_request_data),
    .csr_response_toggle(csr_response_toggle),
    .csr_response_error(csr_response_error),
    .csr_response_data(csr_response_data),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .table_ready(table_ready),
    .link_active(link_active),
    .flush_request(flush_request),
    .link_epoch(link_epoch),
    .retrain(retrain),
    .rx_proto_error_total(rx_proto_error_total),
    .tx_flushed_write_total(tx_flushed_write_total),
    .dropped_response(dropped_response),
    .mailbox_error(mailbox_error),
    .write_dropped(write_dropped),
    .okay_write_active(okay_write_active),
    .link_was_active(link_was_active),
    .mbox_out_write(mbox_out_write),
    .mbox_out_data(mbox_out_data),
    .mbox_out_count(mbox_out_count),
    .mbox_out_credits(mbox_out_credits),
    .mbox_out_ignored(mbox_out_ignored),
    .mbox_in_pop(mbox_in_pop),
    .mbox_in_data(mbox_in_data),
    .mbox_in_count(mbox_in_count),
    .irq_enable(irq_enable)
  );

  // spare cells for metal-only fixes, placed on a grid by the floorplan
  for (genvar cluster = 0; cluster < SPARE_CLUSTERS; cluster++) begin : gen_spare
    c2c_spare_cluster u_spare ();
  end

endmodule
