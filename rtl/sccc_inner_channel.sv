// ----------------------------------------------------------------------------
// sccc_inner_channel.sv: weighted max-log channel LLR pipeline
// ----------------------------------------------------------------------------

module sccc_inner_channel
  import sccc_pkg::*;
(
  input  logic                     clk,
  input  logic [2*LLR_BITS-1:0]    symbol,
  input  logic [1:0]               rotation,
  input  logic [4*WEIGHT_BITS-1:0] weights,
  output logic [LLR_BITS-1:0]      channel_llr
);

  localparam int PROJECTION_BITS = LLR_BITS + 1;
  localparam int METRIC_WIDTH    = LLR_BITS + 2;

  logic signed [LLR_BITS:0]          in_phase;
  logic signed [LLR_BITS:0]          quadrature;
  logic signed [LLR_BITS:0]          in_phase_q;
  logic signed [LLR_BITS:0]          quadrature_q;
  logic [4*PROJECTION_BITS-1:0]      projection;
  logic signed [METRIC_WIDTH-1:0]    zero_metric [4];
  logic signed [METRIC_WIDTH-1:0]    one_metric [4];
  logic signed [METRIC_WIDTH-1:0]    zero_metric_q [4];
  logic signed [METRIC_WIDTH-1:0]    one_metric_q [4];
  logic signed [METRIC_WIDTH-1:0]    best_zero;
  logic signed [METRIC_WIDTH-1:0]    best_one;
  logic signed [METRIC_WIDTH-1:0]    best_zero_q;
  logic signed [METRIC_WIDTH-1:0]    best_one_q;
  logic signed [METRIC_WIDTH:0]      difference;
  logic signed [METRIC_WIDTH-1:0]    halved;

  function automatic logic signed [METRIC_WIDTH-1:0] larger(
    logic signed [METRIC_WIDTH-1:0] a,
    logic signed [METRIC_WIDTH-1:0] b
  );
    return a >= b ? a : b;
  endfunction

  // Stage 1: derotation
  sccc_inner_derotate u_derotate (
    .symbol     (symbol),
    .rotation   (rotation),
    .in_phase   (in_phase),
    .quadrature (quadrature)
  );

  always_ff @(posedge clk) begin
    in_phase_q   <= in_phase;
    quadrature_q <= quadrature;
  end

  // Stage 2: projections less the log-weights
  sccc_inner_projection #(
    .INPUT_BITS  (LLR_BITS + 1),
    .SHIFT       (7),
    .OUTPUT_BITS (PROJECTION_BITS)
  ) u_projection (
    .in_phase   (in_phase_q),
    .quadrature (quadrature_q),
    .projection (projection)
  );

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      zero_metric[h] = METRIC_WIDTH'($signed(projection[PROJECTION_BITS*h +: PROJECTION_BITS]))
                       - METRIC_WIDTH'(weights[WEIGHT_BITS*h +: WEIGHT_BITS]);
      one_metric[h]  = -METRIC_WIDTH'($signed(projection[PROJECTION_BITS*h +: PROJECTION_BITS]))
                       - METRIC_WIDTH'(weights[WEIGHT_BITS*h +: WEIGHT_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    zero_metric_q <= zero_metric;
    one_metric_q  <= one_metric;
  end

  // Stage 3: best hypothesis for either bit
  assign best_zero = larger(larger(zero_metric_q[0], zero_metric_q[1]),
                            larger(zero_metric_q[2], zero_metric_q[3]));
  assign best_one  = larger(larger(one_metric_q[0], one_metric_q[1]),
                            larger(one_metric_q[2], one_metric_q[3]));

  always_ff @(posedge clk) begin
    best_zero_q <= best_zero;
    best_one_q  <= best_one;
  end

  // Stage 4: halved difference, saturated
  assign difference = (METRIC_WIDTH+1)'(best_zero_q) - (METRIC_WIDTH+1)'(best_one_q);
  assign halved     = METRIC_WIDTH'(difference >>> 1);

  always_ff @(posedge clk) begin
    if (halved > METRIC_WIDTH'(LLR_LIMIT)) begin
      channel_llr <= LLR_BITS'(LLR_LIMIT);
    end else if (halved < -METRIC_WIDTH'(LLR_LIMIT)) begin
      channel_llr <= LLR_BITS'(-LLR_LIMIT);
    end else begin
      channel_llr <= LLR_BITS'(halved);
    end
  end

endmodule
