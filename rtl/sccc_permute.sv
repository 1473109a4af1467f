// ----------------------------------------------------------------------------
// sccc_permute.sv: extrinsic memory ports and lane permutation
// ----------------------------------------------------------------------------

module sccc_permute
  import sccc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_rst,
  input  logic                                    first_iteration,

  // Read address
  input  logic                                    read_address_valid,
  input  logic                                    read_address_outer,
  input  logic                                    read_bank,
  input  logic [$clog2(EXTRINSIC_WORDS)-1:0]      read_word,
  input  logic [1:0]                              read_rotation,

  // Write address
  input  logic                                    write_address_valid,
  input  logic                                    write_address_outer,
  input  logic                                    write_bank,
  input  logic [$clog2(EXTRINSIC_WORDS)-1:0]      write_word,
  input  logic [1:0]                              write_rotation,

  // A-priori values to the engines, lane t for window t
  output logic                                    inner_in_valid,
  output logic                                    outer_in_valid,
  output logic [EXTRINSIC_WIDTH-1:0]              apriori_first,
  output logic [EXTRINSIC_WIDTH-1:0]              apriori_second,

  // Extrinsics from the engines, lane t from window t
  input  logic                                    inner_out_valid,
  input  logic [EXTRINSIC_WIDTH-1:0]              inner_extrinsic,
  input  logic                                    outer_out_valid,
  input  logic [EXTRINSIC_WIDTH-1:0]              outer_extrinsic_even,
  input  logic [EXTRINSIC_WIDTH-1:0]              outer_extrinsic_odd,

  // Inner-to-outer banks, index 0 even, 1 odd
  output logic [1:0]                              i2o_read,
  output logic [1:0]                              i2o_write,
  output logic [1:0][$clog2(EXTRINSIC_WORDS)-1:0] i2o_address,
  output logic [1:0][EXTRINSIC_WIDTH-1:0]         i2o_write_data,
  input  logic [1:0][EXTRINSIC_WIDTH-1:0]         i2o_read_data,

  // Outer-to-inner banks
  output logic [1:0]                              o2i_read,
  output logic [1:0]                              o2i_write,
  output logic [1:0][$clog2(EXTRINSIC_WORDS)-1:0] o2i_address,
  output logic [1:0][EXTRINSIC_WIDTH-1:0]         o2i_write_data,
  input  logic [1:0][EXTRINSIC_WIDTH-1:0]         o2i_read_data
);

  localparam int LANE_BITS  = $clog2(WINDOWS);
  localparam int READ_DELAY = 3;

  logic rst;

  // Local reset
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // ==========================================================================
  // Read direction
  // ==========================================================================

  // Requests: the inner pass reads one outer-to-inner bank, the outer pass
  // reads both inner-to-outer banks at its step.
  assign o2i_read[0] = read_address_valid && !read_address_outer && !read_bank;
  assign o2i_read[1] = read_address_valid && !read_address_outer && read_bank;
  assign i2o_read[0] = read_address_valid && read_address_outer;
  assign i2o_read[1] = read_address_valid && read_address_outer;

  // Request tags until the read data returns
  logic [READ_DELAY-1:0]      read_valid_delay;
  logic [READ_DELAY-1:0]      read_outer_delay;
  logic [READ_DELAY-1:0]      read_bank_delay;
  logic [READ_DELAY-1:0][1:0] read_rotation_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_delay <= '0;
    end else begin
      read_valid_delay <= {read_valid_delay[READ_DELAY-2:0], read_address_valid};
    end
    read_outer_delay    <= {read_outer_delay[READ_DELAY-2:0], read_address_outer};
    read_bank_delay     <= {read_bank_delay[READ_DELAY-2:0], read_bank};
    read_rotation_delay <= {read_rotation_delay[READ_DELAY-2:0], read_rotation};
  end

  logic                       returned_valid;
  logic                       returned_outer;
  logic [1:0]                 returned_rotation;
  logic [EXTRINSIC_WIDTH-1:0] inner_word;
  logic                       mask;

  assign returned_valid    = read_valid_delay[READ_DELAY-1];
  assign returned_outer    = read_outer_delay[READ_DELAY-1];
  assign returned_rotation = read_rotation_delay[READ_DELAY-1];
  assign inner_word        = read_bank_delay[READ_DELAY-1] ? o2i_read_data[1] : o2i_read_data[0];

  // First iteration: the outer-to-inner words are from an earlier burst or
  // unwritten, so the inner engines get zero.
  assign mask = first_iteration && !returned_outer;

  // Lane rotation: window t takes lane (rotation - t) mod WINDOWS, because
  // 31 is -1 modulo the window count.
  always_ff @(posedge clk) begin
    if (rst) begin
      inner_in_valid <= 1'b0;
      outer_in_valid <= 1'b0;
    end else begin
      inner_in_valid <= returned_valid && !returned_outer;
      outer_in_valid <= returned_valid && returned_outer;
    end
    for (int t = 0; t < WINDOWS; t++) begin
      logic [LANE_BITS-1:0] lane;
      lane = LANE_BITS'(returned_rotation - LANE_BITS'(t));
      if (returned_outer) begin
        apriori_first[t*LLR_BITS +: LLR_BITS] <= i2o_read_data[0][t*LLR_BITS +: LLR_BITS];
      end else if (mask) begin
        apriori_first[t*LLR_BITS +: LLR_BITS] <= '0;
      end else begin
        apriori_first[t*LLR_BITS +: LLR_BITS] <= inner_word[lane*LLR_BITS +: LLR_BITS];
      end
    end
    apriori_second <= i2o_read_data[1];
  end

  // ==========================================================================
  // Write direction
  // ==========================================================================

  // Input registers, aligned with the write address
  logic [EXTRINSIC_WIDTH-1:0] inner_extrinsic_in;
  logic [EXTRINSIC_WIDTH-1:0] outer_even_in;
  logic [EXTRINSIC_WIDTH-1:0] outer_odd_in;

  always_ff @(posedge clk) begin
    if (inner_out_valid) begin
      inner_extrinsic_in <= inner_extrinsic;
    end
    if (outer_out_valid) begin
      outer_even_in <= outer_extrinsic_even;
      outer_odd_in  <= outer_extrinsic_odd;
    end
  end

  // Lane L takes window (rotation - L) mod WINDOWS
  logic [EXTRINSIC_WIDTH-1:0] inner_lanes;

  always_comb begin
    for (int lane = 0; lane < WINDOWS; lane++) begin
      logic [LANE_BITS-1:0] window;
      window = LANE_BITS'(write_rotation - LANE_BITS'(lane));
      inner_lanes[lane*LLR_BITS +: LLR_BITS] = inner_extrinsic_in[window*LLR_BITS +: LLR_BITS];
    end
  end

  // Output registers toward the macros
  logic [1:0]                         i2o_write_next;
  logic [$clog2(EXTRINSIC_WORDS)-1:0] write_word_out;
  logic [EXTRINSIC_WIDTH-1:0]         write_first;
  logic [EXTRINSIC_WIDTH-1:0]         write_second;
  logic                               o2i_write_both;

  assign i2o_write_next[0] = write_address_valid && !write_address_outer && !write_bank;
  assign i2o_write_next[1] = write_address_valid && !write_address_outer && write_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      i2o_write      <= '0;
      o2i_write_both <= 1'b0;
    end else begin
      i2o_write      <= i2o_write_next;
      o2i_write_both <= write_address_valid && write_address_outer;
    end
    if (write_address_valid) begin
      write_word_out <= write_word;
      write_first    <= write_address_outer ? outer_even_in : inner_lanes;
      write_second   <= outer_odd_in;
    end
  end

  assign o2i_write = {2{o2i_write_both}};

  // Address and data per bank: a write wins over a read
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      i2o_address[bank]    = i2o_write[bank] ? write_word_out : read_word;
      o2i_address[bank]    = o2i_write[bank] ? write_word_out : read_word;
      i2o_write_data[bank] = write_first;
    end
    o2i_write_data[0] = write_first;
    o2i_write_data[1] = write_second;
  end

endmodule
