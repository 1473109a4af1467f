// ----------------------------------------------------------------------------
// boundary_index_check.sv: boundary store read index within its entries
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module boundary_index_check #(
  parameter int ENTRIES    = 31,
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [INDEX_BITS-1:0] read_index
);

  logic   armed   = 1'b0;
  longint checked = 0;

  // Every store clock after the first reset
  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end else if (armed) begin
      checked++;
      assert (read_index < ENTRIES)
        else $error("boundary store read index %0d, but the store has %0d entries", read_index, ENTRIES);
    end
  end

  final
    $display("ASSERTION boundary_index %0d %m", checked);

endmodule

// The store has no reset, so the check takes the reset of the schedule
// beside it in the engine, which drives the index.
bind sccc_engine_boundary_store boundary_index_check #(
  .ENTRIES    (ENTRIES),
  .INDEX_BITS (INDEX_BITS)
) u_index_check (
  .clk        (clk),
  .rst        (u_schedule.rst),
  .read_index (read_index)
);
