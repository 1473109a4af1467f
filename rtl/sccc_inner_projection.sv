// ----------------------------------------------------------------------------
// sccc_inner_projection.sv: projections onto the four phase hypotheses
// ----------------------------------------------------------------------------

module sccc_inner_projection #(
  parameter int INPUT_BITS  = 9,
  parameter int SHIFT       = 7,
  parameter int OUTPUT_BITS = 9
) (
  input  logic signed [INPUT_BITS-1:0] in_phase,
  input  logic signed [INPUT_BITS-1:0] quadrature,
  output logic [4*OUTPUT_BITS-1:0]     projection
);

  localparam int WIDE = INPUT_BITS + 8;

  // Coefficients in 1/128: cos and sin of 33.75 and 11.25 degrees
  localparam int COS_OUTER = 106;
  localparam int SIN_OUTER = 71;
  localparam int COS_INNER = 126;
  localparam int SIN_INNER = 25;

  logic signed [WIDE-1:0] outer_i;
  logic signed [WIDE-1:0] outer_q;
  logic signed [WIDE-1:0] inner_i;
  logic signed [WIDE-1:0] inner_q;
  logic signed [WIDE-1:0] sum [4];

  // Products shared by hypotheses of opposite sign
  assign outer_i = WIDE'(in_phase) * WIDE'(COS_OUTER);
  assign outer_q = WIDE'(quadrature) * WIDE'(SIN_OUTER);
  assign inner_i = WIDE'(in_phase) * WIDE'(COS_INNER);
  assign inner_q = WIDE'(quadrature) * WIDE'(SIN_INNER);

  // Hypotheses at -33.75, -11.25, 11.25 and 33.75 degrees
  assign sum[0] = outer_i - outer_q;
  assign sum[1] = inner_i - inner_q;
  assign sum[2] = inner_i + inner_q;
  assign sum[3] = outer_i + outer_q;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      projection[OUTPUT_BITS*h +: OUTPUT_BITS] = OUTPUT_BITS'(sum[h] >>> SHIFT);
    end
  end

endmodule
