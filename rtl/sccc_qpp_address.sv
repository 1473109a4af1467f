// ----------------------------------------------------------------------------
// sccc_qpp_address.sv: interleaver word address and lane rotation
// ----------------------------------------------------------------------------

module sccc_qpp_address (
  input  logic       clk,
  input  logic       core_rst,

  // Read side, from the sequencer
  input  logic       read_valid,
  input  logic       read_outer,
  input  logic [8:0] read_step,
  output logic       read_address_valid,
  output logic       read_address_outer,
  output logic       read_bank,
  output logic [7:0] read_word,
  output logic [1:0] read_rotation,

  // Write side, from the engine outputs
  input  logic       inner_write_valid,
  input  logic [8:0] inner_write_step,
  input  logic       outer_write_valid,
  input  logic [7:0] outer_write_step,
  output logic       write_address_valid,
  output logic       write_address_outer,
  output logic       write_bank,
  output logic [7:0] write_word,
  output logic [1:0] write_rotation
);

  logic rst;

  // Local reset
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // pi(j) = 31 j + 64 j^2 modulo 2,048. Only j^2 modulo 32 enters the second
  // term, and it depends on j modulo 16 alone.
  function automatic logic [10:0] interleave(input logic [8:0] step);
    logic [4:0]  square;
    logic [10:0] linear;
    square = {1'b0, step[3:0]} * {1'b0, step[3:0]};
    linear = {step[5:0], 5'd0} - {2'd0, step};
    return linear + {square, 6'd0};
  endfunction

  logic [10:0] read_position;
  logic [10:0] write_position;

  // The write side interleaves the inner step alone, so that the outer
  // valid steers only the output select and not the adder.
  assign read_position  = interleave(read_step);
  assign write_position = interleave(inner_write_step);

  // Read address
  always_ff @(posedge clk) begin
    if (rst) begin
      read_address_valid <= 1'b0;
    end else begin
      read_address_valid <= read_valid;
    end
    read_address_outer <= read_outer;
    read_bank          <= read_position[0];
    if (read_outer) begin
      read_word     <= read_step[7:0];
      read_rotation <= 2'd0;
    end else begin
      read_word     <= read_position[8:1];
      read_rotation <= read_position[10:9];
    end
  end

  // Write address
  always_ff @(posedge clk) begin
    if (rst) begin
      write_address_valid <= 1'b0;
    end else begin
      write_address_valid <= inner_write_valid || outer_write_valid;
    end
    write_address_outer <= outer_write_valid;
    write_bank          <= write_position[0];
    if (outer_write_valid) begin
      write_word     <= outer_write_step;
      write_rotation <= 2'd0;
    end else begin
      write_word     <= write_position[8:1];
      write_rotation <= write_position[10:9];
    end
  end

endmodule
