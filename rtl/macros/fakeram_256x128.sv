// ----------------------------------------------------------------------------
// fakeram_256x128.sv: simulation model of the kit SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Write replaces the word. A read in the cycle of a write to the same word
  // returns the old word. Without chip enable the output is undefined, as
  // in the kit's own model, so no design may sample it after an idle cycle.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
