// ----------------------------------------------------------------------------
// extrinsic_read_check.sv: no extrinsic word read twice between writes
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module extrinsic_read_check #(
  parameter int WORDS = 256
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     read,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address
);

  logic   armed = 1'b0;
  logic   read_since_write [WORDS];
  longint read_cycle [WORDS];
  longint cycle   = 0;
  longint checked = 0;

  // The record is cleared while the core is in reset, because a reset can
  // stop a pass halfway. The next burst then starts with a first inner pass,
  // which reads the outer-to-inner words again but masks them to zero.
  // A request with read and write set is a write, as in the wrapper.
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      armed <= 1'b1;
      for (int word = 0; word < WORDS; word++)
        read_since_write[word] <= 1'b0;
    end else if (armed && write) begin
      read_since_write[address] <= 1'b0;
    end else if (armed && read) begin
      checked++;
      assert (!read_since_write[address])
        else $error("word %0d read again, with no write since its read in cycle %0d", address, read_cycle[address]);
      read_since_write[address] <= 1'b1;
      read_cycle[address]       <= cycle;
    end
  end

  final
    $display("ASSERTION extrinsic_reads %0d %m", checked);

endmodule

// Requests at the ports of each extrinsic memory wrapper
bind sccc_dec extrinsic_read_check #(.WORDS(sccc_pkg::EXTRINSIC_WORDS)) u_i2o_even_reads (
  .clk     (clk),
  .rst     (core_rst),
  .read    (u_i2o_even.read),
  .write   (u_i2o_even.write),
  .address (u_i2o_even.address)
);

bind sccc_dec extrinsic_read_check #(.WORDS(sccc_pkg::EXTRINSIC_WORDS)) u_i2o_odd_reads (
  .clk     (clk),
  .rst     (core_rst),
  .read    (u_i2o_odd.read),
  .write   (u_i2o_odd.write),
  .address (u_i2o_odd.address)
);

bind sccc_dec extrinsic_read_check #(.WORDS(sccc_pkg::EXTRINSIC_WORDS)) u_o2i_even_reads (
  .clk     (clk),
  .rst     (core_rst),
  .read    (u_o2i_even.read),
  .write   (u_o2i_even.write),
  .address (u_o2i_even.address)
);

bind sccc_dec extrinsic_read_check #(.WORDS(sccc_pkg::EXTRINSIC_WORDS)) u_o2i_odd_reads (
  .clk     (clk),
  .rst     (core_rst),
  .read    (u_o2i_odd.read),
  .write   (u_o2i_odd.write),
  .address (u_o2i_odd.address)
);
