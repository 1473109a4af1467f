// ----------------------------------------------------------------------------
// sccc_inner_engine.sv: inner SISO engine on the accumulator trellis
// ----------------------------------------------------------------------------

module sccc_inner_engine
  import sccc_pkg::*;
#(
  // Every window runs the same logic; the index only names the instance.
  /* verilator lint_off UNUSEDPARAM */
  parameter int WINDOW = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                           clk,
  input  logic                           core_rst,
  input  logic                           scan_en,
  input  logic                           clock_enable,
  input  logic [8*CORR_BITS-1:0]         corr_table,
  input  logic [SCALE_BITS-1:0]          ext_scale,
  input  logic                           pass_start,
  input  logic                           first_iteration,
  input  logic                           in_valid,
  input  logic [2*LLR_BITS-1:0]          in_symbol,
  input  logic [LLR_BITS-1:0]            in_apriori,
  input  logic [4*WEIGHT_BITS-1:0]       in_weights,
  output logic                           out_valid,
  output logic [8:0]                     out_step,
  output logic [LLR_BITS-1:0]            out_extrinsic,
  output logic                           out_phase_valid,
  output logic [4:0]                     out_segment,
  output logic [PHASE_WIDTH-1:0]         out_phase_word,
  output logic                           bwd_start_valid,
  output logic [2*METRIC_BITS-1:0]       bwd_start,
  input  logic [2*METRIC_BITS-1:0]       bwd_end,
  output logic                           fwd_end_valid,
  output logic [2*METRIC_BITS-1:0]       fwd_end,
  input  logic [2*METRIC_BITS-1:0]       fwd_init,
  output logic                           pass_done
);

  localparam int FORWARD_DELAY = 5;
  localparam int OUTPUT_DELAY  = 3;
  localparam int DONE_DELAY    = 5;
  localparam int CYCLE_BITS    = 10;
  localparam int INDEX_BITS    = 5;
  localparam int SYMBOL_BITS   = 2 * LLR_BITS;
  localparam int STORE_WIDTH   = SYMBOL_BITS + METRIC_BITS + 2 * LLR_BITS;
  localparam int WEIGHTS_BITS  = 4 * WEIGHT_BITS;

  // --------------------------------------------------------------------------
  // Clock gate and reset
  // --------------------------------------------------------------------------

  logic rst;
  logic gate_open;
  logic gated_clk;

  // The gate is held open during reset, so every register below sees it.
  always_ff @(posedge clk) begin
    rst       <= core_rst;
    gate_open <= clock_enable || core_rst;
  end

  sccc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Pass settings and input registers
  // --------------------------------------------------------------------------

  logic                         pass_start_q;
  logic                         first_iteration_q;
  logic [8*CORR_BITS-1:0]       table_q;
  logic [SCALE_BITS-1:0]        scale_q;
  logic                         in_valid_q;
  logic [SYMBOL_BITS-1:0]       symbol_q;
  logic [LLR_BITS-1:0]          apriori_q;
  logic [WEIGHTS_BITS-1:0]      weights_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pass_start_q <= 1'b0;
      in_valid_q   <= 1'b0;
    end else begin
      pass_start_q <= pass_start;
      in_valid_q   <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_start) begin
      first_iteration_q <= first_iteration;
      table_q           <= corr_table;
      scale_q           <= ext_scale;
    end
    symbol_q  <= in_symbol;
    apriori_q <= in_apriori;
    weights_q <= in_weights;
  end

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  logic                  running;
  logic [CYCLE_BITS-1:0] pass_cycle;
  logic                  forward_enable;
  logic                  store_write;
  logic [3:0]            store_address;
  logic                  backward_enable;
  logic                  backward_load;
  logic                  backward_load_external;
  logic [INDEX_BITS-1:0] backward_load_index;
  logic                  boundary_write;
  logic [INDEX_BITS-1:0] boundary_index;
  logic                  boundary_capture;

  sccc_engine_schedule #(
    .STEPS         (INNER_STEPS),
    .FORWARD_DELAY (FORWARD_DELAY),
    .OUTPUT_DELAY  (OUTPUT_DELAY),
    .DONE_DELAY    (DONE_DELAY)
  ) u_schedule (
    .clk                    (gated_clk),
    .rst                    (rst),
    .input_valid            (in_valid_q),
    .running                (running),
    .pass_cycle             (pass_cycle),
    .forward_enable         (forward_enable),
    .store_write            (store_write),
    .store_address          (store_address),
    .backward_enable        (backward_enable),
    .backward_load          (backward_load),
    .backward_load_external (backward_load_external),
    .backward_load_index    (backward_load_index),
    .boundary_write         (boundary_write),
    .boundary_index         (boundary_index),
    .boundary_capture       (boundary_capture),
    .window_start_valid     (bwd_start_valid),
    .window_end_valid       (fwd_end_valid),
    .out_valid              (out_valid),
    .out_step               (out_step),
    .pass_done              (pass_done)
  );

  // --------------------------------------------------------------------------
  // Segment weights
  // --------------------------------------------------------------------------

  logic                    segment_tick;
  logic [1:0]              input_rotation;
  logic [WEIGHTS_BITS-1:0] weights_active;
  logic [WEIGHTS_BITS-1:0] weights_previous;
  logic [WEIGHTS_BITS-1:0] weights_used;

  // Step j sits in the input registers in cycle j + 1. The weights of segment
  // n are taken in cycle 16 n + 1 and move on every 16 cycles until its phase
  // word leaves, which is after the input stream has ended for the last two.
  assign segment_tick   = running ? pass_cycle[3:0] == 4'd1 : in_valid_q;
  assign input_rotation = running ? 2'(pass_cycle[1:0] - 2'd1) : 2'd0;

  always_ff @(posedge gated_clk) begin
    if (segment_tick) begin
      weights_active   <= weights_q;
      weights_previous <= weights_active;
      weights_used     <= weights_previous;
    end
  end

  // --------------------------------------------------------------------------
  // Channel LLR and forward branch inputs
  // --------------------------------------------------------------------------

  logic [LLR_BITS-1:0]    channel_llr;
  logic [LLR_BITS-1:0]    apriori_delay [FORWARD_DELAY-1];
  logic [SYMBOL_BITS-1:0] symbol_delay [FORWARD_DELAY-1];
  logic [LLR_BITS-1:0]    forward_apriori;
  logic [SYMBOL_BITS-1:0] forward_symbol;

  sccc_inner_channel u_channel (
    .clk         (gated_clk),
    .symbol      (symbol_q),
    .rotation    (input_rotation),
    .weights     (weights_active),
    .channel_llr (channel_llr)
  );

  always_ff @(posedge gated_clk) begin
    apriori_delay[0] <= apriori_q;
    symbol_delay[0]  <= symbol_q;
    for (int i = 1; i < FORWARD_DELAY - 1; i++) begin
      apriori_delay[i] <= apriori_delay[i-1];
      symbol_delay[i]  <= symbol_delay[i-1];
    end
  end

  assign forward_apriori = apriori_delay[FORWARD_DELAY-2];
  assign forward_symbol  = symbol_delay[FORWARD_DELAY-2];

  // --------------------------------------------------------------------------
  // Forward recursion
  // --------------------------------------------------------------------------

  logic [METRIC_BITS-1:0] alpha [2];
  logic [METRIC_BITS-1:0] alpha_next [2];
  logic [METRIC_BITS-1:0] forward_la;
  logic [METRIC_BITS-1:0] forward_lc;
  logic [METRIC_BITS-1:0] forward_la_lc;

  assign forward_la    = METRIC_BITS'($signed(forward_apriori));
  assign forward_lc    = METRIC_BITS'($signed(channel_llr));
  assign forward_la_lc = forward_la + forward_lc;

  // State 0 from 0 (b = 0, La + Lc) and 1 (b = 1, Lc)
  sccc_acs u_forward_0 (
    .metric_a          (alpha[0]),
    .branch_a          (forward_la_lc),
    .metric_b          (alpha[1]),
    .branch_b          (forward_lc),
    .branch_difference (forward_la),
    .correction_table  (table_q),
    .result            (alpha_next[0])
  );

  // State 1 from 1 (b = 0, La) and 0 (b = 1, nothing)
  sccc_acs u_forward_1 (
    .metric_a          (alpha[1]),
    .branch_a          (forward_la),
    .metric_b          (alpha[0]),
    .branch_b          ('0),
    .branch_difference (forward_la),
    .correction_table  (table_q),
    .result            (alpha_next[1])
  );

  always_ff @(posedge gated_clk) begin
    if (pass_start_q) begin
      alpha[0] <= first_iteration_q ? '0 : fwd_init[METRIC_BITS-1:0];
      alpha[1] <= first_iteration_q ? '0 : fwd_init[2*METRIC_BITS-1:METRIC_BITS];
    end else if (forward_enable) begin
      alpha <= alpha_next;
    end
  end

  assign fwd_end = {alpha[1], alpha[0]};

  // --------------------------------------------------------------------------
  // Sub-window store
  // --------------------------------------------------------------------------

  logic [METRIC_BITS-1:0] forward_a1;
  logic [STORE_WIDTH-1:0] store_write_data;
  logic [STORE_WIDTH-1:0] store_read_data;

  // Entry of step j: re-referenced alpha before the step and its inputs
  assign forward_a1       = alpha[1] - alpha[0];
  assign store_write_data = {forward_symbol, forward_a1, channel_llr, forward_apriori};

  sccc_engine_subwindow_store #(
    .WIDTH (STORE_WIDTH)
  ) u_subwindow_store (
    .clk        (gated_clk),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // --------------------------------------------------------------------------
  // Backward branch inputs
  // --------------------------------------------------------------------------

  logic [LLR_BITS-1:0]    read_la;
  logic [LLR_BITS-1:0]    read_lc;
  logic [METRIC_BITS-1:0] backward_la;
  logic [METRIC_BITS-1:0] backward_lc;
  logic [METRIC_BITS-1:0] backward_la_lc;
  logic [METRIC_BITS-1:0] backward_la_minus_lc;
  logic [METRIC_BITS-1:0] backward_a1;
  logic [SYMBOL_BITS-1:0] backward_symbol;

  assign read_la = store_read_data[LLR_BITS-1:0];
  assign read_lc = store_read_data[2*LLR_BITS-1:LLR_BITS];

  always_ff @(posedge gated_clk) begin
    backward_la          <= METRIC_BITS'($signed(read_la));
    backward_lc          <= METRIC_BITS'($signed(read_lc));
    backward_la_lc       <= METRIC_BITS'($signed(read_la)) + METRIC_BITS'($signed(read_lc));
    backward_la_minus_lc <= METRIC_BITS'($signed(read_la)) - METRIC_BITS'($signed(read_lc));
    backward_a1          <= store_read_data[2*LLR_BITS +: METRIC_BITS];
    backward_symbol      <= store_read_data[STORE_WIDTH-1 -: SYMBOL_BITS];
  end

  // --------------------------------------------------------------------------
  // Backward recursion
  // --------------------------------------------------------------------------

  logic [METRIC_BITS-1:0]   beta [2];
  logic [METRIC_BITS-1:0]   beta_next [2];
  logic [2*METRIC_BITS-1:0] boundary_read;
  logic [2*METRIC_BITS-1:0] backward_start;

  // State 0 through b = 0 (a = 0, La + Lc) and b = 1 (a = 1, nothing)
  sccc_acs u_backward_0 (
    .metric_a          (beta[0]),
    .branch_a          (backward_la_lc),
    .metric_b          (beta[1]),
    .branch_b          ('0),
    .branch_difference (backward_la_lc),
    .correction_table  (table_q),
    .result            (beta_next[0])
  );

  // State 1 through b = 0 (a = 1, La) and b = 1 (a = 0, Lc)
  sccc_acs u_backward_1 (
    .metric_a          (beta[1]),
    .branch_a          (backward_la),
    .metric_b          (beta[0]),
    .branch_b          (backward_lc),
    .branch_difference (backward_la_minus_lc),
    .correction_table  (table_q),
    .result            (beta_next[1])
  );

  sccc_engine_boundary_store #(
    .WIDTH   (2 * METRIC_BITS),
    .ENTRIES (INNER_SUBWINDOWS - 1)
  ) u_boundary_store (
    .clk         (gated_clk),
    .write       (boundary_write),
    .write_index (boundary_index),
    .write_data  (bwd_start),
    .read_index  (backward_load_index),
    .read_data   (boundary_read)
  );

  // Sub-window start: the next window's start in the last sub-window, else
  // the boundary kept from the previous pass
  always_comb begin
    if (backward_load_external) begin
      backward_start = bwd_end;
    end else if (first_iteration_q) begin
      backward_start = '0;
    end else begin
      backward_start = boundary_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (backward_load) begin
      beta[0] <= backward_start[METRIC_BITS-1:0];
      beta[1] <= backward_start[2*METRIC_BITS-1:METRIC_BITS];
    end else if (backward_enable) begin
      beta <= beta_next;
    end
  end

  // Sub-window end, held for the boundary store and the window start. Only
  // this register and beta load the recursion output, so the store write
  // waits a cycle.
  always_ff @(posedge gated_clk) begin
    if (boundary_capture) begin
      bwd_start <= {beta_next[1], beta_next[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Extrinsic and decision, stage 1
  // --------------------------------------------------------------------------

  logic signed [SUM_BITS-1:0] a1_wide;
  logic signed [SUM_BITS-1:0] la_wide;
  logic signed [SUM_BITS-1:0] lc_wide;
  logic signed [SUM_BITS-1:0] a1_plus_la;
  logic [METRIC_BITS-1:0]     stage1_b1;
  logic [METRIC_BITS-1:0]     stage1_a1;
  logic [LLR_BITS-1:0]        stage1_lc;
  logic [SUM_BITS-1:0]        stage1_zero_side;
  logic [SUM_BITS-1:0]        stage1_one_side;
  logic [SYMBOL_BITS-1:0]     stage1_symbol;

  // The decision compares max(La, A1) + Lc with B1 + max(A1 + La, 0); both
  // halves that do not need B1 are formed here.
  assign a1_wide    = SUM_BITS'($signed(backward_a1));
  assign la_wide    = SUM_BITS'($signed(backward_la));
  assign lc_wide    = SUM_BITS'($signed(backward_lc));
  assign a1_plus_la = a1_wide + la_wide;

  always_ff @(posedge gated_clk) begin
    stage1_b1        <= beta[1] - beta[0];
    stage1_a1        <= backward_a1;
    stage1_lc        <= backward_lc[LLR_BITS-1:0];
    stage1_zero_side <= (la_wide >= a1_wide ? la_wide : a1_wide) + lc_wide;
    stage1_one_side  <= a1_plus_la[SUM_BITS-1] ? '0 : a1_plus_la;
    stage1_symbol    <= backward_symbol;
  end

  // --------------------------------------------------------------------------
  // Extrinsic and decision, stage 2
  // --------------------------------------------------------------------------

  logic signed [SUM_BITS-1:0] a1;
  logic signed [SUM_BITS-1:0] b1;
  logic signed [SUM_BITS-1:0] lc;
  logic signed [SUM_BITS-1:0] upper_test;
  logic signed [SUM_BITS-1:0] lower_test;
  logic signed [SUM_BITS-1:0] decision_test;
  logic [SUM_BITS-1:0]        extrinsic;
  logic [SUM_BITS-1:0]        stage2_extrinsic;
  logic                       stage2_decision;
  logic [SYMBOL_BITS-1:0]     stage2_symbol;

  // Le = max(Lc, A1 + B1) - max(B1, A1 + Lc), taken from the four
  // differences that the two compares can select
  assign a1            = SUM_BITS'($signed(stage1_a1));
  assign b1            = SUM_BITS'($signed(stage1_b1));
  assign lc            = SUM_BITS'($signed(stage1_lc));
  assign upper_test    = a1 + b1 - lc;
  assign lower_test    = a1 + lc - b1;
  assign decision_test = $signed(stage1_zero_side) - $signed(stage1_one_side) - b1;

  always_comb begin
    case ({upper_test[SUM_BITS-1], lower_test[SUM_BITS-1]})
      2'b00:   extrinsic = b1 - lc;
      2'b01:   extrinsic = a1;
      2'b10:   extrinsic = -a1;
      default: extrinsic = lc - b1;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    stage2_extrinsic <= extrinsic;
    stage2_decision  <= decision_test[SUM_BITS-1];
    stage2_symbol    <= stage1_symbol;
  end

  // --------------------------------------------------------------------------
  // Extrinsic output
  // --------------------------------------------------------------------------

  logic [LLR_BITS-1:0] scaled;

  sccc_engine_scale u_scale (
    .extrinsic (stage2_extrinsic),
    .scale     (scale_q),
    .scaled    (scaled)
  );

  always_ff @(posedge gated_clk) begin
    out_extrinsic <= scaled;
  end

  // --------------------------------------------------------------------------
  // Phase sums and phase word
  // --------------------------------------------------------------------------

  localparam int FIRST_DECISION = FORWARD_DELAY + 17 + 2;
  localparam int LAST_DECISION  = FORWARD_DELAY + INNER_STEPS + 16 + 2;

  logic                          decision_valid;
  logic                          segment_restart;
  logic                          segment_finish;
  logic [4*PHASE_SUM_BITS-1:0]   phase_sums;

  // Decisions leave stage 2 in reverse step order, 16 to a segment, so the
  // rotation of a step is the complement of the cycle's low bits.
  assign decision_valid  = running
                           && pass_cycle >= CYCLE_BITS'(FIRST_DECISION)
                           && pass_cycle <= CYCLE_BITS'(LAST_DECISION);
  assign segment_restart = pass_cycle[3:0] == 4'(FIRST_DECISION);
  assign segment_finish  = running
                           && pass_cycle >= CYCLE_BITS'(FIRST_DECISION + 16)
                           && pass_cycle <= CYCLE_BITS'(LAST_DECISION + 1)
                           && segment_restart;

  sccc_inner_phase_sums u_phase_sums (
    .clk        (gated_clk),
    .accumulate (decision_valid),
    .restart    (segment_restart),
    .symbol     (stage2_symbol),
    .rotation   (~pass_cycle[1:0]),
    .decision   (stage2_decision),
    .phase_sums (phase_sums)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_phase_valid <= 1'b0;
    end else begin
      out_phase_valid <= segment_finish;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (segment_finish) begin
      out_phase_word <= {phase_sums, weights_used};
      out_segment    <= 5'((pass_cycle - CYCLE_BITS'(FIRST_DECISION + 16)) >> 4);
    end
  end

endmodule
