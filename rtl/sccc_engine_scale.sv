// ----------------------------------------------------------------------------
// sccc_engine_scale.sv: extrinsic scaling, rounding and saturation
// ----------------------------------------------------------------------------

module sccc_engine_scale
  import sccc_pkg::*;
(
  input  logic [SUM_BITS-1:0]   extrinsic,
  input  logic [SCALE_BITS-1:0] scale,
  output logic [LLR_BITS-1:0]   scaled
);

  localparam int PRODUCT_BITS = SUM_BITS + SCALE_BITS + 1;
  localparam int SHIFTED_BITS = PRODUCT_BITS - 4;

  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [PRODUCT_BITS-1:0] rounded;
  logic signed [SHIFTED_BITS-1:0] shifted;

  // Signed product with the rounding offset
  // Rounding half away from zero of |e| k / 16 equals (e k + 8 - [e < 0]) >>> 4
  // for either sign, so no magnitude is formed.
  assign product = PRODUCT_BITS'($signed(extrinsic)) * PRODUCT_BITS'($signed({1'b0, scale}));
  assign rounded = product + PRODUCT_BITS'(8) - PRODUCT_BITS'(extrinsic[SUM_BITS-1]);
  assign shifted = SHIFTED_BITS'(rounded >>> 4);

  // Saturation to the LLR limit
  always_comb begin
    if (shifted > SHIFTED_BITS'(LLR_LIMIT)) begin
      scaled = LLR_BITS'(LLR_LIMIT);
    end else if (shifted < -SHIFTED_BITS'(LLR_LIMIT)) begin
      scaled = LLR_BITS'(-LLR_LIMIT);
    end else begin
      scaled = LLR_BITS'(shifted);
    end
  end

endmodule
