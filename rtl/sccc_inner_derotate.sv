// ----------------------------------------------------------------------------
// sccc_inner_derotate.sv: quarter-turn derotation of a channel sample
// ----------------------------------------------------------------------------

module sccc_inner_derotate
  import sccc_pkg::*;
(
  input  logic [2*LLR_BITS-1:0]     symbol,
  input  logic [1:0]                rotation,
  output logic signed [LLR_BITS:0]  in_phase,
  output logic signed [LLR_BITS:0]  quadrature
);

  logic signed [LLR_BITS:0] sample_i;
  logic signed [LLR_BITS:0] sample_q;

  assign sample_i = (LLR_BITS+1)'($signed(symbol[LLR_BITS-1:0]));
  assign sample_q = (LLR_BITS+1)'($signed(symbol[2*LLR_BITS-1:LLR_BITS]));

  always_comb begin
    case (rotation)
      2'd0: begin
        in_phase   = sample_i;
        quadrature = sample_q;
      end
      2'd1: begin
        in_phase   = sample_q;
        quadrature = -sample_i;
      end
      2'd2: begin
        in_phase   = -sample_i;
        quadrature = -sample_q;
      end
      default: begin
        in_phase   = -sample_q;
        quadrature = sample_i;
      end
    endcase
  end

endmodule
