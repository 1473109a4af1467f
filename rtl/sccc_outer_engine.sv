// ----------------------------------------------------------------------------
// sccc_outer_engine.sv: outer SISO engine on the four-state trellis
// ----------------------------------------------------------------------------

module sccc_outer_engine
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
  input  logic                           last_pass,
  input  logic                           in_valid,
  input  logic [LLR_BITS-1:0]            in_apriori_even,
  input  logic [LLR_BITS-1:0]            in_apriori_odd,
  output logic                           out_valid,
  output logic [7:0]                     out_step,
  output logic [LLR_BITS-1:0]            out_ext_even,
  output logic [LLR_BITS-1:0]            out_ext_odd,
  output logic                           out_decision,
  output logic                           bwd_start_valid,
  output logic [4*METRIC_BITS-1:0]       bwd_start,
  input  logic [4*METRIC_BITS-1:0]       bwd_end,
  output logic                           fwd_end_valid,
  output logic [4*METRIC_BITS-1:0]       fwd_end,
  input  logic [4*METRIC_BITS-1:0]       fwd_init,
  output logic                           pass_done
);

  localparam int FORWARD_DELAY = 2;
  localparam int OUTPUT_DELAY  = 4;
  localparam int DONE_DELAY    = 5;
  localparam int INDEX_BITS    = 4;
  localparam int STORE_WIDTH   = 3 * METRIC_BITS + 2 * LLR_BITS;
  localparam int WIDE          = SUM_BITS;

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

  logic                   pass_start_q;
  logic                   first_iteration_q;
  logic                   last_pass_q;
  logic [8*CORR_BITS-1:0] table_q;
  logic [SCALE_BITS-1:0]  scale_q;
  logic                   in_valid_q;
  logic [LLR_BITS-1:0]    even_q;
  logic [LLR_BITS-1:0]    odd_q;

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
      last_pass_q       <= last_pass;
      table_q           <= corr_table;
      scale_q           <= ext_scale;
    end
    even_q <= in_apriori_even;
    odd_q  <= in_apriori_odd;
  end

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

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

  // The outer engine keeps no decode of its own, so the pass counter pins
  // stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  sccc_engine_schedule #(
    .STEPS         (OUTER_STEPS),
    .FORWARD_DELAY (FORWARD_DELAY),
    .OUTPUT_DELAY  (OUTPUT_DELAY),
    .DONE_DELAY    (DONE_DELAY)
  ) u_schedule (
    .clk                    (gated_clk),
    .rst                    (rst),
    .input_valid            (in_valid_q),
    .running                (),
    .pass_cycle             (),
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
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Clipped a-priori values and forward branch metrics
  // --------------------------------------------------------------------------

  logic [LLR_BITS-1:0]    clipped_even;
  logic [LLR_BITS-1:0]    clipped_odd;
  logic [LLR_BITS-1:0]    forward_even;
  logic [LLR_BITS-1:0]    forward_odd;
  logic [METRIC_BITS-1:0] forward_la1;
  logic [METRIC_BITS-1:0] forward_la2;
  logic [METRIC_BITS-1:0] forward_sum;
  logic [METRIC_BITS-1:0] forward_neg_sum;
  logic [METRIC_BITS-1:0] forward_diff;
  logic [METRIC_BITS-1:0] forward_neg_diff;

  function automatic logic [LLR_BITS-1:0] clip(logic [LLR_BITS-1:0] value);
    if ($signed(value) > $signed(LLR_BITS'(OUTER_APRIORI_LIMIT))) begin
      return LLR_BITS'(OUTER_APRIORI_LIMIT);
    end else if ($signed(value) < $signed(LLR_BITS'(-OUTER_APRIORI_LIMIT))) begin
      return LLR_BITS'(-OUTER_APRIORI_LIMIT);
    end
    return value;
  endfunction

  function automatic logic [METRIC_BITS-1:0] widen(logic [LLR_BITS-1:0] value);
    return METRIC_BITS'($signed(value));
  endfunction

  assign clipped_even = clip(even_q);
  assign clipped_odd  = clip(odd_q);

  // Sum = La1 + La2 and difference = La2 - La1 with their negations
  always_ff @(posedge gated_clk) begin
    forward_even     <= clipped_even;
    forward_odd      <= clipped_odd;
    forward_sum      <= widen(clipped_even) + widen(clipped_odd);
    forward_neg_sum  <= -widen(clipped_even) - widen(clipped_odd);
    forward_diff     <= widen(clipped_odd) - widen(clipped_even);
    forward_neg_diff <= widen(clipped_even) - widen(clipped_odd);
  end

  assign forward_la1 = widen(forward_even);
  assign forward_la2 = widen(forward_odd);

  // --------------------------------------------------------------------------
  // Forward recursion
  // --------------------------------------------------------------------------

  logic [METRIC_BITS-1:0] alpha [4];
  logic [METRIC_BITS-1:0] alpha_next [4];

  // State (u, u1) from (u1, 0) and (u1, 1)
  sccc_acs u_forward_0 (
    .metric_a          (alpha[0]),
    .branch_a          (forward_sum),
    .metric_b          (alpha[1]),
    .branch_b          ('0),
    .branch_difference (forward_sum),
    .correction_table  (table_q),
    .result            (alpha_next[0])
  );

  sccc_acs u_forward_1 (
    .metric_a          (alpha[2]),
    .branch_a          (forward_la2),
    .metric_b          (alpha[3]),
    .branch_b          (forward_la1),
    .branch_difference (forward_diff),
    .correction_table  (table_q),
    .result            (alpha_next[1])
  );

  sccc_acs u_forward_2 (
    .metric_a          (alpha[0]),
    .branch_a          ('0),
    .metric_b          (alpha[1]),
    .branch_b          (forward_sum),
    .branch_difference (forward_neg_sum),
    .correction_table  (table_q),
    .result            (alpha_next[2])
  );

  sccc_acs u_forward_3 (
    .metric_a          (alpha[2]),
    .branch_a          (forward_la1),
    .metric_b          (alpha[3]),
    .branch_b          (forward_la2),
    .branch_difference (forward_neg_diff),
    .correction_table  (table_q),
    .result            (alpha_next[3])
  );

  always_ff @(posedge gated_clk) begin
    if (pass_start_q) begin
      for (int s = 0; s < 4; s++) begin
        alpha[s] <= first_iteration_q ? '0 : fwd_init[METRIC_BITS*s +: METRIC_BITS];
      end
    end else if (forward_enable) begin
      alpha <= alpha_next;
    end
  end

  assign fwd_end = {alpha[3], alpha[2], alpha[1], alpha[0]};

  // --------------------------------------------------------------------------
  // Sub-window store
  // --------------------------------------------------------------------------

  logic [3*METRIC_BITS-1:0] forward_reference;
  logic [STORE_WIDTH-1:0]   store_read_data;

  // Entry of step k: alpha before the step re-referenced to state 0, and the
  // clipped inputs
  assign forward_reference = {alpha[3] - alpha[0], alpha[2] - alpha[0], alpha[1] - alpha[0]};

  sccc_engine_subwindow_store #(
    .WIDTH (STORE_WIDTH)
  ) u_subwindow_store (
    .clk        (gated_clk),
    .write      (store_write),
    .address    (store_address),
    .write_data ({forward_reference, forward_odd, forward_even}),
    .read_data  (store_read_data)
  );

  // --------------------------------------------------------------------------
  // Backward branch metrics
  // --------------------------------------------------------------------------

  logic [LLR_BITS-1:0]      read_even;
  logic [LLR_BITS-1:0]      read_odd;
  logic [LLR_BITS-1:0]      backward_even;
  logic [LLR_BITS-1:0]      backward_odd;
  logic [METRIC_BITS-1:0]   backward_la1;
  logic [METRIC_BITS-1:0]   backward_la2;
  logic [METRIC_BITS-1:0]   backward_sum;
  logic [METRIC_BITS-1:0]   backward_neg_sum;
  logic [METRIC_BITS-1:0]   backward_diff;
  logic [METRIC_BITS-1:0]   backward_neg_diff;
  logic [3*METRIC_BITS-1:0] backward_reference;

  assign read_even = store_read_data[LLR_BITS-1:0];
  assign read_odd  = store_read_data[2*LLR_BITS-1:LLR_BITS];

  always_ff @(posedge gated_clk) begin
    backward_even      <= read_even;
    backward_odd       <= read_odd;
    backward_sum       <= widen(read_even) + widen(read_odd);
    backward_neg_sum   <= -widen(read_even) - widen(read_odd);
    backward_diff      <= widen(read_odd) - widen(read_even);
    backward_neg_diff  <= widen(read_even) - widen(read_odd);
    backward_reference <= store_read_data[STORE_WIDTH-1 -: 3*METRIC_BITS];
  end

  assign backward_la1 = widen(backward_even);
  assign backward_la2 = widen(backward_odd);

  // --------------------------------------------------------------------------
  // Backward recursion
  // --------------------------------------------------------------------------

  logic [METRIC_BITS-1:0]   beta [4];
  logic [METRIC_BITS-1:0]   beta_next [4];
  logic [4*METRIC_BITS-1:0] boundary_read;
  logic [4*METRIC_BITS-1:0] backward_start;

  // State (u1, u2) through u = 0 to (0, u1) and u = 1 to (1, u1)
  sccc_acs u_backward_0 (
    .metric_a          (beta[0]),
    .branch_a          (backward_sum),
    .metric_b          (beta[2]),
    .branch_b          ('0),
    .branch_difference (backward_sum),
    .correction_table  (table_q),
    .result            (beta_next[0])
  );

  sccc_acs u_backward_1 (
    .metric_a          (beta[0]),
    .branch_a          ('0),
    .metric_b          (beta[2]),
    .branch_b          (backward_sum),
    .branch_difference (backward_neg_sum),
    .correction_table  (table_q),
    .result            (beta_next[1])
  );

  sccc_acs u_backward_2 (
    .metric_a          (beta[1]),
    .branch_a          (backward_la2),
    .metric_b          (beta[3]),
    .branch_b          (backward_la1),
    .branch_difference (backward_diff),
    .correction_table  (table_q),
    .result            (beta_next[2])
  );

  sccc_acs u_backward_3 (
    .metric_a          (beta[1]),
    .branch_a          (backward_la1),
    .metric_b          (beta[3]),
    .branch_b          (backward_la2),
    .branch_difference (backward_neg_diff),
    .correction_table  (table_q),
    .result            (beta_next[3])
  );

  sccc_engine_boundary_store #(
    .WIDTH   (4 * METRIC_BITS),
    .ENTRIES (OUTER_SUBWINDOWS - 1)
  ) u_boundary_store (
    .clk         (gated_clk),
    .write       (boundary_write),
    .write_index (boundary_index),
    .write_data  (bwd_start),
    .read_index  (backward_load_index),
    .read_data   (boundary_read)
  );

  // Sub-window start: the next window's start in the last sub-window, which
  // wraps from window 3 to window 0, else the boundary kept from the
  // previous pass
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
      for (int s = 0; s < 4; s++) begin
        beta[s] <= backward_start[METRIC_BITS*s +: METRIC_BITS];
      end
    end else if (backward_enable) begin
      beta <= beta_next;
    end
  end

  // Sub-window end, held for the boundary store and the window start. Only
  // this register and beta load the recursion output, so the store write
  // waits a cycle.
  always_ff @(posedge gated_clk) begin
    if (boundary_capture) begin
      bwd_start <= {beta_next[3], beta_next[2], beta_next[1], beta_next[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Outputs, stage 1: re-referenced beta and alpha-side maxima
  // --------------------------------------------------------------------------

  logic signed [WIDE-1:0] ap [1:3];
  logic signed [WIDE-1:0] la1;
  logic signed [WIDE-1:0] la2;
  logic signed [WIDE-1:0] sum;
  logic signed [WIDE-1:0] even_path_2;
  logic signed [WIDE-1:0] odd_path_3;
  logic signed [WIDE-1:0] odd_path_2;
  logic signed [WIDE-1:0] even_path_3;
  logic signed [WIDE-1:0] ap1_sum;
  logic [METRIC_BITS-1:0] stage1_bp [1:3];
  logic [METRIC_BITS-1:0] stage1_ap [1:3];
  logic [LLR_BITS-1:0]    stage1_even;
  logic [LLR_BITS-1:0]    stage1_odd;
  logic [WIDE-1:0]        stage1_one_first;
  logic [WIDE-1:0]        stage1_one_second;
  logic [WIDE-1:0]        stage1_zero_first;
  logic [WIDE-1:0]        stage1_zero_second;

  function automatic logic signed [WIDE-1:0] larger(logic signed [WIDE-1:0] a, logic signed [WIDE-1:0] b);
    return a >= b ? a : b;
  endfunction

  always_comb begin
    for (int s = 1; s < 4; s++) begin
      ap[s] = WIDE'($signed(backward_reference[METRIC_BITS*(s-1) +: METRIC_BITS]));
    end
  end

  assign la1         = WIDE'($signed(backward_even));
  assign la2         = WIDE'($signed(backward_odd));
  assign sum         = WIDE'($signed(backward_sum));
  assign even_path_2 = ap[2] + la1;
  assign odd_path_3  = ap[3] + la2;
  assign odd_path_2  = ap[2] + la2;
  assign even_path_3 = ap[3] + la1;
  assign ap1_sum     = ap[1] + sum;

  // Full sums of the branches with u = 1 are b2 + max(0, a1 + S) and
  // b3 + max(a2 + La1, a3 + La2); with u = 0, max(S, a1) and
  // b1 + max(a2 + La2, a3 + La1).
  always_ff @(posedge gated_clk) begin
    for (int s = 1; s < 4; s++) begin
      stage1_bp[s] <= beta[s] - beta[0];
      stage1_ap[s] <= backward_reference[METRIC_BITS*(s-1) +: METRIC_BITS];
    end
    stage1_even        <= backward_even;
    stage1_odd         <= backward_odd;
    stage1_one_first   <= larger('0, ap1_sum);
    stage1_one_second  <= larger(even_path_2, odd_path_3);
    stage1_zero_first  <= larger(sum, ap[1]);
    stage1_zero_second <= larger(odd_path_2, even_path_3);
  end

  // --------------------------------------------------------------------------
  // Outputs, stage 2: maxima by coded-bit pair
  // --------------------------------------------------------------------------

  logic signed [WIDE-1:0] a [1:3];
  logic signed [WIDE-1:0] b [1:3];
  logic [WIDE-1:0]        stage2_pair_00;
  logic [WIDE-1:0]        stage2_pair_11;
  logic [WIDE-1:0]        stage2_pair_10;
  logic [WIDE-1:0]        stage2_pair_01;
  logic [WIDE-1:0]        stage2_one_first;
  logic [WIDE-1:0]        stage2_one_second;
  logic [WIDE-1:0]        stage2_zero_first;
  logic [WIDE-1:0]        stage2_zero_second;
  logic [LLR_BITS-1:0]    stage2_even;
  logic [LLR_BITS-1:0]    stage2_odd;

  always_comb begin
    for (int s = 1; s < 4; s++) begin
      a[s] = WIDE'($signed(stage1_ap[s]));
      b[s] = WIDE'($signed(stage1_bp[s]));
    end
  end

  // Pair (c1, c2) collects alpha' + beta' of its two branches; alpha'(0) and
  // beta'(0) are zero.
  always_ff @(posedge gated_clk) begin
    stage2_pair_00     <= larger('0, a[1] + b[2]);
    stage2_pair_11     <= larger(b[2], a[1]);
    stage2_pair_10     <= larger(a[2] + b[1], a[3] + b[3]);
    stage2_pair_01     <= larger(a[2] + b[3], a[3] + b[1]);
    stage2_one_first   <= b[2] + $signed(stage1_one_first);
    stage2_one_second  <= b[3] + $signed(stage1_one_second);
    stage2_zero_first  <= stage1_zero_first;
    stage2_zero_second <= b[1] + $signed(stage1_zero_second);
    stage2_even        <= stage1_even;
    stage2_odd         <= stage1_odd;
  end

  // --------------------------------------------------------------------------
  // Outputs, stage 3: extrinsics and decision
  // --------------------------------------------------------------------------

  logic signed [WIDE-1:0] m00;
  logic signed [WIDE-1:0] m11;
  logic signed [WIDE-1:0] m10;
  logic signed [WIDE-1:0] m01;
  logic signed [WIDE-1:0] even_llr;
  logic signed [WIDE-1:0] odd_llr;
  logic signed [WIDE-1:0] one_first;
  logic signed [WIDE-1:0] one_second;
  logic signed [WIDE-1:0] zero_first;
  logic signed [WIDE-1:0] zero_second;
  logic signed [WIDE-1:0] test_even_upper;
  logic signed [WIDE-1:0] test_even_lower;
  logic signed [WIDE-1:0] test_odd_upper;
  logic signed [WIDE-1:0] test_odd_lower;
  logic [WIDE-1:0]        extrinsic_even;
  logic [WIDE-1:0]        extrinsic_odd;
  logic                   decision;
  logic [WIDE-1:0]        stage3_even;
  logic [WIDE-1:0]        stage3_odd;
  logic                   stage3_decision;

  assign m00         = $signed(stage2_pair_00);
  assign m11         = $signed(stage2_pair_11);
  assign m10         = $signed(stage2_pair_10);
  assign m01         = $signed(stage2_pair_01);
  assign even_llr    = WIDE'($signed(stage2_even));
  assign odd_llr     = WIDE'($signed(stage2_odd));
  assign one_first   = $signed(stage2_one_first);
  assign one_second  = $signed(stage2_one_second);
  assign zero_first  = $signed(stage2_zero_first);
  assign zero_second = $signed(stage2_zero_second);

  // Le1 = max(M00 + La2, M01) - max(M10 + La2, M11)
  // Le2 = max(M00 + La1, M10) - max(M01 + La1, M11)
  // Each is one of four differences, chosen by the two compares.
  assign test_even_upper = m00 + odd_llr - m01;
  assign test_even_lower = m10 + odd_llr - m11;
  assign test_odd_upper  = m00 + even_llr - m10;
  assign test_odd_lower  = m01 + even_llr - m11;

  always_comb begin
    case ({test_even_upper[WIDE-1], test_even_lower[WIDE-1]})
      2'b00:   extrinsic_even = m00 - m10;
      2'b01:   extrinsic_even = m00 + odd_llr - m11;
      2'b10:   extrinsic_even = m01 - m10 - odd_llr;
      default: extrinsic_even = m01 - m11;
    endcase
    case ({test_odd_upper[WIDE-1], test_odd_lower[WIDE-1]})
      2'b00:   extrinsic_odd = m00 - m01;
      2'b01:   extrinsic_odd = m00 + even_llr - m11;
      2'b10:   extrinsic_odd = m10 - m01 - even_llr;
      default: extrinsic_odd = m10 - m11;
    endcase
  end

  // u = 1 when the larger of its two maxima exceeds both of the u = 0 side
  assign decision = (one_first > zero_first && one_first > zero_second)
                    || (one_second > zero_first && one_second > zero_second);

  always_ff @(posedge gated_clk) begin
    stage3_even     <= extrinsic_even;
    stage3_odd      <= extrinsic_odd;
    stage3_decision <= decision;
  end

  // --------------------------------------------------------------------------
  // Extrinsic and decision outputs
  // --------------------------------------------------------------------------

  logic [LLR_BITS-1:0] scaled_even;
  logic [LLR_BITS-1:0] scaled_odd;

  sccc_engine_scale u_scale_even (
    .extrinsic (stage3_even),
    .scale     (scale_q),
    .scaled    (scaled_even)
  );

  sccc_engine_scale u_scale_odd (
    .extrinsic (stage3_odd),
    .scale     (scale_q),
    .scaled    (scaled_odd)
  );

  always_ff @(posedge gated_clk) begin
    out_ext_even <= scaled_even;
    out_ext_odd  <= scaled_odd;
    out_decision <= stage3_decision && last_pass_q;
  end

endmodule
