module c2c_ring_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import c2c_reference::*;

  typedef struct {
    bit valid;
    bit open;
    logic [63:0] word;
  } slot_t;

  slot_t slots[$];

  // request
  bit busy = 1'b0;
  bit request_waiting = 1'b0;
  bit request_sent = 1'b0;
  bit request_done = 1'b0;
  bit request_lost = 1'b0;
  bit test_session = 1'b0;
  logic [63:0] request_word = '0;
  logic [63:0] second_word = '0;
  bit send_second = 1'b0;
  logic [3:0] response_status = '0;
  logic [31:0] response_data = '0;
  int request_age = 0;
  int responses = 0;

  // other nodes
  int noise_percent = 0;
  random_source random = new(64'd23);
  int reset_edges = 0;
  int words_passed = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic logic [63:0] noise_word();
    logic [63:0] word;
    int choice;
    word = random.wide();
    choice = random.range(0, 2);
    if (choice == 0) begin
      word[63:60] = random.chance(50) ? RING_READ : RING_WRITE;
      word[55:48] = 8'(random.range(1, 255));
    end
    else if (choice == 1) begin
      word[63:60] = random.chance(50) ? RING_READ_RESPONSE : RING_WRITE_RESPONSE;
    end
    else begin
      word[63:60] = 4'(random.range(3, 8));
    end
    return word;
  endfunction

  // node output one cycle after its input
  function automatic slot_t expected_slot(bit valid, logic [63:0] word);
    slot_t slot;
    slot.valid = 1'b0;
    slot.open = 1'b1;
    slot.word = word;
    if (!valid)
      return slot;
    if (word[63:60] == RING_READ || word[63:60] == RING_WRITE) begin
      if (word[55:48] == 8'd0)
        return slot;
      slot.word[55:48] = word[55:48] - 8'd1;
    end
    slot.valid = 1'b1;
    slot.open = 1'b0;
    return slot;
  endfunction

  int edges_after_reset = 2;

  always @(posedge clk) begin
    slot_t slot;
    bit drive_valid;
    logic [63:0] drive_word;
    if (!rst_n) begin
      reset_edges++;
      edges_after_reset = 0;
      if (reset_edges > 1 && ring_out_valid && board.powered_up)
        board.fail("ring_out_valid high in ring reset");
      slots.delete();
      if (request_sent && !request_done) begin
        request_lost = 1'b1;
        request_done = 1'b1;
      end
      ring_in_valid <= 1'b0;
    end
    else begin
      reset_edges = 0;
      if (edges_after_reset < 2)
        edges_after_reset++;

      // word driven two edges ago
      if (slots.size() == 2) begin
        slot = slots.pop_front();
        if (slot.open) begin
          // in test mode a netlist with scan chains shifts its own data through the node's outputs
          if (ring_out_valid && !test_session) begin
            if (!request_sent || request_done) begin
              board.fail($sformatf("ring word %h left the node with no request outstanding", ring_out_data));
            end
            else if (ring_out_data[63:60] != request_word[63:60] + 4'd8) begin
              board.fail($sformatf("ring response %h does not answer request %h", ring_out_data, request_word));
            end
            else begin
              response_status = ring_out_data[59:56];
              response_data = ring_out_data[31:0];
              request_done = 1'b1;
              responses++;
            end
          end
        end
        else begin
          words_passed++;
          if (!ring_out_valid || ring_out_data != slot.word)
            board.fail($sformatf("ring word passing the node: saw valid=%0d %h, expected %h", ring_out_valid, ring_out_data, slot.word));
        end
      end

      if (request_sent && !request_done) begin
        request_age++;
        if (request_age == 250) begin
          board.fail($sformatf("ring request %h not answered in 250 ring cycles", request_word));
          request_lost = 1'b1;
          request_done = 1'b1;
        end
      end

      // next word
      drive_valid = 1'b0;
      drive_word = random.wide();

      // the node leaves reset on the second edge after the port rises, so it samples
      // words from the third edge on
      if (edges_after_reset < 2) begin
      end
      else if (request_waiting) begin
        drive_valid = 1'b1;
        drive_word = request_word;
        request_waiting = 1'b0;
        request_sent = 1'b1;
        request_age = 0;
      end
      else if (send_second) begin
        drive_valid = 1'b1;
        drive_word = second_word;
        send_second = 1'b0;
      end
      else if (random.chance(noise_percent)) begin
        drive_valid = 1'b1;
        drive_word = noise_word();
      end
      ring_in_valid <= drive_valid;
      ring_in_data <= drive_word;
      slots.push_back(expected_slot(drive_valid, drive_word));
    end
  end

  // one request at a time
  task automatic access(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                        output logic [3:0] status, output logic [31:0] read_data, output bit lost,
                        input bit second = 1'b0, input logic [63:0] second_request = '0);
    while (busy)
      @(posedge clk);
    busy = 1'b1;
    request_word = {command, 4'd0, 8'd0, address, data};
    request_done = 1'b0;
    request_lost = 1'b0;
    request_sent = 1'b0;
    second_word = second_request;
    send_second = second;
    request_waiting = 1'b1;
    while (!request_done)
      @(posedge clk);
    status = response_status;
    read_data = response_data;
    lost = request_lost;
    request_sent = 1'b0;
    busy = 1'b0;
  endtask

endmodule
