`timescale 1ps/1fs

module occ_tb;

  localparam int OCC_COUNT = 2;
  localparam int WINDOW_LIMIT = 8192;
  localparam int WINDOW_FUNCTION = 1;
  localparam int WINDOW_SHIFT = 2;
  localparam int WINDOW_CAPTURE = 3;
  localparam real SCAN_HIGH = 5000.0;
  localparam real SCAN_LOW = 5000.0;
  localparam real TOLERANCE = 0.01;

  logic scan_clk;
  logic test_mode;
  logic scan_en;
  real scan_rise_time;
  real scan_fall_time;

  bit clocks_started;
  bit monitoring;
  int window;
  int window_count;
  int window_kind [0:WINDOW_LIMIT-1];
  int window_scan_edges [0:WINDOW_LIMIT-1];
  real window_trigger_time [0:WINDOW_LIMIT-1];

  int unsigned random_state;
  int seed;
  int rounds;
  real core_period;
  int failures;
  int shift_edges;
  int extra_edges;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_between(input real low, input real high);
    int unsigned draw;
    draw = next_random() % 1000000;
    return low + (high - low) * (draw / 1000000.0);
  endfunction

  task automatic open_window(input int kind, input int scan_edges);
    window_count = window_count + 1;
    window_kind[window_count] = kind;
    window_scan_edges[window_count] = scan_edges;
    window_trigger_time[window_count] = 0.0;
    window = window_count;
  endtask

  task automatic close_window();
    window = 0;
  endtask

  // edge times are written before the edge, so the monitors read them in the same time step
  task automatic scan_pulse();
    scan_rise_time = $realtime;
    scan_clk = 1'b1;
    #(SCAN_HIGH);
    scan_fall_time = $realtime;
    scan_clk = 1'b0;
  endtask

  for (genvar index = 0; index < OCC_COUNT; index++) begin : occ
    real period;

    logic func_clk;
    wire clk;
    real phase;
    real func_rise_time;
    real func_fall_time;

    real rise_time;
    real high_time;
    bit rise_valid;
    bit rise_func;
    bit rise_scan;
    int rise_window;

    int window_rises [0:WINDOW_LIMIT-1];
    int window_func_rises [0:WINDOW_LIMIT-1];
    int window_func [0:WINDOW_LIMIT-1];
    int window_scan [0:WINDOW_LIMIT-1];
    int window_bad [0:WINDOW_LIMIT-1];
    real window_first_rise [0:WINDOW_LIMIT-1];
    real window_second_rise [0:WINDOW_LIMIT-1];
    real window_last_fall [0:WINDOW_LIMIT-1];
    int bad_pulses;
    int unknown_values;
    real capture_high_min;
    real capture_high_max;

    c2c_occ u_occ (
      .func_clk(func_clk),
      .scan_clk(scan_clk),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .clk(clk)
    );

    // free-running functional clock
    initial begin
      func_clk = 1'b0;
      func_rise_time = -1.0;
      func_fall_time = -1.0;
      wait (clocks_started);
      #(phase);
      forever begin
        func_rise_time = $realtime;
        func_clk = 1'b1;
        #(period / 2.0);
        func_fall_time = $realtime;
        func_clk = 1'b0;
        #(period / 2.0);
      end
    end

    // pulse classification
    always @(posedge clk) begin
      rise_valid = monitoring;
      rise_time = $realtime;
      rise_window = window;
      rise_func = (func_clk === 1'b1) && (func_rise_time == $realtime);
      rise_scan = (scan_clk === 1'b1) && (scan_rise_time == $realtime);
      if (monitoring)
        window_rises[window] = window_rises[window] + 1;
    end

    always @(negedge clk) begin
      if (rise_valid) begin
        high_time = $realtime - rise_time;
        if (rise_func && func_clk === 1'b0 && func_fall_time == $realtime
            && high_time > period / 2.0 - TOLERANCE && high_time < period / 2.0 + TOLERANCE) begin
          window_func[rise_window] = window_func[rise_window] + 1;
          if (window_func[rise_window] == 1)
            window_first_rise[rise_window] = rise_time;
          if (window_func[rise_window] == 2)
            window_second_rise[rise_window] = rise_time;
          window_last_fall[rise_window] = $realtime;
          if (rise_window != 0 && window_kind[rise_window] == WINDOW_CAPTURE) begin
            if (high_time < capture_high_min)
              capture_high_min = high_time;
            if (high_time > capture_high_max)
              capture_high_max = high_time;
          end
        end
        else if (rise_scan && scan_clk === 1'b0 && scan_fall_time == $realtime
                 && high_time > SCAN_HIGH - TOLERANCE && high_time < SCAN_HIGH + TOLERANCE) begin
          window_scan[rise_window] = window_scan[rise_window] + 1;
        end
        else begin
          window_bad[rise_window] = window_bad[rise_window] + 1;
          bad_pulses = bad_pulses + 1;
          if (bad_pulses <= 10)
            $display("occ %0d: pulse at %0.3f ns, %0.3f ps high, matches neither clock",
                     index, rise_time / 1000.0, high_time);
        end
      end
      rise_valid = 1'b0;
    end

    always @(clk) begin
      if (monitoring && clk !== 1'b0 && clk !== 1'b1)
        unknown_values = unknown_values + 1;
    end

    always @(posedge func_clk) begin
      if (monitoring)
        window_func_rises[window] = window_func_rises[window] + 1;
    end

    initial begin
      bad_pulses = 0;
      unknown_values = 0;
      capture_high_min = 1.0e9;
      capture_high_max = 0.0;
      for (int w = 0; w < WINDOW_LIMIT; w++) begin
        window_rises[w] = 0;
        window_func_rises[w] = 0;
        window_func[w] = 0;
        window_scan[w] = 0;
        window_bad[w] = 0;
      end
    end

    // random start state, placed while func_clk is low so that the deposit itself cannot cut a pulse
    logic [1:0] count_value;
    logic [5:0] bit_values;

    task deposit_random_state();
      count_value = next_random();
      bit_values = next_random();
      wait (func_clk === 1'b0);
      if (!u_occ.trigger_clear_n)
        bit_values[0] = 1'b0;
      force u_occ.trigger = bit_values[0];
      force u_occ.u_trigger_sync.first_stage = bit_values[1];
      force u_occ.u_trigger_sync.second_stage = bit_values[2];
      force u_occ.u_mode_sync.first_stage = bit_values[3];
      force u_occ.u_mode_sync.second_stage = bit_values[4];
      force u_occ.pulse_count = count_value;
      force u_occ.mode_select = bit_values[5];
      #1;
      release u_occ.trigger;
      release u_occ.u_trigger_sync.first_stage;
      release u_occ.u_trigger_sync.second_stage;
      release u_occ.u_mode_sync.first_stage;
      release u_occ.u_mode_sync.second_stage;
      release u_occ.pulse_count;
      release u_occ.mode_select;
    endtask

    task automatic check_windows();
      int func_expected;
      int func_passed;
      int shift_given;
      int shift_passed;
      int shift_func;
      int captures;
      int trigger_passed;
      int capture_min;
      int capture_max;
      int messages;
      real spacing;
      real latency;
      real latency_min;
      real latency_max;
      real burst_end_max;
      string name;
      func_expected = 0;
      func_passed = 0;
      shift_given = 0;
      shift_passed = 0;
      shift_func = 0;
      captures = 0;
      trigger_passed = 0;
      capture_min = 1000;
      capture_max = 0;
      messages = 0;
      latency_min = 1.0e9;
      latency_max = 0.0;
      burst_end_max = 0.0;
      name = (index == 0) ? "core" : "link";

      for (int w = 1; w <= window_count; w++) begin
        if (window_kind[w] == WINDOW_FUNCTION) begin
          func_expected = func_expected + window_func_rises[w];
          func_passed = func_passed + window_func[w];
          if (window_func[w] != window_func_rises[w] || window_rises[w] != window_func_rises[w]
              || window_scan[w] != 0 || window_bad[w] != 0) begin
            failures = failures + 1;
            messages = messages + 1;
            if (messages <= 10)
              $display("FAIL %s window %0d functional: %0d clock edges, %0d output edges, %0d functional, %0d scan, %0d bad",
                       name, w, window_func_rises[w], window_rises[w], window_func[w], window_scan[w], window_bad[w]);
          end
        end

        if (window_kind[w] == WINDOW_SHIFT) begin
          shift_given = shift_given + window_scan_edges[w];
          shift_passed = shift_passed + window_scan[w];
          shift_func = shift_func + window_func[w];
          if (window_scan[w] != window_scan_edges[w] || window_rises[w] != window_scan_edges[w]
              || window_func[w] != 0 || window_bad[w] != 0) begin
            failures = failures + 1;
            messages = messages + 1;
            if (messages <= 10)
              $display("FAIL %s window %0d shift: %0d scan edges given, %0d passed, %0d functional pulses, %0d bad",
                       name, w, window_scan_edges[w], window_scan[w], window_func[w], window_bad[w]);
          end
        end

        if (window_kind[w] == WINDOW_CAPTURE) begin
          captures = captures + 1;
          trigger_passed = trigger_passed + window_scan[w];
          if (window_func[w] < capture_min)
            capture_min = window_func[w];
          if (window_func[w] > capture_max)
            capture_max = window_func[w];
          if (window_func[w] != 2 || window_rises[w] != 2 || window_scan[w] != 0 || window_bad[w] != 0) begin
            failures = failures + 1;
            messages = messages + 1;
            if (messages <= 10)
              $display("FAIL %s window %0d capture: trigger at %0.3f ns, %0d functional pulses, %0d scan edges passed, %0d bad",
                       name, w, window_trigger_time[w] / 1000.0, window_func[w], window_scan[w], window_bad[w]);
          end
          else begin
            spacing = window_second_rise[w] - window_first_rise[w];
            latency = window_first_rise[w] - window_trigger_time[w];
            if (latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
            if (window_last_fall[w] - window_trigger_time[w] > burst_end_max)
              burst_end_max = window_last_fall[w] - window_trigger_time[w];
            if (spacing < period - TOLERANCE || spacing > period + TOLERANCE || latency <= 0.0) begin
              failures = failures + 1;
              messages = messages + 1;
              if (messages <= 10)
                $display("FAIL %s window %0d capture: pulses %0.3f ps apart, first %0.3f ns after the trigger",
                         name, w, spacing, latency / 1000.0);
            end
          end
        end
      end

      if (bad_pulses != 0 || unknown_values != 0) begin
        failures = failures + 1;
        $display("FAIL %s: %0d pulses matching neither clock, %0d unknown output values", name, bad_pulses, unknown_values);
      end

      $display("occ %s (%0.1f ps): functional %0d of %0d pulses passed", name, period, func_passed, func_expected);
      $display("occ %s: shift %0d of %0d scan edges passed, %0d lost, %0d functional pulses in shift",
               name, shift_passed, shift_given, shift_given - shift_passed, shift_func);
      $display("occ %s: %0d triggers, %0d scan edges passed in capture, functional pulses per trigger %0d to %0d",
               name, captures, trigger_passed, capture_min, capture_max);
      if (latency_max > 0.0)
        $display("occ %s: capture pulses %0.3f to %0.3f ps high, trigger to first pulse %0.3f to %0.3f ns, burst over %0.3f ns after the trigger",
                 name, capture_high_min, capture_high_max, latency_min / 1000.0, latency_max / 1000.0, burst_end_max / 1000.0);
      else
        $display("occ %s: no capture gave two pulses", name);
      $display("occ %s: %0d pulses matching neither clock, %0d unknown output values", name, bad_pulses, unknown_values);
    endtask
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 200;
    if (!$value$plusargs("core_period_ps=%f", core_period))
      core_period = 888.9;
    random_state = 32'h9e3779b9 ^ seed;

    fork
      begin
        #(rounds * 200000.0 + 2000000.0);
        $display("OCC SIM FAIL: watchdog expired");
        $fatal(1, "watchdog");
      end
    join_none

    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_rise_time = -1.0;
    scan_fall_time = -1.0;
    window = 0;
    window_count = 0;
    failures = 0;
    monitoring = 1'b0;
    occ[0].period = core_period;
    occ[1].period = 1000.0;
    occ[0].phase = random_between(0.0, occ[0].period);
    occ[1].phase = random_between(0.0, occ[1].period);
    clocks_started = 1'b1;

    // power-up from a random state
    #(2000.0);
    fork
      occ[0].deposit_random_state();
      occ[1].deposit_random_state();
    join
    #(4000.0);
    monitoring = 1'b1;

    // functional mode, scan_clk idle
    open_window(WINDOW_FUNCTION, 0);
    #(200000.0);
    close_window();

    // functional mode, scan_clk and scan_en moving
    open_window(WINDOW_FUNCTION, 0);
    repeat (20) begin
      scan_en = next_random() % 2;
      #(random_between(500.0, 4500.0));
      scan_pulse();
      #(random_between(500.0, 4500.0));
    end
    close_window();

    // test entry in shift, then a random state again 4 link cycles before the first edge
    scan_en = 1'b1;
    #(random_between(500.0, 4500.0));
    test_mode = 1'b1;
    #(random_between(0.0, 1000.0));
    fork
      occ[0].deposit_random_state();
      occ[1].deposit_random_state();
    join
    #(4000.0);

    for (int round = 0; round < rounds; round++) begin
      // shift, including empty shifts at the shortest scan_en pulse
      shift_edges = next_random() % 7;
      scan_en = 1'b1;
      open_window(WINDOW_SHIFT, shift_edges);
      if (shift_edges == 0) begin
        #(random_between(4000.0, 5000.0));
      end
      else begin
        #(random_between(500.0, 4500.0));
        for (int edge_index = 0; edge_index < shift_edges; edge_index++) begin
          scan_pulse();
          if (edge_index < shift_edges - 1)
            #(SCAN_LOW);
        end
        #(random_between(500.0, 4500.0));
      end

      // capture at a random phase, with up to two further scan_clk edges
      scan_en = 1'b0;
      open_window(WINDOW_CAPTURE, 0);
      #(random_between(500.0, 15000.0));
      window_trigger_time[window] = $realtime;
      scan_pulse();
      extra_edges = next_random() % 3;
      repeat (extra_edges) begin
        #(SCAN_LOW);
        scan_pulse();
      end
      #(random_between(1000.0, 4500.0));
    end

    // last unload, then back to functional mode
    scan_en = 1'b1;
    open_window(WINDOW_SHIFT, 3);
    #(random_between(500.0, 4500.0));
    repeat (3) begin
      scan_pulse();
      #(SCAN_LOW);
    end
    close_window();
    test_mode = 1'b0;
    #(4000.0);
    scan_en = 1'b0;
    open_window(WINDOW_FUNCTION, 0);
    #(100000.0);
    close_window();
    #(2000.0);

    occ[0].check_windows();
    occ[1].check_windows();
    $display("occ bench: seed %0d, %0d rounds, %0d windows", seed, rounds, window_count);
    if (failures == 0) begin
      $display("OCC SIM PASS");
      $finish;
    end
    else begin
      $display("OCC SIM FAIL: %0d checks missed", failures);
      $fatal(1, "occ bench failed");
    end
  end

endmodule
