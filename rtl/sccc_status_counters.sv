// ----------------------------------------------------------------------------
// sccc_status_counters.sv: burst counters in Gray code
// ----------------------------------------------------------------------------

module sccc_status_counters (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       burst_done,
  input  logic       malformed,
  output logic [7:0] bursts_gray,
  output logic [7:0] malformed_gray
);

  logic rst;

  // Gray successor of a Gray count
  function automatic logic [7:0] gray_increment(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    binary = binary + 8'd1;
    return binary ^ (binary >> 1);
  endfunction

  // Local reset
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // Counters, read from the ring domain one bit per synchronizer. A Gray count
  // changes one bit per step, so a sample is always this value or the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      bursts_gray    <= '0;
      malformed_gray <= '0;
    end else begin
      if (burst_done) begin
        bursts_gray <= gray_increment(bursts_gray);
      end
      if (malformed) begin
        malformed_gray <= gray_increment(malformed_gray);
      end
    end
  end

endmodule
