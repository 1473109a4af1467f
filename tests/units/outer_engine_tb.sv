// ----------------------------------------------------------------------------
// outer_engine_tb.sv: outer engine passes against a reference pass
// ----------------------------------------------------------------------------

module outer_engine_tb;

  import sccc_pkg::*;

  localparam int STEPS      = OUTER_STEPS;
  localparam int FIRST_OUTPUT = 23;
  localparam int PASS_CYCLES  = 279;
  localparam int RESET_CYCLES = 1;
  localparam int SUBWINDOWS = OUTER_SUBWINDOWS;

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        core_rst;
  logic        clock_enable;
  logic [31:0] corr_table;
  logic [4:0]  ext_scale;
  logic        pass_start;
  logic        first_iteration;
  logic        last_pass;
  logic        in_valid;
  logic [7:0]  in_apriori_even;
  logic [7:0]  in_apriori_odd;
  logic        out_valid;
  logic [7:0]  out_step;
  logic [7:0]  out_ext_even;
  logic [7:0]  out_ext_odd;
  logic        out_decision;
  logic        bwd_start_valid;
  logic [39:0] bwd_start;
  logic [39:0] bwd_end;
  logic        fwd_end_valid;
  logic [39:0] fwd_end;
  logic [39:0] fwd_init;
  logic        pass_done;

  always #5 clk = ~clk;

  sccc_outer_engine #(.WINDOW(2)) u_engine (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .clock_enable    (clock_enable),
    .corr_table      (corr_table),
    .ext_scale       (ext_scale),
    .pass_start      (pass_start),
    .first_iteration (first_iteration),
    .last_pass       (last_pass),
    .in_valid        (in_valid),
    .in_apriori_even (in_apriori_even),
    .in_apriori_odd  (in_apriori_odd),
    .out_valid       (out_valid),
    .out_step        (out_step),
    .out_ext_even    (out_ext_even),
    .out_ext_odd     (out_ext_odd),
    .out_decision    (out_decision),
    .bwd_start_valid (bwd_start_valid),
    .bwd_start       (bwd_start),
    .bwd_end         (bwd_end),
    .fwd_end_valid   (fwd_end_valid),
    .fwd_end         (fwd_end),
    .fwd_init        (fwd_init),
    .pass_done       (pass_done)
  );

  // --------------------------------------------------------------------------
  // Reference pass, written from the arithmetic rules
  // --------------------------------------------------------------------------

  int apriori_even [STEPS];
  int apriori_odd [STEPS];
  int alpha [STEPS+1][4];
  int beta [STEPS][4];
  int expected_even [STEPS];
  int expected_odd [STEPS];
  int expected_decision [STEPS];
  int boundary [SUBWINDOWS][4];
  int boundary_next [SUBWINDOWS][4];
  int table_entry [8];
  int scale_value;
  int init_metric [4];
  int end_metric [4];
  bit last_value;

  function automatic int signed10(int value);
    value = value & 1023;
    return value >= 512 ? value - 1024 : value;
  endfunction

  function automatic int max_star(int x, int y);
    int d;
    int magnitude;
    int index;
    d         = signed10(x - y);
    magnitude = d < 0 ? -d : d;
    index     = (magnitude >> 1) > 7 ? 7 : magnitude >> 1;
    return ((d >= 0 ? x : y) + table_entry[index]) & 1023;
  endfunction

  function automatic int maximum(int a, int b);
    return a >= b ? a : b;
  endfunction

  function automatic int clip(int value);
    return value > 80 ? 80 : (value < -80 ? -80 : value);
  endfunction

  function automatic int scale_extrinsic(int e);
    int m;
    m = ((e < 0 ? -e : e) * scale_value + 8) >> 4;
    m = m > 127 ? 127 : m;
    return e < 0 ? -m : m;
  endfunction

  // Branch from state s = 2 u1 + u2 with input u
  function automatic int gamma(int s, int u, int la1, int la2, output int c1, output int c2);
    int u1;
    int u2;
    u1 = s >> 1;
    u2 = s & 1;
    c1 = u ^ u1 ^ u2;
    c2 = u ^ u2;
    return (c1 ? 0 : la1) + (c2 ? 0 : la2);
  endfunction

  task automatic reference_pass(bit first);
    int la1;
    int la2;
    int c1;
    int c2;
    int g;

    // Forward recursion, alpha[k + 1] after step k
    for (int s = 0; s < 4; s++) alpha[0][s] = first ? 0 : init_metric[s];
    for (int k = 0; k < STEPS; k++) begin
      la1 = clip(apriori_even[k]);
      la2 = clip(apriori_odd[k]);
      for (int next = 0; next < 4; next++) begin
        int u;
        int u1;
        int from_a;
        int from_b;
        u      = next >> 1;
        u1     = next & 1;
        from_a = 2 * u1;
        from_b = 2 * u1 + 1;
        alpha[k+1][next] = max_star(alpha[k][from_a] + gamma(from_a, u, la1, la2, c1, c2),
                                    alpha[k][from_b] + gamma(from_b, u, la1, la2, c1, c2));
      end
    end

    // Backward recursion per sub-window, beta[k] after step k
    for (int n = 0; n < SUBWINDOWS; n++) begin
      int b [4];
      int previous [4];
      if (n == SUBWINDOWS - 1) begin
        b = end_metric;
      end else if (first) begin
        b = '{0, 0, 0, 0};
      end else begin
        b = boundary[n+1];
      end
      for (int k = 16 * n + 15; k >= 16 * n; k--) begin
        beta[k]  = b;
        previous = b;
        la1 = clip(apriori_even[k]);
        la2 = clip(apriori_odd[k]);
        for (int s = 0; s < 4; s++) begin
          int u1;
          u1   = s >> 1;
          b[s] = max_star(previous[u1] + gamma(s, 0, la1, la2, c1, c2),
                          previous[2 + u1] + gamma(s, 1, la1, la2, c1, c2));
        end
      end
      boundary_next[n] = b;
    end

    // Extrinsics and decisions
    for (int k = 0; k < STEPS; k++) begin
      int best_even [2];
      int best_odd [2];
      int best_full [2];
      la1 = clip(apriori_even[k]);
      la2 = clip(apriori_odd[k]);
      best_even = '{-100000, -100000};
      best_odd  = '{-100000, -100000};
      best_full = '{-100000, -100000};
      for (int s = 0; s < 4; s++) begin
        for (int u = 0; u < 2; u++) begin
          int next;
          int base;
          next = 2 * u + (s >> 1);
          g    = gamma(s, u, la1, la2, c1, c2);
          base = signed10(alpha[k][s] - alpha[k][0]) + signed10(beta[k][next] - beta[k][0]);
          best_even[c1] = maximum(best_even[c1], base + (c2 ? 0 : la2));
          best_odd[c2]  = maximum(best_odd[c2], base + (c1 ? 0 : la1));
          best_full[u]  = maximum(best_full[u], base + g);
        end
      end
      expected_even[k]     = scale_extrinsic(best_even[0] - best_even[1]);
      expected_odd[k]      = scale_extrinsic(best_odd[0] - best_odd[1]);
      expected_decision[k] = best_full[1] > best_full[0] ? 1 : 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int errors = 0;
  int cycle = 0;
  int step_cycle;
  int first_out_cycle;
  int done_cycle;
  int out_count;
  bit start_seen;
  bit end_seen;
  bit quiet = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("outer_engine_tb: %s", message);
    end
  endtask

  function automatic int random_llr(int limit, int extreme_percent);
    if (($urandom() % 100) < extreme_percent) begin
      return ($urandom() % 2) ? 127 : -127;
    end
    return int'($urandom() % (2 * limit + 1)) - limit;
  endfunction

  task automatic make_data(int limit, int extreme_percent);
    for (int k = 0; k < STEPS; k++) begin
      apriori_even[k] = random_llr(limit, extreme_percent);
      apriori_odd[k]  = random_llr(limit, extreme_percent);
    end
  endtask

  function automatic int nearby(int level);
    return (level + int'($urandom() % 201) - 100) & 1023;
  endfunction

  task automatic run_pass(bit first, bit last, int gap, int reset_step = -1);
    int level;
    level = int'($urandom() % 1024);
    for (int s = 0; s < 4; s++) init_metric[s] = nearby(level);
    level = int'($urandom() % 1024);
    for (int s = 0; s < 4; s++) end_metric[s] = nearby(level);
    last_value = last;
    reference_pass(first);

    @(negedge clk);
    clock_enable = 1'b1;
    fwd_init     = {10'(init_metric[3]), 10'(init_metric[2]), 10'(init_metric[1]), 10'(init_metric[0])};
    bwd_end      = {10'(end_metric[3]), 10'(end_metric[2]), 10'(end_metric[1]), 10'(end_metric[0])};
    repeat (2) @(negedge clk);
    pass_start      = 1'b1;
    first_iteration = first;
    last_pass       = last;
    @(negedge clk);
    pass_start      = 1'b0;
    first_iteration = 1'bx;
    last_pass       = 1'bx;
    repeat (gap) @(negedge clk);

    out_count       = 0;
    start_seen      = 0;
    end_seen        = 0;
    done_cycle      = -1;
    first_out_cycle = -1;
    for (int k = 0; k < STEPS; k++) begin
      // Core reset in mid-pass with the gate enable dropped, as the sequencer
      // does in reset. The engine registers the reset, so its outputs must be
      // low from the second edge after the reset is first sampled until the
      // next pass.
      if (k == reset_step) begin
        in_valid          = 1'b0;
        clock_enable = 1'b0;
        core_rst     = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);
        core_rst = 1'b0;
        @(negedge clk);
        quiet    = 1'b1;
        repeat (64) @(negedge clk);
        quiet = 1'b0;
        $display("outer_engine_tb: reset at step %0d, quiet afterwards", reset_step);
        return;
      end
      in_valid        = 1'b1;
      in_apriori_even = 8'(apriori_even[k]);
      in_apriori_odd  = 8'(apriori_odd[k]);
      if (k == 0) step_cycle = cycle;
      @(negedge clk);
    end
    in_valid        = 1'b0;
    in_apriori_even = 8'hx;
    in_apriori_odd  = 8'hx;

    wait (done_cycle >= 0);
    @(negedge clk);
    clock_enable = 1'b0;
    repeat (3) @(negedge clk);

    if (out_count != STEPS) fail($sformatf("%0d outputs", out_count));
    if (!start_seen || !end_seen) fail("window metric missing");
    if (first_out_cycle - step_cycle != FIRST_OUTPUT) fail("first output latency");
    if (done_cycle - step_cycle != PASS_CYCLES) fail("pass length");
    $display("outer_engine_tb: pass first=%0d last=%0d gap=%0d: first output %0d cycles after step 0, pass_done after %0d",
             first, last, gap, first_out_cycle - step_cycle, done_cycle - step_cycle);
    boundary = boundary_next;
  endtask

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (quiet && (out_valid || bwd_start_valid || fwd_end_valid || pass_done)) begin
      fail("output after a reset");
    end
    if (out_valid) begin
      int expected_step;
      expected_step = 16 * (out_count / 16) + 15 - out_count % 16;
      if (out_count == 0) first_out_cycle = cycle;
      if (out_step !== 8'(expected_step)) begin
        fail($sformatf("output %0d: step %0d, expected %0d", out_count, out_step, expected_step));
      end else begin
        if (out_ext_even !== 8'(expected_even[expected_step])) begin
          fail($sformatf("step %0d: even extrinsic %0d, expected %0d", expected_step,
                         $signed(out_ext_even), expected_even[expected_step]));
        end
        if (out_ext_odd !== 8'(expected_odd[expected_step])) begin
          fail($sformatf("step %0d: odd extrinsic %0d, expected %0d", expected_step,
                         $signed(out_ext_odd), expected_odd[expected_step]));
        end
        if (out_decision !== (last_value && expected_decision[expected_step] == 1)) begin
          fail($sformatf("step %0d: decision %b", expected_step, out_decision));
        end
      end
      out_count++;
    end
    if (bwd_start_valid) begin
      start_seen = 1;
      if (bwd_start !== {10'(boundary_next[0][3]), 10'(boundary_next[0][2]),
                         10'(boundary_next[0][1]), 10'(boundary_next[0][0])}) begin
        fail($sformatf("window start %h", bwd_start));
      end
    end
    if (fwd_end_valid) begin
      end_seen = 1;
      if (fwd_end !== {10'(alpha[STEPS][3]), 10'(alpha[STEPS][2]),
                       10'(alpha[STEPS][1]), 10'(alpha[STEPS][0])}) begin
        fail($sformatf("window end %h", fwd_end));
      end
    end
    if (pass_done) begin
      done_cycle = cycle;
      if (out_count != STEPS) fail("pass_done before the last output");
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    core_rst        = 1'b1;
    clock_enable    = 1'b0;
    pass_start      = 1'b0;
    first_iteration = 1'b0;
    last_pass       = 1'b0;
    in_valid        = 1'b0;
    in_apriori_even = '0;
    in_apriori_odd  = '0;
    fwd_init        = '0;
    bwd_end         = '0;
    corr_table      = DEFAULT_TABLE;
    ext_scale       = DEFAULT_SCALE;
    for (int i = 0; i < 8; i++) table_entry[i] = int'(corr_table[4*i +: 4]);
    scale_value = int'(ext_scale);
    repeat (8) @(negedge clk);
    core_rst = 1'b0;
    repeat (4) @(negedge clk);

    make_data(60, 2);
    run_pass(1, 0, 0);
    make_data(100, 5);
    run_pass(0, 0, 2);
    make_data(127, 30);
    run_pass(0, 1, 1);
    make_data(60, 5);
    run_pass(0, 0, 0, 200);

    corr_table = 32'hf0e1_d2c3;
    ext_scale  = 5'd1;
    for (int i = 0; i < 8; i++) table_entry[i] = int'(corr_table[4*i +: 4]);
    scale_value = int'(ext_scale);
    make_data(80, 10);
    run_pass(1, 1, 0);
    ext_scale   = 5'd31;
    scale_value = 31;
    make_data(127, 10);
    run_pass(0, 0, 3);

    if (errors == 0) begin
      $display("outer_engine_tb PASSED");
    end else begin
      $display("outer_engine_tb FAILED with %0d errors", errors);
      $error("outer engine mismatch");
    end
    $finish;
  end

endmodule
