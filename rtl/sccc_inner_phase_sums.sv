// ----------------------------------------------------------------------------
// sccc_inner_phase_sums.sv: decision-directed phase sums of a segment
// ----------------------------------------------------------------------------

module sccc_inner_phase_sums
  import sccc_pkg::*;
(
  input  logic                        clk,
  input  logic                        accumulate,
  input  logic                        restart,
  input  logic [2*LLR_BITS-1:0]       symbol,
  input  logic [1:0]                  rotation,
  input  logic                        decision,
  output logic [4*PHASE_SUM_BITS-1:0] phase_sums
);

  localparam int SUM_WIDTH = LLR_BITS + 5;

  logic [LLR_BITS-1:0]           source_i;
  logic [LLR_BITS-1:0]           source_q;
  logic                          negate_i;
  logic                          negate_q;
  logic signed [SUM_WIDTH-1:0]   addend_i;
  logic signed [SUM_WIDTH-1:0]   addend_q;
  logic signed [SUM_WIDTH-1:0]   total_i;
  logic signed [SUM_WIDTH-1:0]   total_q;
  logic signed [SUM_WIDTH-1:0]   base_i;
  logic signed [SUM_WIDTH-1:0]   base_q;

  // Derotated sample with the decision sign
  // The derotation sign and the decision sign are merged, so each sum takes
  // one add with an inverted operand and a carry in.
  assign source_i = rotation[0] ? symbol[2*LLR_BITS-1:LLR_BITS] : symbol[LLR_BITS-1:0];
  assign source_q = rotation[0] ? symbol[LLR_BITS-1:0] : symbol[2*LLR_BITS-1:LLR_BITS];
  assign negate_i = rotation[1] ^ decision;
  assign negate_q = rotation[1] ^ rotation[0] ^ decision;
  assign addend_i = SUM_WIDTH'($signed(source_i)) ^ {SUM_WIDTH{negate_i}};
  assign addend_q = SUM_WIDTH'($signed(source_q)) ^ {SUM_WIDTH{negate_q}};

  // Accumulators, restarted with the first step of a segment
  assign base_i = restart ? '0 : total_i;
  assign base_q = restart ? '0 : total_q;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      total_i <= base_i + addend_i + SUM_WIDTH'(negate_i);
      total_q <= base_q + addend_q + SUM_WIDTH'(negate_q);
    end
  end

  // Projections of the finished sums
  sccc_inner_projection #(
    .INPUT_BITS  (SUM_WIDTH),
    .SHIFT       (10),
    .OUTPUT_BITS (PHASE_SUM_BITS)
  ) u_projection (
    .in_phase   (total_i),
    .quadrature (total_q),
    .projection (phase_sums)
  );

endmodule
