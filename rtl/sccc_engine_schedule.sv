// ----------------------------------------------------------------------------
// sccc_engine_schedule.sv: pass timing of one SISO engine
// ----------------------------------------------------------------------------

module sccc_engine_schedule #(
  parameter int STEPS         = 512,
  parameter int FORWARD_DELAY = 5,
  parameter int OUTPUT_DELAY  = 3,
  parameter int DONE_DELAY    = 5,
  localparam int SUBWINDOWS  = STEPS / 16,
  localparam int STEP_BITS   = $clog2(STEPS),
  localparam int INDEX_BITS  = $clog2(SUBWINDOWS - 1),
  localparam int CYCLE_BITS  = $clog2(STEPS + 64)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  input_valid,
  output logic                  running,
  output logic [CYCLE_BITS-1:0] pass_cycle,
  output logic                  forward_enable,
  output logic                  store_write,
  output logic [3:0]            store_address,
  output logic                  backward_enable,
  output logic                  backward_load,
  output logic                  backward_load_external,
  output logic [INDEX_BITS-1:0] backward_load_index,
  output logic                  boundary_write,
  output logic [INDEX_BITS-1:0] boundary_index,
  output logic                  boundary_capture,
  output logic                  window_start_valid,
  output logic                  window_end_valid,
  output logic                  out_valid,
  output logic [STEP_BITS-1:0]  out_step,
  output logic                  pass_done
);

  // Cycle numbers count from the cycle in which step 0 is at the engine port.
  // Step j enters the forward recursion in cycle FORWARD_DELAY + j, and the
  // backward recursion takes sub-window n in the sixteen cycles after the
  // forward recursion has finished it.
  localparam int LAST_FORWARD   = FORWARD_DELAY + STEPS - 1;
  localparam int FIRST_LOAD     = FORWARD_DELAY + 16;
  localparam int LAST_LOAD      = FORWARD_DELAY + STEPS;
  localparam int FIRST_CAPTURE  = FORWARD_DELAY + 32;
  localparam int FIRST_BOUNDARY = FORWARD_DELAY + 49;
  localparam int LAST_BACKWARD  = FORWARD_DELAY + STEPS + 16;
  localparam int FIRST_OUTPUT   = FORWARD_DELAY + 17 + OUTPUT_DELAY;
  localparam int LAST_OUTPUT    = LAST_BACKWARD + OUTPUT_DELAY;
  localparam int DONE_CYCLE     = LAST_BACKWARD + DONE_DELAY;

  logic                  starting;
  logic                  active_next;
  logic [CYCLE_BITS-1:0] cycle_next;
  logic [CYCLE_BITS-1:0] forward_step;
  logic [STEP_BITS-1:0]  output_step;
  logic [CYCLE_BITS-5:0] forward_subwindow;
  logic [INDEX_BITS-1:0] load_index_next;

  function automatic logic in_range(
    logic [CYCLE_BITS-1:0] cycle,
    logic [CYCLE_BITS-1:0] first,
    logic [CYCLE_BITS-1:0] last
  );
    return cycle >= first && cycle <= last;
  endfunction

  // Pass cycle counter
  // The registered in_valid of step 0 arrives in cycle 1, so the counter
  // starts at 2 and equals the cycle number from then on.
  assign starting          = input_valid && !running;
  assign cycle_next        = starting ? CYCLE_BITS'(2) : pass_cycle + 1'b1;
  assign active_next       = starting || (running && pass_cycle != CYCLE_BITS'(DONE_CYCLE));
  assign forward_step      = cycle_next - CYCLE_BITS'(FORWARD_DELAY);
  assign forward_subwindow = forward_step[CYCLE_BITS-1:4];
  assign output_step       = STEP_BITS'(cycle_next) - STEP_BITS'(FIRST_OUTPUT);

  // Boundary read index
  // The last sub-window loads the next window's start, and no entry exists
  // for it, so the index rests at 0 there and outside the loads. The store
  // is read every cycle, and an index past its end would read x.
  assign load_index_next   = (forward_subwindow != '0 && forward_subwindow < (CYCLE_BITS-4)'(SUBWINDOWS))
                             ? INDEX_BITS'(forward_subwindow - 1'b1) : '0;

  // Registered controls for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      running                <= 1'b0;
      pass_cycle             <= '0;
      forward_enable         <= 1'b0;
      store_write            <= 1'b0;
      store_address          <= '0;
      backward_enable        <= 1'b0;
      backward_load          <= 1'b0;
      backward_load_external <= 1'b0;
      backward_load_index    <= '0;
      boundary_capture       <= 1'b0;
      boundary_write         <= 1'b0;
      boundary_index         <= '0;
      window_start_valid     <= 1'b0;
      window_end_valid       <= 1'b0;
      out_valid              <= 1'b0;
      out_step               <= '0;
      pass_done              <= 1'b0;
    end else begin
      running                <= active_next;
      pass_cycle             <= active_next ? cycle_next : '0;
      forward_enable         <= active_next && in_range(cycle_next, CYCLE_BITS'(FORWARD_DELAY), CYCLE_BITS'(LAST_FORWARD));
      store_write            <= active_next && in_range(cycle_next, CYCLE_BITS'(FORWARD_DELAY), CYCLE_BITS'(LAST_FORWARD));
      store_address          <= forward_step[3:0] ^ {4{forward_step[4]}};
      backward_enable        <= active_next && in_range(cycle_next, CYCLE_BITS'(FIRST_LOAD), CYCLE_BITS'(LAST_BACKWARD));
      backward_load          <= active_next && in_range(cycle_next, CYCLE_BITS'(FIRST_LOAD), CYCLE_BITS'(LAST_LOAD))
                                && forward_step[3:0] == 4'd0;
      backward_load_external <= forward_subwindow == (CYCLE_BITS-4)'(SUBWINDOWS);
      backward_load_index    <= load_index_next;
      boundary_capture       <= active_next && in_range(cycle_next, CYCLE_BITS'(FIRST_CAPTURE), CYCLE_BITS'(LAST_BACKWARD))
                                && forward_step[3:0] == 4'd0;
      boundary_write         <= active_next && in_range(cycle_next, CYCLE_BITS'(FIRST_BOUNDARY), CYCLE_BITS'(LAST_BACKWARD + 1))
                                && forward_step[3:0] == 4'd1;
      boundary_index         <= INDEX_BITS'(forward_subwindow - 2'd3);
      window_start_valid     <= active_next && cycle_next == CYCLE_BITS'(FIRST_CAPTURE + 1);
      window_end_valid       <= active_next && cycle_next == CYCLE_BITS'(LAST_LOAD);
      out_valid              <= active_next && in_range(cycle_next, CYCLE_BITS'(FIRST_OUTPUT), CYCLE_BITS'(LAST_OUTPUT));
      out_step               <= {output_step[STEP_BITS-1:4], ~output_step[3:0]};
      pass_done              <= active_next && cycle_next == CYCLE_BITS'(DONE_CYCLE);
    end
  end

endmodule
