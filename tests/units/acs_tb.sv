// ----------------------------------------------------------------------------
// acs_tb.sv: add-compare-select unit against the max-star rule
// ----------------------------------------------------------------------------

module acs_tb;

  import sccc_pkg::*;

  logic [9:0]  metric_a;
  logic [9:0]  branch_a;
  logic [9:0]  metric_b;
  logic [9:0]  branch_b;
  logic [9:0]  branch_difference;
  logic [31:0] correction_table;
  logic [9:0]  result;
  int          errors;
  int          checks;

  sccc_acs u_acs (
    .metric_a          (metric_a),
    .branch_a          (branch_a),
    .metric_b          (metric_b),
    .branch_b          (branch_b),
    .branch_difference (branch_difference),
    .correction_table  (correction_table),
    .result            (result)
  );

  // Max-star as written in the arithmetic rules
  function automatic logic [9:0] max_star(logic [9:0] x, logic [9:0] y, logic [31:0] table_bits);
    logic [9:0] d;
    int         magnitude;
    int         index;
    logic [9:0] selected;
    d         = x - y;
    magnitude = $signed(d) < 0 ? -$signed({d[9], d}) : int'(d);
    index     = (magnitude >> 1) > 7 ? 7 : magnitude >> 1;
    selected  = $signed(d) >= 0 ? x : y;
    return selected + 10'(table_bits[4*index +: 4]);
  endfunction

  task automatic check_one();
    logic [9:0] x;
    logic [9:0] y;
    logic [9:0] expected;
    branch_difference = branch_a - branch_b;
    #1;
    x        = metric_a + branch_a;
    y        = metric_b + branch_b;
    expected = max_star(x, y, correction_table);
    checks++;
    if (result !== expected) begin
      errors++;
      if (errors < 10) begin
        $display("acs mismatch: x %0d y %0d got %0d expected %0d", x, y, result, expected);
      end
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;

    // Every difference, with random offsets and tables
    for (int round = 0; round < 40; round++) begin
      correction_table = round == 0 ? DEFAULT_TABLE : $urandom();
      for (int d = 0; d < 1024; d++) begin
        metric_a = 10'($urandom());
        branch_a = 10'($urandom());
        branch_b = 10'($urandom());
        metric_b = metric_a + branch_a - branch_b - 10'(d);
        check_one();
      end
    end

    // Random operands
    for (int n = 0; n < 200000; n++) begin
      correction_table = $urandom();
      metric_a         = 10'($urandom());
      metric_b         = 10'($urandom());
      branch_a         = 10'($urandom());
      branch_b         = 10'($urandom());
      check_one();
    end

    $display("acs_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $error("acs_tb FAILED");
    end else begin
      $display("acs_tb PASSED");
    end
    $finish;
  end

endmodule
