// ----------------------------------------------------------------------------
// sccc_symbol_loader.sv: symbol stream framing into the channel buffer
// ----------------------------------------------------------------------------

module sccc_symbol_loader
  import sccc_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,

  // Symbol stream
  input  logic [CHANNEL_WIDTH-1:0]         s_axis_tdata,
  input  logic [TAG_BITS-1:0]              s_axis_tuser,
  input  logic                             s_axis_tvalid,
  input  logic                             s_axis_tlast,
  output logic                             s_axis_tready,

  // Channel buffer writes
  output logic [1:0]                       write,
  output logic [$clog2(CHANNEL_WORDS)-1:0] write_address,
  output logic [CHANNEL_WIDTH-1:0]         write_data,

  // Half ownership
  output logic [1:0]                       loaded,
  output logic [1:0][TAG_BITS-1:0]         tags,
  input  logic                             release_half,
  input  logic                             release_index,

  // Framing fault, one pulse per discarded burst
  output logic                             malformed
);

  logic rst;

  // Local reset
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic       fill;
  logic [7:0] beat;
  logic       discarding;
  logic       accept;
  logic       last_beat;
  logic       complete;
  logic       early;
  logic       missing;
  logic [1:0] loaded_next;

  assign accept    = s_axis_tvalid && s_axis_tready;
  assign last_beat = beat == 8'(SYMBOL_BEATS - 1);
  assign complete  = accept && !discarding && last_beat && s_axis_tlast;
  assign early     = accept && !discarding && !last_beat && s_axis_tlast;
  assign missing   = accept && !discarding && last_beat && !s_axis_tlast;

  // A completed burst marks its half loaded; the sequencer frees it again
  // after the last inner pass.
  always_comb begin
    loaded_next = loaded;
    if (release_half) begin
      loaded_next[release_index] = 1'b0;
    end
    if (complete) begin
      loaded_next[fill] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill       <= 1'b0;
      beat       <= '0;
      discarding <= 1'b0;
      loaded     <= '0;
      malformed  <= 1'b0;
    end else begin
      loaded    <= loaded_next;
      malformed <= early || missing;
      if (accept) begin
        if (discarding) begin
          discarding <= !s_axis_tlast;
        end else if (s_axis_tlast || last_beat) begin
          beat       <= '0;
          discarding <= missing;
          fill       <= fill ^ complete;
        end else begin
          beat <= beat + 1'b1;
        end
      end
    end
  end

  // Tag from the first beat
  always_ff @(posedge clk) begin
    if (accept && !discarding && beat == '0) begin
      tags[fill] <= s_axis_tuser;
    end
  end

  // Ready while the half being filled is free. The half switches when a
  // burst completes, so ready then follows the other half.
  logic ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (complete) begin
      ready <= !loaded_next[!fill];
    end else begin
      ready <= !loaded_next[fill];
    end
  end

  // Masked in the first cycle of a reset, before the register has cleared
  assign s_axis_tready = ready && !rst;

  // ==========================================================================
  // Buffer writes
  // ==========================================================================

  // One register stage from the port, then the wrapper's own
  logic write_valid;
  logic write_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept && !discarding;
    end
    if (accept) begin
      write_index   <= fill;
      write_address <= beat;
      write_data    <= s_axis_tdata;
    end
  end

  assign write[0] = write_valid && !write_index;
  assign write[1] = write_valid && write_index;

endmodule
