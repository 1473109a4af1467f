// ----------------------------------------------------------------------------
// sccc_sequencer.sv: burst, iteration and pass control
// ----------------------------------------------------------------------------

module sccc_sequencer
  import sccc_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst,

  // Channel halves from the loader
  input  logic [1:0]               loaded,
  input  logic [1:0][TAG_BITS-1:0] tags,
  output logic                     decode_half,
  output logic                     release_half,

  // Burst events
  output logic                     burst_start,
  output logic                     idle,
  output logic                     burst_done,
  output logic [TAG_BITS-1:0]      burst_tag,
  input  logic                     decision_busy,

  // Step stream of a pass
  output logic                     step_valid,
  output logic                     step_outer,
  output logic [8:0]               step,

  // Preloads ahead of an inner pass
  output logic                     preload,
  output logic                     preload_first,

  // Engine control
  output logic                     inner_clock_enable,
  output logic                     outer_clock_enable,
  output logic                     inner_pass_start,
  output logic                     outer_pass_start,
  output logic                     first_iteration,
  output logic                     last_pass,
  input  logic                     inner_pass_done,
  input  logic                     outer_pass_done
);

  // Cycles from burst_start to the first step: the preloads need six, the
  // configuration two and the engine clock gates three.
  localparam int LEAD_CYCLES = 8;

  // A step reaches the engines five cycles after it leaves here (address,
  // macro input, macro, macro output and permutation registers). pass_start
  // passes the tile register alone and arrives two cycles ahead of step 0.
  localparam logic [8:0] START_STEP = 9'd1;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    RUN,
    DRAIN,
    HOLD
  } state_t;

  logic rst;

  // Local reset
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // Pass ends, registered at the column edge
  logic inner_done;
  logic outer_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_done <= 1'b0;
      outer_done <= 1'b0;
    end else begin
      inner_done <= inner_pass_done;
      outer_done <= outer_pass_done;
    end
  end

  // ==========================================================================
  // Pass sequence
  // ==========================================================================

  state_t     state;
  logic [3:0] lead_count;
  logic [2:0] iteration;
  logic [8:0] last_step;
  logic       final_iteration;

  // No burst in decode: the configuration may be taken at once
  assign idle = state == IDLE;

  assign last_step       = step_outer ? 9'(OUTER_STEPS - 1) : 9'(INNER_STEPS - 1);
  assign final_iteration = iteration == 3'(ITERATIONS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= IDLE;
      lead_count         <= '0;
      iteration          <= '0;
      decode_half        <= 1'b0;
      release_half       <= 1'b0;
      burst_start        <= 1'b0;
      burst_done         <= 1'b0;
      step_valid         <= 1'b0;
      step_outer         <= 1'b0;
      step               <= '0;
      preload            <= 1'b0;
      preload_first      <= 1'b0;
      inner_clock_enable <= 1'b0;
      outer_clock_enable <= 1'b0;
      inner_pass_start   <= 1'b0;
      outer_pass_start   <= 1'b0;
      first_iteration    <= 1'b1;
      last_pass          <= 1'b0;
    end else begin
      release_half     <= 1'b0;
      burst_start      <= 1'b0;
      burst_done       <= 1'b0;
      preload          <= 1'b0;
      inner_pass_start <= step_valid && !step_outer && step == START_STEP;
      outer_pass_start <= step_valid && step_outer && step == START_STEP;
      if (step_valid) begin
        step <= step + 1'b1;
      end

      case (state)
        // Burst start: take the configuration, open the inner engines,
        // preload the first symbols and weights
        IDLE: begin
          if (loaded[decode_half]) begin
            state              <= LEAD;
            lead_count         <= 4'(LEAD_CYCLES - 1);
            iteration          <= '0;
            first_iteration    <= 1'b1;
            last_pass          <= 1'b0;
            burst_start        <= 1'b1;
            inner_clock_enable <= 1'b1;
            preload            <= 1'b1;
            preload_first      <= 1'b1;
          end
        end

        LEAD: begin
          lead_count <= lead_count - 1'b1;
          if (lead_count == '0) begin
            state      <= RUN;
            step_valid <= 1'b1;
            step_outer <= 1'b0;
            step       <= '0;
          end
        end

        // Steps of one pass; the next pass is prepared as the last step
        // leaves, because the other engines and the preloads are idle then
        RUN: begin
          if (step == last_step) begin
            state      <= DRAIN;
            step_valid <= 1'b0;
            if (!step_outer) begin
              outer_clock_enable <= 1'b1;
            end else if (!final_iteration) begin
              inner_clock_enable <= 1'b1;
              preload            <= 1'b1;
              preload_first      <= 1'b0;
            end
          end
        end

        // Wait for the engines; the next pass starts once the last write of
        // this one has reached its macro
        DRAIN: begin
          if (!step_outer && inner_done) begin
            inner_clock_enable <= 1'b0;
            release_half       <= final_iteration;
            if (final_iteration && decision_busy) begin
              state <= HOLD;
            end else begin
              state      <= RUN;
              step_valid <= 1'b1;
              step_outer <= 1'b1;
              step       <= '0;
            end
          end else if (step_outer && outer_done) begin
            outer_clock_enable <= 1'b0;
            if (final_iteration) begin
              state       <= IDLE;
              burst_done  <= 1'b1;
              decode_half <= !decode_half;
            end else begin
              state           <= RUN;
              iteration       <= iteration + 1'b1;
              first_iteration <= 1'b0;
              last_pass       <= iteration + 1'b1 == 3'(ITERATIONS - 1);
              step_valid      <= 1'b1;
              step_outer      <= 1'b0;
              step            <= '0;
            end
          end
        end

        // Last outer pass: the previous decisions must have drained
        HOLD: begin
          if (!decision_busy) begin
            state      <= RUN;
            step_valid <= 1'b1;
            step_outer <= 1'b1;
            step       <= '0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Tag of the burst in decoding
  always_ff @(posedge clk) begin
    if (state == IDLE && loaded[decode_half]) begin
      burst_tag <= tags[decode_half];
    end
  end

endmodule
