// ----------------------------------------------------------------------------
// outer_trace_tb.sv: outer engine driven by reference model traces
// ----------------------------------------------------------------------------

module outer_trace_tb;

  import sccc_pkg::*;

  localparam int STEPS      = OUTER_STEPS;
  localparam int FIRST_OUTPUT = 23;
  localparam int PASS_CYCLES  = 279;
  localparam int SUBWINDOWS = OUTER_SUBWINDOWS;
  localparam int STORED     = SUBWINDOWS - 1;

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

  sccc_outer_engine #(.WINDOW(0)) u_engine (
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
  // Trace files
  // --------------------------------------------------------------------------

  logic [63:0]  trace_config [1];
  logic [15:0]  trace_in [STEPS];
  logic [19:0]  trace_out [STEPS];
  logic [39:0]  trace_bound [4 + 2 * STORED];

  int errors = 0;
  int cycle = 0;
  int out_count;
  int done_cycle;
  int step_cycle;
  int first_out_cycle;
  bit start_seen;
  bit end_seen;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("outer_trace_tb: %s", message);
    end
  endtask

  // Model traces of consecutive iterations of one window are chained: the
  // engine keeps its boundaries from the previous pass. Otherwise the stored
  // boundaries of the trace are written into the engine first.
  task automatic run_trace(string prefix, bit chained);
    bit first;
    bit last;
    $readmemh({prefix, ".cfg.hex"}, trace_config);
    $readmemh({prefix, ".in.hex"}, trace_in);
    $readmemh({prefix, ".out.hex"}, trace_out);
    $readmemh({prefix, ".bound.hex"}, trace_bound);
    first = trace_config[0][48];
    last  = trace_config[0][49];

    if (!chained && !first) begin
      for (int i = 0; i < STORED; i++) begin
        u_engine.u_boundary_store.entry[i] = trace_bound[4 + i];
      end
    end
    if (chained) begin
      for (int i = 0; i < STORED; i++) begin
        if (u_engine.u_boundary_store.entry[i] !== trace_bound[4 + i]) begin
          fail($sformatf("%s: kept boundary %0d differs from the trace", prefix, i));
        end
      end
    end

    @(negedge clk);
    clock_enable = 1'b1;
    fwd_init     = trace_bound[0];
    bwd_end      = trace_bound[1];
    repeat (2) @(negedge clk);
    pass_start      = 1'b1;
    first_iteration = first;
    last_pass       = last;
    corr_table      = trace_config[0][31:0];
    ext_scale       = trace_config[0][36:32];
    @(negedge clk);
    pass_start      = 1'b0;
    first_iteration = 1'bx;
    last_pass       = 1'bx;

    out_count       = 0;
    start_seen      = 0;
    end_seen        = 0;
    done_cycle      = -1;
    first_out_cycle = -1;
    for (int j = 0; j < STEPS; j++) begin
      in_valid        = 1'b1;
      in_apriori_even = trace_in[j][7:0];
      in_apriori_odd  = trace_in[j][15:8];
      if (j == 0) step_cycle = cycle;
      @(negedge clk);
    end
    in_valid        = 1'b0;
    in_apriori_even = 8'hx;
    in_apriori_odd  = 8'hx;

    wait (done_cycle >= 0);
    @(negedge clk);
    clock_enable = 1'b0;
    repeat (3) @(negedge clk);

    for (int i = 0; i < STORED; i++) begin
      if (u_engine.u_boundary_store.entry[i] !== trace_bound[4 + STORED + i]) begin
        fail($sformatf("%s: boundary %0d %h, expected %h", prefix, i,
                       u_engine.u_boundary_store.entry[i], trace_bound[4 + STORED + i]));
      end
    end
    if (out_count != STEPS) fail($sformatf("%0d outputs", out_count));
    if (!start_seen || !end_seen) fail("window metric missing");
    if (first_out_cycle - step_cycle != FIRST_OUTPUT) fail("first output latency");
    if (done_cycle - step_cycle != PASS_CYCLES) fail("pass length");
    $display("outer_trace_tb: %s: first output %0d, pass_done %0d cycles after step 0",
             prefix, first_out_cycle - step_cycle, done_cycle - step_cycle);
  endtask

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (out_valid) begin
      int expected_step;
      expected_step = 16 * (out_count / 16) + 15 - out_count % 16;
      if (out_count == 0) first_out_cycle = cycle;
      if (out_step !== 8'(expected_step)) begin
        fail($sformatf("output %0d: step %0d, expected %0d", out_count, out_step, expected_step));
      end else if ({out_ext_odd, out_ext_even} !== trace_out[expected_step][15:0]) begin
        fail($sformatf("step %0d: extrinsics %h %h, expected %h", expected_step,
                       out_ext_odd, out_ext_even, trace_out[expected_step][15:0]));
      end else if (out_decision !== (trace_config[0][49] && trace_out[expected_step][16])) begin
        fail($sformatf("step %0d: decision %b", expected_step, out_decision));
      end
      out_count++;
    end
    if (bwd_start_valid) begin
      start_seen = 1;
      if (bwd_start !== trace_bound[3]) fail($sformatf("window start %h, expected %h", bwd_start, trace_bound[3]));
    end
    if (fwd_end_valid) begin
      end_seen = 1;
      if (fwd_end !== trace_bound[2]) fail($sformatf("window end %h, expected %h", fwd_end, trace_bound[2]));
    end
    if (pass_done) begin
      done_cycle = cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence: +trace0=PREFIX +trace1=PREFIX ... and +chain1 ... for chained
  // --------------------------------------------------------------------------

  initial begin
    string prefix;
    int    passes;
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
    repeat (8) @(negedge clk);
    core_rst = 1'b0;
    repeat (4) @(negedge clk);

    passes = 0;
    for (int n = 0; n < 16; n++) begin
      if ($value$plusargs($sformatf("trace%0d=%%s", n), prefix)) begin
        run_trace(prefix, $test$plusargs($sformatf("chain%0d", n)) != 0);
        passes++;
      end
    end

    if (passes == 0) begin
      $display("outer_trace_tb: no trace given");
      errors++;
    end
    if (errors == 0) begin
      $display("outer_trace_tb PASSED (%0d passes)", passes);
    end else begin
      $display("outer_trace_tb FAILED with %0d errors", errors);
      $error("outer engine differs from the model");
    end
    $finish;
  end

endmodule
