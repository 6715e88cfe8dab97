module fctx_occ_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // TIMING (ps)
  localparam int FCLK_PERIOD = 1000;
  localparam int LCLK_PERIOD = 1107;
  localparam int TCLK_PERIOD = 10000;
  localparam int TCLK_HIGH = TCLK_PERIOD / 2;
  localparam int TCLK_GUARD = 200;        // scan_en stays this far from tclk edges
  localparam int TOLERANCE = 1;

  // TESTER SEQUENCE
  localparam int CAPTURE_WAIT = 8;        // functional cycles from scan_en fall to rise
  localparam int SHIFT_PULSES = 3;
  localparam int PHASES = 8;
  localparam int FUNCTIONAL_CYCLES = 20;

  localparam int FCLK = 0;
  localparam int LCLK = 1;

  // Faults planted by plusarg to show that the checks fail
  string fault;

  int period [2];
  int high_time [2];
  string domain_name [2];

  logic fclk;
  logic lclk;
  logic tclk_free;
  logic tclk_enable;
  logic tclk;
  logic fclk_run;
  logic lclk_run;
  logic test_mode;
  logic scan_en;
  logic [1:0] test_occ_en;
  logic fclk_out;
  logic lclk_out;

  // DUTS
  fctx_occ u_occ_fclk (
    .clk        (fclk),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[FCLK]),
    .clk_out    (fclk_out)
  );

  fctx_occ u_occ_lclk (
    .clk        (lclk),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[LCLK]),
    .clk_out    (lclk_out)
  );

  // CLOCKS
  // Each functional clock stops low after its current cycle when its run
  // flag drops, as a tester stops a clock.
  initial begin
    fclk = 1'b0;
    forever begin
      if (fclk_run) begin
        fclk = 1'b1;
        #(FCLK_PERIOD / 2);
        fclk = 1'b0;
        #(FCLK_PERIOD - FCLK_PERIOD / 2);
      end else begin
        @(fclk_run);
      end
    end
  end

  initial begin
    lclk = 1'b0;
    forever begin
      if (lclk_run) begin
        lclk = 1'b1;
        #(LCLK_PERIOD / 2);
        lclk = 1'b0;
        #(LCLK_PERIOD - LCLK_PERIOD / 2);
      end else begin
        @(lclk_run);
      end
    end
  end

  int tclk_fall_time;

  initial begin
    tclk_free = 1'b0;
    tclk_fall_time = 0;
    forever begin
      #(TCLK_PERIOD - TCLK_HIGH);
      tclk_free = 1'b1;
      #(TCLK_HIGH);
      tclk_free = 1'b0;
      tclk_fall_time = now();
    end
  end

  // tclk_enable changes only while tclk_free is low
  assign tclk = tclk_free & tclk_enable;

  // CHECKS
  int errors;

  // Simulated time in ps, which stays far below the int range
  function automatic int now();
    return int'($time);
  endfunction

  function automatic void fail(string message);
    $display("ERROR at %0t ps: %s", $time, message);
    errors++;
  endfunction

  int last_edge [2];
  bit edge_seen [2];
  bit high_from_tclk [2];
  bit in_capture;
  int capture_edges [2];
  int capture_rises [2][$];
  int capture_falls [2][$];
  int capture_last_edge [2];
  int narrowest [2];

  function automatic void check_edge(int domain, logic level);
    int width;
    int expected;

    width = now() - last_edge[domain];
    if (edge_seen[domain] && width < narrowest[domain]) begin
      narrowest[domain] = width;
    end

    if ($isunknown(level)) begin
      fail($sformatf("%s clk_out unknown", domain_name[domain]));
    end else if (level) begin
      if (edge_seen[domain] && width < period[domain] / 2 - TOLERANCE) begin
        fail($sformatf("%s low phase of %0d ps at clk_out", domain_name[domain], width));
      end
      high_from_tclk[domain] = test_mode && scan_en;
    end else if (edge_seen[domain]) begin
      expected = high_from_tclk[domain] ? TCLK_HIGH : high_time[domain];
      if (width < expected - TOLERANCE || width > expected + TOLERANCE) begin
        fail($sformatf("%s pulse of %0d ps at clk_out, expected %0d ps", domain_name[domain], width, expected));
      end
    end

    if (in_capture) begin
      capture_edges[domain]++;
      capture_last_edge[domain] = now();
      if (level) begin
        capture_rises[domain].push_back(now());
      end else begin
        capture_falls[domain].push_back(now());
      end
    end

    last_edge[domain] = now();
    edge_seen[domain] = 1'b1;
  endfunction

  always @(fclk_out) begin
    check_edge(FCLK, fclk_out);
  end

  // Every tclk pulse in shift must reach both outputs
  int shift_pulses_seen;

  always @(posedge tclk) begin
    if (test_mode && scan_en) begin
      #1;
      if (!fclk_out || !lclk_out) begin
        fail("tclk pulse in shift missing at clk_out");
      end
      shift_pulses_seen++;
    end
  end

  always @(lclk_out) begin
    check_edge(LCLK, lclk_out);
  end

  // RESULTS
  // Rows fclk, lclk and no controller enabled, by tclk mode (0 stopped, 1 running)
  localparam int NONE = 2;

  int result_patterns [3][2];
  int result_pairs [3][2];
  int result_interval_min [3][2];
  int result_interval_max [3][2];
  int result_width_min [3][2];
  int result_width_max [3][2];
  int result_errors [3][2];
  int latest_close [2];                   // scan_en fall to the end of the capture pulse

  // PULSE REPORT
  // One line a pattern, in ps: the phase and absolute time of the scan_en
  // fall, the pulses at the enabled clk_out with their rise times counted
  // from that fall and their high widths, the scan_en rise, how long clk_out
  // had been low at each switch of the mux, and the other domain's edges.
  function automatic string pulse_field(int domain, int index, bit width, int fall_time);
    if (capture_rises[domain].size() <= index) begin
      return "-";
    end
    if (!width) begin
      return $sformatf("%0d", capture_rises[domain][index] - fall_time);
    end
    if (capture_falls[domain].size() <= index) begin
      return "-";
    end
    return $sformatf("%0d", capture_falls[domain][index] - capture_rises[domain][index]);
  endfunction

  function automatic void print_pulse_header();
    $display("pulse %7s %7s %6s %8s %11s %6s %6s %12s %7s %13s %8s %6s %11s %11s", "enabled", "tclk", "phase",
             "fall", "low_at_fall", "pulses", "launch", "launch_width", "capture", "capture_width",
             "interval", "rise", "low_at_rise", "other_edges");
  endfunction

  function automatic void print_pulses(int target, bit tclk_running, int phase, bit enabled, int fall_time,
                                       int low_at_fall, int rise_time, int low_at_rise);
    int other;
    string interval;

    other = 1 - target;
    interval = "-";
    if (capture_rises[target].size() >= 2) begin
      interval = $sformatf("%0d", capture_rises[target][1] - capture_rises[target][0]);
    end
    $display("pulse %7s %7s %6d %8d %11d %6d %6s %12s %7s %13s %8s %6d %11d %11d",
             enabled ? domain_name[target] : "none", tclk_running ? "running" : "stopped", phase, fall_time,
             low_at_fall, capture_rises[target].size(), pulse_field(target, 0, 1'b0, fall_time),
             pulse_field(target, 0, 1'b1, fall_time), pulse_field(target, 1, 1'b0, fall_time),
             pulse_field(target, 1, 1'b1, fall_time), interval, rise_time - fall_time, low_at_rise,
             capture_edges[other]);
  endfunction

  // SEQUENCE STEPS
  function automatic bit tclk_quiet(bit tclk_running);
    int since_fall;

    since_fall = now() - tclk_fall_time;
    return !tclk_running || (!tclk_free && since_fall >= TCLK_GUARD && since_fall <= TCLK_PERIOD - TCLK_HIGH - TCLK_GUARD);
  endfunction

  task automatic wait_functional_edge(int domain);
    if (domain == FCLK) begin
      @(posedge fclk);
    end else begin
      @(posedge lclk);
    end
  endtask

  task automatic shift(bit tclk_running);
    if (tclk_running) begin
      repeat (SHIFT_PULSES) @(negedge tclk_free);
    end else begin
      @(negedge tclk_free);
      tclk_enable = 1'b1;
      repeat (SHIFT_PULSES) @(negedge tclk_free);
      tclk_enable = 1'b0;
    end
  endtask

  task automatic check_low_at_switch(string step);
    if (fclk_out || lclk_out) begin
      fail($sformatf("clk_out high when scan_en %s", step));
    end
  endtask

  task automatic run_pattern(int target, bit tclk_running, int phase, logic [1:0] enables, bit plant_fault);
    int errors_before;
    int expected_edges;
    int row;
    int interval;
    int width;
    int fall_time;
    int low_at_fall;
    int rise_time;
    int low_at_rise;

    errors_before = errors;
    tclk_enable = tclk_running;
    test_occ_en = enables;
    shift(tclk_running);

    // scan_en falls at the chosen phase of the target clock, away from tclk edges
    wait_functional_edge(target);
    #(phase);
    while (!tclk_quiet(tclk_running)) begin
      wait_functional_edge(target);
      #(phase);
    end
    check_low_at_switch("falls");
    low_at_fall = now() - last_edge[target];
    capture_edges = '{0, 0};
    capture_rises[FCLK].delete();
    capture_rises[LCLK].delete();
    capture_falls[FCLK].delete();
    capture_falls[LCLK].delete();
    in_capture = 1'b1;
    scan_en = 1'b0;
    fall_time = now();

    #(CAPTURE_WAIT * period[target]);
    if (plant_fault) begin
      @(posedge tclk_free);
      #(TCLK_HIGH / 2);
    end else begin
      while (!tclk_quiet(tclk_running)) begin
        #(TCLK_GUARD / 2);
      end
    end
    check_low_at_switch("rises");
    low_at_rise = now() - last_edge[target];
    rise_time = now();
    scan_en = 1'b1;
    #0;
    in_capture = 1'b0;

    // Launch and capture come from the enabled clock only
    for (int domain = 0; domain < 2; domain++) begin
      expected_edges = enables[domain] ? 4 : 0;
      if (capture_edges[domain] != expected_edges) begin
        fail($sformatf("%s gave %0d edges in capture, expected %0d", domain_name[domain], capture_edges[domain], expected_edges));
      end
    end

    if (enables[target] && capture_rises[target].size() == 2) begin
      interval = capture_rises[target][1] - capture_rises[target][0];
      if (interval < period[target] - TOLERANCE || interval > period[target] + TOLERANCE) begin
        fail($sformatf("%s launch to capture %0d ps, period %0d ps", domain_name[target], interval, period[target]));
      end
      if (interval < result_interval_min[target][tclk_running]) begin
        result_interval_min[target][tclk_running] = interval;
      end
      if (interval > result_interval_max[target][tclk_running]) begin
        result_interval_max[target][tclk_running] = interval;
      end
      for (int index = 0; index < 2 && index < capture_falls[target].size(); index++) begin
        width = capture_falls[target][index] - capture_rises[target][index];
        if (width < result_width_min[target][tclk_running]) begin
          result_width_min[target][tclk_running] = width;
        end
        if (width > result_width_max[target][tclk_running]) begin
          result_width_max[target][tclk_running] = width;
        end
      end
      if (errors == errors_before) begin
        result_pairs[target][tclk_running]++;
      end
      if (capture_last_edge[target] - fall_time > latest_close[target]) begin
        latest_close[target] = capture_last_edge[target] - fall_time;
      end
    end

    print_pulses(target, tclk_running, phase, enables[target], fall_time, low_at_fall, rise_time, low_at_rise);
    row = enables == 2'b00 ? NONE : target;
    result_patterns[row][tclk_running]++;
    result_errors[row][tclk_running] += errors - errors_before;
  endtask

  task automatic functional_mode();
    int clock_rises [2];
    int output_rises [2];

    clock_rises = '{0, 0};
    output_rises = '{0, 0};
    fork
      forever begin
        @(posedge fclk);
        clock_rises[FCLK]++;
      end
      forever begin
        @(posedge lclk);
        clock_rises[LCLK]++;
      end
      forever begin
        @(posedge fclk_out);
        output_rises[FCLK]++;
      end
      forever begin
        @(posedge lclk_out);
        output_rises[LCLK]++;
      end
    join_none
    #(FUNCTIONAL_CYCLES * LCLK_PERIOD);
    disable fork;
    for (int domain = 0; domain < 2; domain++) begin
      if (output_rises[domain] != clock_rises[domain] || clock_rises[domain] < FUNCTIONAL_CYCLES - 1) begin
        fail($sformatf("functional mode: %0d %s pulses at clk_out for %0d at the pin",
                       output_rises[domain], domain_name[domain], clock_rises[domain]));
      end
    end
  endtask

  task automatic stop_functional_clocks();
    fclk_run = 1'b0;
    lclk_run = 1'b0;
    #(2 * LCLK_PERIOD);
  endtask

  task automatic start_functional_clocks();
    fclk_run = 1'b1;
    #(LCLK_PERIOD / 3);
    lclk_run = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #(100_000_000);
    $fatal(1, "OCC FAIL: watchdog");
  end

  // MAIN
  int phase;
  bit fault_pending;
  bit measured;

  initial begin
    period = '{FCLK_PERIOD, LCLK_PERIOD};
    high_time = '{FCLK_PERIOD / 2, LCLK_PERIOD / 2};
    domain_name = '{"fclk", "lclk"};
    narrowest = '{TCLK_PERIOD, TCLK_PERIOD};
    latest_close = '{0, 0};
    for (int row = 0; row < 3; row++) begin
      for (int mode = 0; mode < 2; mode++) begin
        result_interval_min[row][mode] = TCLK_PERIOD;
        result_interval_max[row][mode] = 0;
        result_width_min[row][mode] = TCLK_PERIOD;
        result_width_max[row][mode] = 0;
      end
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    fault_pending = (fault == "tclk_high_switch");

    // Power up in test mode with the functional clocks stopped. The
    // controllers' flops start in whatever state the simulator gives them.
    errors = 0;
    shift_pulses_seen = 0;
    in_capture = 1'b0;
    fclk_run = 1'b0;
    lclk_run = 1'b0;
    tclk_enable = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    test_occ_en = 2'b00;
    #(TCLK_PERIOD);
    start_functional_clocks();
    print_pulse_header();

    for (int mode = 0; mode < 2; mode++) begin
      for (int target = 0; target < 2; target++) begin
        for (int step = 0; step <= PHASES; step++) begin
          // Phases run from 1 ps after an edge to 1 ps before the next
          phase = step * period[target] / PHASES;
          phase = phase < 1 ? 1 : phase;
          phase = phase > period[target] - 1 ? period[target] - 1 : phase;
          run_pattern(target, mode[0], phase, target == FCLK ? 2'b01 : 2'b10, fault_pending && mode == 1);
          fault_pending = fault_pending && mode != 1;
        end
      end
      // No controller enabled: both domains stay stopped
      run_pattern(FCLK, mode[0], period[FCLK] / 2, 2'b00, 1'b0);
      run_pattern(LCLK, mode[0], period[LCLK] / 2, 2'b00, 1'b0);
    end

    // Leave test mode with the clocks stopped and check functional clocking
    shift(1'b0);
    stop_functional_clocks();
    scan_en = 1'b0;
    test_mode = 1'b0;
    start_functional_clocks();
    functional_mode();

    $display("");
    $display("%8s %10s %8s %9s %12s %13s %13s %10s %10s %7s", "enabled", "period_ps", "tclk", "patterns", "pulse_pairs",
             "interval_min", "interval_max", "width_min", "width_max", "errors");
    for (int row = 0; row < 3; row++) begin
      for (int mode = 0; mode < 2; mode++) begin
        measured = result_interval_max[row][mode] > 0;
        $display("%8s %10s %8s %9d %12d %13s %13s %10s %10s %7d", row == NONE ? "none" : domain_name[row],
                 row == NONE ? "-" : $sformatf("%0d", period[row]), mode == 1 ? "running" : "stopped",
                 result_patterns[row][mode], result_pairs[row][mode],
                 measured ? $sformatf("%0d", result_interval_min[row][mode]) : "-",
                 measured ? $sformatf("%0d", result_interval_max[row][mode]) : "-",
                 measured ? $sformatf("%0d", result_width_min[row][mode]) : "-",
                 measured ? $sformatf("%0d", result_width_max[row][mode]) : "-", result_errors[row][mode]);
      end
    end
    $display("tclk pulses in shift: %0d, each seen at both outputs", shift_pulses_seen);
    $display("narrowest phase at clk_out: fclk %0d ps, lclk %0d ps (limits %0d and %0d ps)",
             narrowest[FCLK], narrowest[LCLK], FCLK_PERIOD / 2 - TOLERANCE, LCLK_PERIOD / 2 - TOLERANCE);
    for (int domain = 0; domain < 2; domain++) begin
      $display("%s capture pulse over %0d ps (%0.2f cycles) after scan_en falls, wait given %0d cycles",
               domain_name[domain], latest_close[domain], real'(latest_close[domain]) / real'(period[domain]), CAPTURE_WAIT);
    end
    $display("fault planted: %s", fault);

    if (errors == 0) begin
      $display("OCC PASS");
      $finish;
    end else begin
      $fatal(1, "OCC FAIL: %0d errors", errors);
    end
  end

endmodule
