// captures per instance, read by the testbench
package c2c_sync_window_record;
  longint unsigned captures[string];
  longint unsigned in_window[string];
  longint unsigned bits_in_window[string];
  realtime         last_time[string];
  logic [63:0]     last_old[string];
  logic [63:0]     last_new[string];
  logic [63:0]     last_taken[string];
endpackage

// Simulation model of c2c_sync. A bit of d that changed less than +sync_setup_ps before a capture
// edge, or that changes at most +sync_hold_ps after it, is taken as its old or its new value at
// random, bit by bit, from +sync_seed. Otherwise the model is two flops. A negative window turns
// its side off.
module c2c_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] before_change;
  logic [WIDTH-1:0] decided;
  realtime          changed_at [WIDTH];
  realtime          edge_at;
  realtime          setup_window;
  realtime          hold_window;
  longint unsigned  state;
  string            name;
  bit               counted;
  int               setup_ps;
  int               hold_ps;
  longint unsigned  seed;

  logic [WIDTH-1:0] window_old;
  logic [WIDTH-1:0] window_new;
  logic [WIDTH-1:0] window_taken;

  // the last capture inside the window, for the failure record
  function automatic void note_window();
    c2c_sync_window_record::last_time[name] = edge_at;
    c2c_sync_window_record::last_old[name] = 64'(window_old);
    c2c_sync_window_record::last_new[name] = 64'(window_new);
    c2c_sync_window_record::last_taken[name] = 64'(window_taken);
  endfunction

  // xorshift64 per instance, so that each decision depends only on the seed and the instance
  function automatic bit pick();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[32];
  endfunction

  initial begin
    setup_ps = 25;
    hold_ps = 15;
    seed = 1;
    void'($value$plusargs("sync_setup_ps=%d", setup_ps));
    void'($value$plusargs("sync_hold_ps=%d", hold_ps));
    void'($value$plusargs("sync_seed=%d", seed));
    setup_window = setup_ps * 1ps;
    hold_window = hold_ps * 1ps;

    name = $sformatf("%m");
    state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < name.len(); i++)
      state = (state ^ longint'(name[i])) * 64'h0000_0100_0000_01B3;
    if (state == 0)
      state = 1;

    for (int i = 0; i < WIDTH; i++)
      changed_at[i] = -1.0;
    edge_at = -1.0;
    c2c_sync_window_record::captures[name] = 0;
    c2c_sync_window_record::in_window[name] = 0;
    c2c_sync_window_record::bits_in_window[name] = 0;
  end

  // changes of d, and the hold side of the last edge
  always @(d) begin
    realtime now;
    bit late;

    now = $realtime;
    late = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== seen[i]) begin
        before_change[i] = seen[i];
        changed_at[i] = now;
        if (edge_at >= 0.0 && now - edge_at <= hold_window && !decided[i]) begin
          decided[i] = 1'b1;
          late = 1'b1;
          c2c_sync_window_record::bits_in_window[name]++;
          window_new[i] = d[i];
          if (pick()) begin
            window_taken[i] = d[i];
            first_stage[i] <= d[i];
          end
        end
      end
    end
    seen = d;
    if (late) begin
      if (!counted)
        c2c_sync_window_record::in_window[name]++;
      counted = 1'b1;
      note_window();
    end
  end

  // capture edge, with the setup side decided here
  always @(posedge clk) begin
    logic [WIDTH-1:0] captured;
    realtime now;
    bit early;

    now = $realtime;
    early = 1'b0;
    captured = d;
    window_old = d;
    decided = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (changed_at[i] >= 0.0 && now - changed_at[i] < setup_window) begin
        decided[i] = 1'b1;
        early = 1'b1;
        c2c_sync_window_record::bits_in_window[name]++;
        window_old[i] = before_change[i];
        captured[i] = pick() ? d[i] : before_change[i];
      end
    end
    window_new = d;
    window_taken = captured;
    if (!early)
      window_old = captured;
    edge_at = now;
    counted = early;
    c2c_sync_window_record::captures[name]++;
    if (early) begin
      c2c_sync_window_record::in_window[name]++;
      note_window();
    end

    second_stage <= first_stage;
    first_stage <= captured;
  end

  assign q = second_stage;

endmodule
