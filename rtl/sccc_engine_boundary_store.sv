// ----------------------------------------------------------------------------
// sccc_engine_boundary_store.sv: backward start metrics kept across passes
// ----------------------------------------------------------------------------

module sccc_engine_boundary_store #(
  parameter int WIDTH   = 20,
  parameter int ENTRIES = 31,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  write,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [WIDTH-1:0]      write_data,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [WIDTH-1:0]      read_data
);

  logic [WIDTH-1:0] entry [ENTRIES];

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_index] <= write_data;
    end
  end

  // An index past the last entry reads zero, so that every register state
  // has a defined read, and equivalence holds register by register.
  assign read_data = read_index < ENTRIES ? entry[read_index] : '0;

endmodule
