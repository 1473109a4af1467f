// ----------------------------------------------------------------------------
// sccc_phase_update.sv: segment weight refresh and phase memory port
// ----------------------------------------------------------------------------

module sccc_phase_update
  import sccc_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,

  // Schedule from the sequencer
  input  logic                             preload,
  input  logic                             preload_first,
  input  logic                             step_valid,
  input  logic                             step_outer,
  input  logic [8:0]                       step,

  // Phase memory
  output logic                             read,
  output logic                             write,
  output logic [$clog2(PHASE_WORDS)-1:0]   address,
  output logic [PHASE_WIDTH-1:0]           write_data,
  input  logic [PHASE_WIDTH-1:0]           read_data,

  // Words written back by the inner engines, window t in bits 64t+63:64t
  input  logic                             phase_valid,
  input  logic [4:0]                       phase_segment,
  input  logic [WINDOWS*PHASE_WIDTH-1:0]   phase_words,

  // Refreshed weights, window t in bits 24t+23:24t
  output logic [WINDOWS*4*WEIGHT_BITS-1:0] weights
);

  localparam int WINDOW_BITS  = $clog2(WINDOWS);
  localparam int READ_DELAY   = 3;
  localparam int WEIGHTS_BITS = 4 * WEIGHT_BITS;

  logic rst;

  // Local reset
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // Preload: segment 0 of every window, ahead of the pass. The first
  // iteration of a burst is taken here and holds for the whole pass.
  logic                   preload_active;
  logic [WINDOW_BITS-1:0] preload_window;
  logic                   mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      preload_active <= 1'b0;
      preload_window <= '0;
      mask           <= 1'b1;
    end else if (preload) begin
      preload_active <= 1'b1;
      preload_window <= '0;
      mask           <= preload_first;
    end else if (preload_active) begin
      preload_active <= preload_window != WINDOW_BITS'(WINDOWS - 1);
      preload_window <= preload_window + 1'b1;
    end
  end

  // In the pass: step j' = 16 s + 8 + t reads segment s + 1 of window t
  logic [3:0] slot;
  logic       run_request;
  logic [4:0] run_segment;

  assign slot        = step[3:0] - 4'd8;
  assign run_request = step_valid && !step_outer && slot < 4'(WINDOWS) && step[8:4] != 5'd31;
  assign run_segment = step[8:4] + 1'b1;

  logic                   read_request;
  logic [WINDOW_BITS-1:0] read_window;
  logic [4:0]             read_segment;

  assign read_request = preload_active || run_request;
  assign read_window  = preload_active ? preload_window : slot[WINDOW_BITS-1:0];
  assign read_segment = preload_active ? 5'd0 : run_segment;

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // The engines deliver a word each in one cycle, once a segment. They are
  // written in the cycles that the reads leave free, at most eight cycles.
  logic [WINDOWS-1:0]                  pending;
  logic [4:0]                          pending_segment;
  logic [WINDOWS-1:0][PHASE_WIDTH-1:0] pending_words;
  logic                                write_request;
  logic [WINDOW_BITS-1:0]              write_window;

  always_comb begin
    write_window = '0;
    for (int t = WINDOWS - 1; t >= 0; t--) begin
      if (pending[t]) begin
        write_window = WINDOW_BITS'(t);
      end
    end
  end

  assign write_request = pending != '0 && !read_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (phase_valid) begin
      pending <= '1;
    end else if (write_request) begin
      pending[write_window] <= 1'b0;
    end
    if (phase_valid) begin
      pending_segment <= phase_segment;
      pending_words   <= phase_words;
    end
  end

  // Memory port
  assign read       = read_request;
  assign write      = write_request;
  assign address    = read_request ? {read_window, read_segment} : {write_window, pending_segment};
  assign write_data = pending_words[write_window];

  // ==========================================================================
  // Weight refresh
  // ==========================================================================

  // Request tags until the data returns
  logic [READ_DELAY-1:0]                  tag_valid;
  logic [READ_DELAY-1:0][WINDOW_BITS-1:0] tag_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_DELAY-2:0], read_request};
    end
    tag_window <= {tag_window[READ_DELAY-2:0], read_window};
  end

  // Stage 1: fields and pairwise maxima, all zero on the first iteration
  logic                           fields_valid;
  logic [WINDOW_BITS-1:0]         fields_window;
  logic [3:0][WEIGHT_BITS-1:0]    fields_weights;
  logic [3:0][PHASE_SUM_BITS-1:0] fields_sums;
  logic [1:0][PHASE_SUM_BITS-1:0] pair_maximum;
  logic [3:0][PHASE_SUM_BITS-1:0] sums;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      sums[h] = read_data[24 + h*PHASE_SUM_BITS +: PHASE_SUM_BITS];
    end
  end

  // The mask acts after the compares, off their path
  always_ff @(posedge clk) begin
    if (rst) begin
      fields_valid <= 1'b0;
    end else begin
      fields_valid <= tag_valid[READ_DELAY-1];
    end
    fields_window <= tag_window[READ_DELAY-1];
    for (int h = 0; h < 4; h++) begin
      fields_weights[h] <= mask ? '0 : read_data[h*WEIGHT_BITS +: WEIGHT_BITS];
      fields_sums[h]    <= mask ? '0 : sums[h];
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (mask) begin
        pair_maximum[pair] <= '0;
      end else if ($signed(sums[2*pair]) >= $signed(sums[2*pair+1])) begin
        pair_maximum[pair] <= sums[2*pair];
      end else begin
        pair_maximum[pair] <= sums[2*pair+1];
      end
    end
  end

  // Stage 2: best sum
  logic                           best_valid;
  logic [WINDOW_BITS-1:0]         best_window;
  logic [3:0][WEIGHT_BITS-1:0]    best_weights;
  logic [3:0][PHASE_SUM_BITS-1:0] best_sums;
  logic [PHASE_SUM_BITS-1:0]      best;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= fields_valid;
    end
    best_window  <= fields_window;
    best_weights <= fields_weights;
    best_sums    <= fields_sums;
    if ($signed(pair_maximum[0]) >= $signed(pair_maximum[1])) begin
      best <= pair_maximum[0];
    end else begin
      best <= pair_maximum[1];
    end
  end

  // Stage 3: excess of the best sum over each, limited to 63
  logic                        excess_valid;
  logic [WINDOW_BITS-1:0]      excess_window;
  logic [3:0][WEIGHT_BITS-1:0] excess_weights;
  logic [3:0][WEIGHT_BITS-1:0] excess;

  always_ff @(posedge clk) begin
    if (rst) begin
      excess_valid <= 1'b0;
    end else begin
      excess_valid <= best_valid;
    end
    excess_window  <= best_window;
    excess_weights <= best_weights;
    for (int h = 0; h < 4; h++) begin
      logic [PHASE_SUM_BITS:0] difference;
      difference = {best[PHASE_SUM_BITS-1], best} - {best_sums[h][PHASE_SUM_BITS-1], best_sums[h]};
      excess[h] <= difference > 11'd63 ? 6'd63 : difference[WEIGHT_BITS-1:0];
    end
  end

  // Stage 4: new weight = (old + excess + 1) / 2, to the window's register
  always_ff @(posedge clk) begin
    for (int t = 0; t < WINDOWS; t++) begin
      if (excess_valid && excess_window == WINDOW_BITS'(t)) begin
        for (int h = 0; h < 4; h++) begin
          weights[t*WEIGHTS_BITS + h*WEIGHT_BITS +: WEIGHT_BITS]
            <= WEIGHT_BITS'(({1'b0, excess_weights[h]} + {1'b0, excess[h]} + 7'd1) >> 1);
        end
      end
    end
  end

endmodule
