// ----------------------------------------------------------------------------
// sccc_sync.sv: two-flop synchronizer for independent bits
// ----------------------------------------------------------------------------

module sccc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Nothing may sit between the two stages, so the first stage has a whole
  // cycle to resolve.
  always_ff @(posedge clk) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
