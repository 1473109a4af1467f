// ----------------------------------------------------------------------------
// sccc_engine_subwindow_store.sv: sub-window store for the backward recursion
// ----------------------------------------------------------------------------

module sccc_engine_subwindow_store #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             write,
  input  logic [3:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entry [16];

  // One array serves both recursions. The write of a forward step and the
  // read of its mirror step in the previous sub-window share an address in
  // the same cycle, and the read returns the old entry.
  always_ff @(posedge clk) begin
    if (write) begin
      entry[address] <= write_data;
    end
  end

  assign read_data = entry[address];

endmodule
