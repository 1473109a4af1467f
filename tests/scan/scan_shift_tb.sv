// ----------------------------------------------------------------------------
// scan_shift_tb.sv: pattern shift through every scan chain of a netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTH, INVERTED and CYCLES of the netlist under test
  `include "scan_chains.svh"

  localparam int SHOWN  = 4;
  localparam int WINDOW = 64;

  logic             clk      = 1'b0;
  logic             ring_clk = 1'b0;
  logic             scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  sccc_dec u_dec (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tuser   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // One xorshift sequence a chain, each from its own seed, so that a chain
  // that reaches the wrong output is told apart from a late one.
  bit   pattern  [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1357_9bdf + 32'h0101_0101 * chain;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Both clocks run at the tester's 10 ns. ring_clk rises 3 ns ahead of clk,
  // so the first clk flop behind a ring_clk flop captures the old bit only
  // through the lockup latch; without it the chain loses a stage.
  int wrong   [CHAINS];
  int unknown [CHAINS];

  function automatic bit expected (int chain, int cycle);
    return pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain];
  endfunction

  task automatic sample (int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][cycle] = scan_out[chain];
      if (cycle < LENGTH[chain] - 1) begin
        continue;
      end
      if ($isunknown(scan_out[chain])) begin
        if (unknown[chain] < SHOWN) begin
          $display("FAIL  scan_out[%0d] is %b in cycle %0d, after the chain is flushed",
                   chain, scan_out[chain], cycle);
        end
        unknown[chain]++;
      end else if (scan_out[chain] !== expected(chain, cycle)) begin
        if (wrong[chain] < SHOWN) begin
          $display("FAIL  scan_out[%0d] is %b in cycle %0d, expected %b (scan_in[%0d] of cycle %0d)",
                   chain, scan_out[chain], cycle, expected(chain, cycle), chain,
                   cycle - LENGTH[chain] + 1);
        end
        wrong[chain]++;
      end
    end
  endtask

  // ==========================================================================
  // Diagnosis
  // ==========================================================================
  // For a failing chain, the input, stage count and polarity that its last
  // WINDOW outputs do follow.
  task automatic diagnose (int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int stages = 1; stages <= CYCLES - WINDOW; stages++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++) begin
            if (observed[chain][cycle] !== (pattern[source][cycle - stages + 1] ^ polarity)) begin
              match = 1'b0;
              break;
            end
          end
          if (match) begin
            $display("      scan_out[%0d] follows scan_in[%0d] after %0d stages%s (traced: scan_in[%0d], %0d stages%s)",
                     chain, source, stages, polarity ? ", inverted" : "",
                     chain, LENGTH[chain], INVERTED[chain] ? ", inverted" : "");
            return;
          end
        end
      end
    end
    $display("      scan_out[%0d] follows no scan input over its last %0d cycles", chain, WINDOW);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int failed;
    int checked;

    // clock gates and lockup latch settle with both clocks low
    failed = 0;
    #20;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #2 ring_clk = 1'b1;
      #3 clk      = 1'b1;
      #2 ring_clk = 1'b0;
      #2 sample(cycle);
      #1 clk      = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked = CYCLES - LENGTH[chain] + 1;
      if (wrong[chain] == 0 && unknown[chain] == 0) begin
        $display("PASS  chain %0d: %0d stages%s, %0d bits checked",
                 chain, LENGTH[chain], INVERTED[chain] ? ", inverted" : "", checked);
      end else begin
        $display("FAIL  chain %0d: %0d stages%s, %0d of %0d bits wrong, %0d unknown",
                 chain, LENGTH[chain], INVERTED[chain] ? ", inverted" : "",
                 wrong[chain], checked, unknown[chain]);
        diagnose(chain);
        failed++;
      end
    end

    if (failed != 0) begin
      $error("%0d of %0d scan chains failed the shift", failed, CHAINS);
    end
    $finish;
  end

endmodule
