// ----------------------------------------------------------------------------
// sccc_acs.sv: add-compare-select with max-star correction
// ----------------------------------------------------------------------------

module sccc_acs
  import sccc_pkg::*;
(
  input  logic [METRIC_BITS-1:0]  metric_a,
  input  logic [METRIC_BITS-1:0]  branch_a,
  input  logic [METRIC_BITS-1:0]  metric_b,
  input  logic [METRIC_BITS-1:0]  branch_b,
  input  logic [METRIC_BITS-1:0]  branch_difference,
  input  logic [8*CORR_BITS-1:0]  correction_table,
  output logic [METRIC_BITS-1:0]  result
);

  logic [METRIC_BITS-1:0] candidate_a;
  logic [METRIC_BITS-1:0] candidate_b;
  logic [METRIC_BITS-1:0] difference;
  logic [CORR_BITS-1:0]   entry [8];
  logic [CORR_BITS-1:0]   correction_a;
  logic [CORR_BITS-1:0]   correction_b;
  logic [2:0]             index_b;
  logic                   saturated_a;
  logic                   saturated_b;
  logic [METRIC_BITS-1:0] near_a;
  logic [METRIC_BITS-1:0] far_a;
  logic [METRIC_BITS-1:0] near_b;
  logic [METRIC_BITS-1:0] far_b;

  // Candidates and their modular difference
  // The branch difference comes precomputed, so the difference is one
  // three-input add in parallel with the two candidate adds.
  assign candidate_a = metric_a + branch_a;
  assign candidate_b = metric_b + branch_b;
  assign difference  = metric_a - metric_b + branch_difference;

  // Table entries
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry[i] = correction_table[CORR_BITS*i +: CORR_BITS];
    end
  end

  // Correction for either sign of the difference
  // Both lookups use only the low difference bits, which settle first. For a
  // negative difference |d| = 16 - d[3:0] while d[8:4] is all ones.
  assign saturated_a  = |difference[8:4];
  assign saturated_b  = ~&difference[8:4];
  assign correction_a = entry[difference[3:1]];

  always_comb begin
    if (difference[3:0] <= 4'd2) begin
      index_b = 3'd7;
    end else begin
      index_b = 3'((5'd16 - {1'b0, difference[3:0]}) >> 1);
    end
  end

  assign correction_b = entry[index_b];

  // Corrected candidates
  // The saturated case adds the last entry, prepared without waiting for the
  // upper difference bits.
  assign near_a = candidate_a + METRIC_BITS'(correction_a);
  assign far_a  = candidate_a + METRIC_BITS'(entry[7]);
  assign near_b = candidate_b + METRIC_BITS'(correction_b);
  assign far_b  = candidate_b + METRIC_BITS'(entry[7]);

  // Select on the difference sign, ties to the first candidate
  always_comb begin
    if (difference[METRIC_BITS-1]) begin
      result = saturated_b ? far_b : near_b;
    end else begin
      result = saturated_a ? far_a : near_a;
    end
  end

endmodule
