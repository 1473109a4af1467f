// ----------------------------------------------------------------------------
// inner_engine_tb.sv: inner engine passes against a reference pass
// ----------------------------------------------------------------------------

module inner_engine_tb;

  import sccc_pkg::*;

  localparam int STEPS    = INNER_STEPS;
  localparam int FIRST_OUTPUT = 25;
  localparam int PASS_CYCLES  = 538;
  localparam int RESET_CYCLES = 4;
  localparam int SEGMENTS = INNER_SUBWINDOWS;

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
  logic        in_valid;
  logic [15:0] in_symbol;
  logic [7:0]  in_apriori;
  logic [23:0] in_weights;
  logic        out_valid;
  logic [8:0]  out_step;
  logic [7:0]  out_extrinsic;
  logic        out_phase_valid;
  logic [4:0]  out_segment;
  logic [63:0] out_phase_word;
  logic        bwd_start_valid;
  logic [19:0] bwd_start;
  logic [19:0] bwd_end;
  logic        fwd_end_valid;
  logic [19:0] fwd_end;
  logic [19:0] fwd_init;
  logic        pass_done;

  always #5 clk = ~clk;

  sccc_inner_engine #(.WINDOW(1)) u_engine (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .clock_enable    (clock_enable),
    .corr_table      (corr_table),
    .ext_scale       (ext_scale),
    .pass_start      (pass_start),
    .first_iteration (first_iteration),
    .in_valid        (in_valid),
    .in_symbol       (in_symbol),
    .in_apriori      (in_apriori),
    .in_weights      (in_weights),
    .out_valid       (out_valid),
    .out_step        (out_step),
    .out_extrinsic   (out_extrinsic),
    .out_phase_valid (out_phase_valid),
    .out_segment     (out_segment),
    .out_phase_word  (out_phase_word),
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

  int symbol_i [STEPS];
  int symbol_q [STEPS];
  int apriori [STEPS];
  int weight [SEGMENTS][4];
  int channel [STEPS];
  int alpha [STEPS+1][2];
  int beta [STEPS][2];
  int expected_extrinsic [STEPS];
  int expected_decision [STEPS];
  logic [63:0] expected_word [SEGMENTS];
  int boundary [SEGMENTS][2];
  int boundary_next [SEGMENTS][2];
  int table_entry [8];
  int scale_value;
  int init_metric [2];
  int end_metric [2];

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

  function automatic int saturate(int value, int limit);
    return value > limit ? limit : (value < -limit ? -limit : value);
  endfunction

  function automatic int scale_extrinsic(int e);
    int m;
    m = ((e < 0 ? -e : e) * scale_value + 8) >> 4;
    m = m > 127 ? 127 : m;
    return e < 0 ? -m : m;
  endfunction

  task automatic derotate(int j, output int ip, output int qp);
    case (j % 4)
      0: begin
        ip = symbol_i[j];
        qp = symbol_q[j];
      end
      1: begin
        ip = symbol_q[j];
        qp = -symbol_i[j];
      end
      2: begin
        ip = -symbol_i[j];
        qp = -symbol_q[j];
      end
      default: begin
        ip = -symbol_q[j];
        qp = symbol_i[j];
      end
    endcase
  endtask

  task automatic reference_pass(bit first);
    int y [4];
    int ip;
    int qp;
    int best_zero;
    int best_one;
    int a1;
    int b1;
    int lc;
    int la;
    int le;
    int sum_i;
    int sum_q;
    int phase [4];

    // Channel LLR
    for (int j = 0; j < STEPS; j++) begin
      derotate(j, ip, qp);
      y[0] = (106 * ip - 71 * qp) >>> 7;
      y[1] = (126 * ip - 25 * qp) >>> 7;
      y[2] = (126 * ip + 25 * qp) >>> 7;
      y[3] = (106 * ip + 71 * qp) >>> 7;
      best_zero = -100000;
      best_one  = -100000;
      for (int h = 0; h < 4; h++) begin
        best_zero = maximum(best_zero, y[h] - weight[j / 16][h]);
        best_one  = maximum(best_one, -y[h] - weight[j / 16][h]);
      end
      channel[j] = saturate((best_zero - best_one) >>> 1, 127);
    end

    // Forward recursion, alpha[j + 1] after step j
    alpha[0][0] = first ? 0 : init_metric[0];
    alpha[0][1] = first ? 0 : init_metric[1];
    for (int j = 0; j < STEPS; j++) begin
      la = apriori[j];
      lc = channel[j];
      alpha[j+1][0] = max_star(alpha[j][0] + la + lc, alpha[j][1] + lc);
      alpha[j+1][1] = max_star(alpha[j][1] + la, alpha[j][0]);
    end

    // Backward recursion per sub-window, beta[j] after step j
    for (int n = 0; n < SEGMENTS; n++) begin
      int b [2];
      if (n == SEGMENTS - 1) begin
        b = end_metric;
      end else if (first) begin
        b = '{0, 0};
      end else begin
        b = boundary[n+1];
      end
      for (int j = 16 * n + 15; j >= 16 * n; j--) begin
        int b0;
        beta[j] = b;
        la = apriori[j];
        lc = channel[j];
        b0   = max_star(b[0] + la + lc, b[1]);
        b[1] = max_star(b[1] + la, b[0] + lc);
        b[0] = b0;
      end
      boundary_next[n] = b;
    end

    // Extrinsics, decisions and phase words
    for (int n = 0; n < SEGMENTS; n++) begin
      sum_i = 0;
      sum_q = 0;
      for (int j = 16 * n; j < 16 * n + 16; j++) begin
        a1 = signed10(alpha[j][1] - alpha[j][0]);
        b1 = signed10(beta[j][1] - beta[j][0]);
        la = apriori[j];
        lc = channel[j];
        le = maximum(lc, a1 + b1) - maximum(b1, a1 + lc);
        expected_extrinsic[j] = scale_extrinsic(le);
        expected_decision[j]  = maximum(la + lc, a1 + lc) >= maximum(a1 + la + b1, b1) ? 0 : 1;
        derotate(j, ip, qp);
        sum_i += expected_decision[j] ? -ip : ip;
        sum_q += expected_decision[j] ? -qp : qp;
      end
      phase[0] = (106 * sum_i - 71 * sum_q) >>> 10;
      phase[1] = (126 * sum_i - 25 * sum_q) >>> 10;
      phase[2] = (126 * sum_i + 25 * sum_q) >>> 10;
      phase[3] = (106 * sum_i + 71 * sum_q) >>> 10;
      for (int h = 0; h < 4; h++) begin
        expected_word[n][6*h +: 6]        = 6'(weight[n][h]);
        expected_word[n][24 + 10*h +: 10] = 10'(phase[h]);
      end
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
  int phase_count;
  bit start_seen;
  bit end_seen;
  bit quiet = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("inner_engine_tb: %s", message);
    end
  endtask

  function automatic int random_llr(int limit, int extreme_percent);
    int value;
    if (($urandom() % 100) < extreme_percent) begin
      value = ($urandom() % 2) ? limit : -limit;
    end else begin
      value = int'($urandom() % (2 * limit + 1)) - limit;
    end
    return value;
  endfunction

  task automatic make_data(int amplitude, int extreme_percent, bit zero_apriori);
    for (int j = 0; j < STEPS; j++) begin
      symbol_i[j] = ($urandom() % 100) < extreme_percent ? -128 : random_llr(amplitude, extreme_percent);
      symbol_q[j] = random_llr(amplitude, extreme_percent);
      apriori[j]  = zero_apriori ? 0 : random_llr(127, extreme_percent);
    end
    for (int n = 0; n < SEGMENTS; n++) begin
      for (int h = 0; h < 4; h++) begin
        weight[n][h] = ($urandom() % 4 == 0) ? 0 : int'($urandom() % 64);
      end
    end
  endtask

  // Boundary metrics near a common level, as a real neighbour gives them
  function automatic int nearby(int level);
    return (level + int'($urandom() % 201) - 100) & 1023;
  endfunction

  task automatic run_pass(bit first, int gap, int reset_step = -1);
    int level;
    level          = int'($urandom() % 1024);
    init_metric[0] = nearby(level);
    init_metric[1] = nearby(level);
    level          = int'($urandom() % 1024);
    end_metric[0]  = nearby(level);
    end_metric[1]  = nearby(level);
    reference_pass(first);

    // Gate open, then the pass start and the input stream
    @(negedge clk);
    clock_enable = 1'b1;
    fwd_init     = {10'(init_metric[1]), 10'(init_metric[0])};
    bwd_end      = {10'(end_metric[1]), 10'(end_metric[0])};
    repeat (2) @(negedge clk);
    pass_start      = 1'b1;
    first_iteration = first;
    @(negedge clk);
    pass_start      = 1'b0;
    first_iteration = 1'bx;
    repeat (gap) @(negedge clk);

    out_count   = 0;
    phase_count = 0;
    start_seen  = 0;
    end_seen    = 0;
    done_cycle  = -1;
    first_out_cycle = -1;
    for (int j = 0; j < STEPS; j++) begin
      // Core reset in mid-pass with the gate enable dropped, as the sequencer
      // does in reset. The engine registers the reset, so its outputs must be
      // low from the second edge after the reset is first sampled until the
      // next pass.
      if (j == reset_step) begin
        in_valid   = 1'b0;
        clock_enable = 1'b0;
        core_rst     = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);
        core_rst = 1'b0;
        @(negedge clk);
        quiet    = 1'b1;
        repeat (64) @(negedge clk);
        quiet = 1'b0;
        $display("inner_engine_tb: reset at step %0d, quiet afterwards", reset_step);
        return;
      end
      in_valid   = 1'b1;
      in_symbol  = {8'(symbol_q[j]), 8'(symbol_i[j])};
      in_apriori = 8'(apriori[j]);
      in_weights = j % 16 == 0 ? {6'(weight[j/16][3]), 6'(weight[j/16][2]),
                                  6'(weight[j/16][1]), 6'(weight[j/16][0])} : 24'hx;
      if (j == 0) begin
        step_cycle = cycle;
      end
      @(negedge clk);
    end
    in_valid   = 1'b0;
    in_symbol  = 16'hx;
    in_apriori = 8'hx;
    in_weights = 24'hx;

    wait (done_cycle >= 0);
    @(negedge clk);
    clock_enable = 1'b0;
    repeat (3) @(negedge clk);

    if (out_count != STEPS) fail($sformatf("%0d extrinsics", out_count));
    if (phase_count != SEGMENTS) fail($sformatf("%0d phase words", phase_count));
    if (!start_seen || !end_seen) fail("window metric missing");
    if (first_out_cycle - step_cycle != FIRST_OUTPUT) fail("first output latency");
    if (done_cycle - step_cycle != PASS_CYCLES) fail("pass length");
    $display("inner_engine_tb: pass first=%0d gap=%0d: first output %0d cycles after step 0, pass_done after %0d",
             first, gap, first_out_cycle - step_cycle, done_cycle - step_cycle);
    boundary = boundary_next;
  endtask

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (quiet && (out_valid || bwd_start_valid || fwd_end_valid || pass_done || out_phase_valid)) begin
      fail("output after a reset");
    end
    if (out_valid) begin
      int expected_step;
      expected_step = 16 * (out_count / 16) + 15 - out_count % 16;
      if (out_count == 0) first_out_cycle = cycle;
      if (out_step !== 9'(expected_step)) begin
        fail($sformatf("output %0d: step %0d, expected %0d", out_count, out_step, expected_step));
      end else if ($signed(out_extrinsic) !== 8'(expected_extrinsic[expected_step])) begin
        fail($sformatf("step %0d: extrinsic %0d, expected %0d", expected_step,
                       $signed(out_extrinsic), expected_extrinsic[expected_step]));
      end
      out_count++;
    end
    if (out_phase_valid) begin
      if (out_segment !== 5'(phase_count)) begin
        fail($sformatf("phase word %0d: segment %0d", phase_count, out_segment));
      end else if (out_phase_word !== expected_word[phase_count]) begin
        fail($sformatf("segment %0d: phase word %h, expected %h", phase_count,
                       out_phase_word, expected_word[phase_count]));
      end
      phase_count++;
    end
    if (bwd_start_valid) begin
      start_seen = 1;
      if (bwd_start !== {10'(boundary_next[0][1]), 10'(boundary_next[0][0])}) begin
        fail($sformatf("window start %h", bwd_start));
      end
    end
    if (fwd_end_valid) begin
      end_seen = 1;
      if (fwd_end !== {10'(alpha[STEPS][1]), 10'(alpha[STEPS][0])}) begin
        fail($sformatf("window end %h, expected %h", fwd_end,
                       {10'(alpha[STEPS][1]), 10'(alpha[STEPS][0])}));
      end
    end
    if (pass_done) begin
      done_cycle = cycle;
      if (out_count != STEPS || phase_count != SEGMENTS) fail("pass_done before the last output");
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
    in_valid        = 1'b0;
    in_symbol       = '0;
    in_apriori      = '0;
    in_weights      = '0;
    fwd_init        = '0;
    bwd_end         = '0;
    corr_table      = DEFAULT_TABLE;
    ext_scale       = DEFAULT_SCALE;
    for (int i = 0; i < 8; i++) table_entry[i] = int'(corr_table[4*i +: 4]);
    scale_value = int'(ext_scale);
    repeat (8) @(negedge clk);
    core_rst = 1'b0;
    repeat (4) @(negedge clk);

    // First iteration: zero a-priori values
    make_data(40, 2, 1);
    run_pass(1, 0);

    // Later iterations with stored boundaries
    make_data(40, 3, 0);
    run_pass(0, 3);
    make_data(127, 10, 0);
    run_pass(0, 1);
    make_data(40, 3, 0);
    run_pass(0, 0, 300);

    // Another table and scale, as a new burst would bring
    corr_table = 32'h0123_5678;
    ext_scale  = 5'd31;
    for (int i = 0; i < 8; i++) table_entry[i] = int'(corr_table[4*i +: 4]);
    scale_value = int'(ext_scale);
    make_data(90, 5, 1);
    run_pass(1, 2);
    make_data(60, 5, 0);
    run_pass(0, 0);

    if (errors == 0) begin
      $display("inner_engine_tb PASSED");
    end else begin
      $display("inner_engine_tb FAILED with %0d errors", errors);
      $error("inner engine mismatch");
    end
    $finish;
  end

endmodule
