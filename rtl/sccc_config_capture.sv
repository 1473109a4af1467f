// ----------------------------------------------------------------------------
// sccc_config_capture.sv: active configuration taken at burst start
// ----------------------------------------------------------------------------

module sccc_config_capture
  import sccc_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   burst_start,
  input  logic                   idle,
  input  logic                   offer,
  input  logic [8*CORR_BITS-1:0] committed_table,
  input  logic [SCALE_BITS-1:0]  committed_scale,
  output logic [8*CORR_BITS-1:0] active_table,
  output logic [SCALE_BITS-1:0]  active_scale,
  output logic                   ack,
  output logic                   loaded,
  output logic                   core_in_reset
);

  logic rst;
  logic offer_sync;
  logic take;

  // Local reset, also reported to the ring
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  assign core_in_reset = rst;

  // Offer level from the ring domain
  sccc_sync #(.WIDTH(1)) u_offer_sync (
    .clk      (clk),
    .data_in  (offer),
    .data_out (offer_sync)
  );

  // The committed set is ring-domain data, held by the node while the offer
  // or the acknowledge is high, so it is copied only under offer_sync. It is
  // taken at a burst start, or at once while no burst is in decode, so that a
  // set committed before the first burst is in force for it.
  assign take = (burst_start || idle) && offer_sync && !ack;

  // Copy and acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      active_table <= DEFAULT_TABLE;
      active_scale <= DEFAULT_SCALE;
      ack          <= 1'b0;
      loaded       <= 1'b0;
    end else if (take) begin
      active_table <= committed_table;
      active_scale <= committed_scale;
      ack          <= 1'b1;
      loaded       <= 1'b1;
    end else if (!offer_sync) begin
      ack          <= 1'b0;
    end
  end

endmodule
