// ----------------------------------------------------------------------------
// sccc_symbol_fetch.sv: channel buffer reads and symbol prefetch
// ----------------------------------------------------------------------------

module sccc_symbol_fetch
  import sccc_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst,

  // Schedule from the sequencer
  input  logic                          preload,
  input  logic                          decode_half,
  input  logic                          step_valid,
  input  logic                          step_outer,
  input  logic [8:0]                    step,

  // Channel buffer halves
  output logic [1:0]                    read,
  output logic [7:0]                    read_address,
  input  logic [1:0][CHANNEL_WIDTH-1:0] read_data,

  // Symbol of the current step, window t in bits 16t+15:16t
  output logic [WINDOWS*16-1:0]         symbols
);

  localparam int WINDOW_BITS = $clog2(WINDOWS);
  localparam int BLOCK_BITS  = $clog2(INNER_STEPS / 8);
  localparam int READ_DELAY  = 3;
  localparam int USE_DELAY   = 4;

  logic rst;

  // Local reset
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // Preload: block 0 of every window, ahead of the pass
  logic                   preload_active;
  logic [WINDOW_BITS-1:0] preload_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      preload_active <= 1'b0;
      preload_window <= '0;
    end else if (preload) begin
      preload_active <= 1'b1;
      preload_window <= '0;
    end else if (preload_active) begin
      preload_active <= preload_window != WINDOW_BITS'(WINDOWS - 1);
      preload_window <= preload_window + 1'b1;
    end
  end

  // In the pass: step j' = 8 c + t + 1 reads block c + 1 of window t, which
  // lands in the slot that block c - 1 has just left.
  logic [8:0]             prior;
  logic                   run_request;
  logic [WINDOW_BITS-1:0] run_window;
  logic [BLOCK_BITS-1:0]  run_block;

  assign prior       = step - 9'd1;
  assign run_request = step_valid && !step_outer && step != 9'd0 && prior[2:0] < 3'(WINDOWS)
                       && prior[8:3] != 6'(INNER_STEPS / 8 - 1);
  assign run_window  = prior[WINDOW_BITS-1:0];
  assign run_block   = prior[8:3] + 1'b1;

  logic                   request;
  logic [WINDOW_BITS-1:0] request_window;
  logic [BLOCK_BITS-1:0]  request_block;

  assign request        = preload_active || run_request;
  assign request_window = preload_active ? preload_window : run_window;
  assign request_block  = preload_active ? '0 : run_block;

  assign read[0]      = request && !decode_half;
  assign read[1]      = request && decode_half;
  assign read_address = {request_window, request_block};

  // ==========================================================================
  // Prefetch buffer
  // ==========================================================================

  // Request tags until the data returns
  logic [READ_DELAY-1:0]                  tag_valid;
  logic [READ_DELAY-1:0]                  tag_half;
  logic [READ_DELAY-1:0]                  tag_slot;
  logic [READ_DELAY-1:0][WINDOW_BITS-1:0] tag_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_DELAY-2:0], request};
    end
    tag_half   <= {tag_half[READ_DELAY-2:0], decode_half};
    tag_slot   <= {tag_slot[READ_DELAY-2:0], request_block[0]};
    tag_window <= {tag_window[READ_DELAY-2:0], request_window};
  end

  // Two words per window, slot = block parity
  logic [WINDOWS-1:0][1:0][CHANNEL_WIDTH-1:0] buffer;
  logic [CHANNEL_WIDTH-1:0]                   returned_word;

  assign returned_word = tag_half[READ_DELAY-1] ? read_data[1] : read_data[0];

  always_ff @(posedge clk) begin
    for (int t = 0; t < WINDOWS; t++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (tag_valid[READ_DELAY-1] && tag_window[READ_DELAY-1] == WINDOW_BITS'(t)
            && tag_slot[READ_DELAY-1] == 1'(slot)) begin
          buffer[t][slot] <= returned_word;
        end
      end
    end
  end

  // ==========================================================================
  // Symbol output
  // ==========================================================================

  // The step, four cycles late, picks the symbol for the output register,
  // which is aligned with the a-priori values of the permutation network.
  logic [USE_DELAY-1:0]      use_valid;
  logic [USE_DELAY-1:0][3:0] use_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      use_valid <= '0;
    end else begin
      use_valid <= {use_valid[USE_DELAY-2:0], step_valid && !step_outer};
    end
    use_step <= {use_step[USE_DELAY-2:0], step[3:0]};
  end

  logic       symbol_valid;
  logic [3:0] symbol_step;

  assign symbol_valid = use_valid[USE_DELAY-1];
  assign symbol_step  = use_step[USE_DELAY-1];

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      for (int t = 0; t < WINDOWS; t++) begin
        symbols[t*16 +: 16] <= buffer[t][symbol_step[3]][symbol_step[2:0]*16 +: 16];
      end
    end
  end

endmodule
