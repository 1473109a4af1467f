// ----------------------------------------------------------------------------
// outer_write_check.sv: outer extrinsic writes carry the odd bank
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module outer_write_check (
  input  logic clk,
  input  logic rst,
  input  logic write_address_valid,
  input  logic write_address_outer,
  input  logic write_bank
);

  logic   armed   = 1'b0;
  longint checked = 0;

  // Every cycle after the first reset; outer writes are counted
  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end else if (armed) begin
      assert (!(write_address_valid && write_address_outer && !write_bank))
        else $error("outer write with write_bank 0");
      if (write_address_valid && write_address_outer)
        checked++;
    end
  end

  final
    $display("ASSERTION outer_write_bank %0d %m", checked);

endmodule

bind sccc_permute outer_write_check u_outer_write_check (
  .clk                 (clk),
  .rst                 (rst),
  .write_address_valid (write_address_valid),
  .write_address_outer (write_address_outer),
  .write_bank          (write_bank)
);
